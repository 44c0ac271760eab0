# Hand-off views and the sign-off run

.PHONY: handoff handoff-tile handoff-top handoff-tile-views views-block signoff signoff-summary

HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS ?= 4

# ---------------------------------------------------------------------------
# views of the block

# The block's views are written like the tile's, each corner in a session of
# its own from the constraints without driving cells. The tiles enter them
# through the views that the top was laid out with.
BLOCK_VIEWS := $(FINAL_TOP)/views
BLOCK_VIEW_SDC := $(BLOCK_VIEWS)/drx_top_views.sdc
BLOCK_LEF := $(BLOCK_VIEWS)/drx_top.lef
BLOCK_LIBS := $(BLOCK_VIEWS)/drx_top_ss.lib $(BLOCK_VIEWS)/drx_top_tt.lib $(BLOCK_VIEWS)/drx_top_ff.lib
BLOCK_VIEW_INPUTS := $(FINAL_TOP_DONE) $(BLOCK_VIEW_SDC) flow/top/views.tcl flow/common/stage.tcl $(SRAM_LIB)
$(BLOCK_LEF) $(BLOCK_LIBS): THREADS = $(HANDOFF_THREADS)

$(BLOCK_VIEW_SDC): $(TOP_SDC)
	@mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@

# $(call block_view,CORNER,LIB,LEF,TILE LIB)
define block_view
	@mkdir -p $(BLOCK_VIEWS)/logs
	@echo "block view at $(1), log in $(BLOCK_VIEWS)/logs/drx_top_view_$(1).log"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FINAL_TOP) FLOW_SDC=$(BLOCK_VIEW_SDC) FLOW_VT='$(TOP_VT)' THREADS=$(THREADS) \
	VIEW_CORNER=$(1) VIEW_MACRO_LIBS='$(4) $(SRAM_LIB)' VIEW_LIB=$(2) VIEW_LEF=$(3) \
	$(PNR_RUN) flow/top/views.tcl > $(BLOCK_VIEWS)/logs/drx_top_view_$(1).log 2>&1 \
	|| { tail -20 $(BLOCK_VIEWS)/logs/drx_top_view_$(1).log; exit 1; }
endef

$(BLOCK_VIEWS)/drx_top_ss.lib $(BLOCK_LEF) &: $(BLOCK_VIEW_INPUTS) $(TILE_LIB_SS)
	$(call block_view,SS,$(BLOCK_VIEWS)/drx_top_ss.lib,$(BLOCK_LEF),$(TILE_LIB_SS))

$(BLOCK_VIEWS)/drx_top_tt.lib: $(BLOCK_VIEW_INPUTS) $(TILE_LIB_TT)
	$(call block_view,TT,$@,,$(TILE_LIB_TT))

$(BLOCK_VIEWS)/drx_top_ff.lib: $(BLOCK_VIEW_INPUTS) $(TILE_LIB_FF)
	$(call block_view,FF,$@,,$(TILE_LIB_FF))

views-block: $(BLOCK_LEF) $(BLOCK_LIBS)

# ---------------------------------------------------------------------------
# hand-off folder

# Copy one file into a level's folder. The flow extracts once, since the kit
# has one set of rules, so the SS and FF parasitics are the same extraction.
# $(call handoff_file,LEVEL,NAME,SOURCE,PREREQUISITE)
define handoff_file
$(HANDOFF)/$(1)/$(2): $(4)
	@mkdir -p $$(dir $$@)
	cp $(3) $$@
HANDOFF_FILES_$(1) += $(HANDOFF)/$(1)/$(2)
endef

# $(call handoff_level,LEVEL,BUILD FOLDER,VIEWS FOLDER,FINISHED STAMP)
define handoff_level
$(call handoff_file,$(1),$(1).gds,$(2)/final.gds,$(2)/final.gds)
$(call handoff_file,$(1),$(1).lef,$(3)/$(1).lef,$(3)/$(1).lef)
$(foreach corner,ss tt ff,$(call handoff_file,$(1),$(1)_$(corner).lib,$(3)/$(1)_$(corner).lib,$(3)/$(1)_$(corner).lib)
)
$(call handoff_file,$(1),$(1).v,$(2)/final.v,$(4))
$(foreach corner,ss ff,$(call handoff_file,$(1),$(1)_$(corner).spef,$(2)/final.spef,$(4))
)
$(foreach mode,func shift,$(call handoff_file,$(1),$(1)_$(mode).sdc,constraints/$(1)_$(mode).sdc,constraints/$(1)_$(mode).sdc)
)
endef

$(eval $(call handoff_level,drx_tile,$(TILE),$(TILE_VIEWS),$(TILE)/11_eco.done))
$(eval $(call handoff_level,drx_top,$(FINAL_TOP),$(BLOCK_VIEWS),$(FINAL_TOP_DONE)))

# The block's folder also takes the reports that cover both levels: the
# clone groups of the broadcast registers and the check of the timing views.
# These come from the integration checks and are not made here, so a
# hand-off before them fails.
VIEWS_CHECK ?= $(BUILD)/views_check
$(eval $(call handoff_file,drx_top,clone_report.txt,$(INTEGRATION)/clone_report.txt,$(INTEGRATION)/clone_report.txt))
$(eval $(call handoff_file,drx_top,clone_report.tsv,$(INTEGRATION)/clone_report.tsv,$(INTEGRATION)/clone_report.tsv))
$(eval $(call handoff_file,drx_top,views_check.txt,$(VIEWS_CHECK)/views_check.txt,$(VIEWS_CHECK)/views_check.txt))
$(eval $(call handoff_file,drx_top,views_check.tsv,$(VIEWS_CHECK)/views_check.tsv,$(VIEWS_CHECK)/views_check.tsv))

# Each level's spare map, and the block's metal revision cells, from the
# check of the spares on the final layouts.
$(eval $(call handoff_file,drx_tile,spares.tsv,$(SPARES)/drx_tile_spares.tsv,$(SPARES)/drx_tile_spares.tsv))
$(eval $(call handoff_file,drx_top,spares.tsv,$(SPARES_TOP_MAP),$(SPARES_TOP_MAP)))
$(eval $(call handoff_file,drx_top,revision.tsv,$(dir $(SPARES_TOP_MAP))drx_top_revision.tsv,$(SPARES_TOP_MAP)))

# Each level's power on the sustained workload, as the power check of its
# last whole sign-off run found it. A report without the figure fails.
HANDOFF_SIGNOFF_drx_tile ?= $(BUILD)/signoff/drx_tile
HANDOFF_SIGNOFF_drx_top ?= $(FINAL_TOP_SIGNOFF)

define POWER_FIGURE
import json, os, sys, time
folder, level = sys.argv[1:]
path = folder + "/report.json"
try:
    with open(path) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    sys.exit(f"FAIL  no sign-off report of {level}: {error}")
power = report.get("checks", {}).get("power", {})
figures = {key: entry.get("value") for key, entry in power.get("figures", {}).items()}
if not isinstance(figures.get("power_mw"), (int, float)):
    said = "; ".join(item.get("text", "") for item in power.get("items", []))
    sys.exit(f"FAIL  {path} gives no power figure of {level}: {power.get('status', 'no power check')} {said[:160]}")
written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))
total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
print(f"Power of {level} on the sustained workload")
print(f"sign-off run in {folder}, {written}, verdict {report.get('verdict', 'unknown')}, power check {power.get('status')}")
print(f"{'total':<14} {figures['power_mw']:9.2f} mW  ({total})")
for part in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
    if isinstance(figures.get(part + "_power_mw"), (int, float)):
        print(f"{part:<14} {figures[part + '_power_mw']:9.2f} mW")
if isinstance(figures.get("workload_ns"), (int, float)):
    print(f"{'workload':<14} {figures['workload_ns']:9.1f} ns, {figures.get('workload_energy_nj', float('nan')):.1f} nJ")
for note in power.get("notes", []):
    print(f"note: {note}")
endef
export POWER_FIGURE

# $(call handoff_power,LEVEL)
define handoff_power
$(HANDOFF)/$(1)/$(1)_power.txt: FORCE
	@mkdir -p $$(dir $$@)
	@python3 -c "$$$$POWER_FIGURE" $(HANDOFF_SIGNOFF_$(1)) $(1) > $$@.new || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@sed -n 3p $$@
HANDOFF_FILES_$(1) += $(HANDOFF)/$(1)/$(1)_power.txt
endef

$(eval $(call handoff_power,drx_tile))
$(eval $(call handoff_power,drx_top))

# Each level's power by unit and cell class, from the instance table of the
# same run. The top counts every SRAM at the power that its sign-off
# configuration states and every tile at the power of the tile's own run,
# as the power check does where it finds that run. A breakdown that does not
# add up to the run's power figure fails.
POWER_BREAKDOWN := $(BUILD)/power
.PHONY: power-breakdown

$(POWER_BREAKDOWN)/drx_tile_power.tsv: FORCE
	@mkdir -p $(dir $@)
	python3 checks/power_breakdown.py tile $(HANDOFF_SIGNOFF_drx_tile)/power/instances.tsv \
	  --report $(HANDOFF_SIGNOFF_drx_tile)/report.json --out $@

$(POWER_BREAKDOWN)/drx_top_power.tsv: FORCE
	@mkdir -p $(dir $@)
	python3 checks/power_breakdown.py top $(HANDOFF_SIGNOFF_drx_top)/power/instances.tsv \
	  --config signoff/$(FINAL_TOP_NAME).toml --stated drx_tile=$(HANDOFF_SIGNOFF_drx_tile)/report.json \
	  --report $(HANDOFF_SIGNOFF_drx_top)/report.json --out $@

power-breakdown: $(POWER_BREAKDOWN)/drx_tile_power.tsv $(POWER_BREAKDOWN)/drx_top_power.tsv

$(eval $(call handoff_file,drx_tile,drx_tile_power.tsv,$(POWER_BREAKDOWN)/drx_tile_power.tsv,$(POWER_BREAKDOWN)/drx_tile_power.tsv))
$(eval $(call handoff_file,drx_top,drx_top_power.tsv,$(POWER_BREAKDOWN)/drx_top_power.tsv,$(POWER_BREAKDOWN)/drx_top_power.tsv))

# ---------------------------------------------------------------------------
# the tile and the block's abstract against release 1.2

# Release 1.2's final layouts, netlists and abstracts. The tile of release
# 1.3 is release 1.2's, so its final layout, netlist and abstract must give
# the same digests. The GDS files are left out, since their writer stamps
# them with the time. The top is laid out anew, and only its abstract is
# held to release 1.2's, since the pins and the outline stay.
BASE_RELEASE := 1.2
BASE_DIGESTS := eco/release-$(BASE_RELEASE)-base.sha256
BASE_FILES := drx_tile/final.def drx_tile/final.v drx_tile/views/drx_tile.lef drx_top/final.def drx_top/final.v \
  drx_top/views/drx_top.lef
.PHONY: check-base base-digests

check-base:
	@echo "the tile against release $(BASE_RELEASE)'s digests in $(BASE_DIGESTS)"
	@grep -v '^#' $(BASE_DIGESTS) | grep ' drx_tile/' > $(BUILD)/base.sha256
	@test -s $(BUILD)/base.sha256 || { echo "FAIL  no digests of the tile in $(BASE_DIGESTS)"; exit 1; }
	@cd $(BUILD) && sha256sum -c base.sha256 && echo "PASS  the tile equals release $(BASE_RELEASE)'s build" \
	  || { echo "FAIL  the tile differs from release $(BASE_RELEASE)'s build"; exit 1; }

# Write the digests of the build as it stands, for the release that it holds.
base-digests:
	@{ echo "# Release $(BASE_RELEASE)'s base, written by make base-digests on its build."; \
	  echo "# Paths are relative to the build folder."; \
	  cd $(BUILD) && sha256sum $(BASE_FILES); } > $(BASE_DIGESTS).new
	@mv $(BASE_DIGESTS).new $(BASE_DIGESTS)
	@cat $(BASE_DIGESTS)

# The block's abstract against release 1.2's pins: the outline, the
# obstructions, and each pin's layer, edge and shape must stay, so that the
# block still fits a chip laid out for release 1.2. Pins that the new
# layout moved along their edge are listed for the chip's routes.
PINS_REFERENCE := eco/release-$(BASE_RELEASE)-pins.tsv

$(HANDOFF)/drx_top/lef_check.txt $(HANDOFF)/drx_top/pins_moved.tsv &: $(BLOCK_LEF) $(PINS_REFERENCE) checks/pins_compare.py
	@mkdir -p $(HANDOFF)/drx_top
	python3 checks/pins_compare.py $(BLOCK_LEF) $(PINS_REFERENCE) --moved $(HANDOFF)/drx_top/pins_moved.tsv \
	  > $(HANDOFF)/drx_top/lef_check.txt || { cat $(HANDOFF)/drx_top/lef_check.txt; exit 1; }
	@cat $(HANDOFF)/drx_top/lef_check.txt
HANDOFF_FILES_drx_top += $(HANDOFF)/drx_top/lef_check.txt $(HANDOFF)/drx_top/pins_moved.tsv

# A pin on another edge than the reference gives must fail.
.PHONY: pins-compare-bad
pins-compare-bad:
	@if python3 checks/pins_compare.py tests/cases/pins/edge.lef tests/cases/pins/reference.tsv > $(BUILD)/pins_bad.log 2>&1; then \
	  echo "FAIL  the pin check passed a pin on another edge"; exit 1; fi
	@grep -q '^  b on M5 at the north edge, expected M5 at the west edge$$' $(BUILD)/pins_bad.log || \
	  { echo "FAIL  the pin check failed without naming pin b's edge"; cat $(BUILD)/pins_bad.log; exit 1; }
	@echo "PASS  the pin check fails on a pin on another edge"

# the scan chains' order
$(eval $(call handoff_file,drx_top,chains.tsv,$(SCAN_SHIFT_TOP)/order.tsv,$(SCAN_SHIFT_TOP)/chains.tsv))

# A layout without nets must stop the list of changed layers of a metal-only
# change.
.PHONY: eco-layers-bad
eco-layers-bad:
	@if python3 flow/eco/layers.py tests/cases/spares/far.def /dev/null > $(BUILD)/eco_layers_bad.log 2>&1; then \
	  echo "FAIL  the list of changed layers passed a layout without nets"; exit 1; fi
	@grep -q "^FAIL  layers of the change: /dev/null has no NETS section" $(BUILD)/eco_layers_bad.log || \
	  { echo "FAIL  the list of changed layers failed without naming the missing nets"; cat $(BUILD)/eco_layers_bad.log; exit 1; }
	@echo "PASS  the list of changed layers fails on a layout without nets"

# $(call handoff_sums,LEVEL)
define handoff_sums
	@cd $(HANDOFF)/$(1) && sha256sum $(notdir $(HANDOFF_FILES_$(1))) > SHA256SUMS
	@echo "hand-off of $(1) in $(HANDOFF)/$(1):"
	@cd $(HANDOFF)/$(1) && ls -l $(notdir $(HANDOFF_FILES_$(1))) | awk '{ printf "  %-20s %12d bytes\n", $$9, $$5 }'
endef

handoff-tile: $(HANDOFF_FILES_drx_tile)
	$(call handoff_sums,drx_tile)

# The block's views must rest on the tile's own views. A top laid out before
# the tile had them took provisional views from the placed tile.
handoff-tile-views:
	@if [ "$(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF)" != \
	  "$(TILE_VIEWS)/drx_tile_ss.lib $(TILE_VIEWS)/drx_tile_tt.lib $(TILE_VIEWS)/drx_tile_ff.lib" ]; then \
	  echo "FAIL  the top reads provisional tile views ($(TILE_LIB_SS)): make handoff-tile, then the top"; exit 1; fi

handoff-top: handoff-tile-views $(HANDOFF_FILES_drx_top)
	$(call handoff_sums,drx_top)

# The tile comes first in a make of its own, so that the top's rules are
# read once the tile's views exist.
handoff:
	$(MAKE) handoff-tile
	$(MAKE) handoff-top

# ---------------------------------------------------------------------------
# sign-off of every level from a clean build

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_CLEAN ?= 1
SIGNOFF_RESULTS ?= $(BUILD)/signoff/summary

# Release runs follow the whole runs where SIGNOFF_RELEASE is 1, and the
# whole runs write their figures to the project's table of sign-off runs
# where SIGNOFF_RECORD is 1.
SIGNOFF_RELEASE ?= 0
SIGNOFF_RECORD ?= 0
SIGNOFF_RECORD_OPTION = $(if $(filter 1,$(SIGNOFF_RECORD)), --record)

# true while make only prints its commands (make -n)
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

# Run one item of the sign-off into its log, and write its result, time and
# note as one line. An item is not run where an item that it needs has run
# and not passed, and counts as failed. A sign-off run that exits 0 with
# SIGNOFF OPEN or PARTIAL keeps that verdict as its result.
# $(call signoff_run,NAME,NEEDS,COMMAND)
define signoff_run
	results=$(SIGNOFF_RESULTS); mkdir -p $$results; missing=; \
	for item in $(2); do \
	  if [ -f $$results/$$item.result ] && [ "$$(cut -f1 $$results/$$item.result)" != PASS ]; then missing="$$missing $$item"; fi; \
	done; \
	if [ -n "$$missing" ]; then \
	  printf 'SKIP\t0\tnot run, needs%s\n' "$$missing" > $$results/$(1).result; \
	  echo "$(1): not run, needs$$missing"; exit 0; \
	fi; \
	echo "$(1): running, log in $$results/$(1).log"; \
	start=$$(date +%s); \
	( $(3) ) > $$results/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $$results/$(1).log | tail -1 | cut -c1-110); \
	if [ $$status -ne 0 ]; then result=FAIL; \
	elif [ -n "$$verdict" ]; then result=$$(echo "$$verdict" | cut -d' ' -f2); \
	else result=PASS; fi; \
	note=$$verdict; \
	if [ -z "$$note" ] && [ $$result != PASS ]; then \
	  note=$$(grep -m1 -E '^FAIL|rror' $$results/$(1).log | cut -c1-110); \
	  [ -n "$$note" ] || note=$$(grep -v '^[[:space:]]*$$' $$results/$(1).log | tail -1 | cut -c1-110); \
	  [ -n "$$note" ] || note="exit status $$status"; \
	fi; \
	printf '%s\t%s\t%s\n' $$result $$seconds "$$note" > $$results/$(1).result; \
	echo "$(1): $$result in $$seconds s"
endef

# Every item in the order of the run, with the items that it needs and its
# command. The integration checks read the sources that the item before them
# wrote, so make takes those as they stand (-o) and does not write them anew
# for each check.
SIGNOFF_ORDER :=

# $(call signoff_item,NAME,NEEDS,COMMAND)
define signoff_item
SIGNOFF_ORDER += $(1)
.PHONY: signoff-item-$(1)
signoff-item-$(1):
	@$$(if $$(dry_run),$(3),$$(call signoff_run,$(1),$(2),$(3)))
endef

# The top's item writes the block's views too, which the views check reads
# before the hand-off. The hand-off comes after every check, since it takes
# their reports. It does not need them to pass: a design that is not signed
# off still hands off its best layout, with the reports that say so.
# The tile is compared with release 1.2's, whose layout it keeps.
$(eval $(call signoff_item,drx_tile,,$$(MAKE) finish-tile gds-tile views-tile))
$(eval $(call signoff_item,base,drx_tile,$$(MAKE) check-base))
$(eval $(call signoff_item,drx_top,drx_tile,$$(MAKE) release-design finish-top gds-top views-block))
$(eval $(call signoff_item,signoff-drx_tile,drx_tile,$$(SIGNOFF) run signoff/drx_tile.toml -j $$(SIGNOFF_JOBS)$$(SIGNOFF_RECORD_OPTION) --out $$(BUILD)/signoff/drx_tile))
$(eval $(call signoff_item,signoff-drx_top,drx_top,$$(SIGNOFF) run signoff/drx_top.toml -D build=$$(BUILD) -j $$(SIGNOFF_JOBS)$$(SIGNOFF_RECORD_OPTION) --out $$(BUILD)/signoff/drx_top))
FINAL_TOP_ITEM := drx_top
$(eval $(call signoff_item,check-floorplan,$(FINAL_TOP_ITEM),$$(MAKE) check-floorplan))
$(eval $(call signoff_item,check-spares,$(FINAL_TOP_ITEM),$$(MAKE) check-spares))
$(eval $(call signoff_item,reset-x,,$$(MAKE) reset-x))
$(eval $(call signoff_item,bench-revision,,$$(MAKE) bench-revision))
$(eval $(call signoff_item,loss-flag,,$$(MAKE) bench-loss-flag-bad bench-loss-flag))
$(eval $(call signoff_item,formal-mutants,,$$(MAKE) formal-mutants))
$(eval $(call signoff_item,scan-shift,$(FINAL_TOP_ITEM),$$(MAKE) scan-shift))
$(eval $(call signoff_item,integration-sources,$(FINAL_TOP_ITEM),$$(MAKE) integration-sources))
$(eval $(call signoff_item,flat-timing,integration-sources,$$(MAKE) -o integration-sources flat-timing))
$(eval $(call signoff_item,loads,integration-sources,$$(MAKE) -o integration-sources loads))
$(eval $(call signoff_item,port-skew,integration-sources,$$(MAKE) -o integration-sources port-skew))
$(eval $(call signoff_item,slvt,integration-sources,$$(MAKE) -o integration-sources slvt))
$(eval $(call signoff_item,integration-bad,integration-sources,$$(MAKE) -o integration-sources integration-bad))
$(eval $(call signoff_item,views-check,$(FINAL_TOP_ITEM),$$(MAKE) views-check))
$(eval $(call signoff_item,views-check-bad,$(FINAL_TOP_ITEM),$$(MAKE) views-check-bad))
$(eval $(call signoff_item,equiv-tile,drx_tile,$$(MAKE) equiv-tile))
$(eval $(call signoff_item,equiv-top,$(FINAL_TOP_ITEM),$$(MAKE) equiv-top))
$(eval $(call signoff_item,correlation,signoff-drx_tile signoff-$(FINAL_TOP_NAME),$$(MAKE) correlation))
$(eval $(call signoff_item,handoff,$(FINAL_TOP_ITEM),$$(MAKE) handoff))

# The release runs apply the release bars, on which no item may be open,
# and follow a level's whole run only where that passed.
ifeq ($(SIGNOFF_RELEASE),1)
$(eval $(call signoff_item,release-drx_tile,signoff-drx_tile,$$(SIGNOFF) run signoff/drx_tile.toml --release -j $$(SIGNOFF_JOBS) --out $$(BUILD)/signoff/drx_tile.release))
$(eval $(call signoff_item,release-drx_top,signoff-drx_top,$$(SIGNOFF) run signoff/drx_top.toml -D build=$$(BUILD) --release -j $$(SIGNOFF_JOBS) --out $$(BUILD)/signoff/drx_top.release))
endif

# Start from no build of either level, unless SIGNOFF_CLEAN=0 lets the
# stages whose inputs are unchanged stand. Every item runs, one at a time,
# and the summary fails where any item did not pass.
define newline


endef

signoff:
	@echo "sign-off of drx_tile and $(FINAL_TOP_NAME), results in $(SIGNOFF_RESULTS)"
	rm -rf $(SIGNOFF_RESULTS)
	$(if $(filter 1,$(SIGNOFF_CLEAN)),rm -rf $(TILE) $(TOP) $(BUILD)/eco $(RELEASE_SOURCE) $(HANDOFF) $(CHECKS) $(SPARES) $(INTEGRATION) $(VIEWS_CHECK) $(EQUIV) $(CORRELATION))
	@mkdir -p $(SIGNOFF_RESULTS)
	@{ git rev-parse --short HEAD 2>/dev/null || echo unknown; } > $(SIGNOFF_RESULTS)/commit
	@if [ -n "$$(git --no-optional-locks status --porcelain --untracked-files=no 2>/dev/null)" ]; then echo "with local changes" >> $(SIGNOFF_RESULTS)/commit; fi
	$(foreach item,$(SIGNOFF_ORDER),-@$(MAKE) --no-print-directory signoff-item-$(item)$(newline))
	@$(MAKE) --no-print-directory signoff-summary

# print the results of the last sign-off run as a table
signoff-summary:
	@results=$(SIGNOFF_RESULTS); passed=0; failed=0; \
	{ \
	  echo "sign-off of commit $$(head -1 $$results/commit 2>/dev/null || echo unknown) $$(sed -n 2p $$results/commit 2>/dev/null)"; \
	  printf '%-20s %-8s %8s  %s\n' item result minutes note; \
	  for item in $(SIGNOFF_ORDER); do \
	    if [ -f $$results/$$item.result ]; then \
	      result=$$(cut -f1 $$results/$$item.result); \
	      minutes=$$(cut -f2 $$results/$$item.result | awk '{ printf "%.1f", $$1 / 60 }'); \
	      note=$$(cut -f3- $$results/$$item.result); \
	    else \
	      result="NOT RUN"; minutes=-; note="no result in $$results"; \
	    fi; \
	    printf '%-20s %-8s %8s  %s\n' $$item "$$result" $$minutes "$$note"; \
	  done; \
	} | tee $$results/summary.txt; \
	for item in $(SIGNOFF_ORDER); do \
	  if [ "$$(cut -f1 $$results/$$item.result 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "sign-off: $$passed passed, $$failed failed" | tee -a $$results/summary.txt; \
	[ $$failed -eq 0 ]
