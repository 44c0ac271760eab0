# dotterel-drx build

include tools/tools.mk
include tools/correlation.mk

.DELETE_ON_ERROR:
.PHONY: FORCE tile synth-tile floorplan-tile place-tile cts-tile route-tile finish-tile gds-tile views-tile picture-tile clean-tile
FORCE:

BUILD := build

# Write the sum of a stage's input files and settings, and replace the stamp
# only when the sum changes, so that a stage reruns on new content alone.
# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Synthesize a level into FOLDER/1_synth.v.
# $(call synthesis,FOLDER,TOP,SOURCES,SDC,FLAVOURS,VIEWS)
define synthesis
$(1)/1_synth.files: FORCE
	@mkdir -p $(1)
	@printf '%s\n' $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/1_synth.sum: $(1)/1_synth.files FORCE
	$$(call stamp,$$@,$(1)/1_synth.files $(3) $(SYNTH_SCRIPT) $(4) $(6),$(SYNTH_VERSION) $(5))

$(1)/1_synth.v: $(1)/1_synth.sum
	@echo "synthesis of $(2), log in $(1)/logs/1_synth.log"
	@mkdir -p $(1)/logs
	@SYNTH_TOP=$(2) SYNTH_FILES=$(1)/1_synth.files SYNTH_SDC=$(4) SYNTH_VT='$(5)' SYNTH_MACRO_LIBS='$(6)' \
	SYNTH_NETLIST=$$@ SYNTH_REPORTS=$(1)/reports PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(1)/logs/1_synth.log 2>&1 || { tail -20 $(1)/logs/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(1)/logs/1_synth.log
endef

# longest scan chain
CHAIN_LIMIT := 500

# Run one layout stage on the previous stage's database.
# $(call layout_stage,FOLDER,SCRIPTS,STAGE,PREVIOUS,MORE INPUTS,SDC,FLAVOURS)
define layout_stage
$(1)/$(3).sum: $(1)/$(4) FORCE
	$$(call stamp,$$@,$(1)/$(4) $(2)/$(3).tcl $(wildcard flow/common/*.tcl) $(6) $(5),$(PNR_VERSION) $(7) $(CHAIN_LIMIT) $(HOLD_REPAIR_OPTIONS))

$(1)/$(3).odb: $(1)/$(3).sum
	@echo "stage $(3), log in $(1)/logs/$(3).log"
	@mkdir -p $(1)/logs
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(1) FLOW_SDC=$(6) FLOW_VT='$(7)' FLOW_CHAIN_LIMIT=$(CHAIN_LIMIT) THREADS=$(THREADS) \
	$(PNR_RUN) $(2)/$(3).tcl > $(1)/logs/$(3).log 2>&1 || { tail -20 $(1)/logs/$(3).log; exit 1; }
endef

# Draw a stage's DEF.
# $(call picture,FOLDER,STAGE,FLAVOURS)
define picture
$(1)/$(2).png: $(1)/$(2).odb flow/common/picture.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VT='$(3)' PICTURE_DEF=$(1)/$(2).def PICTURE_PNG=$$@ \
	$(PICTURE_RUN) flow/common/picture.tcl > $(1)/logs/$(2)_picture.log 2>&1
	@echo "picture in $$@"
endef

# ---------------------------------------------------------------------------
# drx_tile

TILE := $(BUILD)/drx_tile
TILE_VT := L
TILE_SDC := constraints/drx_tile_func.sdc
TILE_RTL := $(wildcard rtl/tile/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/tile/*.sv))) $(sort $(wildcard rtl/common/*.sv))

$(eval $(call synthesis,$(TILE),drx_tile,$(TILE_RTL),$(TILE_SDC),$(TILE_VT)))
$(eval $(call layout_stage,$(TILE),flow/tile,2_floorplan,1_synth.v,,$(TILE_SDC),$(TILE_VT)))
$(eval $(call layout_stage,$(TILE),flow/tile,3_pdn,2_floorplan.odb,,$(TILE_SDC),$(TILE_VT)))
$(eval $(call layout_stage,$(TILE),flow/tile,4_scan,3_pdn.odb,,$(TILE_SDC),$(TILE_VT)))
$(eval $(call layout_stage,$(TILE),flow/tile,5_place,4_scan.odb,,$(TILE_SDC),$(TILE_VT)))
$(eval $(call layout_stage,$(TILE),flow/tile,6_detail,5_place.odb,,$(TILE_SDC),$(TILE_VT)))
$(eval $(call layout_stage,$(TILE),flow/tile,7_cts,6_detail.odb,,$(TILE_SDC),$(TILE_VT)))
$(eval $(call layout_stage,$(TILE),flow/tile,8_groute,7_cts.odb,,$(TILE_SDC),$(TILE_VT)))
$(eval $(call layout_stage,$(TILE),flow/tile,9_droute,8_groute.odb,,$(TILE_SDC),$(TILE_VT)))
$(eval $(call layout_stage,$(TILE),flow/tile,10_finish,9_droute.odb,$(FINAL_TIMING_INPUTS),$(TILE_SDC),$(TILE_VT)))
$(eval $(call picture,$(TILE),6_detail,$(TILE_VT)))

# The ECO runs on the finished tile and rewrites its final files only where
# setup, hold or a limit is missed, so that a clean tile stays as it is.
# The margins raise its aims above 0 ps.
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0

$(TILE)/11_eco.sum: $(TILE)/10_finish.odb FORCE
	$(call stamp,$@,$(TILE)/10_finish.odb flow/tile/11_eco.tcl $(wildcard flow/common/*.tcl) $(FINAL_TIMING_INPUTS) $(TILE_SDC),$(PNR_VERSION) $(EXTRACT_VERSION) $(TILE_VT) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(TILE)/11_eco.done: $(TILE)/11_eco.sum
	@echo "stage 11_eco, log in $(TILE)/logs/11_eco.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(TILE) FLOW_SDC=$(TILE_SDC) FLOW_VT='$(TILE_VT)' THREADS=$(THREADS) \
	FLOW_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) FLOW_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	$(PNR_RUN) flow/tile/11_eco.tcl > $(TILE)/logs/11_eco.log 2>&1 || { tail -20 $(TILE)/logs/11_eco.log; exit 1; }
	@cat $(TILE)/reports/11_eco.txt
	@touch $@

# picture of the final layout
$(TILE)/final.png: $(TILE)/11_eco.done flow/common/picture.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VT='$(TILE_VT)' PICTURE_DEF=$(TILE)/final.def PICTURE_PNG=$@ \
	$(PICTURE_RUN) flow/common/picture.tcl > $(TILE)/logs/final_picture.log 2>&1
	@echo "picture in $@"

# GDS of the final layout, each cell from the kit's GDS
TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(TILE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,$(TILE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/final.gds: $(TILE)/11_eco.done flow/common/stream.py
	@echo "GDS of drx_tile, log in $(TILE)/logs/final_gds.log"
	@$(STREAM_RUN) flow/common/stream.py -rd def_file=$(TILE)/final.def -rd out_file=$@ \
	-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd 'lef_files=$(TILE_LEFS)' -rd 'gds_files=$(TILE_CELL_GDS)' \
	> $(TILE)/logs/final_gds.log 2>&1 || { tail -20 $(TILE)/logs/final_gds.log; rm -f $@; exit 1; }
	@tail -1 $(TILE)/logs/final_gds.log

# Hand-off views of the routed tile: the abstract, and a timing view for
# each corner, each written in a session of its own from the constraints
# without driving cells, whose delay would otherwise enter every arc.
TILE_VIEWS := $(TILE)/views

$(TILE_VIEWS)/drx_tile_views.sdc: $(TILE_SDC)
	@mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@

# $(call tile_timing_view,CORNER,LIB,LEF)
define tile_timing_view
	@mkdir -p $(TILE_VIEWS)/logs
	@echo "tile view at $(1), log in $(TILE_VIEWS)/logs/view_$(1).log"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(TILE) FLOW_SDC=$(TILE_VIEWS)/drx_tile_views.sdc FLOW_VT='$(TILE_VT)' \
	THREADS=$(THREADS) VIEW_CORNER=$(1) VIEW_LIB=$(2) VIEW_LEF=$(3) \
	$(PNR_RUN) flow/tile/views.tcl > $(TILE_VIEWS)/logs/view_$(1).log 2>&1 \
	|| { tail -20 $(TILE_VIEWS)/logs/view_$(1).log; exit 1; }
endef

TILE_VIEW_INPUTS := $(TILE)/11_eco.done $(TILE_VIEWS)/drx_tile_views.sdc flow/tile/views.tcl flow/common/stage.tcl

$(TILE_VIEWS)/drx_tile_ss.lib $(TILE_VIEWS)/drx_tile.lef &: $(TILE_VIEW_INPUTS)
	$(call tile_timing_view,SS,$(TILE_VIEWS)/drx_tile_ss.lib,$(TILE_VIEWS)/drx_tile.lef)

$(TILE_VIEWS)/drx_tile_tt.lib: $(TILE_VIEW_INPUTS)
	$(call tile_timing_view,TT,$@,)

$(TILE_VIEWS)/drx_tile_ff.lib: $(TILE_VIEW_INPUTS)
	$(call tile_timing_view,FF,$@,)

tile: finish-tile picture-tile gds-tile views-tile
synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/3_pdn.odb
place-tile: $(TILE)/6_detail.odb
cts-tile: $(TILE)/7_cts.odb
route-tile: $(TILE)/9_droute.odb
finish-tile: $(TILE)/11_eco.done
gds-tile: $(TILE)/final.gds
views-tile: $(TILE_VIEWS)/drx_tile.lef $(TILE_VIEWS)/drx_tile_ss.lib $(TILE_VIEWS)/drx_tile_tt.lib $(TILE_VIEWS)/drx_tile_ff.lib
picture-tile: $(TILE)/6_detail.png $(TILE)/final.png

clean-tile:
	rm -rf $(TILE)

# ---------------------------------------------------------------------------
# the release's RTL

# Release 1.3 is release 1.2's RTL with the changes of the top in eco/,
# applied in order to a copy of rtl/ and tb/, so that rtl/, tb/ and the
# bench's cases stay as release 1.2 has them and the bench stays locked. The
# top is laid out from the copy; the tile's RTL is unchanged. RELEASE_PATCH=
# builds release 1.2's RTL.
RELEASE_PATCH ?= eco/status_loss.patch eco/port_repair.patch
RELEASE_SOURCE := $(BUILD)/release
RELEASE_BENCH_FILES := $(sort $(wildcard tb/*.sv tb/models/*.v))
RELEASE_DESIGN := $(RELEASE_SOURCE)/drx_top.json
TOP_BASE_RTL := rtl/top/drx_top_pkg.sv rtl/tile/drx_tile_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) $(sort $(wildcard rtl/common/*.sv))
release_copy = $(patsubst rtl/%,$(RELEASE_SOURCE)/rtl/%,$(patsubst tb/%,$(RELEASE_SOURCE)/tb/%,$(1)))

.PHONY: release-design
$(RELEASE_SOURCE)/rtl.sum: FORCE
	@for patch in $(RELEASE_PATCH); do test -f $$patch || { echo "no patch $$patch"; exit 1; }; done
	$(call stamp,$@,$(sort $(wildcard rtl/*/*.sv)) $(RELEASE_BENCH_FILES) $(RELEASE_PATCH),$(RELEASE_PATCH))

$(call release_copy,$(sort $(wildcard rtl/*/*.sv)) $(RELEASE_BENCH_FILES)) &: $(RELEASE_SOURCE)/rtl.sum
	@rm -rf $(RELEASE_SOURCE)/rtl $(RELEASE_SOURCE)/tb
	@cp -r rtl $(RELEASE_SOURCE)/rtl
	@cp -r tb $(RELEASE_SOURCE)/tb
	@for patch in $(RELEASE_PATCH); do echo "applying $$patch to the copy of rtl/ and tb/ in $(RELEASE_SOURCE)"; \
	  patch -p1 -s -d $(RELEASE_SOURCE) < $$patch || exit 1; done
	@touch $(call release_copy,$(sort $(wildcard rtl/*/*.sv)) $(RELEASE_BENCH_FILES))

# The release's design names the copy's RTL and bench, so that sign-off
# tests the changes with the bench that the patches changed.
define RELEASE_DESIGN_SCRIPT
import json, sys
source, folder, target = sys.argv[1:]
design = json.load(open(source))
def copy(path):
    return f"{folder}/{path}" if path.startswith(("rtl/", "tb/")) else path
design["files"] = [copy(path) for path in design["files"]]
design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]
json.dump(design, open(target, "w"), indent=2)
endef
export RELEASE_DESIGN_SCRIPT

$(RELEASE_DESIGN): designs/drx_top.json $(call release_copy,$(TOP_BASE_RTL) $(RELEASE_BENCH_FILES))
	@python3 -c "$$RELEASE_DESIGN_SCRIPT" designs/drx_top.json $(RELEASE_SOURCE) $@
	@echo "design of the release in $@"

release-design: $(RELEASE_DESIGN)

# ---------------------------------------------------------------------------
# drx_top, whose stages use the same rules

include $(wildcard flow/top/top.mk)

# the top that the block's checks, views and hand-off read
FINAL_TOP := $(TOP)
FINAL_TOP_NAME := drx_top
FINAL_TOP_RTL := $(TOP_RTL)
FINAL_TOP_DESIGN := $(if $(RELEASE_PATCH),$(RELEASE_DESIGN),designs/drx_top.json)
FINAL_TOP_DONE := $(TOP)/11_eco.done
FINAL_TOP_SIGNOFF := $(BUILD)/signoff/$(FINAL_TOP_NAME)

# ---------------------------------------------------------------------------
# spare cells of the final layouts, and the check's bad inputs

.PHONY: check-spares check-spares-tile check-spares-top check-spares-bad check-spares-used-bad
SPARES := $(BUILD)/spares

check-spares: check-spares-bad check-spares-tile check-spares-top

$(SPARES)/drx_tile_spares.tsv: $(TILE)/11_eco.done checks/spares.py checks/layout_db.py
	@mkdir -p $(SPARES)
	python3 checks/spares.py tile $(TILE)/final.def --map $@

$(SPARES)/drx_top_spares.tsv: $(TOP)/11_eco.done checks/spares.py checks/layout_db.py
	@mkdir -p $(SPARES)
	python3 checks/spares.py top $(TOP)/final.def --lef $(TILE_LEF) --map $@ --revision $(SPARES)/drx_top_revision.tsv

# Another top layout is checked on every call, and its maps in $(SPARES)/eco are kept when it
# fails, so that the used cells can be read there.
SPARES_TOP_DEF ?= $(FINAL_TOP)/final.def
SPARES_TOP_MAP := $(if $(filter $(TOP)/final.def,$(SPARES_TOP_DEF)),$(SPARES)/drx_top_spares.tsv,$(SPARES)/eco/drx_top_spares.tsv)

.PRECIOUS: $(SPARES)/eco/drx_top_spares.tsv
$(SPARES)/eco/drx_top_spares.tsv: $(SPARES_TOP_DEF) checks/spares.py checks/layout_db.py FORCE
	@mkdir -p $(dir $@)
	python3 checks/spares.py top $(SPARES_TOP_DEF) --lef $(TILE_LEF) --map $@ --revision $(dir $@)drx_top_revision.tsv

check-spares-tile: $(SPARES)/drx_tile_spares.tsv
check-spares-top: $(SPARES_TOP_MAP)

# A register 160 um from the only cluster must fail.
check-spares-bad: check-spares-used-bad
	@if python3 checks/spares.py tile tests/cases/spares/far.def > $(BUILD)/spares_bad.log 2>&1; then \
	  echo "FAIL  the spare check passed a register 160 um from the only cluster"; exit 1; fi
	@grep -q 'reg_far at 160.4 um' $(BUILD)/spares_bad.log || \
	  { echo "FAIL  the spare check failed without naming the far register"; cat $(BUILD)/spares_bad.log; exit 1; }
	@echo "PASS  the spare check fails on a register 160 um from the only cluster"

# A register in reach of one cluster only, whose flop is in use, must fail
# on reach alone. Counted free, that flop would pass it at 16.4 um.
check-spares-used-bad:
	@if python3 checks/spares.py tile tests/cases/spares/used.def > $(BUILD)/spares_used_bad.log 2>&1; then \
	  echo "FAIL  the spare check passed a register whose only cluster in reach has used its flop"; exit 1; fi
	@grep -q '^cluster 0 has 1 in use (no longer complete, no free flop): spare_000_flop$$' $(BUILD)/spares_used_bad.log || \
	  { echo "FAIL  the spare check did not find the used spare flop"; cat $(BUILD)/spares_used_bad.log; exit 1; }
	@grep -q '^FAIL  spares of spare_used: 2 of 2 registers lie over 20 um from a complete cluster, the farthest reg_lone at 66.4 um$$' \
	  $(BUILD)/spares_used_bad.log || \
	  { echo "FAIL  the spare check failed without naming reg_lone, or for more than its reach"; cat $(BUILD)/spares_used_bad.log; exit 1; }
	@echo "PASS  the spare check fails on a register whose only cluster in reach has used its flop"

# the project's own checks, equivalence and continuous integration
include tools/checks.mk
include tools/bench.mk
include tools/equiv.mk
include ci.mk
include tools/integration.mk
include flow/handoff.mk
include tools/views_check.mk
include tools/hold_buffers.mk
