# acq_engine: model, simulation, flow and sign-off entry points

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/acq_engine.toml

.PHONY: own-layout-checks all ci model cases-check unit xcheck landing landing-case function early logic signoff release own-checks

all: place

include flow/flow.mk

# reference model and its cases
model:
	$(PYTHON) -m pytest -q model/test_model.py

cases-check:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_flag_cases.py --check

# unit tests, the reset release orders and the four-state reset check
unit:
	OUT=build/unit/front_end tests/unit/front_end/run.sh
	OUT=build/unit/search tests/unit/search/run.sh
	OUT=build/unit/reset_order tests/unit/reset_order/run.sh
	OUT=build/unit/clock_gating tests/unit/clock_gating/run.sh

xcheck:
	tests/xcheck/run.sh
	tests/xcheck/run.sh --bad

# Landing of the captured_same_cycle writes, seen inside acq_regs by a bound probe
landing:
	tests/landing/run.sh

# The same run with trial 4's write one clk_ahb cycle late must fail that trial alone
landing-case:
	@mkdir -p build/landing
	@tests/landing/run.sh --shift 4 > build/landing/shift.log 2>&1; status=$$?; \
	grep "^landing: \(trial\|PASS\|FAIL\)" build/landing/shift.log; \
	if [ $$status -ne 0 ] && grep -qx "landing: FAIL, trial 4 (ABORT after)" build/landing/shift.log; then \
	  echo "landing-case: trial 4 shifted by one clk_ahb cycle fails the landing check, the other trials pass"; \
	else echo "landing-case: the landing check did not single out the shifted trial 4"; exit 1; fi

# function checks of the sign-off command: bench, mutants and coverage on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# constraints on the placed database, every mode and corner
early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.odb --out build/signoff/early

# size, structure and crossings of the placed netlist with its scan chains
logic: $(FLOW_BUILD)/scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) -D stage=scan_stitch --only size,structure,crossings --out build/signoff/logic

# what CI runs on every landing; the flow and the function checks run side by side
ci: model cases-check xcheck function ci-place
	$(MAKE) early logic

# small picture of the placed design for the README and the runs record (ImageMagick)
runs-image: $(FLOW_BUILD)/placed.png $(FLOW_BUILD)/routed.png
	convert $(FLOW_BUILD)/placed.png -resize 800x runs/placed.png
	convert $(FLOW_BUILD)/routed.png -resize 1000x runs/routed.png

# The project's own checks on the final layout, each with its bad input. The layout checks
# are a target of their own, so that a failed model or unit test under make -k leaves them
# running (on a machine without pytest, the model test once stopped every layout check).
own-checks: model cases-check unit xcheck landing landing-case own-layout-checks

own-layout-checks:
	$(MAKE) -f flow/flow.mk -k check-floorplan check-floorplan-case check-floorplan-final \
	  check-clock check-clock-cases check-clock-final scan-shift scan-shift-case scan-ends scan-ends-case trunk-report trunk-report-case \
	  check-footprint check-footprint-case xcheck-netlist xcheck-netlist-case check-spares check-spares-case check-spares-final check-spares-final-case check-ties check-ties-case \
	  power-sources route-summary buffer-census check-diodes check-diodes-case strict-antenna strict-antenna-case

# From a clean checkout to GDS and the hand-off views, then the whole sign-off with the own
# checks beside it, and the power by class and unit from sign-off's table. Everything always
# runs, and the target fails when any part does.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) -f flow/flow.mk views
	@mkdir -p build
	@{ $(MAKE) -k own-checks > build/own_checks.log 2>&1; echo $$? > build/own_checks.status; } & \
	{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/full > build/signoff_full.log 2>&1; \
	  echo $$? > build/signoff.status; } & \
	wait
	@{ $(MAKE) -k power-classes power-classes-case > build/power_classes.log 2>&1; echo $$? > build/power_classes.status; }
	@tail -n 3 build/signoff_full.log
	@for part in own_checks signoff power_classes; do echo "$$part exit $$(cat build/$$part.status)"; done
	@for part in own_checks signoff power_classes; do [ "$$(cat build/$$part.status)" = 0 ] || exit 1; done

# The release bars on the built layout: nothing may be open
release:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release

include flow/handoff.mk
include flow/unit_map.mk
include flow/power.mk
