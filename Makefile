# acq_engine: model, simulation, flow and sign-off entry points

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/acq_engine.toml

.PHONY: all ci model cases-check unit xcheck function early logic signoff release eco-release own-checks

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

# function checks of the sign-off command: bench, mutants and coverage on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# constraints on the placed database, every mode and corner
early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.odb --out build/signoff/early

# size, structure and crossings of the placed netlist with its scan chains
logic: $(FLOW_BUILD)/scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) -D stage=scan_stitch --only size,structure,crossings --out build/signoff/logic

# what CI runs on every landing; the flow and the function checks run side by side, and the
# ECO's bench on the patched copy with them
ci: model cases-check xcheck function eco-bench ci-place
	$(MAKE) early logic

# small picture of the placed design for the README and the runs record (ImageMagick)
runs-image: $(FLOW_BUILD)/placed.png $(FLOW_BUILD)/routed.png
	convert $(FLOW_BUILD)/placed.png -resize 800x runs/placed.png
	convert $(FLOW_BUILD)/routed.png -resize 1000x runs/routed.png

# The project's own checks on the final layout, each with its bad input
own-checks: model cases-check unit xcheck
	$(MAKE) -f flow/flow.mk -k check-floorplan check-floorplan-case check-floorplan-final \
	  check-clock check-clock-cases check-clock-final scan-shift scan-shift-case scan-ends scan-ends-case trunk-report trunk-report-case \
	  power-sources route-summary strict-antenna strict-antenna-case

# From a clean checkout to GDS and the hand-off views, then the whole sign-off and the own checks,
# for release 1.1 and for the ECO of release 1.2 on its final database. Release 1.1's sign-off
# and own checks start as soon as its layout is built, beside the ECO flow; the ECO's follow it.
# Each sign-off takes six jobs and each set of own checks two or three cores. Everything always
# runs, and the target fails when any part does.
SIGNOFF_JOBS ?= 12
SIGNOFF_PAIR_JOBS ?= 6
ECO_SIGNOFF_CONFIG := signoff/acq_engine_eco.toml
signoff:
	$(MAKE) -f flow/flow.mk views
	@mkdir -p build
	@{ $(MAKE) -k own-checks > build/own_checks.log 2>&1; echo $$? > build/own_checks.status; } & \
	{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_PAIR_JOBS) --out build/signoff/full > build/signoff_full.log 2>&1; \
	  echo $$? > build/signoff.status; } & \
	{ if $(MAKE) eco-views > build/eco_flow.log 2>&1; then \
	    { $(MAKE) -k eco-own-checks > build/eco_own_checks.log 2>&1; echo $$? > build/eco_own_checks.status; } & \
	    signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_PAIR_JOBS) --out build/signoff/eco > build/signoff_eco.log 2>&1; \
	    echo $$? > build/eco_signoff.status; wait; \
	  else echo "ECO flow failed (build/eco_flow.log)"; echo 1 > build/eco_own_checks.status; echo 1 > build/eco_signoff.status; fi; } & \
	wait
	@tail -n 3 build/signoff_full.log build/signoff_eco.log build/eco_flow.log
	@for part in own_checks signoff eco_own_checks eco_signoff; do echo "$$part exit $$(cat build/$$part.status)"; done
	@for part in own_checks signoff eco_own_checks eco_signoff; do [ "$$(cat build/$$part.status)" = 0 ] || exit 1; done

# The release bars on the built layout: nothing may be open
release:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release

eco-release:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/eco_release

include eco/eco.mk
include flow/handoff.mk
include flow/unit_map.mk
include eco/checks.mk
