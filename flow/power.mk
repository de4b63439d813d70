# Power by class and by unit, from the table that sign-off's power step leaves

FLOW_BUILD ?= build/flow
REPORTS ?= $(FLOW_BUILD)/reports
OPENROAD ?= openroad
PYTHON ?= python3
POWER_TABLE ?= build/signoff/full/power/instances.tsv
POWER_DB ?= $(FLOW_BUILD)/final.odb
POWER_CASES := $(FLOW_BUILD)/cases

.PHONY: power-classes power-classes-case

# The table and the database are read as they stand. Prerequisites on them would let make
# rerun the flow or sign-off, so the recipes only check that they exist.
power-classes:
	@for file in $(POWER_TABLE) $(POWER_DB); do [ -f $$file ] || { echo "power-classes: $$file does not exist"; exit 1; }; done
	@mkdir -p $(REPORTS)
	$(OPENROAD) -no_init -python -exit flow/power_classes.py --table $(POWER_TABLE) --db $(POWER_DB) \
	  --out $(REPORTS)/power_classes.txt

# The script must reject a copy of the table with one register renamed, for that register
# alone, and a copy of the database with a nand2's output marked as a clock net
power-classes-case:
	@for file in $(POWER_TABLE) $(POWER_DB); do [ -f $$file ] || { echo "power-classes-case: $$file does not exist"; exit 1; }; done
	@mkdir -p $(POWER_CASES)
	$(PYTHON) tests/cases/power/rename_instance.py $(POWER_TABLE) $(POWER_CASES)/power_renamed.tsv \
	  > $(POWER_CASES)/power_renamed_make.log
	@$(OPENROAD) -no_init -python -exit flow/power_classes.py --table $(POWER_CASES)/power_renamed.tsv --db $(POWER_DB) \
	  --out $(POWER_CASES)/power_renamed.txt > $(POWER_CASES)/power_renamed.log 2>&1; status=$$?; \
	grep "^power_classes:" $(POWER_CASES)/power_renamed.log; \
	instance=$$(sed -n 's/^instance //p' $(POWER_CASES)/power_renamed_make.log); \
	if [ $$status -eq 1 ] && [ -n "$$instance" ] && [ $$(grep -c "^power_classes: FAIL" $(POWER_CASES)/power_renamed.log) -eq 2 ] \
	  && grep -qxF "power_classes: FAIL 1 instance of the table not in the database: $${instance}_renamed" $(POWER_CASES)/power_renamed.log \
	  && grep -qxF "power_classes: FAIL 1 cell of the database missing from the table: $$instance" $(POWER_CASES)/power_renamed.log; then \
	  echo "power_classes.py rejected the table with $$instance renamed, for that instance alone"; \
	else echo "power_classes.py did not reject the renamed instance as it must"; exit 1; fi
	$(OPENROAD) -no_init -python -exit tests/cases/power/clock_from_nand.py $(POWER_DB) \
	  $(POWER_CASES)/power_clock_from_nand.odb > $(POWER_CASES)/power_clock_from_nand_make.log 2>&1 \
	  || { tail $(POWER_CASES)/power_clock_from_nand_make.log; exit 1; }
	@$(OPENROAD) -no_init -python -exit flow/power_classes.py --table $(POWER_TABLE) --db $(POWER_CASES)/power_clock_from_nand.odb \
	  --out $(POWER_CASES)/power_clock_from_nand.txt > $(POWER_CASES)/power_clock_from_nand.log 2>&1; status=$$?; \
	grep "^power_classes:" $(POWER_CASES)/power_clock_from_nand.log; \
	instance=$$(sed -n 's/^instance //p' $(POWER_CASES)/power_clock_from_nand_make.log); \
	if [ $$status -eq 1 ] && [ -n "$$instance" ] && [ $$(grep -c "^power_classes: FAIL" $(POWER_CASES)/power_clock_from_nand.log) -eq 1 ] \
	  && grep -qF "power_classes: FAIL 1 cell that cannot be classified: $$instance (sg13g2_nand2_" $(POWER_CASES)/power_clock_from_nand.log; then \
	  echo "power_classes.py rejected the nand2 $$instance on a clock net as a cell it cannot classify"; \
	else echo "power_classes.py did not reject the nand2 on a clock net as it must"; exit 1; fi
