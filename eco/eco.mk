# Release 2.1: the interrupt path test as a metal-only ECO on release 2.0's spare cells
#
# Not included by the Makefile: the layout of release 2.2 and later is built from the RTL by the
# flow. These rules, with eco/ and the spare table targets below, run at commit bce835e, the
# release commit of 2.1, whose Makefile includes them.
#
# FLOW_BUILD holds release 2.0's layout, built from release 2.0's RTL (eco/base_sources.py)
# and checked against release 2.0's final DEF. The ECO, its views and its own checks live
# in ECO_FLOW, and the flow's own rules run there with the final database taken as built.

ECO_FLOW ?= build/eco/flow
ECO_THREADS := 8
ECO_FLOW_MAKE := $(MAKE) -f flow/flow.mk FLOW_BUILD=$(ECO_FLOW) DESIGN_JSON=design.json FLOW_THREADS=$(ECO_THREADS) \
  -o $(ECO_FLOW)/stamps/antenna_eco.sha256
SPARE_TABLE ?= eco/spares_2_1.tsv
SPARE_TABLE_CASES := $(sort $(wildcard tests/cases/spares/table_*.tsv))
REWIRE_TABLE ?= eco/rewires_2_1.tsv
BASE_DEF_DIGEST := eco/release_2_0_final_def.sha256

# The hand-off set and the power by class follow release 2.1
HANDOFF_SOURCE ?= $(ECO_FLOW)
POWER_DB ?= $(ECO_FLOW)/final.odb

.PHONY: check-spare-table check-spare-table-case check-spares-final-used check-spares-final-used-case
.PHONY: check-base check-base-case eco-synth eco-apply eco-views eco-own-checks eco-checks-base eco-checks-final \
  eco-trunk-compare eco-trunk-compare-case mask-diff mask-diff-cases

# Release 2.0's final DEF, byte for byte as run 18 built it
BASE_DEF ?= $(FLOW_BUILD)/final.def
check-base:
	@[ -f $(BASE_DEF) ] || { echo "check-base: no $(BASE_DEF)"; exit 1; }
	@found=$$(sha256sum < $(BASE_DEF) | cut -c1-64); \
	expected=$$(grep -v "^#" $(BASE_DEF_DIGEST) | cut -c1-64); \
	if [ -n "$$expected" ] && [ "$$found" = "$$expected" ]; then echo "check-base: $(BASE_DEF) is release 2.0's (run 18)"; \
	else echo "check-base: $(BASE_DEF) is not release 2.0's: sha256 $$found, run 18 $$expected"; exit 1; fi

# The digest check must reject a copy of the DEF with one wire moved by one database unit
check-base-case:
	@mkdir -p $(FLOW_BUILD)/cases
	$(PYTHON) tests/cases/eco/nudge_def.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/cases/nudged.def
	@$(MAKE) --no-print-directory check-base BASE_DEF=$(FLOW_BUILD)/cases/nudged.def > $(FLOW_BUILD)/cases/check_base.log 2>&1; \
	status=$$?; grep "^check-base" $(FLOW_BUILD)/cases/check_base.log; \
	if [ $$status -ne 0 ] && grep -q "is not release 2.0's" $(FLOW_BUILD)/cases/check_base.log; then \
	  echo "check-base rejected the DEF with one wire moved"; \
	else echo "check-base did not reject the DEF with one wire moved as it must"; exit 1; fi

# Synthesis of release 2.1's RTL, which equivalence compares with the patched netlist
eco-synth:
	$(ECO_FLOW_MAKE) synth

$(ECO_FLOW)/stamps/spare_eco.sha256: $(FLOW_BUILD)/final.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(SPARE_TABLE) $(REWIRE_TABLE) eco/spare_eco.py \
	  flow/held_wires.py flow/openroad_tcl.py $(ROUTE_SCRIPTS) $(KIT_VIEWS))

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/stamps/spare_eco.sha256
	$(MAKE) check-base
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	cp $(FLOW_BUILD)/final.odb $(ECO_FLOW)/base.odb
	cp $(FLOW_BUILD)/final.def $(ECO_FLOW)/base.def
	cp $(FLOW_BUILD)/scan.odb $(ECO_FLOW)/scan.odb
	cp $(FLOW_BUILD)/reports/scan_chains.txt $(ECO_FLOW)/reports/scan_chains.txt
	@start=$$(date +%s); \
	FLOW_BUILD=$(ECO_FLOW) FLOW_THREADS=$(ECO_THREADS) ECO_INPUT=base.odb ECO_OUTPUT=final.odb \
	  ECO_SPARES=$(SPARE_TABLE) ECO_REWIRES=$(REWIRE_TABLE) \
	  $(OPENROAD) -no_init -python -exit eco/spare_eco.py > $(ECO_FLOW)/logs/spare_eco.log 2>&1; status=$$?; \
	echo "spare_eco: $$(( $$(date +%s) - start )) s" > $(ECO_FLOW)/reports/spare_eco.runtime; \
	grep "^spare_eco\|^check_routed\|^tcl:" $(ECO_FLOW)/logs/spare_eco.log | tail -n 20; exit $$status

eco-apply: $(ECO_FLOW)/final.odb

# Timing, GDS and hand-off views of the ECO database by the flow's own rules
eco-views: eco-synth $(ECO_FLOW)/final.odb
	$(ECO_FLOW_MAKE) views

# Own checks of release 2.1. The stages before the final database are release 2.0's, so
# their checks run on FLOW_BUILD; the checks of the final layout run on the ECO's. The
# spare check's planted cases need spares that no fix has used, so they run on release 2.0's.
eco-own-checks:
	$(MAKE) -k eco-checks-base eco-checks-final eco-trunk-compare eco-trunk-compare-case mask-diff mask-diff-cases \
	  check-base check-base-case

eco-checks-base:
	$(MAKE) -f flow/flow.mk -k check-floorplan check-floorplan-case check-clock check-clock-cases \
	  check-spares check-spares-case check-spares-final-case check-spares-final-used-case check-spare-table check-spare-table-case \
	  power-sources route-summary buffer-census

eco-checks-final:
	$(ECO_FLOW_MAKE) -k check-floorplan-final check-clock-final scan-shift scan-shift-case scan-ends scan-ends-case \
	  trunk-report trunk-report-case check-footprint check-footprint-case xcheck-netlist xcheck-netlist-case \
	  check-spares-final-used check-ties check-ties-case strict-antenna strict-antenna-case

# Every clock trunk of release 2.1 identical to release 2.0's: rule, driver, pins and wire
eco-trunk-compare:
	@mkdir -p $(ECO_FLOW)/reports
	$(OPENROAD) -no_init -python -exit eco/trunk_compare.py --before $(FLOW_BUILD)/final.odb --after $(ECO_FLOW)/final.odb \
	  --report $(ECO_FLOW)/reports/trunk_compare.txt

# The comparison must reject a copy of the ECO's database with one trunk run moved by a
# track, and name that net alone
eco-trunk-compare-case:
	@mkdir -p $(ECO_FLOW)/cases
	$(OPENROAD) -no_init -python -exit tests/cases/trunk/trunk_shifted.py $(ECO_FLOW)/final.odb \
	  $(ECO_FLOW)/cases/trunk_shifted.odb > $(ECO_FLOW)/cases/trunk_shifted_make.log 2>&1 \
	  || { tail $(ECO_FLOW)/cases/trunk_shifted_make.log; exit 1; }
	@$(OPENROAD) -no_init -python -exit eco/trunk_compare.py --before $(ECO_FLOW)/final.odb --after $(ECO_FLOW)/cases/trunk_shifted.odb \
	  --report $(ECO_FLOW)/cases/trunk_shifted.txt > $(ECO_FLOW)/cases/trunk_shifted.log 2>&1; \
	status=$$?; tail -n 1 $(ECO_FLOW)/cases/trunk_shifted.log; \
	net=$$(sed -n 's/^net //p' $(ECO_FLOW)/cases/trunk_shifted_make.log); \
	failed=$$(sed -n 's/^net \([^ ]*\) FAIL$$/\1/p' $(ECO_FLOW)/cases/trunk_shifted.txt); \
	if [ $$status -eq 1 ] && [ -n "$$net" ] && [ "$$failed" = "$$net" ] \
	  && tail -n 1 $(ECO_FLOW)/cases/trunk_shifted.txt | grep -q "^trunk_compare: FAIL"; then \
	  echo "trunk_compare.py rejected the trunk run of $$net moved by a track"; \
	else echo "trunk_compare.py did not reject the moved trunk run of $${net:-an unknown net} alone as it must"; exit 1; fi

# GDS layers that differ from release 2.0's, the masks to cut again. Besides Metal1 to Metal3,
# Via3 and Metal4 may differ, because access_wdata[3] gives up its Metal4 jog; sign-off's
# frozen check holds every other net's wire on those layers.
MASK_DIFF_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4
mask-diff: $(ECO_FLOW)/final.gds
	$(KLAYOUT_PYTHON) eco/mask_diff.py --before $(FLOW_BUILD)/final.gds --after $(ECO_FLOW)/final.gds --top $(DESIGN_TOP) \
	  --report $(ECO_FLOW)/reports/mask_diff.txt --expect-only $(MASK_DIFF_LAYERS)

mask-diff-cases:
	eco/mask_diff_cases.sh $(ECO_FLOW)/mask_diff_cases

# Picture of the used spares for the run record (ImageMagick); selections need the GUI, offscreen
.PHONY: spare-image
spare-image: $(ECO_FLOW)/final.odb eco/spare_image.tcl $(SPARE_TABLE)
	FLOW_BUILD=$(ECO_FLOW) SPARE_TABLE=$(SPARE_TABLE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit eco/spare_image.tcl \
	  > $(ECO_FLOW)/logs/spare_image.log 2>&1 || { tail $(ECO_FLOW)/logs/spare_image.log; exit 1; }
	convert $(ECO_FLOW)/spares_used.png -resize 1000x -colors 64 PNG8:runs/19_spares_used.png

# Worst setup and hold paths through the new nets, a corner a session, from the final
# database and the SPEF of its timing reports
.PHONY: eco-paths
eco-paths: $(ECO_FLOW)/final.odb
	@for corner in slow fast; do \
	  FLOW_BUILD=$(ECO_FLOW) FLOW_THREADS=2 ROUTE_CORNER=$$corner $(OPENROAD) -no_init -exit eco/eco_paths.tcl \
	    > $(ECO_FLOW)/logs/eco_paths_$$corner.log 2>&1 || { tail $(ECO_FLOW)/logs/eco_paths_$$corner.log; exit 1; }; \
	done
	@{ echo "# generated by eco/eco_paths.tcl (make eco-paths) from $(ECO_FLOW)/final.odb and final_CORNER.spef"; \
	  cat $(ECO_FLOW)/reports/eco_paths_slow.txt $(ECO_FLOW)/reports/eco_paths_fast.txt; } > $(ECO_FLOW)/reports/eco_paths.txt
	@cat $(ECO_FLOW)/reports/eco_paths.txt

# The table's own test, on the database the spares come from
check-spare-table: $(FLOW_BUILD)/place.odb
	@mkdir -p $(REPORTS)
	$(OPENROAD) -no_init -python -exit eco/check_spare_table.py --db $(FLOW_BUILD)/place.odb --table $(SPARE_TABLE) \
	  --report $(REPORTS)/spare_table.txt

# Each planted table must be rejected for the fault named in its "# fault:" line and for no
# other, and a table marked "none" must pass. A copy of the placed database in which the
# example's first gate is already at work, a file that is no database and a missing table
# must be rejected as well.
check-spare-table-case: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOW_BUILD)/cases
	@[ -n "$(SPARE_TABLE_CASES)" ] || { echo "no planted table in tests/cases/spares"; exit 1; }
	@failed=0; for table in $(SPARE_TABLE_CASES); do \
	  name=$$(basename $$table .tsv); fault=$$(sed -n 's/^# fault: //p' $$table); \
	  $(OPENROAD) -no_init -python -exit eco/check_spare_table.py --db $(FLOW_BUILD)/place.odb --table $$table \
	    --report $(FLOW_BUILD)/cases/$$name.txt > $(FLOW_BUILD)/cases/$$name.log 2>&1; status=$$?; \
	  grep "^check_spare_table" $(FLOW_BUILD)/cases/$$name.log; \
	  if [ -z "$$fault" ]; then echo "$$table has no fault line"; failed=1; \
	  elif [ "$$fault" = none ]; then \
	    if [ $$status -eq 0 ] && grep -q "^check_spare_table: PASS," $(FLOW_BUILD)/cases/$$name.log; then \
	      echo "check_spare_table.py passed $$name"; \
	    else echo "check_spare_table.py did not pass $$name as it must"; failed=1; fi; \
	  elif [ $$status -eq 1 ] && grep -q "^check_spare_table: FAIL, $$fault 1;" $(FLOW_BUILD)/cases/$$name.log; then \
	    echo "check_spare_table.py rejected $$name for $$fault"; \
	  else echo "check_spare_table.py did not reject $$name for $$fault alone"; failed=1; fi; \
	done; exit $$failed
	$(OPENROAD) -no_init -python -exit tests/cases/spares/spare_in_use.py $(FLOW_BUILD)/place.odb \
	  $(FLOW_BUILD)/cases/spare_in_use.odb tests/cases/spares/table_example.tsv > $(FLOW_BUILD)/cases/spare_in_use_make.log 2>&1 \
	  || { tail $(FLOW_BUILD)/cases/spare_in_use_make.log; exit 1; }
	@$(OPENROAD) -no_init -python -exit eco/check_spare_table.py --db $(FLOW_BUILD)/cases/spare_in_use.odb \
	  --table tests/cases/spares/table_example.tsv --report $(FLOW_BUILD)/cases/spare_in_use.txt \
	  > $(FLOW_BUILD)/cases/spare_in_use.log 2>&1; status=$$?; \
	grep "^check_spare_table" $(FLOW_BUILD)/cases/spare_in_use.log; \
	pin=$$(sed -n 's/^pin \([^ ]*\) on .*/\1/p' $(FLOW_BUILD)/cases/spare_in_use_make.log); \
	if [ $$status -eq 1 ] && [ -n "$$pin" ] && grep -qF "$${pin%/*} $${pin#*/} on " $(FLOW_BUILD)/cases/spare_in_use.log \
	  && grep -q "^check_spare_table: FAIL, used elsewhere 1;" $(FLOW_BUILD)/cases/spare_in_use.log; then \
	  echo "check_spare_table.py rejected the spare at work, $$pin"; \
	else echo "check_spare_table.py did not reject the spare at work as it must"; exit 1; fi
	@$(OPENROAD) -no_init -python -exit eco/check_spare_table.py --db tests/cases/spares/table_example.tsv \
	  --table tests/cases/spares/table_example.tsv --report $(FLOW_BUILD)/cases/no_database.txt \
	  > $(FLOW_BUILD)/cases/no_database.log 2>&1; status=$$?; \
	grep "^check_spare_table" $(FLOW_BUILD)/cases/no_database.log; \
	if [ $$status -eq 1 ] && grep -q "^check_spare_table: FAIL, unreadable database 1;" $(FLOW_BUILD)/cases/no_database.log; then \
	  echo "check_spare_table.py rejected a file that is no database"; \
	else echo "check_spare_table.py did not reject the file that is no database as it must"; exit 1; fi
	@rm -f $(FLOW_BUILD)/cases/no_table.tsv; \
	$(OPENROAD) -no_init -python -exit eco/check_spare_table.py --db $(FLOW_BUILD)/place.odb \
	  --table $(FLOW_BUILD)/cases/no_table.tsv --report $(FLOW_BUILD)/cases/no_table.txt \
	  > $(FLOW_BUILD)/cases/no_table.log 2>&1; status=$$?; \
	grep "^check_spare_table" $(FLOW_BUILD)/cases/no_table.log; \
	if [ $$status -eq 1 ] && grep -q "^check_spare_table: FAIL, unreadable table 1;" $(FLOW_BUILD)/cases/no_table.log; then \
	  echo "check_spare_table.py rejected a missing table"; \
	else echo "check_spare_table.py did not reject the missing table as it must"; exit 1; fi

# The spare check on the final database with the fix's spares taken as used
check-spares-final-used: $(FLOW_BUILD)/final.odb
	@mkdir -p $(REPORTS)
	$(OPENROAD) -no_init -python -exit flow/check_spares.py --db $(FLOW_BUILD)/final.odb --tree --used $(SPARE_TABLE) \
	  --report $(REPORTS)/spares_final_used.txt

# With the example table wired into a copy of the final database, a floating input on an unused
# spare of the same cluster must still fail, for that fault alone, while the leaf that the used
# flop filled to eight loads is only reported. A table naming a missing cluster or a register of
# the design must fail.
check-spares-final-used-case: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_BUILD)/cases
	$(OPENROAD) -no_init -python -exit tests/cases/spares/used_floating.py $(FLOW_BUILD)/final.odb \
	  $(FLOW_BUILD)/cases/used_floating.odb tests/cases/spares/table_example.tsv > $(FLOW_BUILD)/cases/used_floating_make.log 2>&1 \
	  || { tail $(FLOW_BUILD)/cases/used_floating_make.log; exit 1; }
	@$(OPENROAD) -no_init -python -exit flow/check_spares.py --db $(FLOW_BUILD)/cases/used_floating.odb --tree \
	  --used tests/cases/spares/table_example.tsv --report $(FLOW_BUILD)/cases/used_floating.txt \
	  > $(FLOW_BUILD)/cases/used_floating.log 2>&1; status=$$?; \
	grep "^check_spares" $(FLOW_BUILD)/cases/used_floating.log; \
	pin=$$(sed -n 's/^pin //p' $(FLOW_BUILD)/cases/used_floating_make.log); \
	if [ $$status -eq 1 ] && [ -n "$$pin" ] \
	  && grep -qF "FAIL input not tied in its own cluster: $$pin is floating" $(FLOW_BUILD)/cases/used_floating.log \
	  && grep -q "^check_spares: FAIL, input not tied in its own cluster 1;" $(FLOW_BUILD)/cases/used_floating.log \
	  && grep -q "^clock leaf joined by a used spare: .* has 8 loads" $(FLOW_BUILD)/cases/used_floating.txt; then \
	  echo "check_spares.py --used rejected the floating input $$pin beside the used spares"; \
	else echo "check_spares.py --used did not reject the floating input beside the used spares as it must"; exit 1; fi
	@for case in missing:"used spare not found" used:"used instance not a spare"; do \
	  name=$${case%%:*}; fault=$${case#*:}; \
	  $(OPENROAD) -no_init -python -exit flow/check_spares.py --db $(FLOW_BUILD)/final.odb \
	    --used tests/cases/spares/table_$$name.tsv --report $(FLOW_BUILD)/cases/used_$$name.txt \
	    > $(FLOW_BUILD)/cases/used_$$name.log 2>&1; status=$$?; \
	  grep "^check_spares" $(FLOW_BUILD)/cases/used_$$name.log; \
	  if [ $$status -eq 1 ] && grep -q "^check_spares: FAIL, $$fault 1;" $(FLOW_BUILD)/cases/used_$$name.log; then \
	    echo "check_spares.py --used rejected table_$$name.tsv for $$fault"; \
	  else echo "check_spares.py --used did not reject table_$$name.tsv for $$fault alone"; exit 1; fi; \
	done
