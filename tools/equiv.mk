# Equivalence checks

.PHONY: equiv-tile equiv-top

EQCHECK ?= eqcheck

# Four threads for every step of the check, and a wall budget per level.
# EQUIV_BREAK=PORT changes one gate before that output in the netlist
# copy, and the check must then fail.
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600
EQUIV_BREAK ?=

EQUIV = $(BUILD)/equiv

# $(call equiv_level,TOP,FLOW FOLDER,SOURCES,SDC,FLAVOURS,MACRO LIBS,CLOCKS,MORE ENVIRONMENT)
define equiv_level
	@$(8) EQUIV_TOP=$(1) EQUIV_FLOW=$(2) EQUIV_WORK=$(EQUIV)/$(1) \
	EQUIV_SOURCES='$(3)' EQUIV_SDC=$(4) EQUIV_VT='$(5)' EQUIV_MACRO_LIBS='$(6)' EQUIV_CLOCKS='$(7)' \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_BREAK='$(EQUIV_BREAK)' \
	EQUIV_SYNTH='$(SYNTH)' EQUIV_REF='$(SYNTH) ref' EQUIV_CHECK='$(EQCHECK)' \
	EQUIV_PNR='$(PNR) -no_init -no_splash -threads $(EQUIV_THREADS) -exit' PLATFORM_DIR=$(PLATFORM_DIR) \
	tools/equiv/prove.sh
endef

# the tile alone
equiv-tile:
	$(call equiv_level,drx_tile,$(TILE),$(TILE_RTL),$(TILE_SDC),$(TILE_VT),,clk)

# the top, with the tiles and SRAMs as boxes compared at their pins
equiv-top:
	$(call equiv_level,drx_top,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_VT),$(TOP_MACRO_LIBS),clk)
