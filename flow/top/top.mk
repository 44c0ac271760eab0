# drx_top

.PHONY: top synth-top views-top floorplan-top place-top picture-top congestion-top clean-top

TOP := $(BUILD)/drx_top
TOP_VT := L
TOP_SDC := constraints/drx_top_func.sdc
TOP_RTL := rtl/top/drx_top_pkg.sv rtl/tile/drx_tile_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) $(sort $(wildcard rtl/common/*.sv))

# SRAM views from the kit
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Tile views. By default they are written here from the tile's placed
# database, each corner in a session of its own. Point TILE_LEF and
# TILE_LIB_SS at the tile flow's own views to use those instead.
TOP_VIEWS := $(TOP)/views
TILE_PLACED ?= $(TILE)/6_detail.odb
TILE_LEF ?= $(TOP_VIEWS)/drx_tile.lef
TILE_LIB_SS ?= $(TOP_VIEWS)/drx_tile_ss.lib
TILE_LIB_TT ?= $(TOP_VIEWS)/drx_tile_tt.lib
TILE_LIB_FF ?= $(TOP_VIEWS)/drx_tile_ff.lib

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
$(TOP)/1_synth.sum: $(TOP_MACRO_LIBS)

# floorplan, power grid, scan, placement
$(eval $(call layout_stage,$(TOP),flow/top,2_floorplan,1_synth.v,$(TOP_SCRIPTS),$(TOP_SDC),$(TOP_VT)))
$(eval $(call layout_stage,$(TOP),flow/top,3_pdn,2_floorplan.odb,$(TOP_SCRIPTS),$(TOP_SDC),$(TOP_VT)))
$(eval $(call layout_stage,$(TOP),flow/top,4_scan,3_pdn.odb,$(TOP_SCRIPTS),$(TOP_SDC),$(TOP_VT)))
$(eval $(call layout_stage,$(TOP),flow/top,5_place,4_scan.odb,$(TOP_SCRIPTS),$(TOP_SDC),$(TOP_VT)))
$(eval $(call layout_stage,$(TOP),flow/top,6_detail,5_place.odb,$(TOP_SCRIPTS),$(TOP_SDC),$(TOP_VT)))
$(TOP)/2_floorplan.sum $(TOP)/3_pdn.sum $(TOP)/4_scan.sum $(TOP)/5_place.sum $(TOP)/6_detail.sum: $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS)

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

top: place-top picture-top congestion-top
views-top: $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_TT) $(TILE_LIB_FF)
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/6_detail.odb
picture-top: $(TOP)/6_detail.png
congestion-top: $(TOP)/reports/6_detail_congestion.txt

clean-top:
	rm -rf $(TOP)
