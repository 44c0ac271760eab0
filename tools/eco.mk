# Metal-only ECO of a finished level

.PHONY: eco-tile eco-top eco-trial-tile eco-trial-top eco-bad-tile

# the RTL change, as a patch against rtl/
ECO_PATCH ?=

ECO_TILE := $(BUILD)/eco/drx_tile
ECO_TOP := $(BUILD)/eco/drx_top

# netlist side: ABC proves registers and cut nets equal, Yosys maps the
# cones onto the spare gates
ECO_ABC ?= yosys-abc
ECO_YOSYS ?= yosys
ECO_MAP_SCRIPT := tools/eco_map.tcl
ECO_NETLIST_SCRIPTS := flow/eco/gates.py flow/eco/find_changes.py flow/eco/write_patch.py $(ECO_MAP_SCRIPT)
ECO_CHECK_SCRIPTS := flow/eco/gates.py flow/eco/check_eco.py
ECO_LAYOUT_SCRIPTS := flow/common/metal_eco.tcl flow/common/stage.tcl

# Pad a rewired register's hold with spare buffers to the flow's hold aim
# at global route.
METAL_ECO_HOLD_MARGIN ?= 8

# Buffer a net that the ECO tapped where a pin's slew at SS passes 240 ps,
# three quarters of the kit's 320 ps limit, in the router's timing, which
# read within 2 ps of sign-off's on such a net.
METAL_ECO_SLEW_PS ?= 240

# Keep every register within the spare check's reach of a complete cluster
# where a spare within the window of the nearest allows it.
METAL_ECO_REACH_WINDOW_UM ?= 30

# the slow corner's Liberty of the threshold flavours: $(call eco_libs,FLAVOURS)
eco_libs = $(foreach vt,$(1),$(foreach group,SIMPLE INVBUF AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))

# Copy rtl/ and tb/ into the ECO folder and apply the patch there, so that
# the frozen design's sources and its locked bench stay as they are.
ECO_BENCH_FILES := $(sort $(wildcard tb/*.sv tb/models/*.v))

# $(call eco_rtl,FOLDER,SOURCES,PATCH)
define eco_rtl
$(1)/rtl.sum: FORCE
	@test -n "$(3)" || { echo "give the RTL change as ECO_PATCH=eco/NAME.patch"; exit 1; }
	@test -f "$(3)" || { echo "no patch $(3)"; exit 1; }
	$$(call stamp,$$@,$(2) $(ECO_BENCH_FILES) $(3),$(3))

$(patsubst rtl/%,$(1)/rtl/%,$(2)) $(addprefix $(1)/,$(ECO_BENCH_FILES)) &: $(1)/rtl.sum
	@rm -rf $(1)/rtl $(1)/tb
	@mkdir -p $(1)
	@cp -r rtl $(1)/rtl
	@cp -r tb $(1)/tb
	@echo "applying $(3) to a copy of rtl/ and tb/ in $(1)"
	@patch -p1 -s -d $(1) < $(3)
	@touch $(patsubst rtl/%,$(1)/rtl/%,$(2)) $(addprefix $(1)/,$(ECO_BENCH_FILES))
endef

# Prove a final netlist equal to the new netlist, every register, clock
# gate and output but the scan chains' ends.
# $(call eco_check,NEW NETLIST,FINAL NETLIST,FLAVOURS,MACRO LIBS,SPARE FLOPS,FOLDER)
eco_check = python3 flow/eco/check_eco.py $(addprefix --lib ,$(call eco_libs,$(3)) $(4)) \
	--new-synth $(1) --eco-netlist $(2) $(if $(5),--registers $(5)) \
	--hold scan_en=0 --hold test_mode=0 --skip-output 'scan_out*' --abc '$(ECO_ABC)' --out $(6)

# find the changed registers and their cones: $(call eco_find,FOLDER,BASE,FLAVOURS,MACRO LIBS)
eco_find = python3 flow/eco/find_changes.py $(addprefix --lib ,$(call eco_libs,$(3)) $(4)) \
	--base-synth $(2)/1_synth.v --new-synth $(1)/1_synth.v --base-netlist $(2)/final.v --base-def $(2)/final.def \
	--hold scan_en=0 --hold test_mode=0 --abc '$(ECO_ABC)' --out $(1)

# The ECO's netlist side and layout on a level's finished base. The base
# and its views are only read: the stamp notes their files, and no rule
# names them as prerequisites, since that would run the base's own rules.
# $(call metal_eco,FOLDER,BASE,FLAVOURS,SDC,LEVEL SCRIPT,MODES,STREAM COMMAND,MACRO LIBS,MACRO ENVIRONMENT,MORE BASE FILES)
define metal_eco
$(1)/base.sum: FORCE
	@for file in $(2)/final.odb $(2)/final.def $(2)/final.v $(2)/final.spef $(2)/1_synth.v $(8) $(10); do \
	  test -f $$$$file || { echo "no $$$$file: finish the base first"; exit 1; }; done
	$$(call stamp,$$@,$(2)/final.def $(2)/final.v $(2)/final.spef $(2)/1_synth.v $(8) $(10),)

# changed and new registers, their cones, and the cut nets, proved by ABC
$(1)/changes.json $(1)/cones.v &: $(1)/1_synth.v $(1)/base.sum $(ECO_NETLIST_SCRIPTS)
	@echo "changed registers, log in $(1)/logs/changes.log"
	@mkdir -p $(1)/logs
	@$$(call eco_find,$(1),$(2),$(3),$(8)) > $(1)/logs/changes.log 2>&1 || { tail -20 $(1)/logs/changes.log; exit 1; }
	@grep -E '^(changed|new) register|^revision bit|registers to rewire' $(1)/logs/changes.log

# the cones on spare gates, and the layout patch
$(1)/patch.tcl: $(1)/changes.json $(1)/cones.v $(ECO_NETLIST_SCRIPTS)
	@mkdir -p $(1)/reports
	@TMPDIR=/tmp ECO_CONES=$(1)/cones.v ECO_MAPPED=$(1)/mapped.json ECO_MAP_REPORT=$(1)/reports/map.txt \
	  $(ECO_YOSYS) -q -c $(ECO_MAP_SCRIPT) > $(1)/logs/map.log 2>&1 || { tail -20 $(1)/logs/map.log; exit 1; }
	@python3 flow/eco/write_patch.py --changes $(1)/changes.json --mapped $(1)/mapped.json --out $$@

# the patch on the base's final database, with the changed nets rerouted
# and each new register on a scan chain
$(1)/final.odb: $(1)/patch.tcl $(1)/base.sum $(5) $(ECO_LAYOUT_SCRIPTS) flow/common/scan.tcl flow/common/spares.tcl
	@echo "metal ECO on $(2)/final.odb, log in $(1)/logs/12_metal_eco.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(1) FLOW_SDC=$(4) FLOW_VT='$(3)' THREADS=$(THREADS) $(9) \
	  FLOW_CHAIN_LIMIT=$(CHAIN_LIMIT) ECO_BASE=$(2)/final.odb ECO_BASE_DEF=$(2)/final.def ECO_PATCH_TCL=$(1)/patch.tcl METAL_ECO_HOLD_MARGIN=$(METAL_ECO_HOLD_MARGIN) \
	  METAL_ECO_REACH_WINDOW_UM=$(METAL_ECO_REACH_WINDOW_UM) METAL_ECO_SLEW_PS=$(METAL_ECO_SLEW_PS) \
	  $(PNR_RUN) $(5) > $(1)/logs/12_metal_eco.log 2>&1 || { rm -f $$@; tail -20 $(1)/logs/12_metal_eco.log; exit 1; }

# the ECO's final netlist proved equal to the new netlist
$(1)/reports/eco_check.txt: $(1)/final.odb $(ECO_CHECK_SCRIPTS)
	@echo "equivalence of the ECO's netlist with the new netlist, log in $(1)/logs/check.log"
	@$$(call eco_check,$(1)/1_synth.v,$(1)/final.v,$(3),$(8),$(1)/reports/12_metal_eco_registers.tsv,$(1)/check) \
	  > $(1)/logs/check.log 2>&1 || { grep -E '^FAIL' $(1)/logs/check.log | head -20; exit 1; }
	@grep -E '^PASS' $(1)/logs/check.log | tee $$@

# Timing of the base and of the ECO in each mode, at SS for setup and FF
# for hold: the worst ends, the ends that the ECO rewired, and the worst
# slack through each net that it changed or moved. The ECO's run also times
# the base's worst ends.
$(1)/reports/eco_timing.txt: $(1)/final.odb flow/common/eco_timing.tcl flow/eco/summary.py
	@for mode in $(6); do for side in before after; do \
	  if [ $$$$side = before ]; then database=$(2)/final.odb; spef=$(1)/base.spef; watch=; \
	  else database=$(1)/final.odb; spef=$(1)/final.spef; watch=$(1)/reports/timing_before_$$$$mode.txt; fi; \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_VT='$(3)' THREADS=$(THREADS) $(9) ECO_TIMING_MODE=$$$$mode \
	  ECO_TIMING_DB=$$$$database ECO_TIMING_SPEF=$$$$spef ECO_TIMING_SDC=$$(subst _func.,_$$$$mode.,$(4)) \
	  ECO_TIMING_NETS=$(1)/reports/12_metal_eco_nets.tsv ECO_TIMING_WATCH=$$$$watch \
	  ECO_TIMING_CELLS=$(1)/reports/12_metal_eco_cells.txt ECO_TIMING_REPORT=$(1)/reports/timing_$$$${side}_$$$$mode.txt \
	  $(PNR_RUN) flow/common/eco_timing.tcl > $(1)/logs/timing_$$$${side}_$$$$mode.log 2>&1 \
	  || { tail -20 $(1)/logs/timing_$$$${side}_$$$$mode.log; exit 1; }; done; done
	@python3 flow/eco/summary.py --folder $(1) --modes '$(6)' > $$@
	@cat $$@

# GDS of the ECO's layout
$(1)/final.gds: $(1)/final.odb flow/common/stream.py
	@echo "GDS of the ECO, log in $(1)/logs/final_gds.log"
	@$(7) > $(1)/logs/final_gds.log 2>&1 || { tail -20 $(1)/logs/final_gds.log; rm -f $$@; exit 1; }
	@tail -1 $(1)/logs/final_gds.log
endef

# ---------------------------------------------------------------------------
# drx_tile

ECO_TILE_RTL := $(patsubst rtl/%,$(ECO_TILE)/rtl/%,$(TILE_RTL))
ECO_TILE_STREAM = $(STREAM_RUN) flow/common/stream.py -rd def_file=$(ECO_TILE)/final.def -rd out_file=$(ECO_TILE)/final.gds \
	-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd 'lef_files=$(TILE_LEFS)' -rd 'gds_files=$(TILE_CELL_GDS)'

$(eval $(call eco_rtl,$(ECO_TILE),$(TILE_RTL),$(ECO_PATCH)))
$(eval $(call synthesis,$(ECO_TILE),drx_tile,$(ECO_TILE_RTL),$(TILE_SDC),$(TILE_VT)))
$(ECO_TILE)/1_synth.sum: $(ECO_TILE_RTL)
$(eval $(call metal_eco,$(ECO_TILE),$(TILE),$(TILE_VT),$(TILE_SDC),flow/tile/12_metal_eco.tcl,func shift,$(ECO_TILE_STREAM),,METAL_ECO_REACH_UM=20))

eco-tile: $(ECO_TILE)/reports/eco_check.txt $(ECO_TILE)/final.gds $(ECO_TILE)/reports/eco_timing.txt

# ---------------------------------------------------------------------------
# drx_top, with the tiles and SRAMs as macros of their views, and the tile's
# GDS merged into the top's

ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_TOP)/rtl/%,$(TOP_RTL))
ECO_TOP_ENV = METAL_ECO_REACH_UM=30 TOP_TILE_LIB_SS=$(TILE_LIB_SS) TOP_TILE_LIB_FF=$(TILE_LIB_FF) TOP_SRAM_LIB=$(SRAM_LIB) \
	ECO_TIMING_MACRO_LIBS_SS='$(TILE_LIB_SS) $(SRAM_LIB)' ECO_TIMING_MACRO_LIBS_FF='$(TILE_LIB_FF) $(SRAM_LIB)'
ECO_TOP_STREAM = $(STREAM_RUN) flow/top/merge.py -rd def_file=$(ECO_TOP)/final.def -rd out_file=$(ECO_TOP)/final.gds \
	-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd 'lef_files=$(TOP_LEFS)' \
	-rd 'gds_files=$(TOP_CELL_GDS) $(TILE_GDS)' -rd 'empty_cells=fakeram_256x64'

$(eval $(call eco_rtl,$(ECO_TOP),$(TOP_RTL),$(ECO_PATCH)))
$(eval $(call synthesis,$(ECO_TOP),drx_top,$(ECO_TOP_RTL),$(TOP_SDC),$(TOP_VT),$(TOP_MACRO_LIBS)))
$(ECO_TOP)/1_synth.sum: $(ECO_TOP_RTL)
$(eval $(call metal_eco,$(ECO_TOP),$(TOP),$(TOP_VT),$(TOP_SDC),flow/top/12_metal_eco.tcl,func shift,$(ECO_TOP_STREAM),$(TILE_LIB_SS) $(SRAM_LIB),$(ECO_TOP_ENV),$(TILE_LIB_FF) $(TILE_LEF) $(TILE_GDS)))
$(ECO_TOP)/final.gds: flow/top/merge.py

eco-top: $(ECO_TOP)/reports/eco_check.txt $(ECO_TOP)/final.gds $(ECO_TOP)/reports/eco_timing.txt

# The ECO's design names the patched copy's RTL and bench, so that sign-off
# tests the change with the bench that the patch changed.
ECO_TOP_DESIGN := $(ECO_TOP)/drx_top.json

define ECO_DESIGN
import json, sys
source, folder, target = sys.argv[1:]
design = json.load(open(source))
def copy(path):
    return f"{folder}/{path}" if path.startswith(("rtl/", "tb/")) else path
design["files"] = [copy(path) for path in design["files"]]
design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]
json.dump(design, open(target, "w"), indent=2)
endef
export ECO_DESIGN

$(ECO_TOP_DESIGN): designs/drx_top.json $(ECO_TOP_RTL) $(addprefix $(ECO_TOP)/,$(ECO_BENCH_FILES))
	@python3 -c "$$ECO_DESIGN" designs/drx_top.json $(ECO_TOP) $@
	@echo "design of the ECO in $@"

.PHONY: eco-design-top eco-bench-top
eco-design-top: $(ECO_TOP_DESIGN)

# the patched bench on the patched RTL, as continuous integration runs it
eco-bench-top: $(ECO_TOP_DESIGN)
	signoff run signoff/drx_top_eco.toml -D build=$(BUILD) --only lock,design,bench -j 4 --out $(BUILD)/signoff/drx_top_eco.bench

# The trials: each level's trial change through the stage, and a sign-off
# of the frozen base layers, equivalence with the new netlist, routing, the
# decks and slack. Only these checks run, so the verdict is PARTIAL at best.
ECO_SIGNOFF_CHECKS := frozen,equiv,routing,drc,lvs,slack
ECO_TILE_TRIAL := eco/tile_trial.patch
ECO_TOP_TRIAL := eco/top_trial.patch
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/drx_tile_eco
ECO_TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/drx_top_eco

eco-trial-tile:
	$(MAKE) eco-tile ECO_PATCH=$(ECO_TILE_TRIAL)
	signoff run signoff/drx_tile_eco.toml -D build=$(BUILD) --only $(ECO_SIGNOFF_CHECKS) -j 4 --out $(ECO_SIGNOFF_OUT)

eco-trial-top:
	$(MAKE) eco-top ECO_PATCH=$(ECO_TOP_TRIAL)
	signoff run signoff/drx_top_eco.toml -D build=$(BUILD) --only $(ECO_SIGNOFF_CHECKS) -j 4 --out $(ECO_TOP_SIGNOFF_OUT)

# A change of a clock gate's enable cannot be made by rewiring register
# data, so the stage must stop on it and name the gate's enable. The
# equivalence check must fail the base's own netlist against that change.
ECO_TILE_BAD := $(BUILD)/eco/drx_tile_bad
ECO_TILE_BAD_PATCH := tests/cases/eco/tile_gate_enable.patch
ECO_TILE_BAD_RTL := $(patsubst rtl/%,$(ECO_TILE_BAD)/rtl/%,$(TILE_RTL))

$(eval $(call eco_rtl,$(ECO_TILE_BAD),$(TILE_RTL),$(ECO_TILE_BAD_PATCH)))
$(eval $(call synthesis,$(ECO_TILE_BAD),drx_tile,$(ECO_TILE_BAD_RTL),$(TILE_SDC),$(TILE_VT)))
$(ECO_TILE_BAD)/1_synth.sum: $(ECO_TILE_BAD_RTL)

eco-bad-tile: $(ECO_TILE_BAD)/1_synth.v
	@for file in final.def final.v 1_synth.v; do \
	  test -f $(TILE)/$$file || { echo "FAIL  no $(TILE)/$$file for the bad ECO case"; exit 1; }; done
	@if $(call eco_find,$(ECO_TILE_BAD),$(TILE),$(TILE_VT)) > $(ECO_TILE_BAD)/changes.log 2>&1; then \
	  echo "FAIL  the ECO stage took a changed clock gate enable"; exit 1; fi
	@grep -q 'u_coef_hold.g_tap\[0\].u_gate.u_icg/ENA changes, and only register data pins are rewired' $(ECO_TILE_BAD)/changes.log || \
	  { echo "FAIL  the ECO stage stopped without naming the clock gate's enable"; tail -5 $(ECO_TILE_BAD)/changes.log; exit 1; }
	@echo "PASS  the ECO stage stops on a changed clock gate enable"
	@if $(call eco_check,$(ECO_TILE_BAD)/1_synth.v,$(TILE)/final.v,$(TILE_VT),,,$(ECO_TILE_BAD)/check) > $(ECO_TILE_BAD)/check.log 2>&1; then \
	  echo "FAIL  the ECO check passed the base's netlist against a changed RTL"; exit 1; fi
	@grep -q 'FAIL  u_coef_hold.g_tap\[0\].u_gate.u_icg/ENA differs from the new netlist' $(ECO_TILE_BAD)/check.log || \
	  { echo "FAIL  the ECO check failed without naming the clock gate's enable"; tail -5 $(ECO_TILE_BAD)/check.log; exit 1; }
	@echo "PASS  the ECO check fails the base's netlist against a changed clock gate enable"
