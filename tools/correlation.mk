# Final extraction and timing as sign-off's, and their correlation check

.PHONY: correlation correlation-bad correlation-tile correlation-top

# The finish and ECO stages extract the final layout in OpenROAD, which
# sign-off runs, because the router's own extraction reads other
# capacitances. They then time it with the router's settings in
# router_timing.tcl.
EXTRACT ?= openroad
export FLOW_EXTRACT_RUN = $(EXTRACT) -no_init -no_splash -threads 1 -exit
export FLOW_ROUTER_TIMING = tools/router_timing.tcl
EXTRACT_VERSION := $(shell $(EXTRACT) -version 2>/dev/null)
FINAL_TIMING_INPUTS := tools/correlation.mk tools/router_timing.tcl

CORRELATION = $(BUILD)/correlation
CORRELATION_BAD = $(CORRELATION)/bad
CORRELATION_THREADS := 4

# sign-off's output folder, which holds NAME/timing/MODE/CORNER
CORRELATION_SIGNOFF ?= $(BUILD)/signoff

CORRELATION_RUN = $(PNR) -no_init -no_splash -threads $(CORRELATION_THREADS) -exit checks/correlation.tcl
CORRELATION_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CORRELATION_THREADS)
CORRELATION_TOP_ENV = TOP_TILE_LIB_SS=$(TILE_LIB_SS) TOP_TILE_LIB_FF=$(TILE_LIB_FF) TOP_SRAM_LIB=$(SRAM_LIB)

# Compare a level's final timing with sign-off's in both modes, and fail
# after both where either fails. The sign-off run is named after the
# level's configuration, which for the top may be its metal-only change.
# $(call correlate,LEVEL,FOLDER,VT,MORE ENVIRONMENT,CONFIGURATION)
define correlate
	@mkdir -p $(CORRELATION)
	@failed=0; for mode in func shift; do \
	  log=$(CORRELATION)/$(5)_$$mode.log; \
	  table=$(CORRELATION)/$(5)_$$mode.txt; \
	  echo "$(1) $$mode against sign-off, log in $$log"; \
	  rm -f $$table; \
	  $(CORRELATION_ENV) $(4) FLOW_BUILD=$(2) FLOW_VT='$(3)' FLOW_SDC=constraints/$(1)_$$mode.sdc \
	    CORRELATION_LEVEL=$(1) CORRELATION_MODE=$$mode CORRELATION_SIGNOFF=$(CORRELATION_SIGNOFF)/$(5)/timing/$$mode \
	    CORRELATION_REPORT=$$table $(CORRELATION_RUN) > $$log 2>&1 || failed=1; \
	  if [ -f $$table ]; then cat $$table; fi; \
	  grep -E '^(PASS|FAIL)' $$log || { tail -5 $$log; failed=1; }; \
	done; exit $$failed
endef

correlation-tile:
	$(call correlate,drx_tile,$(TILE),$(TILE_VT),,drx_tile)

correlation-top:
	$(call correlate,drx_top,$(FINAL_TOP),$(TOP_VT),$(CORRELATION_TOP_ENV),$(FINAL_TOP_NAME))

# make -k correlation writes every table where one level fails
correlation: correlation-bad correlation-tile correlation-top

# Sign-off facts with a line that is no slack line, facts cut short before
# their end line, and facts that are not there must each stop the check
# with a line that names the file, before any layout is read.
CORRELATION_BAD_CASES = tests/cases/correlation/unparsed tests/cases/correlation/unfinished $(CORRELATION_BAD)/missing

correlation-bad:
	@mkdir -p $(CORRELATION_BAD)
	@rm -rf $(CORRELATION_BAD)/missing
	@for facts in $(CORRELATION_BAD_CASES); do \
	  log=$(CORRELATION_BAD)/$$(basename $$facts).log; \
	  echo "correlation against $$facts, log in $$log"; \
	  if $(CORRELATION_ENV) FLOW_BUILD=$(CORRELATION_BAD)/missing FLOW_VT='$(TILE_VT)' FLOW_SDC=$(TILE_SDC) \
	    CORRELATION_LEVEL=drx_tile CORRELATION_MODE=func CORRELATION_SIGNOFF=$$facts \
	    CORRELATION_REPORT=$(CORRELATION_BAD)/report.txt $(CORRELATION_RUN) > $$log 2>&1; then \
	    echo "FAIL  correlation passed $$facts"; exit 1; fi; \
	  if ! grep -q "^FAIL  correlation: .*$$facts/SS/sta.tsv" $$log; then \
	    echo "FAIL  correlation failed on $$facts without naming its facts"; tail -5 $$log; exit 1; fi; \
	  echo "PASS  correlation fails on $$facts: $$(grep '^FAIL' $$log | cut -c 20-)"; \
	done
