# Release 1.2: the capture-complete interrupt as an ECO on release 1.1's layout
#
# The frozen RTL, bench and flow of release 1.1 are left as they are. The patches in eco/
# apply to a copy of rtl/, tb/ and design.json, and everything the ECO builds goes under
# ECO_BUILD.

ECO_BUILD ?= build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/acq_engine_eco.toml
ECO_SIGNOFF ?= build/signoff

.PHONY: eco-sources eco-function eco-bench

# Patched copy of the sources and its design description
eco-sources: $(ECO_BUILD)/design.json

$(ECO_BUILD)/design.json: $(ECO_PATCHES) eco/design.py design.json $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) eco/design.py --source $(ECO_SOURCE) --out $@

# Bench of the patched RTL, as CI runs it
eco-bench: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) -D eco=$(ECO_BUILD) --only lock,design,bench --out $(ECO_SIGNOFF)/eco_bench

# Bench, mutants and coverage of the patched RTL
eco-function: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) -D eco=$(ECO_BUILD) --only lock,design,bench,mutants,coverage --out $(ECO_SIGNOFF)/eco_function

# ECO database
# Release 1.1's final database (FLOW_BUILD) is copied in as base.odb. eco_apply.py brings the
# patched synthesis' cones in and routes what changed, writing routed.odb. From there the
# flow's own hold ECO, GDS and views rules run on the ECO folder, with routed.odb taken as built.
ECO_FLOW := $(ECO_BUILD)/flow
ECO_THREADS := 8
ECO_FLOW_MAKE := $(MAKE) -f flow/flow.mk FLOW_BUILD=$(ECO_FLOW) DESIGN_JSON=$(ECO_BUILD)/design.json FLOW_THREADS=$(ECO_THREADS)

.PHONY: eco-synth eco-apply eco-final eco-views

eco-synth: $(ECO_BUILD)/design.json
	$(ECO_FLOW_MAKE) synth

$(ECO_FLOW)/synth.json: eco-synth
	@$(YOSYS) -q -p "$(foreach lib,$(SLOW_LIBS),read_liberty -lib $(lib);) read_verilog $(ECO_FLOW)/synth.v; write_json $@.new"
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_FLOW)/stamps/eco_apply.sha256: $(ECO_FLOW)/synth.json $(FLOW_BUILD)/final.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/reports/scan_chains.txt $(ECO_FLOW)/synth.json eco/eco_apply.py eco/registers.tsv flow/held_wires.py $(ROUTE_SCRIPTS) $(KIT_VIEWS))

$(ECO_FLOW)/routed.odb: $(ECO_FLOW)/stamps/eco_apply.sha256
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	cp $(FLOW_BUILD)/final.odb $(ECO_FLOW)/base.odb
	cp $(FLOW_BUILD)/final.def $(ECO_FLOW)/base.def
	cp $(FLOW_BUILD)/reports/scan_chains.txt $(ECO_FLOW)/base_scan_chains.txt
	@start=$$(date +%s); \
	FLOW_BUILD=$(ECO_FLOW) FLOW_THREADS=$(ECO_THREADS) ECO_INPUT=base.odb ECO_OUTPUT=routed.odb ECO_NETLIST=$(ECO_FLOW)/synth.json \
	  $(OPENROAD) -no_init -python -exit eco/eco_apply.py > $(ECO_FLOW)/logs/eco_apply.log 2>&1; status=$$?; \
	echo "eco_apply: $$(( $$(date +%s) - start )) s" > $(ECO_FLOW)/reports/eco_apply.runtime; \
	grep "^eco_apply" $(ECO_FLOW)/logs/eco_apply.log | tail -n 20; exit $$status

eco-apply: $(ECO_FLOW)/routed.odb

# The hand-off set follows release 1.2; make handoff HANDOFF_SOURCE=$(FLOW_BUILD) writes release 1.1's
HANDOFF_SOURCE ?= $(ECO_FLOW)

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds &: $(ECO_FLOW)/routed.odb
	$(ECO_FLOW_MAKE) -o $(ECO_FLOW)/routed.odb finish

# Hold ECO, GDS and hand-off views of the ECO database by the flow's own rules
eco-final: $(ECO_FLOW)/routed.odb
	$(ECO_FLOW_MAKE) -o $(ECO_FLOW)/routed.odb finish

eco-views: $(ECO_FLOW)/routed.odb
	$(ECO_FLOW_MAKE) -o $(ECO_FLOW)/routed.odb views

# Own checks on the ECO database, each with its planted bad input. The floorplan check reads
# release 1.1's floorplan, which the ECO keeps; the grid and its power sources are release
# 1.1's too, untouched by the ECO. The route summary reads the global and detailed routing
# stages of a whole flow, which the ECO does not have: eco_apply.py stops on any router
# violation left, and sign-off's routing and antenna checks judge the ECO database.
ECO_CHECKS := eco-check-floorplan eco-checks-flow eco-xcheck eco-trunk-compare eco-trunk-compare-case eco-landing eco-landing-case
.PHONY: eco-own-checks eco-check-floorplan eco-checks-flow eco-xcheck $(ECO_CHECKS)

eco-own-checks: eco-views
	$(MAKE) -k $(ECO_CHECKS)

eco-check-floorplan:
	$(OPENROAD) -no_init -python -exit flow/check_floorplan.py --floorplan $(FLOW_BUILD)/scan.odb --placed $(ECO_FLOW)/final.odb

eco-checks-flow:
	$(ECO_FLOW_MAKE) -k -o $(ECO_FLOW)/routed.odb check-clock-final scan-shift scan-shift-case scan-ends scan-ends-case \
	  trunk-report trunk-report-case strict-antenna strict-antenna-case

# Four-state reset check on the patched RTL, and its planted fault, run from a copy of the
# check in the patched tree so that it reads the patched design.json and rtl/
.PHONY: eco-xcheck-netlist
eco-xcheck: $(ECO_BUILD)/design.json
	rm -rf $(ECO_SOURCE)/tests
	mkdir -p $(ECO_SOURCE)/tests/cases
	cp -r tests/xcheck $(ECO_SOURCE)/tests/
	cp -r tests/cases/xcheck $(ECO_SOURCE)/tests/cases/
	$(ECO_SOURCE)/tests/xcheck/run.sh
	$(ECO_SOURCE)/tests/xcheck/run.sh --bad

# The same check on the ECO's final netlist. It fails on scan_out, which is the output of a
# chain's last flop and stays unknown after reset where that flop has no reset; release 1.1's
# netlist fails it the same way. It is not among the own checks of make signoff.
eco-xcheck-netlist:
	tests/xcheck/run.sh $(ECO_FLOW)/views/$(DESIGN_TOP).v

# Landing of the same-cycle writes, seen inside acq_regs by a bound probe
.PHONY: eco-landing eco-landing-case
eco-landing: $(ECO_BUILD)/design.json
	tests/eco/landing/run.sh $(ECO_SOURCE)

# The same run with trial 4's write one clk_ahb cycle late must fail that trial alone
eco-landing-case: $(ECO_BUILD)/design.json
	@tests/eco/landing/run.sh --shift 4 $(ECO_SOURCE) > $(ECO_BUILD)/landing_shift.log 2>&1; status=$$?; \
	grep "^landing: \(trial\|PASS\|FAIL\)" $(ECO_BUILD)/landing_shift.log; \
	if [ $$status -ne 0 ] && grep -qx "landing: FAIL, trial 4 (ABORT after)" $(ECO_BUILD)/landing_shift.log; then \
	  echo "eco-landing-case: trial 4 shifted by one clk_ahb cycle fails the landing check, the other trials pass"; \
	else echo "eco-landing-case: the landing check did not single out the shifted trial 4"; exit 1; fi

# Picture of the new cells for the run record (ImageMagick); selections need the GUI, offscreen
.PHONY: eco-image
eco-image: $(ECO_FLOW)/final.odb eco/eco_image.tcl
	FLOW_BUILD=$(ECO_FLOW) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit eco/eco_image.tcl \
	  > $(ECO_FLOW)/logs/eco_image.log 2>&1 || { tail $(ECO_FLOW)/logs/eco_image.log; exit 1; }
	convert $(ECO_FLOW)/eco_cells.png -resize 800x -colors 32 PNG8:runs/13_eco_cells.png
