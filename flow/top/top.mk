# drx_top

.PHONY: top synth-top views-top floorplan-top place-top cts-top route-top finish-top gds-top picture-top congestion-top clean-top

TOP := $(BUILD)/drx_top

# The top's synthesis and layout run on six threads, beside the tile's own.
# The stage rules take the thread count when they are defined, so it is set
# for the rules below and given back at the end of this file.
TOP_THREADS ?= 6
TILE_THREADS := $(THREADS)
THREADS := $(TOP_THREADS)
$(TOP)/%: THREADS = $(TOP_THREADS)

TOP_VT := L
TOP_SDC := constraints/drx_top_func.sdc
# the release's copy of the RTL, or release 1.2's RTL where RELEASE_PATCH is empty
TOP_RTL := $(if $(RELEASE_PATCH),$(call release_copy,$(TOP_BASE_RTL)),$(TOP_BASE_RTL))

# SRAM views from the kit
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Tile views. The top takes the tile flow's views of the routed tile where
# they stand. Without them, provisional views are written here from the
# tile's placed database, each corner in a session of its own.
TOP_VIEWS := $(TOP)/views
TILE_PLACED ?= $(TILE)/6_detail.odb
handoff_or_provisional = $(if $(wildcard $(TILE_VIEWS)/$(1)),$(TILE_VIEWS)/$(1),$(TOP_VIEWS)/$(1))
TILE_LEF ?= $(call handoff_or_provisional,drx_tile.lef)
TILE_LIB_SS ?= $(call handoff_or_provisional,drx_tile_ss.lib)
TILE_LIB_TT ?= $(call handoff_or_provisional,drx_tile_tt.lib)
TILE_LIB_FF ?= $(call handoff_or_provisional,drx_tile_ff.lib)
TILE_GDS ?= $(TILE)/final.gds

# run the view script at a corner: $(call tile_view,CORNER,LIB,LEF)
define tile_view
	@mkdir -p $(TOP_VIEWS)/logs
	@echo "tile view at $(1) from $(TILE_PLACED), log in $(TOP_VIEWS)/logs/view_$(1).log"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VT='$(TILE_VT)' THREADS=$(THREADS) VIEW_CORNER=$(1) \
	VIEW_DB=$(TILE_PLACED) VIEW_SDC=$(TOP_VIEWS)/drx_tile_views.sdc VIEW_LIB=$(2) VIEW_LEF=$(3) \
	$(PNR_RUN) flow/top/tile_views.tcl > $(TOP_VIEWS)/logs/view_$(1).log 2>&1 \
	|| { tail -20 $(TOP_VIEWS)/logs/view_$(1).log; exit 1; }
endef

# The views take the tile's constraints without driving cells, whose delay
# would otherwise enter every arc.
$(TOP_VIEWS)/drx_tile_views.sdc: $(TILE_SDC)
	@mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@

$(TOP_VIEWS)/drx_tile_ss.lib $(TOP_VIEWS)/drx_tile.lef &: $(TILE_PLACED) $(TOP_VIEWS)/drx_tile_views.sdc flow/top/tile_views.tcl
	$(call tile_view,SS,$(TOP_VIEWS)/drx_tile_ss.lib,$(TOP_VIEWS)/drx_tile.lef)

$(TOP_VIEWS)/drx_tile_tt.lib: $(TILE_PLACED) $(TOP_VIEWS)/drx_tile_views.sdc flow/top/tile_views.tcl
	$(call tile_view,TT,$@,)

$(TOP_VIEWS)/drx_tile_ff.lib: $(TILE_PLACED) $(TOP_VIEWS)/drx_tile_views.sdc flow/top/tile_views.tcl
	$(call tile_view,FF,$@,)

# macro views that the layout reads, passed to the stage scripts
TOP_MACRO_LEFS := $(TILE_LEF) $(SRAM_LEF)
TOP_MACRO_LIBS := $(TILE_LIB_SS) $(SRAM_LIB)
TOP_SCRIPTS := flow/top/macros.tcl flow/top/pins.tcl flow/top/anchors.tcl flow/common/scan.tcl $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS)
$(TOP)/%.odb: export TOP_MACRO_LEFS := $(TOP_MACRO_LEFS)
$(TOP)/%.odb: export TOP_MACRO_LIBS := $(TOP_MACRO_LIBS)

# synthesis with the tiles and SRAMs as macros
$(eval $(call synthesis,$(TOP),drx_top,$(TOP_RTL),$(TOP_SDC),$(TOP_VT),$(TOP_MACRO_LIBS)))
$(TOP)/1_synth.sum: $(TOP_MACRO_LIBS) $(TOP_RTL)

# floorplan, power grid, scan, placement
$(eval $(call layout_stage,$(TOP),flow/top,2_floorplan,1_synth.v,$(TOP_SCRIPTS),$(TOP_SDC),$(TOP_VT)))
$(eval $(call layout_stage,$(TOP),flow/top,3_pdn,2_floorplan.odb,$(TOP_SCRIPTS),$(TOP_SDC),$(TOP_VT)))
$(eval $(call layout_stage,$(TOP),flow/top,4_scan,3_pdn.odb,$(TOP_SCRIPTS),$(TOP_SDC),$(TOP_VT)))
$(eval $(call layout_stage,$(TOP),flow/top,5_place,4_scan.odb,$(TOP_SCRIPTS),$(TOP_SDC),$(TOP_VT)))
$(eval $(call layout_stage,$(TOP),flow/top,6_detail,5_place.odb,$(TOP_SCRIPTS),$(TOP_SDC),$(TOP_VT)))
$(TOP)/2_floorplan.sum $(TOP)/3_pdn.sum $(TOP)/4_scan.sum $(TOP)/5_place.sum $(TOP)/6_detail.sum: $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS)

# Clock tree, routes and finish, timed at the slow and fast corners with
# the tiles' views of both. The SRAM's typical view serves both.
TOP_CORNER_LIBS := $(TILE_LIB_SS) $(TILE_LIB_FF) $(SRAM_LIB)
TOP_LATE_SCRIPTS := $(TOP_SCRIPTS) flow/top/clock.tcl $(TOP_CORNER_LIBS)
TOP_CORNER_ENV = TOP_TILE_LIB_SS=$(TILE_LIB_SS) TOP_TILE_LIB_FF=$(TILE_LIB_FF) TOP_SRAM_LIB=$(SRAM_LIB)
$(TOP)/%.odb: export TOP_TILE_LIB_SS := $(TILE_LIB_SS)
$(TOP)/%.odb: export TOP_TILE_LIB_FF := $(TILE_LIB_FF)
$(TOP)/%.odb: export TOP_SRAM_LIB := $(SRAM_LIB)
$(eval $(call layout_stage,$(TOP),flow/top,7_cts,6_detail.odb,$(TOP_LATE_SCRIPTS),$(TOP_SDC),$(TOP_VT)))
$(eval $(call layout_stage,$(TOP),flow/top,8_groute,7_cts.odb,$(TOP_LATE_SCRIPTS),$(TOP_SDC),$(TOP_VT)))
$(eval $(call layout_stage,$(TOP),flow/top,9_droute,8_groute.odb,$(TOP_LATE_SCRIPTS),$(TOP_SDC),$(TOP_VT)))
$(eval $(call layout_stage,$(TOP),flow/top,10_finish,9_droute.odb,$(TOP_LATE_SCRIPTS) $(FINAL_TIMING_INPUTS),$(TOP_SDC),$(TOP_VT)))
$(TOP)/7_cts.sum $(TOP)/8_groute.sum $(TOP)/9_droute.sum $(TOP)/10_finish.sum: $(TOP_CORNER_LIBS)

# The ECO runs on the finished top and rewrites its final files only where
# setup, hold or a limit is missed. Its stamp follows the finish stage's
# database, which the ECO leaves alone, so that a later make does not repair
# the repaired files again. The margins raise its aims above 0 ps.
# Hold aims 10 ps higher, because flat timing reads the hold from the
# tiles' word ports into the sample buffers up to 5.5 ps worse than the
# tiles' views do, from the derate on the tiles' own trees: with an aim of
# 4 ps, run rel15 read -2.4 ps there in flat timing at FF, and with 10 ps
# run dev-hold10 read +3.9 ps.
# Setup aims 3 ps higher, the bound within which the final timing of the
# flow follows sign-off's.
TOP_ECO_SETUP_MARGIN ?= 3
TOP_ECO_HOLD_MARGIN ?= 10

$(TOP)/11_eco.sum: $(TOP)/10_finish.odb FORCE
	$(call stamp,$@,$(TOP)/10_finish.odb flow/top/11_eco.tcl $(TOP_LATE_SCRIPTS) $(wildcard flow/common/*.tcl) $(FINAL_TIMING_INPUTS) $(TOP_SDC),$(PNR_VERSION) $(EXTRACT_VERSION) $(TOP_VT) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(HOLD_REPAIR_OPTIONS))

$(TOP)/11_eco.done: $(TOP)/11_eco.sum
	@echo "stage 11_eco, log in $(TOP)/logs/11_eco.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(TOP) FLOW_SDC=$(TOP_SDC) FLOW_VT='$(TOP_VT)' THREADS=$(THREADS) $(TOP_CORNER_ENV) \
	FLOW_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) FLOW_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	$(PNR_RUN) flow/top/11_eco.tcl > $(TOP)/logs/11_eco.log 2>&1 || { tail -20 $(TOP)/logs/11_eco.log; exit 1; }
	@cat $(TOP)/reports/11_eco.txt
	@touch $@

# GDS of the final layout, with the kit's cells, the tile's own GDS for all
# sixteen tiles, and the SRAM as an empty cell, since the kit has no layout
# of it
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_MACRO_LEFS)
TOP_CELL_GDS := $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP)/final.gds: $(TOP)/11_eco.done $(TILE_GDS) flow/top/merge.py
	@echo "GDS of drx_top, log in $(TOP)/logs/final_gds.log"
	@$(STREAM_RUN) flow/top/merge.py -rd def_file=$(TOP)/final.def -rd out_file=$@ \
	-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd 'lef_files=$(TOP_LEFS)' \
	-rd 'gds_files=$(TOP_CELL_GDS) $(TILE_GDS)' -rd 'empty_cells=fakeram_256x64' \
	> $(TOP)/logs/final_gds.log 2>&1 || { tail -20 $(TOP)/logs/final_gds.log; rm -f $@; exit 1; }
	@tail -3 $(TOP)/logs/final_gds.log

# picture of the final layout
$(TOP)/final.png: $(TOP)/11_eco.done flow/top/picture.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VT='$(TOP_VT)' TOP_MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$@ \
	$(PICTURE_RUN) flow/top/picture.tcl > $(TOP)/logs/final_picture.log 2>&1
	@echo "picture in $@"

# picture of the placed top, macros drawn from their abstracts
$(TOP)/6_detail.png: $(TOP)/6_detail.odb flow/top/picture.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VT='$(TOP_VT)' TOP_MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	PICTURE_DEF=$(TOP)/6_detail.def PICTURE_PNG=$@ \
	$(PICTURE_RUN) flow/top/picture.tcl > $(TOP)/logs/6_detail_picture.log 2>&1
	@echo "picture in $@"

# congestion of the placed top from a global route that is not kept
$(TOP)/reports/6_detail_congestion.txt: $(TOP)/6_detail.odb flow/top/congestion.tcl
	@echo "congestion of 6_detail, log in $(TOP)/logs/6_detail_congestion.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(TOP) FLOW_SDC=$(TOP_SDC) FLOW_VT='$(TOP_VT)' THREADS=$(THREADS) \
	TOP_MACRO_LIBS='$(TOP_MACRO_LIBS)' \
	$(PNR_RUN) flow/top/congestion.tcl > $(TOP)/logs/6_detail_congestion.log 2>&1 \
	|| { tail -20 $(TOP)/logs/6_detail_congestion.log; exit 1; }

top: finish-top gds-top picture-top congestion-top
views-top: $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF)
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/6_detail.odb
cts-top: $(TOP)/7_cts.odb
route-top: $(TOP)/9_droute.odb
finish-top: $(TOP)/11_eco.done
gds-top: $(TOP)/final.gds
picture-top: $(TOP)/6_detail.png $(TOP)/final.png
congestion-top: $(TOP)/reports/6_detail_congestion.txt

clean-top:
	rm -rf $(TOP)

THREADS := $(TILE_THREADS)
