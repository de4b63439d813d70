# Spare cells: the own check on the placed and final databases, its planted faults and a picture

.PHONY: check-spares check-spares-final check-spares-final-case check-spares-case spares-image \
  check-spare-table check-spare-table-case check-spares-final-used check-spares-final-used-case

# Spare table of the metal-only fix of release 2.1
SPARE_TABLE ?= eco/spares_2_1.tsv
SPARE_TABLE_CASES := $(sort $(wildcard tests/cases/spares/table_*.tsv))

check-spares: $(FLOW_BUILD)/place.odb
	@mkdir -p $(REPORTS)
	$(OPENROAD) -no_init -python -exit flow/check_spares.py --db $(FLOW_BUILD)/place.odb --report $(REPORTS)/spares_place.txt

check-spares-final: $(FLOW_BUILD)/final.odb
	@mkdir -p $(REPORTS)
	$(OPENROAD) -no_init -python -exit flow/check_spares.py --db $(FLOW_BUILD)/final.odb --tree --report $(REPORTS)/spares_final.txt

# The check must reject a copy of the final database in which a clock leaf of seven
# registers takes an eighth, leaving no load free for a spare flop
check-spares-final-case: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_BUILD)/cases
	$(OPENROAD) -no_init -python -exit tests/cases/spares/full_leaf.py $(FLOW_BUILD)/final.odb \
	  $(FLOW_BUILD)/cases/full_leaf.odb > $(FLOW_BUILD)/cases/full_leaf_make.log 2>&1 \
	  || { tail $(FLOW_BUILD)/cases/full_leaf_make.log; exit 1; }
	@$(OPENROAD) -no_init -python -exit flow/check_spares.py --db $(FLOW_BUILD)/cases/full_leaf.odb --tree \
	  --report $(FLOW_BUILD)/cases/full_leaf.txt > $(FLOW_BUILD)/cases/full_leaf.log 2>&1; status=$$?; \
	grep "^check_spares" $(FLOW_BUILD)/cases/full_leaf.log; \
	net=$$(sed -n 's/^net //p' $(FLOW_BUILD)/cases/full_leaf_make.log); \
	if [ $$status -eq 1 ] && [ -n "$$net" ] && grep -qF "FAIL clock leaf without a free load: $$net has 8 loads" $(FLOW_BUILD)/cases/full_leaf.txt \
	  && grep -q "^check_spares: FAIL, clock leaf without a free load 1;" $(FLOW_BUILD)/cases/full_leaf.log; then \
	  echo "check_spares.py rejected the clock leaf $$net filled to eight loads"; \
	else echo "check_spares.py did not reject the full clock leaf as it must"; exit 1; fi

# The check must reject a copy of the placed database with one spare input cut from its tie,
# and one with the cluster taken out that the most registers rely on, each for its own fault
check-spares-case: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOW_BUILD)/cases
	$(OPENROAD) -no_init -python -exit tests/cases/spares/floating_input.py $(FLOW_BUILD)/place.odb \
	  $(FLOW_BUILD)/cases/floating_input.odb > $(FLOW_BUILD)/cases/floating_input_make.log 2>&1 \
	  || { tail $(FLOW_BUILD)/cases/floating_input_make.log; exit 1; }
	@$(OPENROAD) -no_init -python -exit flow/check_spares.py --db $(FLOW_BUILD)/cases/floating_input.odb \
	  --report $(FLOW_BUILD)/cases/floating_input.txt > $(FLOW_BUILD)/cases/floating_input.log 2>&1; status=$$?; \
	grep "^check_spares" $(FLOW_BUILD)/cases/floating_input.log; \
	pin=$$(sed -n 's/^pin //p' $(FLOW_BUILD)/cases/floating_input_make.log); \
	if [ $$status -eq 1 ] && [ -n "$$pin" ] \
	  && grep -qF "FAIL input not tied in its own cluster: $$pin is floating" $(FLOW_BUILD)/cases/floating_input.log \
	  && grep -q "^check_spares: FAIL, input not tied in its own cluster 1;" $(FLOW_BUILD)/cases/floating_input.log; then \
	  echo "check_spares.py rejected the floating input $$pin"; \
	else echo "check_spares.py did not reject the floating input as it must"; exit 1; fi
	$(OPENROAD) -no_init -python -exit tests/cases/spares/cluster_gap.py $(FLOW_BUILD)/place.odb \
	  $(FLOW_BUILD)/cases/cluster_gap.odb > $(FLOW_BUILD)/cases/cluster_gap_make.log 2>&1 \
	  || { tail $(FLOW_BUILD)/cases/cluster_gap_make.log; exit 1; }
	@$(OPENROAD) -no_init -python -exit flow/check_spares.py --db $(FLOW_BUILD)/cases/cluster_gap.odb \
	  --report $(FLOW_BUILD)/cases/cluster_gap.txt > $(FLOW_BUILD)/cases/cluster_gap.log 2>&1; status=$$?; \
	grep "^check_spares" $(FLOW_BUILD)/cases/cluster_gap.log; \
	count=$$(sed -n 's/^cluster .* removed, \([0-9]*\) registers beyond .*/\1/p' $(FLOW_BUILD)/cases/cluster_gap_make.log); \
	if [ $$status -eq 1 ] && [ -n "$$count" ] \
	  && grep -q "^check_spares: FAIL, register beyond reach $$count;" $(FLOW_BUILD)/cases/cluster_gap.log; then \
	  echo "check_spares.py rejected the gap in the grid, $$count registers out of reach"; \
	else echo "check_spares.py did not reject the gap in the grid as it must"; exit 1; fi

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

# Picture of the spares among the placed cells, with the reach around each cluster
spares-image: $(FLOW_BUILD)/place.odb flow/check_spares.py
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) -no_init -python -exit flow/check_spares.py --db $(FLOW_BUILD)/place.odb --report $(REPORTS)/spares_place.txt \
	  --picture $(FLOW_BUILD)/spares.mvg > $(LOGS)/spares_image.log 2>&1 || { tail $(LOGS)/spares_image.log; exit 1; }
	convert mvg:$(FLOW_BUILD)/spares.mvg -resize 1000x $(FLOW_BUILD)/spares.png
	convert $(FLOW_BUILD)/spares.png -colors 32 PNG8:runs/15_spares.png
