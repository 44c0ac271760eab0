# Continuous integration: the checks that run on every landing

.PHONY: ci ci-model ci-checks ci-function ci-flow ci-gate ci-early ci-floorplan ci-equiv ci-unit

SIGNOFF ?= signoff
CI_JOBS ?= 8
CI_OUT := $(BUILD)/signoff

ci: ci-model ci-checks ci-function ci-flow ci-gate ci-early ci-floorplan ci-equiv ci-unit
	@echo "ci: 9 passed, 0 failed"

# model self-checks and the vectors it wrote
ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# the project's own checks fail on their bad inputs
ci-checks:
	bash checks/test_flow_gate.sh
	python3 checks/test_floorplan.py
	python3 checks/test_power_breakdown.py
	$(MAKE) check-spares-bad
	$(MAKE) correlation-bad
	$(MAKE) pins-compare-bad
	$(MAKE) bench-revision
	$(MAKE) reset-x

# lock, design, bench, coverage and mutants at both levels, the top on the
# release's copy of the RTL and bench
CI_FUNCTION := lock,design,bench,coverage,mutants
ci-function:
	$(MAKE) release-design
	$(SIGNOFF) run signoff/drx_tile.toml -j $(CI_JOBS) --only $(CI_FUNCTION) --out $(CI_OUT)/ci_tile_function
	$(SIGNOFF) run signoff/drx_top.toml -j $(CI_JOBS) --only $(CI_FUNCTION) --out $(CI_OUT)/ci_top_function

# both levels at full size through detailed routing, the tile's views first
.PHONY: tile-ci top-ci
tile-ci: finish-tile views-tile
top-ci: finish-top
ci-flow:
	$(MAKE) tile-ci
	$(MAKE) top-ci

# negative slack, router violations and unrouted nets must be pending
ci-gate: ci-flow
	python3 checks/flow_gate.py drx_tile $(BUILD)/drx_tile
	python3 checks/flow_gate.py drx_top $(BUILD)/drx_top

# constraints and taps on the placed databases
ci-early: ci-flow
	$(SIGNOFF) run signoff/drx_tile.toml -j $(CI_JOBS) --early $(BUILD)/drx_tile/6_detail.def --out $(CI_OUT)/ci_tile_early
	$(SIGNOFF) run signoff/drx_top.toml -j $(CI_JOBS) --early $(BUILD)/drx_top/6_detail.def --out $(CI_OUT)/ci_top_early

# floorplan and scan targets on the placed databases
ci-floorplan: ci-flow
	python3 checks/floorplan.py tile $(BUILD)/drx_tile
	python3 checks/floorplan.py top $(BUILD)/drx_top
	$(MAKE) check-spares-tile check-spares-top

# the flow's last netlist against the RTL
ci-equiv: ci-flow
	$(MAKE) equiv-tile equiv-top

# the loss flag with LOST saturated, which the top's bench cannot reach
ci-unit:
	$(MAKE) bench-loss-flag-bad bench-loss-flag
