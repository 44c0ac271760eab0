# Commands of the project's own checks

.PHONY: checks check-floorplan check-floorplan-cases check-floorplan-tile check-floorplan-top \
  reset-x reset-x-bad scan-shift scan-shift-tile scan-shift-top scan-shift-cut

BUILD ?= build
CHECKS := $(BUILD)/checks
CHECK_THREADS := 2

checks: check-floorplan reset-x scan-shift

# ---------------------------------------------------------------------------
# floorplan and scan targets of the placed levels

check-floorplan: check-floorplan-cases check-floorplan-tile check-floorplan-top

check-floorplan-cases:
	python3 checks/test_floorplan.py

check-floorplan-tile: $(BUILD)/drx_tile/6_detail.odb
	python3 checks/floorplan.py tile $(BUILD)/drx_tile

check-floorplan-top: $(BUILD)/drx_top/6_detail.odb
	python3 checks/floorplan.py top $(BUILD)/drx_top $(if $(TILE_LEF),--lef $(TILE_LEF))

# ---------------------------------------------------------------------------
# four-state reset of the RTL in the simulator

POPPY ?= poppy
RESET_X := $(CHECKS)/reset_x
RESET_X_MODELS = tb/models/ICGx2_ASAP7_75t_L.v tb/models/fakeram_256x64.v tests/models/tie_cells.v
RESET_X_BASE_RTL = $(sort $(wildcard rtl/common/*.sv)) rtl/tile/drx_tile_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/tile/*.sv))) rtl/top/drx_top_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))

# the release's copy of the RTL
RESET_X_RTL = $(if $(RELEASE_PATCH),$(call release_copy,$(RESET_X_BASE_RTL)),$(RESET_X_BASE_RTL))
RESET_X_SIM = timeout 600 $(POPPY) sim --timescale 1ps/1ps --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS) --top reset_x_tb --seed 1

reset-x: reset-x-bad $(FINAL_TOP_RTL)
	@mkdir -p $(RESET_X)
	@printf '%s\n' $(RESET_X_RTL) $(RESET_X_MODELS) tests/reset_x/reset_x_tb.sv > $(RESET_X)/files.f
	@echo "four-state reset of drx_top from $(dir $(firstword $(RESET_X_RTL))), log in $(RESET_X)/run.log"
	@$(RESET_X_SIM) -f $(RESET_X)/files.f > $(RESET_X)/run.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|reset_x|ERROR|[0-9]+ passed)' $(RESET_X)/run.log; \
	if [ $$status -ne 0 ]; then tail -5 $(RESET_X)/run.log; exit 1; fi

# A slave whose axi_bvalid has no reset must fail the same run.
reset-x-bad:
	@mkdir -p $(RESET_X)/bad
	@sed '/axi_bvalid <= 1.b0;/d' rtl/top/drx_axi_slave.sv > $(RESET_X)/bad/drx_axi_slave.sv
	@if cmp -s rtl/top/drx_axi_slave.sv $(RESET_X)/bad/drx_axi_slave.sv; then \
	  echo "FAIL  reset-x bad input: no reset of axi_bvalid found to remove"; exit 1; fi
	@printf '%s\n' $(RESET_X_BASE_RTL) $(RESET_X_MODELS) tests/reset_x/reset_x_tb.sv \
	  | sed 's|^rtl/top/drx_axi_slave.sv$$|$(RESET_X)/bad/drx_axi_slave.sv|' > $(RESET_X)/bad/files.f
	@echo "four-state reset of drx_top without the reset of axi_bvalid, log in $(RESET_X)/bad/run.log"
	@if $(RESET_X_SIM) -f $(RESET_X)/bad/files.f > $(RESET_X)/bad/run.log 2>&1; then \
	  echo "FAIL  reset-x passed a slave without the reset of axi_bvalid"; exit 1; fi
	@grep -q '^FAIL  axi_bvalid unknown' $(RESET_X)/bad/run.log || \
	  { echo "FAIL  reset-x bad input failed without naming axi_bvalid"; tail -5 $(RESET_X)/bad/run.log; exit 1; }
	@echo "PASS  reset-x fails on a slave without the reset of axi_bvalid"

# ---------------------------------------------------------------------------
# scan shift through every chain of the placed netlists

PNR ?= laypnr
YOSYS ?= yosys
VERILATOR ?= verilator
SCAN_SHIFT := $(CHECKS)/scan_shift
SCAN_SHIFT_STAGE ?= final
SCAN_SHIFT_VT := LVT RVT SLVT
SCAN_SHIFT_NETLIST = NETLIST_DB=$(1) NETLIST_FILE=$(2) $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit \
  checks/scan_shift/write_netlist.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
SCAN_SHIFT_MODELS = $(SCAN_SHIFT)/cells.v checks/scan_shift/physical_cells.v tb/models/ICGx2_ASAP7_75t_L.v \
  tb/models/fakeram_256x64.v
SCAN_SHIFT_BUILD = $(VERILATOR) --binary --timing -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -o scan_shift
SCAN_SHIFT_RUN = timeout 600 $(1)/obj/scan_shift > $(1)/run.log 2>&1; status=$$?; \
  grep -E '^(scan_shift|FAIL|[0-9]+ passed)' $(1)/run.log

scan-shift: scan-shift-cut scan-shift-tile scan-shift-top

# The top's shift runs on the top of the build by default. Point it at
# another finished top, such as a metal-only change's folder, and its files
# go into that folder's scan_shift/.
SCAN_SHIFT_TOP_FOLDER ?= $(FINAL_TOP)
SCAN_SHIFT_TOP := $(if $(filter $(BUILD)/drx_top,$(SCAN_SHIFT_TOP_FOLDER)),$(SCAN_SHIFT)/top,$(SCAN_SHIFT_TOP_FOLDER)/scan_shift)

# cell models from the slow Liberty of each flavour
$(SCAN_SHIFT)/cells.v:
	@mkdir -p $(SCAN_SHIFT)/lib
	@for vt in $(SCAN_SHIFT_VT); do for group in SIMPLE INVBUF AO OA SEQ; do \
	  file=$$(ls $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_SS_nldm_*.lib* | head -1); \
	  case $$file in *.gz) zcat $$file ;; *) cat $$file ;; esac > $(SCAN_SHIFT)/lib/$${group}_$${vt}.lib || exit 1; \
	done; done
	$(YOSYS) -q -l $(SCAN_SHIFT)/cells.log -p "read_liberty -ignore_miss_func \
	  $(foreach vt,$(SCAN_SHIFT_VT),$(foreach group,SIMPLE INVBUF AO OA SEQ,$(SCAN_SHIFT)/lib/$(group)_$(vt).lib)); \
	  write_verilog -noattr $@"

# netlists written from the placed databases
$(SCAN_SHIFT)/tile/netlist.v: $(BUILD)/drx_tile/$(SCAN_SHIFT_STAGE).odb checks/scan_shift/write_netlist.tcl
	@mkdir -p $(dir $@)
	@echo "netlist of $< in $@"
	@$(call SCAN_SHIFT_NETLIST,$<,$@)

$(SCAN_SHIFT_TOP)/netlist.v: $(SCAN_SHIFT_TOP_FOLDER)/$(SCAN_SHIFT_STAGE).odb checks/scan_shift/write_netlist.tcl
	@mkdir -p $(dir $@)
	@echo "netlist of $< in $@"
	@$(call SCAN_SHIFT_NETLIST,$<,$@)

# chain tables, the order of each chain's flops, and testbenches
$(SCAN_SHIFT)/tile/chains.tsv: $(SCAN_SHIFT)/tile/netlist.v checks/scan_shift/chains.py checks/scan_shift/netlist.py checks/layout_db.py
	python3 checks/scan_shift/chains.py $< --table $@ --order $(dir $@)order.tsv --bench $(dir $@)scan_shift_tb.sv

$(SCAN_SHIFT_TOP)/chains.tsv: $(SCAN_SHIFT_TOP)/netlist.v $(SCAN_SHIFT)/tile/chains.tsv checks/scan_shift/chains.py \
  checks/scan_shift/netlist.py checks/layout_db.py
	python3 checks/scan_shift/chains.py $< --block $(SCAN_SHIFT)/tile/chains.tsv --table $@ --order $(dir $@)order.tsv \
	  --bench $(dir $@)scan_shift_tb.sv

# simulation builds
$(SCAN_SHIFT)/tile/obj/scan_shift: $(SCAN_SHIFT)/tile/chains.tsv $(SCAN_SHIFT_MODELS)
	@echo "building the scan shift of the tile, log in $(SCAN_SHIFT)/tile/build.log"
	@$(SCAN_SHIFT_BUILD) -Mdir $(SCAN_SHIFT)/tile/obj $(SCAN_SHIFT_MODELS) $(SCAN_SHIFT)/tile/netlist.v \
	  $(SCAN_SHIFT)/tile/scan_shift_tb.sv > $(SCAN_SHIFT)/tile/build.log 2>&1 || { tail -5 $(SCAN_SHIFT)/tile/build.log; exit 1; }

# The top's build takes about four minutes and 6 GB.
$(SCAN_SHIFT_TOP)/obj/scan_shift: $(SCAN_SHIFT_TOP)/chains.tsv $(SCAN_SHIFT)/tile/netlist.v $(SCAN_SHIFT_MODELS)
	@echo "building the scan shift of the top with its tiles, log in $(SCAN_SHIFT_TOP)/build.log"
	@$(SCAN_SHIFT_BUILD) -Mdir $(SCAN_SHIFT_TOP)/obj $(SCAN_SHIFT_MODELS) $(SCAN_SHIFT)/tile/netlist.v \
	  $(SCAN_SHIFT_TOP)/netlist.v $(SCAN_SHIFT_TOP)/scan_shift_tb.sv > $(SCAN_SHIFT_TOP)/build.log 2>&1 \
	  || { tail -5 $(SCAN_SHIFT_TOP)/build.log; exit 1; }

scan-shift-tile: $(SCAN_SHIFT)/tile/obj/scan_shift
	@$(call SCAN_SHIFT_RUN,$(SCAN_SHIFT)/tile); exit $$status

scan-shift-top: $(SCAN_SHIFT_TOP)/obj/scan_shift
	@$(call SCAN_SHIFT_RUN,$(SCAN_SHIFT_TOP)); exit $$status

# The tile's netlist with one chain cut, against the chains of the whole
# netlist, must fail.
$(SCAN_SHIFT)/cut/obj/scan_shift: $(SCAN_SHIFT)/tile/chains.tsv checks/scan_shift/cut_chain.py $(SCAN_SHIFT_MODELS)
	@mkdir -p $(SCAN_SHIFT)/cut
	python3 checks/scan_shift/cut_chain.py $(SCAN_SHIFT)/tile/netlist.v $< $(SCAN_SHIFT)/cut/netlist.v
	@echo "building the scan shift of the cut tile, log in $(SCAN_SHIFT)/cut/build.log"
	@$(SCAN_SHIFT_BUILD) -Mdir $(SCAN_SHIFT)/cut/obj $(SCAN_SHIFT_MODELS) $(SCAN_SHIFT)/cut/netlist.v \
	  $(SCAN_SHIFT)/tile/scan_shift_tb.sv > $(SCAN_SHIFT)/cut/build.log 2>&1 || { tail -5 $(SCAN_SHIFT)/cut/build.log; exit 1; }

scan-shift-cut: $(SCAN_SHIFT)/cut/obj/scan_shift
	@$(call SCAN_SHIFT_RUN,$(SCAN_SHIFT)/cut); \
	if [ $$status -eq 0 ]; then echo "FAIL  scan shift passed a tile with a cut chain"; exit 1; fi; \
	if [ $$(grep -c '^FAIL' $(SCAN_SHIFT)/cut/run.log) -ne 1 ]; then echo "FAIL  the cut should fail one chain"; exit 1; fi; \
	echo "PASS  scan shift fails on a tile with a cut chain"
