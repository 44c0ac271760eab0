# Hold buffers of the top by path class

.PHONY: hold-buffers hold-buffers-bad

HOLD_BUFFERS := $(BUILD)/hold_buffers
HOLD_BUFFERS_THREADS := 4

# the stage to read, and the stage before the tree, whose instances are left out
HOLD_BUFFERS_STAGE ?= 8_groute
HOLD_BUFFERS_REFERENCE ?= $(TOP)/6_detail.odb

HOLD_BUFFERS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(TOP_SDC) FLOW_VT='$(TOP_VT)' THREADS=$(HOLD_BUFFERS_THREADS) \
  TOP_TILE_LIB_SS=$(TILE_LIB_SS) TOP_TILE_LIB_FF=$(TILE_LIB_FF) TOP_SRAM_LIB=$(SRAM_LIB)
HOLD_BUFFERS_RUN = $(PNR) -no_init -no_splash -threads $(HOLD_BUFFERS_THREADS) -exit checks/hold_buffers.tcl

hold-buffers: hold-buffers-bad
	@mkdir -p $(HOLD_BUFFERS)
	@echo "hold buffers of $(TOP)/$(HOLD_BUFFERS_STAGE).odb, log in $(HOLD_BUFFERS)/$(HOLD_BUFFERS_STAGE).log"
	@$(HOLD_BUFFERS_ENV) HOLD_BUFFERS_DB=$(TOP)/$(HOLD_BUFFERS_STAGE).odb HOLD_BUFFERS_REFERENCE=$(HOLD_BUFFERS_REFERENCE) \
	  HOLD_BUFFERS_REPORT=$(HOLD_BUFFERS)/$(HOLD_BUFFERS_STAGE).txt \
	  $(HOLD_BUFFERS_RUN) > $(HOLD_BUFFERS)/$(HOLD_BUFFERS_STAGE).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then grep '^FAIL' $(HOLD_BUFFERS)/$(HOLD_BUFFERS_STAGE).log || tail -5 $(HOLD_BUFFERS)/$(HOLD_BUFFERS_STAGE).log; exit 1; fi
	@cat $(HOLD_BUFFERS)/$(HOLD_BUFFERS_STAGE).txt

# A file that is no database, and a database that is not there, must each
# stop the report with a line that names the file.
HOLD_BUFFERS_BAD_CASES := tests/cases/hold_buffers/not_a_database.odb $(HOLD_BUFFERS)/bad/missing.odb

hold-buffers-bad:
	@mkdir -p $(HOLD_BUFFERS)/bad
	@rm -f $(HOLD_BUFFERS)/bad/missing.odb
	@for database in $(HOLD_BUFFERS_BAD_CASES); do \
	  log=$(HOLD_BUFFERS)/bad/$$(basename $$database .odb).log; \
	  echo "hold buffers of $$database, log in $$log"; \
	  if $(HOLD_BUFFERS_ENV) HOLD_BUFFERS_DB=$$database HOLD_BUFFERS_REPORT=$(HOLD_BUFFERS)/bad/report.txt \
	    $(HOLD_BUFFERS_RUN) > $$log 2>&1; then \
	    echo "FAIL  hold buffers passed $$database"; exit 1; fi; \
	  if ! grep -q "^FAIL  hold buffers: .*$$database" $$log; then \
	    echo "FAIL  hold buffers failed on $$database without naming it"; tail -5 $$log; exit 1; fi; \
	  echo "PASS  hold buffers fails on $$database: $$(grep '^FAIL' $$log | cut -c 21-)"; \
	done
