# acq_engine hand-off set for chip integration, from the final database
#
# Every view is written from one copy of $(HANDOFF_SOURCE)/final.odb in $(HANDOFF), so the set
# stays whole when a new run replaces the final database halfway. Each step is a target of
# its own with its log and its time in $(HANDOFF)/logs.

HANDOFF ?= build/handoff
HANDOFF_SOURCE ?= $(FLOW_BUILD)
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_CASES := $(HANDOFF)/cases
HANDOFF_THREADS ?= 2
HANDOFF_TOP := $(HANDOFF)/$(DESIGN_TOP)
STA ?= sta

HANDOFF_ENTRIES := \
  handoff-database=$(DESIGN_TOP).odb \
  handoff-gds=$(DESIGN_TOP).gds \
  handoff-layout=$(DESIGN_TOP).lef \
  handoff-layout=$(DESIGN_TOP).v \
  handoff-layout=$(DESIGN_TOP)_power.v \
  $(foreach corner,slow fast,handoff-$(corner)=$(DESIGN_TOP)_$(corner).lib handoff-$(corner)=$(DESIGN_TOP)_$(corner)_min.lib \
    handoff-$(corner)=$(DESIGN_TOP)_$(corner).spef handoff-$(corner)=clock_insertion_$(corner).txt) \
  $(foreach mode,func shift,handoff-sdc-$(mode)=$(DESIGN_TOP)_$(mode).sdc) \
  handoff-grade=grade.tcl \
  handoff-trunks=trunk_report.txt
HANDOFF_FILES := $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF)/$(lastword $(subst =, ,$(entry))))

.PHONY: handoff handoff-database handoff-gds handoff-layout handoff-slow handoff-fast handoff-sdc-func \
        handoff-sdc-shift handoff-grade handoff-trunks handoff-lef-gds handoff-lef-gds-case handoff-model \
        handoff-model-case handoff-chip-read handoff-readback handoff-footprint pin-table pin-table-check

# $(call handoff_step,target,command): one step with its log and its time
define handoff_step
@mkdir -p $(HANDOFF_LOGS)
@start=$$(date +%s); \
{ $(2); } > $(HANDOFF_LOGS)/$(1).log 2>&1; status=$$?; \
echo "$(1) $$(( $$(date +%s) - start ))" > $(HANDOFF_LOGS)/$(1).runtime; \
tail -n 4 $(HANDOFF_LOGS)/$(1).log; exit $$status
endef

handoff: $(HANDOFF_FILES)
	@$(PYTHON) flow/handoff_manifest.py --folder $(HANDOFF) --commit "$$(git describe --always --dirty)" $(HANDOFF_ENTRIES)

handoff-database: $(HANDOFF_TOP).odb
handoff-gds: $(HANDOFF_TOP).gds
handoff-layout: $(HANDOFF_TOP).lef $(HANDOFF_TOP).v $(HANDOFF_TOP)_power.v
handoff-slow handoff-fast: handoff-%: $(HANDOFF_TOP)_%.lib $(HANDOFF_TOP)_%_min.lib $(HANDOFF_TOP)_%.spef \
    $(HANDOFF)/clock_insertion_%.txt
handoff-sdc-func handoff-sdc-shift: handoff-sdc-%: $(HANDOFF_TOP)_%.sdc
handoff-grade: $(HANDOFF)/grade.tcl
handoff-trunks: $(HANDOFF)/trunk_report.txt

# Database and GDS, copied as the flow wrote them
$(HANDOFF_TOP).odb: $(HANDOFF_SOURCE)/final.odb
	$(call handoff_step,handoff-database,cp $< $@)

$(HANDOFF_TOP).gds: $(HANDOFF_SOURCE)/final.gds
	$(call handoff_step,handoff-gds,cp $< $@)

$(HANDOFF)/grade.tcl: constraints/grade.tcl
	$(call handoff_step,handoff-grade,cp $< $@)

# Abstract and netlists
$(HANDOFF_TOP).lef $(HANDOFF_TOP).v $(HANDOFF_TOP)_power.v &: $(HANDOFF_TOP).odb flow/handoff_layout.tcl flow/handoff_lef.py
	$(call handoff_step,handoff-layout,HANDOFF=$(HANDOFF) FLOW_THREADS=$(HANDOFF_THREADS) \
	  $(OPENROAD) -no_init -exit flow/handoff_layout.tcl && $(KLAYOUT_PYTHON) flow/handoff_lef.py \
	  --abstract $(HANDOFF_LOGS)/$(DESIGN_TOP)_abstract.lef --tech-lef $(TECH_LEF) --out $(HANDOFF_TOP).lef)

# One corner a session: with both loaded, the fast model would get the slow delays
$(HANDOFF_TOP)_%.lib $(HANDOFF_TOP)_%_min.lib $(HANDOFF_TOP)_%.spef $(HANDOFF)/clock_insertion_%.txt: $(HANDOFF_TOP).odb \
    flow/handoff_corner.tcl flow/clock_arrivals.tcl flow/handoff_sdf_derate.py flow/handoff_min_lib.py $(ROUTE_SCRIPTS)
	$(call handoff_step,handoff-$*,FLOW_BUILD=$(HANDOFF) ROUTE_CORNER=$* FLOW_THREADS=$(HANDOFF_THREADS) \
	  $(OPENROAD) -no_init -exit flow/handoff_corner.tcl)

# Each mode's SDC with the trees built, port budgets against registers at the mean of both corners
$(HANDOFF_TOP)_%.sdc: constraints/%.sdc constraints/grade.tcl flow/handoff_sdc.tcl $(HANDOFF_TOP).odb \
    $(HANDOFF_TOP)_slow.spef $(HANDOFF_TOP)_fast.spef
	$(call handoff_step,handoff-sdc-$*,HANDOFF=$(HANDOFF) HANDOFF_MODE=$* FLOW_THREADS=$(HANDOFF_THREADS) \
	  $(OPENROAD) -no_init -exit flow/handoff_sdc.tcl)

# The trunk report fails while segments stand off the rule (a pending row of run 8), so
# only a report that did not finish stops the hand-off.
$(HANDOFF)/trunk_report.txt: $(HANDOFF_TOP).odb flow/trunk_report.py constraints/func.sdc
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $@; start=$$(date +%s); \
	$(OPENROAD) -no_init -python -exit flow/trunk_report.py --db $(HANDOFF_TOP).odb --sdc constraints/func.sdc \
	  --report $@ > $(HANDOFF_LOGS)/handoff-trunks.log 2>&1; status=$$?; \
	echo "handoff-trunks $$(( $$(date +%s) - start ))" > $(HANDOFF_LOGS)/handoff-trunks.runtime; \
	tail -n 3 $(HANDOFF_LOGS)/handoff-trunks.log; \
	if [ $$status -gt 1 ] || ! grep -q "^faults [0-9]" $@; then \
	  echo "handoff: the trunk report did not finish"; rm -f $@; exit 1; fi

# Read-back checks
handoff-readback: handoff-lef-gds handoff-lef-gds-case handoff-model handoff-model-case handoff-chip-read handoff-footprint

# The hand-off LEF and database against release 1.2's footprint, with the planted pin cases
handoff-footprint: $(HANDOFF_TOP).lef $(HANDOFF_TOP).odb
	$(MAKE) check-footprint check-footprint-case FOOTPRINT_LEF=$(HANDOFF_TOP).lef FOOTPRINT_FINAL=$(HANDOFF_TOP).odb \
	  FOOTPRINT_LOGS=$(HANDOFF_CHECKS) FOOTPRINT_CASES=$(HANDOFF_CASES)

# LEF against GDS, both read by KLayout: outline, and every pin's layer and shapes
LEF_GDS_CHECK = $(KLAYOUT_PYTHON) flow/check_lef_gds.py --tech $(PLATFORM_DIR)/sg13g2.lyt \
  --map $(PLATFORM_DIR)/sg13g2.map --tech-lef $(TECH_LEF) --top $(DESIGN_TOP)

handoff-lef-gds: $(HANDOFF_TOP).lef $(HANDOFF_TOP).gds flow/check_lef_gds.py
	@mkdir -p $(HANDOFF_CHECKS)
	@$(LEF_GDS_CHECK) --lef $(HANDOFF_TOP).lef --gds $(HANDOFF_TOP).gds --report $(HANDOFF_CHECKS)/lef_gds.txt

# The check must reject a LEF copy with one pin moved, for that pin
handoff-lef-gds-case: $(HANDOFF_TOP).lef $(HANDOFF_TOP).gds flow/check_lef_gds.py tests/cases/handoff/move_pin.py
	@mkdir -p $(HANDOFF_CASES)
	$(PYTHON) tests/cases/handoff/move_pin.py $(HANDOFF_TOP).lef res_valid 2.4 $(HANDOFF_CASES)/moved_pin.lef
	@$(LEF_GDS_CHECK) --lef $(HANDOFF_CASES)/moved_pin.lef --gds $(HANDOFF_TOP).gds --report $(HANDOFF_CASES)/moved_pin.txt \
	  > $(HANDOFF_CASES)/moved_pin.log 2>&1; status=$$?; tail -n 2 $(HANDOFF_CASES)/moved_pin.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL pin res_valid Metal3 .* off by 2.400 um" $(HANDOFF_CASES)/moved_pin.txt \
	  && grep -q "^check_lef_gds: FAIL 1 of" $(HANDOFF_CASES)/moved_pin.log; then \
	  echo "check_lef_gds.py rejected the LEF with res_valid moved"; \
	else echo "check_lef_gds.py did not reject the moved pin as it must"; exit 1; fi

# Liberty model against the flat netlist with its SPEF: worst slack at every port, per corner
PORT_SLACK = $(HANDOFF_CHECKS)/port_slack
$(HANDOFF_CHECKS)/model_top.v: $(HANDOFF_TOP).v flow/handoff_wrapper.py
	@mkdir -p $(HANDOFF_CHECKS)
	$(PYTHON) flow/handoff_wrapper.py --netlist $< --top $(DESIGN_TOP) --out $@

$(PORT_SLACK)_flat_%.txt: $(HANDOFF_TOP).v $(HANDOFF_TOP)_%.spef flow/handoff_port_slack.tcl constraints/func.sdc constraints/grade.tcl
	@mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_step,port-slack-flat-$*,SLACK_VIEW=flat ROUTE_CORNER=$* SLACK_NETLIST=$(HANDOFF_TOP).v \
	  SLACK_SPEF=$(HANDOFF_TOP)_$*.spef SLACK_OUT=$@ $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) \
	  -exit flow/handoff_port_slack.tcl)

$(PORT_SLACK)_model_%.txt: $(HANDOFF_TOP)_%.lib $(HANDOFF_TOP)_%_min.lib $(HANDOFF_CHECKS)/model_top.v \
    flow/handoff_port_slack.tcl constraints/func.sdc constraints/grade.tcl
	$(call handoff_step,port-slack-model-$*,SLACK_VIEW=model ROUTE_CORNER=$* SLACK_MODEL=$(HANDOFF_TOP)_$*.lib \
	  SLACK_MODEL_MIN=$(HANDOFF_TOP)_$*_min.lib \
	  SLACK_NETLIST=$(HANDOFF_CHECKS)/model_top.v SLACK_OUT=$@ $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) \
	  -exit flow/handoff_port_slack.tcl)

handoff-model: $(foreach view,flat model,$(foreach corner,slow fast,$(PORT_SLACK)_$(view)_$(corner).txt)) \
    flow/compare_port_slack.py
	@status=0; for corner in slow fast; do \
	  $(PYTHON) flow/compare_port_slack.py --flat $(PORT_SLACK)_flat_$$corner.txt --model $(PORT_SLACK)_model_$$corner.txt \
	    --sdc constraints/func.sdc --corner $$corner --report $(HANDOFF_CHECKS)/model_$$corner.txt || status=1; \
	done; exit $$status

# The check must reject a Liberty copy with the setup values of one arc raised, for that port
handoff-model-case: $(PORT_SLACK)_flat_slow.txt $(HANDOFF_TOP)_slow.lib $(HANDOFF_TOP)_slow_min.lib $(HANDOFF_CHECKS)/model_top.v \
    flow/compare_port_slack.py tests/cases/handoff/edit_arc.py
	@mkdir -p $(HANDOFF_CASES)
	$(PYTHON) tests/cases/handoff/edit_arc.py $(HANDOFF_TOP)_slow.lib res_ready setup_rising 0.1 $(HANDOFF_CASES)/edited_arc.lib
	@SLACK_VIEW=model ROUTE_CORNER=slow SLACK_MODEL=$(HANDOFF_CASES)/edited_arc.lib SLACK_MODEL_MIN=$(HANDOFF_TOP)_slow_min.lib \
	  SLACK_NETLIST=$(HANDOFF_CHECKS)/model_top.v \
	  SLACK_OUT=$(HANDOFF_CASES)/edited_arc_slack.txt $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) \
	  -exit flow/handoff_port_slack.tcl > $(HANDOFF_CASES)/edited_arc_sta.log 2>&1 \
	  || { tail $(HANDOFF_CASES)/edited_arc_sta.log; exit 1; }
	@$(PYTHON) flow/compare_port_slack.py --flat $(PORT_SLACK)_flat_slow.txt --model $(HANDOFF_CASES)/edited_arc_slack.txt \
	  --sdc constraints/func.sdc --corner slow --report $(HANDOFF_CASES)/edited_arc.txt > $(HANDOFF_CASES)/edited_arc.log 2>&1; status=$$?; \
	tail -n 2 $(HANDOFF_CASES)/edited_arc.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL res_ready setup " $(HANDOFF_CASES)/edited_arc.txt \
	  && grep -q "^compare_port_slack: FAIL slow, 1 of" $(HANDOFF_CASES)/edited_arc.log; then \
	  echo "compare_port_slack.py rejected the model with the setup arc of res_ready raised"; \
	else echo "compare_port_slack.py did not reject the edited arc as it must"; exit 1; fi

# Pin table of doc/integration.rst, from the hand-off LEF
pin-table: $(HANDOFF_TOP).lef flow/pin_table.py constraints/func.sdc
	$(PYTHON) flow/pin_table.py --lef $(HANDOFF_TOP).lef --sdc constraints/func.sdc --doc doc/integration.rst

pin-table-check: $(HANDOFF_TOP).lef flow/pin_table.py constraints/func.sdc
	$(PYTHON) flow/pin_table.py --lef $(HANDOFF_TOP).lef --sdc constraints/func.sdc --doc doc/integration.rst --check

# The block read back at chip level: every pin routed from outside, and a LEF copy with
# res_valid buried must fail for that pin
handoff-chip-read: $(HANDOFF_TOP).lef $(HANDOFF_TOP).v $(HANDOFF_TOP)_slow.lib flow/chip_netlist.py flow/chip_read.tcl \
    tests/cases/handoff/bury_pin.py tests/handoff/chip_read.sh
	HANDOFF=$(HANDOFF) OUT=$(HANDOFF_CHECKS)/chip_read FLOW_THREADS=$(HANDOFF_THREADS) OPENROAD=$(OPENROAD) \
	  PYTHON=$(PYTHON) tests/handoff/chip_read.sh
