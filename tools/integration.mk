# Integration checks across the hierarchy

.PHONY: integration integration-bad integration-sources flat-timing flat-timing-bad loads loads-bad \
  port-skew port-skew-bad slvt slvt-bad

INTEGRATION := $(BUILD)/integration
INTEGRATION_BAD := $(INTEGRATION)/bad
INTEGRATION_THREADS := 4

# Force a stage of the top, such as 7_cts, in place of its final files.
INTEGRATION_TOP_STAGE ?=

# Another level's flow may run beside these checks, so their layout
# sessions take a share of the machine.
INTEGRATION_TARGETS := integration integration-bad integration-sources flat-timing flat-timing-bad loads loads-bad \
  port-skew port-skew-bad slvt slvt-bad
$(INTEGRATION_TARGETS): THREADS = $(INTEGRATION_THREADS)

INTEGRATION_ENV = PLATFORM_DIR=$(PLATFORM_DIR) INTEGRATION_OUT=$(INTEGRATION) INTEGRATION_PNR='$(PNR_RUN)' \
  INTEGRATION_THREADS=$(INTEGRATION_THREADS) INTEGRATION_TILE=$(TILE) INTEGRATION_TOP=$(FINAL_TOP) \
  INTEGRATION_TILE_SIGNOFF=$(BUILD)/signoff/drx_tile INTEGRATION_TOP_SIGNOFF=$(FINAL_TOP_SIGNOFF) \
  INTEGRATION_TILE_LEF=$(TILE_LEF) INTEGRATION_TILE_LIB=$(TILE_LIB_SS) INTEGRATION_TOP_STAGE=$(INTEGRATION_TOP_STAGE) \
  INTEGRATION_SOURCES=$(INTEGRATION)/sources/sources.txt

integration: flat-timing loads port-skew slvt
integration-bad: flat-timing-bad loads-bad port-skew-bad slvt-bad
.NOTPARALLEL: integration integration-bad

# Show the lines of a check's log that tell its progress and verdicts, and
# the end of the log where the check stopped without one.
# $(call show_log,LOG) after status=$$?
show_log = grep -E '^(PASS|FAIL|note:|session |  |[0-9]+ passed)' $(1); \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(1); then tail -5 $(1); fi; exit $$status

# the netlists and parasitics that the checks read, and where the registers stand
integration-sources:
	@mkdir -p $(INTEGRATION)
	@echo "sources of the integration checks, log in $(INTEGRATION)/sources.log"
	@$(INTEGRATION_ENV) $(PNR_RUN) checks/sources.tcl > $(INTEGRATION)/sources.log 2>&1; status=$$?; \
	$(call show_log,$(INTEGRATION)/sources.log)

# Run a check on a bad input, which must fail with the given words.
# $(call expect_failure,NAME,COMMAND,WORDS,WHAT)
define expect_failure
	@echo "$(1) on a bad input, log in $(INTEGRATION_BAD)/$(1).log"
	@if $(2) > $(INTEGRATION_BAD)/$(1).log 2>&1; then echo "FAIL  $(1) passed $(4)"; exit 1; fi
	@grep -q '$(3)' $(INTEGRATION_BAD)/$(1).log || \
	  { echo "FAIL  $(1) failed on $(4) without '$(3)'"; tail -5 $(INTEGRATION_BAD)/$(1).log; exit 1; }
	@echo "PASS  $(1) fails on $(4)"
endef

BAD_INPUT = python3 tests/cases/integration/bad_input.py $(INTEGRATION)/sources/sources.txt

# ---------------------------------------------------------------------------
# flat timing, both modes at SS and FF

flat-timing: integration-sources
	@echo "flat timing of drx_top with its tiles, log in $(INTEGRATION)/flat_timing.log"
	@$(INTEGRATION_ENV) $(PNR_RUN) checks/flat_timing.tcl > $(INTEGRATION)/flat_timing.log 2>&1; status=$$?; \
	$(call show_log,$(INTEGRATION)/flat_timing.log)

# A tile whose word port wires are 1000 times heavier, about 150 fF a pin, must
# fail setup.
flat-timing-bad: integration-sources
	@mkdir -p $(INTEGRATION_BAD)/heavy_word_port
	@$(BAD_INPUT) heavy-nets $(INTEGRATION_BAD)/heavy_word_port --level tile --nets 'word_data[*]' --factor 1000
	$(call expect_failure,flat-timing,$(INTEGRATION_ENV) INTEGRATION_OUT=$(INTEGRATION_BAD)/heavy_word_port \
	  INTEGRATION_SOURCES=$(INTEGRATION_BAD)/heavy_word_port/sources.txt INTEGRATION_SESSIONS='func SS' \
	  $(PNR_RUN) checks/flat_timing.tcl,FAIL  func SS setup: .* from g_tile\[[0-9]*\]\.u_tile/u_word_port\.word_data,a tile with heavy word port wires)

# ---------------------------------------------------------------------------
# loads of the broadcast and reset registers, and the clone report

loads: integration-sources
	@echo "broadcast loads and clone groups, log in $(INTEGRATION)/loads.log"
	@$(INTEGRATION_ENV) $(PNR_RUN) checks/loads.tcl > $(INTEGRATION)/loads.log 2>&1; status=$$?; \
	$(call show_log,$(INTEGRATION)/loads.log)

# A tile whose seven reset leaves are joined into one must fail on that leaf,
# which then drives the loads of all seven.
loads-bad: integration-sources
	@mkdir -p $(INTEGRATION_BAD)/joined_leaves
	@$(BAD_INPUT) merge-registers $(INTEGRATION_BAD)/joined_leaves --level tile --pattern 'u_reset_tree\.rst_n_leaf\['
	$(call expect_failure,loads,$(INTEGRATION_ENV) INTEGRATION_OUT=$(INTEGRATION_BAD)/joined_leaves \
	  INTEGRATION_SOURCES=$(INTEGRATION_BAD)/joined_leaves/sources.txt $(PNR_RUN) checks/loads.tcl,rst_n_leaf\[0\].* drives \([7-9][0-9]\|[1-9][0-9][0-9]\) loads,a tile with its reset leaves joined)

# ---------------------------------------------------------------------------
# clock arrival at the port registers, and the lead of aclk_out

port-skew: integration-sources
	@echo "port register skew, log in $(INTEGRATION)/port_skew.log"
	@$(INTEGRATION_ENV) $(PNR_RUN) checks/port_skew.tcl > $(INTEGRATION)/port_skew.log 2>&1; status=$$?; \
	$(call show_log,$(INTEGRATION)/port_skew.log)

# A clock leaf of the AXI4-Lite port registers at a hundred times its
# capacitance must put those registers late.
port-skew-bad: integration-sources
	@mkdir -p $(INTEGRATION_BAD)/heavy_axi_leaf
	@$(BAD_INPUT) heavy-nets $(INTEGRATION_BAD)/heavy_axi_leaf --level top --pin-net 'u_axi_slave.axi_rdata[3]$$_DFFE_PP_ CLK' --factor 100
	$(call expect_failure,port-skew,$(INTEGRATION_ENV) INTEGRATION_OUT=$(INTEGRATION_BAD)/heavy_axi_leaf \
	  INTEGRATION_SOURCES=$(INTEGRATION_BAD)/heavy_axi_leaf/sources.txt INTEGRATION_SESSIONS=SS \
	  $(PNR_RUN) checks/port_skew.tcl,FAIL  SS axi (axi_\*),a heavy clock leaf at the AXI4-Lite port registers)

# ---------------------------------------------------------------------------
# SLVT share of the cells over both levels

slvt: integration-sources
	@echo "SLVT share over both levels"
	@python3 checks/slvt.py $(INTEGRATION)/sources/sources.txt

# A tile netlist of SLVT cells alone must fail.
slvt-bad: integration-sources
	@mkdir -p $(INTEGRATION_BAD)/slvt_tile
	@$(BAD_INPUT) swap-flavour $(INTEGRATION_BAD)/slvt_tile --level tile --to SL
	$(call expect_failure,slvt,python3 checks/slvt.py $(INTEGRATION_BAD)/slvt_tile/sources.txt,FAIL  both levels,a tile of SLVT cells alone)
