# dotterel-drx build

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE tile synth-tile floorplan-tile place-tile picture-tile clean-tile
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
	$$(call stamp,$$@,$(1)/$(4) $(2)/$(3).tcl $(wildcard flow/common/*.tcl) $(6) $(5),$(PNR_VERSION) $(7) $(CHAIN_LIMIT))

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
$(eval $(call picture,$(TILE),6_detail,$(TILE_VT)))

tile: place-tile picture-tile
synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/3_pdn.odb
place-tile: $(TILE)/6_detail.odb
picture-tile: $(TILE)/6_detail.png

clean-tile:
	rm -rf $(TILE)

# ---------------------------------------------------------------------------
# drx_top, whose stages use the same rules

include $(wildcard flow/top/top.mk)
