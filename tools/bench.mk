# Extra testbenches of drx_top in Verilator and the simulator Poppy

.PHONY: bench-extra bench-revision bench-revision-verilator bench-revision-poppy bench-revision-bad \
  bench-revision-trial

BUILD ?= build
POPPY ?= poppy
VERILATOR ?= verilator
BENCH := $(BUILD)/bench
BENCH_THREADS := 4

# the design's own file list, with simulation models of the kit cells
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/drx_top.json"))["files"]))')
BENCH_MODELS := tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v tests/models/tie_cells.v

BENCH_VERILATE = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) --x-initial unique --x-assign unique
BENCH_POPPY = timeout 300 $(POPPY) sim --timescale 1ns/1ps --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --seed 1

# bench_result LOG: print the progress and verdict lines of a run
bench_result = grep -E '^(revision:|FAIL|BENCH|[0-9]+ passed)' $(1)

bench-extra: bench-revision

# ---------------------------------------------------------------------------
# metal revision in the identification register

REVISION_BENCH := $(BENCH)/revision
REVISION_FILES := $(BENCH_RTL) $(BENCH_MODELS) tests/bench/drx_revision_tb.sv

bench-revision: bench-revision-verilator bench-revision-poppy bench-revision-bad bench-revision-trial

$(REVISION_BENCH)/obj/drx_revision_tb: $(REVISION_FILES)
	@mkdir -p $(REVISION_BENCH)
	@echo "revision bench: building in Verilator, log in $(REVISION_BENCH)/build.log"
	@$(BENCH_VERILATE) --top-module drx_revision_tb -Mdir $(REVISION_BENCH)/obj -o drx_revision_tb \
	  $(REVISION_FILES) > $(REVISION_BENCH)/build.log 2>&1 || { tail -20 $(REVISION_BENCH)/build.log; exit 1; }

bench-revision-verilator: $(REVISION_BENCH)/obj/drx_revision_tb
	@echo "revision bench in Verilator, log in $(REVISION_BENCH)/verilator.log"
	@timeout 120 $< +verilator+seed+1 > $(REVISION_BENCH)/verilator.log 2>&1; status=$$?; \
	$(call bench_result,$(REVISION_BENCH)/verilator.log) | grep -v '^PASS'; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(REVISION_BENCH)/verilator.log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "FAIL  revision bench in Verilator"; exit 1; fi
	@echo "PASS  revision bench in Verilator"

bench-revision-poppy:
	@mkdir -p $(REVISION_BENCH)
	@printf '%s\n' $(REVISION_FILES) > $(REVISION_BENCH)/files.f
	@echo "revision bench in Poppy, log in $(REVISION_BENCH)/poppy.log"
	@$(BENCH_POPPY) -f $(REVISION_BENCH)/files.f --top drx_revision_tb > $(REVISION_BENCH)/poppy.log 2>&1; \
	status=$$?; $(call bench_result,$(REVISION_BENCH)/poppy.log) | grep -v '^PASS'; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(REVISION_BENCH)/poppy.log; then \
	  echo "FAIL  revision bench in Poppy"; exit 1; fi
	@echo "PASS  revision bench in Poppy"

# A run that expects revision 2 of this RTL must fail on bits 7:0 alone.
bench-revision-bad: $(REVISION_BENCH)/obj/drx_revision_tb
	@echo "revision bench expecting revision 2, log in $(REVISION_BENCH)/bad.log"
	@if timeout 120 $< +verilator+seed+1 +revision=2 > $(REVISION_BENCH)/bad.log 2>&1; then \
	  echo "FAIL  revision bench passed with the wrong revision"; exit 1; fi
	@grep -q '^FAIL .*ID bits 7:0' $(REVISION_BENCH)/bad.log || \
	  { echo "FAIL  revision bench failed without naming bits 7:0"; tail -5 $(REVISION_BENCH)/bad.log; exit 1; }
	@if grep -q '^FAIL .*ID bits 31:8' $(REVISION_BENCH)/bad.log; then \
	  echo "FAIL  revision bench failed bits 31:8 too"; exit 1; fi
	@grep -E '^BENCH FAIL' $(REVISION_BENCH)/bad.log
	@echo "PASS  revision bench fails when it expects revision 2"

# A trial of the next metal revision: the package with METAL_REVISION 8'h02
# must pass the bench that expects revision 2.
REVISION_TRIAL := $(REVISION_BENCH)/trial

bench-revision-trial:
	@mkdir -p $(REVISION_TRIAL)
	@sed "s/METAL_REVISION = 8'h01;/METAL_REVISION = 8'h02;/" rtl/top/drx_top_pkg.sv > $(REVISION_TRIAL)/drx_top_pkg.sv
	@if ! grep -q "METAL_REVISION = 8'h02;" $(REVISION_TRIAL)/drx_top_pkg.sv; then \
	  echo "FAIL  revision trial: no METAL_REVISION = 8'h01 found to change"; exit 1; fi
	@printf '%s\n' $(REVISION_FILES) | sed 's|^rtl/top/drx_top_pkg.sv$$|$(REVISION_TRIAL)/drx_top_pkg.sv|' \
	  > $(REVISION_TRIAL)/files.f
	@echo "revision bench in Poppy on revision 2, log in $(REVISION_TRIAL)/poppy.log"
	@$(BENCH_POPPY) -f $(REVISION_TRIAL)/files.f --top drx_revision_tb +revision=2 > $(REVISION_TRIAL)/poppy.log 2>&1; \
	status=$$?; $(call bench_result,$(REVISION_TRIAL)/poppy.log) | grep -v '^PASS'; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(REVISION_TRIAL)/poppy.log; then \
	  echo "FAIL  revision bench on revision 2"; exit 1; fi
	@echo "PASS  revision bench on revision 2"

# ---------------------------------------------------------------------------
# proofs that surviving mutants of the tile's logic change no port for
# inputs that the specification allows

.PHONY: formal-mutants formal-mutants-bad formal-tile-queue formal-tile-shift formal-top-events \
  formal-tile-queue-bad formal-tile-shift-bad formal-top-events-bad \
  formal-tile-shift-load formal-tile-queue-delay formal-tile-sum-slots \
  formal-tile-shift-load-bad formal-tile-queue-delay-bad formal-tile-sum-slots-bad \
  formal-top-settle formal-top-settle-bad

SBY ?= sby
FORMAL := $(BUILD)/formal

# formal_task CHECK TASK VERDICT: run one task and require its verdict, where
# a bad case passes when it fails as it must
formal_task = mkdir -p $(FORMAL) && echo "formal $(1) $(2), log in $(FORMAL)/$(1)_$(2).log" && \
  FORMAL_BUILD=$(abspath $(FORMAL)) timeout 1800 $(SBY) -f -d $(FORMAL)/$(1)_$(2) tests/formal/$(1).sby $(2) \
  > $(FORMAL)/$(1)_$(2).log 2>&1; \
  if grep -q 'DONE ($(3), rc=0)' $(FORMAL)/$(1)_$(2).log; then echo "PASS  formal $(1) $(2) ends in $(3) as it must"; \
  else grep -E 'summary|DONE|ERROR' $(FORMAL)/$(1)_$(2).log | tail -5; echo "FAIL  formal $(1) $(2)"; exit 1; fi

formal-mutants: formal-mutants-bad formal-tile-queue formal-tile-shift formal-top-events \
  formal-tile-shift-load formal-tile-queue-delay formal-tile-sum-slots formal-top-settle
formal-mutants-bad: formal-tile-queue-bad formal-tile-shift-bad formal-top-events-bad \
  formal-tile-shift-load-bad formal-tile-queue-delay-bad formal-tile-sum-slots-bad \
  formal-top-settle-bad

# coil 2's queue never holds the entries in which the farrow mutant acts
formal-tile-queue:
	@$(call formal_task,tile_queue,prove,PASS)
	@$(call formal_task,tile_queue,cover,PASS)

formal-tile-queue-bad:
	@$(call formal_task,tile_queue,short_gap,FAIL)

# the tile whose shift_in keeps no reset value reads the same CIC shift
$(FORMAL)/drx_tile_mutant.sv: rtl/tile/drx_tile.sv
	@mkdir -p $(FORMAL)
	@sed -e 's/^module drx_tile$$/module drx_tile_mutant/' \
	  -e "s/^      shift_in <= SHIFT_WIDTH'(10);$$/      shift_in <= cic_rate_shift;/" $< > $@
	@if [ "$$(diff $< $@ | grep -c '^>')" != 2 ]; then echo "FAIL  mutant of drx_tile not made"; rm -f $@; exit 1; fi

formal-tile-shift: $(FORMAL)/drx_tile_mutant.sv
	@$(call formal_task,tile_reset_shift,prove,PASS)
	@$(call formal_task,tile_reset_shift,cover,PASS)

formal-tile-shift-bad: $(FORMAL)/drx_tile_mutant.sv
	@$(call formal_task,tile_reset_shift,tick_before_gate,FAIL)

# the top gives every tile spaced ticks, each instant with its tick and a
# gate apply before the first tick out of reset
# The proofs read the final top's RTL, which is the patched copy for a
# metal-only change.
$(FORMAL)/top.f: $(FINAL_TOP_DESIGN)
	@mkdir -p $(FORMAL)
	@{ python3 -c 'import json; print("\n".join(json.load(open("$<"))["files"]))'; \
	  echo tb/models/fakeram_256x64.v; echo tests/models/tie_cells.v; echo tb/models/ICGx2_ASAP7_75t_L.v; } \
	  | python3 -c 'import os, sys; print("\n".join(os.path.abspath(line.strip()) for line in sys.stdin))' > $@

formal-top-events: $(FORMAL)/top.f
	@$(call formal_task,top_tile_events,prove,PASS)
	@$(call formal_task,top_tile_events,cover,PASS)

formal-top-events-bad: $(FORMAL)/top.f
	@$(call formal_task,top_tile_events,any_frame,FAIL)

# the top gives every tile eight ticks out of reset before its first instant
formal-top-settle: $(FORMAL)/top.f
	@$(call formal_task,top_tile_settle,prove,PASS)
	@$(call formal_task,top_tile_settle,cover,PASS)

formal-top-settle-bad: $(FORMAL)/top.f
	@$(call formal_task,top_tile_settle,short_reset,FAIL)

# the CIC reads the lane's shifter copies only after a tick has loaded them
# since the lane's reset
formal-tile-shift-load:
	@$(call formal_task,tile_shift_load,prove,PASS)
	@$(call formal_task,tile_shift_load,cover,PASS)

formal-tile-shift-load-bad:
	@$(call formal_task,tile_shift_load,no_start_reset,FAIL)

# an output of coil 2 that takes the queue instead of the window reaches
# the window before the next instant holds it
formal-tile-queue-delay:
	@$(call formal_task,tile_queue_delay,prove,PASS)
	@$(call formal_task,tile_queue_delay,cover,PASS)

formal-tile-queue-delay-bad:
	@$(call formal_task,tile_queue_delay,short_gap,FAIL)

# products issued in slots 128 to 131 reach no resolve of the polyphase sums
formal-tile-sum-slots:
	@$(call formal_task,tile_sum_slots,prove,PASS)
	@$(call formal_task,tile_sum_slots,cover,PASS)

formal-tile-sum-slots-bad:
	@$(call formal_task,tile_sum_slots,no_restart,FAIL)

# ---------------------------------------------------------------------------
# loss flag of release 1.3 with LOST saturated, on the release's copy

.PHONY: bench-loss-flag bench-loss-flag-bad bench-loss-flag-copy

LOSS_FLAG_BENCH := $(BENCH)/loss_flag
LOSS_FLAG_THREADS := 2
LOSS_FLAG_TESTS := tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v tests/models/tie_cells.v \
  tests/unit/top/drx_tile_model.sv tests/unit/top/tb_loss_flag.sv

# The patched design with the behavioural tile in place of drx_tile, so that
# instants are lost in the real sample buffers and admission.
bench-loss-flag-copy:
	@test -n "$(RELEASE_PATCH)" || { echo "FAIL  the loss flag bench needs the release's patches"; exit 1; }
	@$(MAKE) --no-print-directory release-design
	@mkdir -p $(LOSS_FLAG_BENCH)
	@python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; \
	  print("\n".join(f for f in files if "/rtl/tile/" not in f or f.endswith("/drx_tile_pkg.sv")))' \
	  $(RELEASE_DESIGN) > $(LOSS_FLAG_BENCH)/files.f
	@printf '%s\n' $(LOSS_FLAG_TESTS) >> $(LOSS_FLAG_BENCH)/files.f

# loss_flag_run FOLDER: build the bench from FOLDER/files.f and run it from a
# random start state, leaving FOLDER/run.log and the bench's status in $status
loss_flag_run = echo "loss flag bench: building in Verilator, log in $(1)/build.log" && \
  $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j $(LOSS_FLAG_THREADS) --build-jobs $(LOSS_FLAG_THREADS) --x-initial unique --x-assign unique \
    -Itests/unit/top --top-module tb_loss_flag -Mdir $(1)/obj -o tb_loss_flag -f $(1)/files.f \
    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "FAIL  loss flag bench: build"; exit 1; }; \
  echo "loss flag bench: running, log in $(1)/run.log"; \
  timeout 120 $(1)/obj/tb_loss_flag +verilator+seed+1 +verilator+rand+reset+2 > $(1)/run.log 2>&1; status=$$?; \
  grep -E '^(check:|FAIL|[0-9]+ checks)' $(1)/run.log

bench-loss-flag: bench-loss-flag-copy
	@$(call loss_flag_run,$(LOSS_FLAG_BENCH)); \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(LOSS_FLAG_BENCH)/run.log | tail -n 1)" != "loss flag: PASS" ]; then \
	  echo "FAIL  loss flag bench on $(RELEASE_PATCH)"; exit 1; fi
	@echo "PASS  loss flag bench on $(RELEASE_PATCH)"

# A flag that only a loss counted by LOST sets must fail the saturated case
# alone.
LOSS_FLAG_BAD := $(LOSS_FLAG_BENCH)/bad

bench-loss-flag-bad: bench-loss-flag-copy
	@mkdir -p $(LOSS_FLAG_BAD)
	@sed "s/^    else if (instant_lost)$$/    else if (instant_lost \&\& lost_count != 32'hFFFF_FFFF)/" \
	  $(RELEASE_SOURCE)/rtl/top/drx_regs.sv > $(LOSS_FLAG_BAD)/drx_regs.sv
	@if [ "$$(diff $(RELEASE_SOURCE)/rtl/top/drx_regs.sv $(LOSS_FLAG_BAD)/drx_regs.sv | grep -c '^>')" != 1 ]; then \
	  echo "FAIL  no flag set by instant_lost found to change in drx_regs"; exit 1; fi
	@sed 's|^$(RELEASE_SOURCE)/rtl/top/drx_regs.sv$$|$(LOSS_FLAG_BAD)/drx_regs.sv|' $(LOSS_FLAG_BENCH)/files.f \
	  > $(LOSS_FLAG_BAD)/files.f
	@grep -qx '$(LOSS_FLAG_BAD)/drx_regs.sv' $(LOSS_FLAG_BAD)/files.f || \
	  { echo "FAIL  drx_regs not in the patched design's file list"; exit 1; }
	@$(call loss_flag_run,$(LOSS_FLAG_BAD)); \
	if [ $$status -eq 0 ]; then echo "FAIL  loss flag bench passed with a flag that only a count sets"; exit 1; fi; \
	if ! grep -q '^FAIL .*STATUS bit 3 after a loss with LOST saturated reads 0' $(LOSS_FLAG_BAD)/run.log; then \
	  echo "FAIL  loss flag bench failed without naming the saturated case"; exit 1; fi; \
	if [ "$$(grep -c '^FAIL ' $(LOSS_FLAG_BAD)/run.log)" != 1 ]; then \
	  echo "FAIL  loss flag bench failed on more than the saturated case"; exit 1; fi
	@echo "PASS  loss flag bench fails on a flag that only a count sets"
