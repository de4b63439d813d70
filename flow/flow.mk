# acq_engine physical flow: synthesis to placement

FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

# Kit views, read in place
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_slow_1p08V_125C.lib)
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_fast_1p32V_m55C.lib)
export RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl
export FLOW_BUILD
export TMPDIR := /tmp

KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(RC_SETTINGS)

# RTL from the design description
export DESIGN_TOP := $(shell $(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
export RTL_FILES := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

STAMPS := $(FLOW_BUILD)/stamps
LOGS := $(FLOW_BUILD)/logs
REPORTS := $(FLOW_BUILD)/reports
TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null) $(shell $(OPENROAD) -version 2>/dev/null)

# Content stamps
# A stage reruns only when the content of its inputs changes. Its stamp holds the sha256
# of its inputs and the tool versions and is rewritten only when that sum changes, so
# make's date test on the stamp becomes a content test. Only contents count, so a build
# folder can be moved.
define content_stamp
@mkdir -p $(@D)
@{ for file in $(1); do sha256sum < $$file || exit 1; done; echo '$(TOOL_VERSIONS) $(DESIGN_TOP)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# $(call openroad_stage,name,script): one OpenROAD session with its own log
define openroad_stage
@mkdir -p $(LOGS) $(REPORTS)
@start=$$(date +%s); \
$(OPENROAD) -no_init -exit $(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
echo "$(1): $$(( $$(date +%s) - start )) s" > $(REPORTS)/$(1).runtime; \
tail -n 40 $(LOGS)/$(1).log; exit $$status
endef

define openroad_python_stage
@mkdir -p $(LOGS) $(REPORTS)
@start=$$(date +%s); \
$(OPENROAD) -no_init -python -exit $(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
echo "$(1): $$(( $$(date +%s) - start )) s" > $(REPORTS)/$(1).runtime; \
tail -n 40 $(LOGS)/$(1).log; exit $$status
endef

.DELETE_ON_ERROR:
.PHONY: synth floorplan pins scan pdn place scan_stitch cts check-floorplan-cts check-floorplan-final check-clock check-clock-cases scan-shift scan-shift-case ci-place check-constraints check-floorplan check-floorplan-case check-constraints-cases flow-clean FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pins: $(FLOW_BUILD)/pins.odb
scan: $(FLOW_BUILD)/scan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/placed.png
scan_stitch: $(FLOW_BUILD)/scan_stitch.odb
cts: $(FLOW_BUILD)/cts.odb $(REPORTS)/cts_timing_slow.txt $(REPORTS)/cts_timing_fast.txt

# Synthesis
$(STAMPS)/synth.sha256: FORCE
	$(call content_stamp,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(SLOW_LIBS))

$(FLOW_BUILD)/synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); \
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1; status=$$?; \
	echo "synth: $$(( $$(date +%s) - start )) s" > $(REPORTS)/synth.runtime; \
	tail -n 20 $(LOGS)/synth.log; cat $(REPORTS)/synth_cells.txt 2>/dev/null; exit $$status

# Floorplan and macros
$(STAMPS)/floorplan.sha256: $(FLOW_BUILD)/synth.v FORCE
	$(call content_stamp,$(FLOW_BUILD)/synth.v flow/floorplan.py $(KIT_VIEWS))

$(FLOW_BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call openroad_python_stage,floorplan,flow/floorplan.py)

# Pins
$(STAMPS)/pins.sha256: $(FLOW_BUILD)/floorplan.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/floorplan.odb flow/pins.py)

$(FLOW_BUILD)/pins.odb: $(STAMPS)/pins.sha256
	$(call openroad_python_stage,pins,flow/pins.py)

# Scan flops
$(STAMPS)/scan.sha256: $(FLOW_BUILD)/pins.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/pins.odb flow/scan.tcl flow/load.tcl)

$(FLOW_BUILD)/scan.odb: $(STAMPS)/scan.sha256
	$(call openroad_stage,scan,flow/scan.tcl)

# Power grid
$(STAMPS)/pdn.sha256: $(FLOW_BUILD)/scan.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/scan.odb flow/pdn.tcl flow/load.tcl)

$(FLOW_BUILD)/pdn.odb: $(STAMPS)/pdn.sha256
	$(call openroad_stage,pdn,flow/pdn.tcl)

# Global placement
$(STAMPS)/global_place.sha256: $(FLOW_BUILD)/pdn.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/pdn.odb flow/global_place.tcl flow/load.tcl constraints/func.sdc constraints/grade.tcl)

$(FLOW_BUILD)/global_place.odb: $(STAMPS)/global_place.sha256
	$(call openroad_stage,global_place,flow/global_place.tcl)

# Shared tie cells and spare cells
$(STAMPS)/spares.sha256: $(FLOW_BUILD)/global_place.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/global_place.odb flow/ties_spares.tcl flow/share_ties.tcl flow/spares.tcl flow/load.tcl)

$(FLOW_BUILD)/spares.odb: $(STAMPS)/spares.sha256
	$(call openroad_stage,spares,flow/ties_spares.tcl)

# Repair and legalisation
$(STAMPS)/place.sha256: $(FLOW_BUILD)/spares.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/spares.odb flow/place.tcl flow/load.tcl constraints/func.sdc constraints/grade.tcl)

$(FLOW_BUILD)/place.odb: $(STAMPS)/place.sha256
	$(call openroad_stage,place,flow/place.tcl)

# Scan chains, stitched by location
$(STAMPS)/scan_stitch.sha256: $(FLOW_BUILD)/place.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/place.odb flow/scan_stitch.py flow/load.tcl constraints/func.sdc constraints/grade.tcl)

$(FLOW_BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch.sha256
	$(call openroad_python_stage,scan_stitch,flow/scan_stitch.py)

# Clock trees and timing repair
$(STAMPS)/cts.sha256: $(FLOW_BUILD)/scan_stitch.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/scan_stitch.odb flow/cts.tcl flow/clock_arrivals.tcl flow/load.tcl constraints/func.sdc constraints/grade.tcl)

$(FLOW_BUILD)/cts.odb: $(STAMPS)/cts.sha256
	$(call openroad_stage,cts,flow/cts.tcl)

# Setup and hold at one corner a session
$(REPORTS)/cts_timing_%.txt: $(FLOW_BUILD)/cts.odb flow/timing_report.tcl
	REPORT_STAGE=cts REPORT_CORNER=$* $(OPENROAD) -no_init -exit flow/timing_report.tcl > $(LOGS)/cts_timing_$*.log 2>&1 \
	  || { tail $(LOGS)/cts_timing_$*.log; exit 1; }
	@cat $@

# Floorplan targets and the ten chains on the clock tree stage's database
check-floorplan-cts: $(FLOW_BUILD)/cts.odb
	$(OPENROAD) -no_init -python -exit flow/check_floorplan.py --floorplan $(FLOW_BUILD)/scan.odb --placed $(FLOW_BUILD)/cts.odb

# Core clock insertion delay and skew against their limits
check-clock: $(FLOW_BUILD)/cts.odb
	@$(OPENROAD) -no_init -exit flow/clock_report.tcl > $(LOGS)/clock_report.log 2>&1; status=$$?; \
	grep "^clock_report" $(LOGS)/clock_report.log || tail $(LOGS)/clock_report.log; exit $$status

# Floorplan targets and the final utilization on the routed database
check-floorplan-final: $(FLOW_BUILD)/final.odb
	$(OPENROAD) -no_init -python -exit flow/check_floorplan.py --floorplan $(FLOW_BUILD)/scan.odb --placed $(FLOW_BUILD)/final.odb

# The clock check must tell the tree from a copy with a slow leaf under the same limits,
# must reject the tree under tight limits, and one with a sink above the tap
check-clock-cases: $(FLOW_BUILD)/cts.odb
	@mkdir -p $(FLOW_BUILD)/cases
	$(OPENROAD) -no_init -exit tests/cases/clock/slow_leaf.tcl > $(FLOW_BUILD)/cases/slow_leaf_build.log 2>&1 \
	  || { tail $(FLOW_BUILD)/cases/slow_leaf_build.log; exit 1; }
	@CLOCK_LIMITS=tests/cases/clock/relaxed_limits.tcl $(OPENROAD) -no_init -exit flow/clock_report.tcl \
	  > $(FLOW_BUILD)/cases/relaxed_limits.log 2>&1; status=$$?; grep "^clock_report" $(FLOW_BUILD)/cases/relaxed_limits.log; \
	if [ $$status -eq 0 ]; then echo "clock_report.tcl passed the tree under the relaxed limits"; \
	else echo "clock_report.tcl failed the tree under the relaxed limits, so the slow leaf case shows nothing"; exit 1; fi
	@CLOCK_DB=$(FLOW_BUILD)/cases/slow_leaf.odb CLOCK_LIMITS=tests/cases/clock/relaxed_limits.tcl \
	  $(OPENROAD) -no_init -exit flow/clock_report.tcl > $(FLOW_BUILD)/cases/slow_leaf.log 2>&1; status=$$?; \
	grep "^clock_report" $(FLOW_BUILD)/cases/slow_leaf.log; \
	if [ $$status -eq 1 ] && grep -q "^clock_report: FAIL.*skew" $(FLOW_BUILD)/cases/slow_leaf.log; then \
	  echo "clock_report.tcl rejected the slow leaf"; \
	else echo "clock_report.tcl did not reject the slow leaf as it must"; exit 1; fi
	@CLOCK_LIMITS=tests/cases/clock/tight_limits.tcl $(OPENROAD) -no_init -exit flow/clock_report.tcl \
	  > $(FLOW_BUILD)/cases/tight_limits.log 2>&1; status=$$?; grep "^clock_report" $(FLOW_BUILD)/cases/tight_limits.log; \
	if [ $$status -eq 1 ] && grep -q "^clock_report: FAIL, insertion delay .* over 1.00 ns, skew .* over 0.10 ns" $(FLOW_BUILD)/cases/tight_limits.log; then \
	  echo "clock_report.tcl rejected the tree under tight limits"; \
	else echo "clock_report.tcl did not reject the tree under tight limits as it must"; exit 1; fi
	$(OPENROAD) -no_init -exit tests/cases/clock/early_branch.tcl > $(FLOW_BUILD)/cases/early_branch_build.log 2>&1 \
	  || { tail $(FLOW_BUILD)/cases/early_branch_build.log; exit 1; }
	@CLOCK_DB=$(FLOW_BUILD)/cases/early_branch.odb CLOCK_LIMITS=tests/cases/clock/relaxed_limits.tcl \
	  $(OPENROAD) -no_init -exit flow/clock_report.tcl > $(FLOW_BUILD)/cases/early_branch.log 2>&1; status=$$?; \
	grep "clock_report" $(FLOW_BUILD)/cases/early_branch.log; \
	if [ $$status -ne 0 ] && grep -q "clock_report: 1 of the sinks not below clk_core_trunk_4/X" $(FLOW_BUILD)/cases/early_branch.log; then \
	  echo "clock_report.tcl rejected the sink above the tap"; \
	else echo "clock_report.tcl did not reject the sink above the tap as it must"; exit 1; fi

# Scan shift through every chain of the final netlist, and a netlist with one link cut must fail it
scan-shift: $(FLOW_BUILD)/final.odb
	SCAN_DB=$(FLOW_BUILD)/final.odb tests/scan/run.sh

scan-shift-case: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_BUILD)/cases
	@[ -f $(FLOW_BUILD)/scan_sim/acq_engine.v ] || SCAN_DB=$(FLOW_BUILD)/final.odb tests/scan/run.sh
	$(PYTHON) tests/cases/scan/cut_link.py $(FLOW_BUILD)/scan_sim/acq_engine.v $(REPORTS)/scan_chains.txt 3 \
	  $(FLOW_BUILD)/cases/cut_link.v
	@SCAN_NETLIST=$(FLOW_BUILD)/cases/cut_link.v SCAN_WORK=$(FLOW_BUILD)/cases/scan_sim tests/scan/run.sh \
	  > $(FLOW_BUILD)/cases/cut_link.log 2>&1; status=$$?; grep "^chain\|^scan shift" $(FLOW_BUILD)/cases/cut_link.log; \
	if [ $$status -ne 0 ] && grep -q "^chain 3: .*FAIL" $(FLOW_BUILD)/cases/cut_link.log \
	  && grep -q "^scan shift: 9 passed, 1 failed" $(FLOW_BUILD)/cases/cut_link.log; then \
	  echo "the scan shift rejected the cut chain 3"; \
	else echo "the scan shift did not reject the cut chain as it must"; exit 1; fi

# Four-state reset check on the final netlist, and a copy with the scan_out gates held open
# must fail on scan_out, whose chain ends are flops without reset. VIEWS is defined further
# down, after make has read these prerequisites, so the path is written out.
.PHONY: xcheck-netlist xcheck-netlist-case
xcheck-netlist: $(FLOW_BUILD)/views/$(DESIGN_TOP).v
	XCHECK_OUT=$(FLOW_BUILD)/xcheck/netlist tests/xcheck/run.sh $(FLOW_BUILD)/views/$(DESIGN_TOP).v

xcheck-netlist-case: $(FLOW_BUILD)/views/$(DESIGN_TOP).v
	@mkdir -p $(FLOW_BUILD)/cases
	$(PYTHON) tests/cases/xcheck/ungate_scan_out.py $(FLOW_BUILD)/views/$(DESIGN_TOP).v $(FLOW_BUILD)/cases/ungated_scan_out.v
	@XCHECK_OUT=$(FLOW_BUILD)/xcheck/ungated tests/xcheck/run.sh $(FLOW_BUILD)/cases/ungated_scan_out.v \
	  > $(FLOW_BUILD)/cases/ungated_scan_out.log 2>&1; status=$$?; grep "^XCHECK" $(FLOW_BUILD)/cases/ungated_scan_out.log; \
	if [ $$status -ne 0 ] && [ $$(grep -c "^XCHECK FAIL .*scan_out" $(FLOW_BUILD)/cases/ungated_scan_out.log) -ge 2 ]; then \
	  echo "the four-state check rejected the netlist with its scan_out gates held open"; \
	else echo "the four-state check did not reject the ungated scan_out as it must"; exit 1; fi

# Shared tie cells on the final database: at most 8 loads and 100 um a net, and a copy in
# which the westmost tiehi's net takes a load of the eastmost must fail for that net
.PHONY: check-ties check-ties-case
check-ties: $(FLOW_BUILD)/final.odb
	$(OPENROAD) -no_init -python -exit flow/check_ties.py --db $(FLOW_BUILD)/final.odb --report $(REPORTS)/ties.txt

check-ties-case: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_BUILD)/cases
	$(OPENROAD) -no_init -python -exit tests/cases/ties/far_load.py $(FLOW_BUILD)/final.odb \
	  $(FLOW_BUILD)/cases/far_load.odb > $(FLOW_BUILD)/cases/far_load_make.log 2>&1 \
	  || { tail $(FLOW_BUILD)/cases/far_load_make.log; exit 1; }
	@$(OPENROAD) -no_init -python -exit flow/check_ties.py --db $(FLOW_BUILD)/cases/far_load.odb \
	  --report $(FLOW_BUILD)/cases/far_load.txt > $(FLOW_BUILD)/cases/far_load.log 2>&1; status=$$?; \
	grep "^check_ties" $(FLOW_BUILD)/cases/far_load.log; \
	net=$$(sed -n 's/^net //p' $(FLOW_BUILD)/cases/far_load_make.log); \
	if [ $$status -eq 1 ] && [ -n "$$net" ] && grep -q "^FAIL $$net spans " $(FLOW_BUILD)/cases/far_load.log \
	  && [ $$(grep -c "^FAIL" $(FLOW_BUILD)/cases/far_load.log) -eq 1 ]; then \
	  echo "check_ties.py rejected the tie net $$net with a far load"; \
	else echo "check_ties.py did not reject the far load alone as it must"; exit 1; fi

# Buffers and delay cells by origin at each stage, and by unit at the end
.PHONY: buffer-census
buffer-census: $(FLOW_BUILD)/final.odb
	$(OPENROAD) -no_init -python -exit flow/buffer_census.py --design $(DESIGN_JSON) --out $(REPORTS)/buffer_census.txt \
	  --db $(foreach stage,global_place spares place scan_stitch cts groute routed final,$(FLOW_BUILD)/$(stage).odb) \
	  > $(LOGS)/buffer_census.log 2>&1 || { tail $(LOGS)/buffer_census.log; exit 1; }
	@cat $(REPORTS)/buffer_census.txt

# Picture of the placed design
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/place.odb flow/placed_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/placed_image.tcl > $(LOGS)/placed_image.log 2>&1 \
	  || { tail $(LOGS)/placed_image.log; exit 1; }

# Picture of the routed design
$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/final.odb flow/routed_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/routed_image.tcl > $(LOGS)/routed_image.log 2>&1 \
	  || { tail $(LOGS)/routed_image.log; exit 1; }

# Both modes' constraints on the placed database
check-constraints: $(FLOW_BUILD)/place.odb
	@for mode in func shift; do \
	  SDC_FILE=constraints/$$mode.sdc $(OPENROAD) -no_init -exit flow/check_constraints.tcl > $(LOGS)/check_constraints_$$mode.log 2>&1; \
	  status=$$?; tail -n 3 $(LOGS)/check_constraints_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done

# The same check must reject the faulty SDC files in tests/cases/constraints, each for its own fault
check-constraints-cases: $(FLOW_BUILD)/place.odb
	@for case in unmatched_name:"names match nothing" unconstrained_output:"ports have no delay: res_valid"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  SDC_FILE=tests/cases/constraints/$$name.sdc $(OPENROAD) -no_init -exit flow/check_constraints.tcl > $(LOGS)/check_constraints_$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$$expected" $(LOGS)/check_constraints_$$name.log; then \
	    echo "check_constraints.tcl rejected $$name.sdc: $$expected"; \
	  else echo "check_constraints.tcl did not reject $$name.sdc as it must"; exit 1; fi; \
	done
	@mkdir -p $(FLOW_BUILD)/cases
	$(OPENROAD) -no_init -python -exit tests/cases/constraints/unclocked_flop.py $(FLOW_BUILD)/place.odb \
	  $(FLOW_BUILD)/cases/unclocked_flop.odb > $(FLOW_BUILD)/cases/unclocked_flop_make.log 2>&1 \
	  || { tail $(FLOW_BUILD)/cases/unclocked_flop_make.log; exit 1; }
	@flop=$$(sed -n 's/^flop //p' $(FLOW_BUILD)/cases/unclocked_flop_make.log); \
	CONSTRAINTS_STAGE=cases/unclocked_flop.odb SDC_FILE=constraints/func.sdc $(OPENROAD) -no_init -exit flow/check_constraints.tcl \
	  > $(LOGS)/check_constraints_unclocked_flop.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && [ -n "$$flop" ] && grep -qF "$$flop/CLK" $(LOGS)/check_constraints_unclocked_flop.log \
	  && grep -q "check_setup is not clean" $(LOGS)/check_constraints_unclocked_flop.log; then \
	  echo "check_constraints.tcl rejected the working flop $$flop with its clock tied low like a spare's"; \
	else echo "check_constraints.tcl did not reject the unclocked working flop as it must"; exit 1; fi

# Floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/place.odb
	$(OPENROAD) -no_init -python -exit flow/check_floorplan.py --floorplan $(FLOW_BUILD)/scan.odb --placed $(FLOW_BUILD)/place.odb

# The check must reject the faulty copy that tests/cases/floorplan makes of the placed
# database, and for the four faults put in, not for a crash.
check-floorplan-case: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOW_BUILD)/cases
	$(OPENROAD) -no_init -python -exit tests/cases/floorplan/faulty_floorplan.py $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/cases/faulty.odb
	@$(OPENROAD) -no_init -python -exit flow/check_floorplan.py --floorplan $(FLOW_BUILD)/scan.odb \
	  --placed $(FLOW_BUILD)/cases/faulty.odb > $(FLOW_BUILD)/cases/faulty.log 2>&1; status=$$?; \
	grep -E "^(FAIL|check_floorplan)" $(FLOW_BUILD)/cases/faulty.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL macro BANK1" $(FLOW_BUILD)/cases/faulty.log \
	  && grep -q "^FAIL 1 cells inside macro keep-outs" $(FLOW_BUILD)/cases/faulty.log \
	  && grep -q "^FAIL 1 pins off plan: res_valid" $(FLOW_BUILD)/cases/faulty.log \
	  && grep -q "^FAIL 1 supply pins off their nets" $(FLOW_BUILD)/cases/faulty.log; then \
	  echo "check_floorplan.py rejected the faulty floorplan for its four faults"; \
	else echo "check_floorplan.py did not reject the faulty floorplan as it must"; exit 1; fi

# CI: synthesis to placement from an empty folder, then the constraint and floorplan checks
ci-place: flow-clean
	$(MAKE) -f flow/flow.mk place check-constraints check-constraints-cases check-floorplan check-floorplan-case \
	  check-footprint-placed check-footprint-placed-case check-spares check-spares-case

flow-clean:
	rm -rf $(STAMPS) $(LOGS) $(REPORTS) $(FLOW_BUILD)/cases
	rm -f $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/abc.constr $(FLOW_BUILD)/placed.png

# Routing
# groute routes every net, then the clock trunks alone on Metal4 and Metal5, repairs
# antennas, and reports timing from the global routes with one corner a session. droute
# routes the trunks in detail, then the rest, and adds filler cells. The hold ECO repairs
# hold from extracted parasitics and writes final.odb and final.def. finish streams the
# GDS, and views writes the hand-off views.
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)
VIEWS := $(FLOW_BUILD)/views
ROUTE_SCRIPTS := flow/route_load.tcl constraints/func.sdc constraints/grade.tcl

.PHONY: groute place-diodes droute hold-eco antenna-eco finish views scan-ends scan-ends-case trunk-report trunk-report-case route-summary check-clock-final power-sources

# Defined ahead of the rules that name it, since make expands a rule's prerequisites as it reads them
FINAL_TIMING := $(foreach corner,slow fast,$(REPORTS)/final_timing_$(corner).txt)

groute: $(FLOW_BUILD)/groute.odb
place-diodes: $(FLOW_BUILD)/groute_diodes.odb
droute: $(FLOW_BUILD)/routed.odb
hold-eco: $(FLOW_BUILD)/eco_fast.odb
antenna-eco: $(FLOW_BUILD)/final.odb
finish: $(FLOW_BUILD)/final.gds
views: $(FINAL_TIMING) $(VIEWS)/$(DESIGN_TOP).gds $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP).sdc \
       $(foreach corner,slow fast,$(VIEWS)/$(DESIGN_TOP)_$(corner).lib $(VIEWS)/$(DESIGN_TOP)_$(corner).spef)

# $(call route_session,name,script,variables): one OpenROAD session with its own log
define route_session
@mkdir -p $(LOGS) $(REPORTS)
@start=$$(date +%s); \
$(3) $(OPENROAD) -no_init -exit $(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
echo "$(1): $$(( $$(date +%s) - start )) s" > $(REPORTS)/$(1).runtime; \
tail -n 20 $(LOGS)/$(1).log; exit $$status
endef

# Global routing
$(STAMPS)/groute.sha256: $(FLOW_BUILD)/cts.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/cts.odb flow/groute.tcl flow/groute_repair.tcl flow/groute_hold.tcl flow/route_timing.tcl $(ROUTE_SCRIPTS) $(KIT_VIEWS))

$(FLOW_BUILD)/groute.odb: $(STAMPS)/groute.sha256
	$(call route_session,groute,flow/groute.tcl,)
	$(call route_session,groute_repair,flow/groute_repair.tcl,)
	$(call route_session,groute_hold_slow,flow/groute_hold.tcl,HOLD_INPUT=groute_antennas.odb HOLD_OUTPUT=groute_hold_slow.odb ROUTE_CORNER=slow)
	$(call route_session,groute_hold_fast,flow/groute_hold.tcl,HOLD_INPUT=groute_hold_slow.odb HOLD_OUTPUT=groute.odb ROUTE_CORNER=fast)
	$(call route_session,groute_timing_slow,flow/route_timing.tcl,ROUTE_DB=groute.odb ROUTE_CORNER=slow)
	$(call route_session,groute_timing_fast,flow/route_timing.tcl,ROUTE_DB=groute.odb ROUTE_CORNER=fast)

# $(call route_python_session,name,script,variables): the same for a Python script
define route_python_session
@mkdir -p $(LOGS) $(REPORTS)
@start=$$(date +%s); \
$(3) $(OPENROAD) -no_init -python -exit $(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
echo "$(1): $$(( $$(date +%s) - start )) s" > $(REPORTS)/$(1).runtime; \
tail -n 20 $(LOGS)/$(1).log; exit $$status
endef

# Antenna diodes beside the SRAM inputs and the gates that the SRAMs drive, on the global routes
$(STAMPS)/place_diodes.sha256: $(FLOW_BUILD)/groute.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/groute.odb flow/place_diodes.py flow/diode_rule.py $(ROUTE_SCRIPTS))

$(FLOW_BUILD)/groute_diodes.odb: $(STAMPS)/place_diodes.sha256
	$(call route_python_session,place_diodes,flow/place_diodes.py,)

# Detailed routing: the trunks alone, then every other net around them
$(STAMPS)/droute.sha256: $(FLOW_BUILD)/groute_diodes.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/groute_diodes.odb flow/droute_trunks.py flow/droute.py flow/held_wires.py $(ROUTE_SCRIPTS))

$(FLOW_BUILD)/routed.odb: $(STAMPS)/droute.sha256
	$(call route_python_session,droute_trunks,flow/droute_trunks.py,)
	$(call route_python_session,droute,flow/droute.py,)

# Timing of a routed database on extracted parasitics, one corner a session. Each report
# is a target of its own, so a failing timing session leaves the database in place.
DROUTE_TIMING := $(foreach corner,slow fast,$(REPORTS)/droute_timing_$(corner).txt)
$(DROUTE_TIMING): $(REPORTS)/droute_timing_%.txt: $(FLOW_BUILD)/routed.odb flow/route_timing.tcl $(ROUTE_SCRIPTS)
	$(call route_session,droute_timing_$*,flow/route_timing.tcl,ROUTE_DB=routed.odb ROUTE_CORNER=$*)

# Hold ECO on the routed database: the slow corner, then the fast one, each from its own
# extraction, with every untouched net held as routed. Its output is the final database.
$(STAMPS)/hold_eco.sha256: $(FLOW_BUILD)/routed.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/routed.odb flow/hold_eco.py flow/held_wires.py flow/route_timing.tcl $(ROUTE_SCRIPTS))

$(FLOW_BUILD)/eco_fast.odb: $(STAMPS)/hold_eco.sha256 $(DROUTE_TIMING)
	$(call route_python_session,hold_eco_slow,flow/hold_eco.py,ECO_INPUT=routed.odb ECO_OUTPUT=eco_slow.odb ROUTE_CORNER=slow)
	$(call route_session,eco_slow_timing_fast,flow/route_timing.tcl,ROUTE_DB=eco_slow.odb ROUTE_CORNER=fast)
	$(call route_python_session,hold_eco_fast,flow/hold_eco.py,ECO_INPUT=eco_slow.odb ECO_OUTPUT=eco_fast.odb ROUTE_CORNER=fast)

# Antenna diodes at the SRAM inputs whose nets the kit's deck would read over its limit once
# the SRAM's own metal is added, on the routed database after the timing ECO; its output is
# the final database
$(STAMPS)/antenna_eco.sha256: $(FLOW_BUILD)/eco_fast.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/eco_fast.odb $(FLOW_BUILD)/eco_fast.def flow/antenna_eco.py flow/diode_rule.py flow/held_wires.py $(ROUTE_SCRIPTS) $(KIT_VIEWS))

$(FLOW_BUILD)/final.odb: $(STAMPS)/antenna_eco.sha256
	$(call route_python_session,antenna_eco,flow/antenna_eco.py,ECO_INPUT=eco_fast.odb ECO_OUTPUT=eco_antenna.odb)
	cp $(FLOW_BUILD)/eco_antenna.def $(FLOW_BUILD)/final.def
	cp $(FLOW_BUILD)/eco_antenna.odb $@

$(FINAL_TIMING): $(REPORTS)/final_timing_%.txt: $(FLOW_BUILD)/final.odb flow/route_timing.tcl $(ROUTE_SCRIPTS)
	$(call route_session,final_timing_$*,flow/route_timing.tcl,ROUTE_DB=final.odb ROUTE_CORNER=$*)

# GDS from the routed DEF, with the kit's cell and SRAM layouts
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(FLOW_BUILD)/final.def --top $(DESIGN_TOP) \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) --out $@ > $(LOGS)/finish.log 2>&1 \
	  || { tail $(LOGS)/finish.log; exit 1; }
	@tail -n 1 $(LOGS)/finish.log

# Hand-off views
$(VIEWS)/$(DESIGN_TOP).gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP).sdc &: $(FLOW_BUILD)/final.odb flow/views_layout.tcl
	@mkdir -p $(VIEWS)
	$(call route_session,views_layout,flow/views_layout.tcl,)

$(VIEWS)/$(DESIGN_TOP)_%.lib $(VIEWS)/$(DESIGN_TOP)_%.spef: $(FLOW_BUILD)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	$(call route_session,views_$*,flow/views.tcl,ROUTE_CORNER=$*)

# Diodes beside every SRAM input and every gate that an SRAM drives, on the final database
.PHONY: check-diodes check-diodes-case
check-diodes: $(FLOW_BUILD)/final.odb
	@mkdir -p $(REPORTS)
	$(OPENROAD) -no_init -python -exit flow/check_diodes.py --db $(FLOW_BUILD)/final.odb --report $(REPORTS)/diodes_final.txt

# The check must reject a copy of the final database without the diode beside one SRAM
# input, one without the diode beside one gate that an SRAM drives, and one with the tie of
# one tied SRAM input moved 60 um off, each for that pin
check-diodes-case: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_BUILD)/cases
	@for kind in sram gate tie; do \
	  $(OPENROAD) -no_init -python -exit tests/cases/antenna/remove_protection.py $(FLOW_BUILD)/final.odb \
	    $(FLOW_BUILD)/cases/diodes_$$kind.odb $$kind > $(FLOW_BUILD)/cases/diodes_$${kind}_make.log 2>&1 \
	    || { tail $(FLOW_BUILD)/cases/diodes_$${kind}_make.log; exit 1; }; \
	  pin=$$(sed -n 's/^pin //p' $(FLOW_BUILD)/cases/diodes_$${kind}_make.log); \
	  $(OPENROAD) -no_init -python -exit flow/check_diodes.py --db $(FLOW_BUILD)/cases/diodes_$$kind.odb \
	    --report $(FLOW_BUILD)/cases/diodes_$$kind.txt > $(FLOW_BUILD)/cases/diodes_$$kind.log 2>&1; status=$$?; \
	  grep "^check_diodes: FAIL" $(FLOW_BUILD)/cases/diodes_$$kind.log; \
	  if [ $$status -eq 1 ] && [ -n "$$pin" ] && grep -qF " $$pin on " $(FLOW_BUILD)/cases/diodes_$$kind.log \
	    && grep -q "^check_diodes: FAIL, 1 of " $(FLOW_BUILD)/cases/diodes_$$kind.log; then \
	    echo "check_diodes.py rejected $$pin ($$kind case)"; \
	  else echo "check_diodes.py did not reject $$pin ($$kind case) as it must"; exit 1; fi; \
	done

# The kit's antenna deck made strict, on the final layout
.PHONY: strict-antenna strict-antenna-case
strict-antenna: $(FLOW_BUILD)/final.gds
	flow/strict_antenna.sh $(FLOW_BUILD)/final.gds $(DESIGN_TOP) $(FLOW_BUILD)/strict_antenna

# The strict deck must reject a buffer input on a long wire and pass it once a diode is on the wire
strict-antenna-case:
	$(KLAYOUT_PYTHON) tests/cases/antenna/make_cases.py $(FLOW_BUILD)/antenna_cases
	@flow/strict_antenna.sh $(FLOW_BUILD)/antenna_cases/bad.gds antenna_case $(FLOW_BUILD)/antenna_cases/bad > /dev/null; \
	status=$$?; tail -n 1 $(FLOW_BUILD)/antenna_cases/bad/strict_antenna.txt; \
	if [ $$status -eq 1 ] && grep -Eq "^Ant\.b_Metal2 +[1-9][0-9]* failing" $(FLOW_BUILD)/antenna_cases/bad/strict_antenna.txt \
	  && grep -q "^strict_antenna: FAIL" $(FLOW_BUILD)/antenna_cases/bad/strict_antenna.txt; then \
	  echo "strict_antenna.sh rejected the wire without a diode"; \
	else echo "strict_antenna.sh did not reject the wire without a diode as it must"; exit 1; fi
	@flow/strict_antenna.sh $(FLOW_BUILD)/antenna_cases/good.gds antenna_case $(FLOW_BUILD)/antenna_cases/good > /dev/null; \
	status=$$?; tail -n 1 $(FLOW_BUILD)/antenna_cases/good/strict_antenna.txt; \
	if [ $$status -eq 0 ]; then echo "strict_antenna.sh passed the wire with a diode"; \
	else echo "strict_antenna.sh did not pass the wire with a diode as it must"; exit 1; fi

# Scan chain ends nearest their pins on the final database, and a copy with chain 0's first flop
# moved 1,000 um east must fail it
scan-ends: $(FLOW_BUILD)/final.odb
	$(OPENROAD) -no_init -python -exit flow/scan_ends.py --db $(FLOW_BUILD)/final.odb --report $(REPORTS)/scan_ends.txt

scan-ends-case: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_BUILD)/cases
	$(OPENROAD) -no_init -python -exit tests/cases/scan/move_head.py $(FLOW_BUILD)/final.odb \
	  $(FLOW_BUILD)/cases/move_head.odb > $(FLOW_BUILD)/cases/move_head_make.log 2>&1 \
	  || { tail $(FLOW_BUILD)/cases/move_head_make.log; exit 1; }
	@$(OPENROAD) -no_init -python -exit flow/scan_ends.py --db $(FLOW_BUILD)/cases/move_head.odb \
	  --report $(FLOW_BUILD)/cases/move_head.txt > $(FLOW_BUILD)/cases/move_head.log 2>&1; status=$$?; \
	tail -n 1 $(FLOW_BUILD)/cases/move_head.log; \
	if [ $$status -eq 1 ] && grep -q "^ *0 .* in .* FAIL$$" $(FLOW_BUILD)/cases/move_head.txt \
	  && [ $$(grep -c "FAIL$$" $(FLOW_BUILD)/cases/move_head.txt) -eq 1 ]; then \
	  echo "scan_ends.py rejected chain 0's first flop moved east"; \
	else echo "scan_ends.py did not reject the moved first flop as it must"; exit 1; fi

# Trunk layers and widths on the routed database
trunk-report: $(FLOW_BUILD)/final.odb
	$(OPENROAD) -no_init -python -exit flow/trunk_report.py --db $(FLOW_BUILD)/final.odb \
	  --sdc constraints/func.sdc --report $(REPORTS)/trunk_report.txt

# The report must reject a copy of the routed database with one trunk segment moved to Metal3,
# and one with a trunk net stripped of its rule
trunk-report-case: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_BUILD)/cases
	$(OPENROAD) -no_init -python -exit tests/cases/trunk/trunk_on_metal3.py $(FLOW_BUILD)/final.odb \
	  $(FLOW_BUILD)/cases/trunk_on_metal3.odb > $(FLOW_BUILD)/cases/trunk_on_metal3_make.log 2>&1 \
	  || { tail $(FLOW_BUILD)/cases/trunk_on_metal3_make.log; exit 1; }
	@$(OPENROAD) -no_init -python -exit flow/trunk_report.py --db $(FLOW_BUILD)/cases/trunk_on_metal3.odb \
	  --sdc constraints/func.sdc --report $(FLOW_BUILD)/cases/trunk_on_metal3.txt > $(FLOW_BUILD)/cases/trunk_on_metal3.log 2>&1; \
	status=$$?; tail -n 3 $(FLOW_BUILD)/cases/trunk_on_metal3.log; \
	segment=$$(sed -n 's/^segment //p' $(FLOW_BUILD)/cases/trunk_on_metal3_make.log); \
	if [ $$status -eq 1 ] && [ -n "$$segment" ] \
	  && grep -F "$$segment" $(FLOW_BUILD)/cases/trunk_on_metal3.txt | grep -q "^  Metal3 .* FAIL off Metal4/Metal5"; then \
	  echo "trunk_report.py rejected the trunk segment moved to Metal3"; \
	else echo "trunk_report.py did not reject the trunk segment on Metal3 as it must"; exit 1; fi
	$(OPENROAD) -no_init -python -exit tests/cases/trunk/trunk_without_rule.py $(FLOW_BUILD)/final.odb \
	  $(FLOW_BUILD)/cases/trunk_without_rule.odb > $(FLOW_BUILD)/cases/trunk_without_rule_make.log 2>&1 \
	  || { tail $(FLOW_BUILD)/cases/trunk_without_rule_make.log; exit 1; }
	@$(OPENROAD) -no_init -python -exit flow/trunk_report.py --db $(FLOW_BUILD)/cases/trunk_without_rule.odb \
	  --sdc constraints/func.sdc --report $(FLOW_BUILD)/cases/trunk_without_rule.txt > $(FLOW_BUILD)/cases/trunk_without_rule.log 2>&1; \
	status=$$?; tail -n 3 $(FLOW_BUILD)/cases/trunk_without_rule.log; \
	net=$$(sed -n 's/^net //p' $(FLOW_BUILD)/cases/trunk_without_rule_make.log); \
	if [ $$status -eq 1 ] && [ -n "$$net" ] && grep -q "^trunk nets without the trunk rule 1$$" $(FLOW_BUILD)/cases/trunk_without_rule.txt \
	  && grep -A1 "^net $$net rule default " $(FLOW_BUILD)/cases/trunk_without_rule.txt | grep -q "^  FAIL no non-default rule"; then \
	  echo "trunk_report.py rejected the trunk net without its rule"; \
	else echo "trunk_report.py did not reject the trunk net without its rule as it must"; exit 1; fi

# Overflow, wire length, vias, router violations, antennas and timing of the routing stages
route-summary: $(FLOW_BUILD)/final.odb $(FINAL_TIMING)
	$(PYTHON) flow/route_summary.py --build $(FLOW_BUILD) --out $(REPORTS)/route_summary.txt

# Core clock insertion delay and skew on the final database with extracted parasitics
check-clock-final: $(FLOW_BUILD)/final.odb $(VIEWS)/$(DESIGN_TOP)_slow.spef
	@CLOCK_DB=$(FLOW_BUILD)/final.odb CLOCK_SPEF=$(VIEWS)/$(DESIGN_TOP)_slow.spef $(OPENROAD) -no_init -exit flow/clock_report.tcl \
	  > $(LOGS)/clock_report_final.log 2>&1; status=$$?; \
	grep "^clock_report" $(LOGS)/clock_report_final.log || tail $(LOGS)/clock_report_final.log; exit $$status

# Sign-off's power sources at the assumed TopMetal2 crossings; the committed file must match
power-sources: $(FLOW_BUILD)/pdn.odb
	$(OPENROAD) -no_init -python -exit flow/power_sources.py --db $(FLOW_BUILD)/pdn.odb --out $(FLOW_BUILD)/power.toml
	@cmp -s $(FLOW_BUILD)/power.toml signoff/acq_engine.power.toml \
	  || { echo "signoff/acq_engine.power.toml differs from the grid: copy $(FLOW_BUILD)/power.toml over it"; exit 1; }

# Release 1.2's footprint against its committed record
include flow/footprint.mk

# Spare cells for metal-only fixes
include flow/spares.mk
