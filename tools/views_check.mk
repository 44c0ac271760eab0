# Timing views against the routed layouts

.PHONY: views-check views-check-bad

VIEWS_CHECK ?= $(BUILD)/views_check
VIEWS_CHECK_BAD = $(VIEWS_CHECK)/bad
VIEWS_CHECK_THREADS ?= 4
views-check views-check-bad: THREADS = $(VIEWS_CHECK_THREADS)

# The check reads the files as they stand and makes none of them, so that
# it never starts the layout flow. A missing file fails it. Each level's
# files can be named on the command line, such as a hand-off folder's.
VIEWS_TILE_NETLIST ?= $(TILE)/final.v
VIEWS_TILE_SPEF ?= $(TILE)/final.spef
VIEWS_TILE_SDC ?= $(TILE_VIEWS)/drx_tile_views.sdc
VIEWS_TILE_LEF ?= $(TILE_VIEWS)/drx_tile.lef
VIEWS_TILE_LIB_SS ?= $(TILE_VIEWS)/drx_tile_ss.lib
VIEWS_TILE_LIB_FF ?= $(TILE_VIEWS)/drx_tile_ff.lib
VIEWS_TOP_NETLIST ?= $(FINAL_TOP)/final.v
VIEWS_TOP_SPEF ?= $(FINAL_TOP)/final.spef
VIEWS_TOP_SDC ?= $(BLOCK_VIEW_SDC)
VIEWS_TOP_LEF ?= $(BLOCK_LEF)
VIEWS_TOP_LIB_SS ?= $(BLOCK_VIEWS)/drx_top_ss.lib
VIEWS_TOP_LIB_FF ?= $(BLOCK_VIEWS)/drx_top_ff.lib
VIEWS_SESSIONS ?= tile SS,tile FF,top SS,top FF

VIEWS_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) INTEGRATION_OUT=$(VIEWS_CHECK) INTEGRATION_PNR='$(PNR_RUN)' \
  INTEGRATION_THREADS=$(VIEWS_CHECK_THREADS) VIEWS_SESSIONS='$(VIEWS_SESSIONS)' \
  VIEWS_TILE_CELL=drx_tile VIEWS_TILE_NETLIST=$(VIEWS_TILE_NETLIST) VIEWS_TILE_SPEF=$(VIEWS_TILE_SPEF) \
  VIEWS_TILE_SDC=$(VIEWS_TILE_SDC) VIEWS_TILE_LEF=$(VIEWS_TILE_LEF) \
  VIEWS_TILE_LIB_SS=$(VIEWS_TILE_LIB_SS) VIEWS_TILE_LIB_FF=$(VIEWS_TILE_LIB_FF) \
  VIEWS_TOP_CELL=drx_top VIEWS_TOP_NETLIST=$(VIEWS_TOP_NETLIST) VIEWS_TOP_SPEF=$(VIEWS_TOP_SPEF) \
  VIEWS_TOP_SDC=$(VIEWS_TOP_SDC) VIEWS_TOP_LEF=$(VIEWS_TOP_LEF) \
  VIEWS_TOP_LIB_SS=$(VIEWS_TOP_LIB_SS) VIEWS_TOP_LIB_FF=$(VIEWS_TOP_LIB_FF) \
  VIEWS_TOP_MACRO_LEFS='$(TILE_LEF) $(SRAM_LEF)' \
  VIEWS_TOP_MACRO_LIBS_SS='$(TILE_LIB_SS) $(SRAM_LIB)' VIEWS_TOP_MACRO_LIBS_FF='$(TILE_LIB_FF) $(SRAM_LIB)'

# Show the check's progress and verdicts, and the end of its log where it
# stopped without one.
views_check_log = grep -E '^(PASS|FAIL|note:|session |views check took|[0-9]+ passed)' $(1); \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(1); then tail -5 $(1); fi; exit $$status

views-check:
	@mkdir -p $(VIEWS_CHECK)
	@echo "timing views against the routed layouts, log in $(VIEWS_CHECK)/views_check.log"
	@start=$$(date +%s); $(VIEWS_CHECK_ENV) $(PNR_RUN) checks/views_check.tcl > $(VIEWS_CHECK)/views_check.log 2>&1; status=$$?; \
	echo "views check took $$(( $$(date +%s) - start )) s" >> $(VIEWS_CHECK)/views_check.log; \
	$(call views_check_log,$(VIEWS_CHECK)/views_check.log)

# A copy of the tile's SS view with the setup of one converter input 50 ps
# late must fail on that arc.
VIEWS_BAD_LIB = $(VIEWS_CHECK_BAD)/late_setup/drx_tile_ss.lib

views-check-bad:
	@mkdir -p $(dir $(VIEWS_BAD_LIB))
	@python3 tests/cases/views/shift_arc.py $(VIEWS_TILE_LIB_SS) $(VIEWS_BAD_LIB) \
	  --pin 'adc_data[5]' --timing-type setup_rising --table rise_constraint --shift 50
	@echo "views check on a bad input, log in $(VIEWS_CHECK_BAD)/late_setup/views_check.log"
	@if $(VIEWS_CHECK_ENV) INTEGRATION_OUT=$(VIEWS_CHECK_BAD)/late_setup VIEWS_SESSIONS='tile SS' VIEWS_TILE_LIB_SS=$(VIEWS_BAD_LIB) \
	  $(PNR_RUN) checks/views_check.tcl > $(VIEWS_CHECK_BAD)/late_setup/views_check.log 2>&1; then \
	  echo "FAIL  views check passed a tile view with a late setup arc"; exit 1; fi
	@grep -q 'FAIL  tile SS: .*largest difference +[0-9.]* ps (setup rise of adc_data\[5\])' $(VIEWS_CHECK_BAD)/late_setup/views_check.log || \
	  { echo "FAIL  views check failed on a late setup arc without naming it"; tail -5 $(VIEWS_CHECK_BAD)/late_setup/views_check.log; exit 1; }
	@grep -E '^(FAIL|PASS)  tile SS: [0-9]+ arcs' $(VIEWS_CHECK_BAD)/late_setup/views_check.log
	@echo "PASS  views check fails on a tile view with a late setup arc"
