# Footprint of release 1.2 (outline, core, rows and signal pins) held against its committed record

FLOW_BUILD ?= build/flow
OPENROAD ?= openroad
PYTHON ?= python3
DESIGN_TOP ?= acq_engine

FOOTPRINT_RECORD ?= flow/footprint_release_1_2.tsv
FOOTPRINT_LEF ?= $(FLOW_BUILD)/views/$(DESIGN_TOP).lef
FOOTPRINT_FINAL ?= $(FLOW_BUILD)/final.odb
FOOTPRINT_PLACED ?= $(FLOW_BUILD)/place.odb
FOOTPRINT_LOGS ?= $(FLOW_BUILD)/logs
FOOTPRINT_CASES ?= $(FLOW_BUILD)/cases
FOOTPRINT_CHECK = flow/footprint.py check --record $(FOOTPRINT_RECORD)

.PHONY: check-footprint check-footprint-placed check-footprint-case check-footprint-placed-case footprint-record

# $(call footprint_run,log,command): the check's findings and verdict, or the log's end if it gave none
define footprint_run
@mkdir -p $(dir $(1))
@$(2) > $(1) 2>&1; status=$$?; \
grep -E "^(ok|FAIL|note|footprint)" $(1) || tail -n 20 $(1); exit $$status
endef

# Hand-off LEF and final database
check-footprint: $(FOOTPRINT_LEF) $(FOOTPRINT_FINAL) $(FOOTPRINT_RECORD)
	$(call footprint_run,$(FOOTPRINT_LOGS)/footprint.log,$(OPENROAD) -no_init -python -exit $(FOOTPRINT_CHECK) \
	  --lef $(FOOTPRINT_LEF) --db $(FOOTPRINT_FINAL))

# Placed database alone, so that CI can hold placement to the record
check-footprint-placed: $(FOOTPRINT_PLACED) $(FOOTPRINT_RECORD)
	$(call footprint_run,$(FOOTPRINT_LOGS)/footprint_placed.log,$(OPENROAD) -no_init -python -exit $(FOOTPRINT_CHECK) \
	  --db $(FOOTPRINT_PLACED))

# The check must reject a LEF copy with res_valid one track north, and one with rf_mark on
# Metal4, each for that pin alone
check-footprint-case: $(FOOTPRINT_LEF) $(FOOTPRINT_RECORD) tests/cases/footprint/edit_pin.py
	@mkdir -p $(FOOTPRINT_CASES)
	$(PYTHON) tests/cases/footprint/edit_pin.py $(FOOTPRINT_LEF) res_valid track $(FOOTPRINT_CASES)/footprint_track.lef
	@$(PYTHON) $(FOOTPRINT_CHECK) --lef $(FOOTPRINT_CASES)/footprint_track.lef > $(FOOTPRINT_CASES)/footprint_track.log 2>&1; \
	status=$$?; grep -E "^(FAIL|footprint)" $(FOOTPRINT_CASES)/footprint_track.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL lef pin res_valid: rect (2887.64 840.74 2888.64 840.94), record (2887.64 840.32 2888.64 840.52)$$" \
	    $(FOOTPRINT_CASES)/footprint_track.log \
	  && grep -q "^footprint: FAIL, .*: pins res_valid$$" $(FOOTPRINT_CASES)/footprint_track.log \
	  && [ $$(grep "^FAIL" $(FOOTPRINT_CASES)/footprint_track.log | grep -vc "^FAIL lef pin res_valid: ") -eq 0 ]; then \
	  echo "footprint.py rejected res_valid moved one track"; \
	else echo "footprint.py did not reject res_valid moved one track as it must"; exit 1; fi
	$(PYTHON) tests/cases/footprint/edit_pin.py $(FOOTPRINT_LEF) rf_mark layer Metal4 $(FOOTPRINT_CASES)/footprint_layer.lef
	@$(PYTHON) $(FOOTPRINT_CHECK) --lef $(FOOTPRINT_CASES)/footprint_layer.lef > $(FOOTPRINT_CASES)/footprint_layer.log 2>&1; \
	status=$$?; grep -E "^(FAIL|footprint)" $(FOOTPRINT_CASES)/footprint_layer.log; \
	if [ $$status -eq 1 ] && grep -q "^FAIL lef pin rf_mark: layer Metal4, record Metal3$$" $(FOOTPRINT_CASES)/footprint_layer.log \
	  && [ $$(grep -c "^FAIL" $(FOOTPRINT_CASES)/footprint_layer.log) -eq 1 ]; then \
	  echo "footprint.py rejected rf_mark on Metal4"; \
	else echo "footprint.py did not reject rf_mark on Metal4 as it must"; exit 1; fi

# The check must reject a copy of the placed database with res_valid one track north and the
# top row removed, for those two faults alone
check-footprint-placed-case: $(FOOTPRINT_PLACED) $(FOOTPRINT_RECORD) tests/cases/footprint/edit_database.py
	@mkdir -p $(FOOTPRINT_CASES)
	$(OPENROAD) -no_init -python -exit tests/cases/footprint/edit_database.py $(FOOTPRINT_PLACED) \
	  $(FOOTPRINT_CASES)/footprint.odb > $(FOOTPRINT_CASES)/footprint_make.log 2>&1 \
	  || { tail $(FOOTPRINT_CASES)/footprint_make.log; exit 1; }
	@$(OPENROAD) -no_init -python -exit $(FOOTPRINT_CHECK) --db $(FOOTPRINT_CASES)/footprint.odb \
	  > $(FOOTPRINT_CASES)/footprint.log 2>&1; status=$$?; grep -E "^(FAIL|footprint)" $(FOOTPRINT_CASES)/footprint.log; \
	row=$$(sed -n 's/^row //p' $(FOOTPRINT_CASES)/footprint_make.log); \
	if [ $$status -eq 1 ] && [ -n "$$row" ] \
	  && grep -qF "FAIL database row missing: $$row " $(FOOTPRINT_CASES)/footprint.log \
	  && grep -q "^FAIL database pin res_valid: rect (2887.64 840.74 2888.64 840.94), record" $(FOOTPRINT_CASES)/footprint.log \
	  && [ $$(grep "^FAIL" $(FOOTPRINT_CASES)/footprint.log | grep -vc "^FAIL database \(pin res_valid\|row missing\): ") -eq 0 ]; then \
	  echo "footprint.py rejected the placed database with res_valid moved and a row removed"; \
	else echo "footprint.py did not reject the moved pin and the removed row as it must"; exit 1; fi

# The record is written from a database named on the command line, as read and never rebuilt.
# Release 1.2's record comes from the pin stage of a checkout of its commit:
#   make -f flow/flow.mk pins FLOW_BUILD=<folder>          (in that checkout)
#   make -f flow/flow.mk footprint-record FOOTPRINT_DB=<folder>/pins.odb
FOOTPRINT_RELEASE ?= 1.2
FOOTPRINT_COMMIT ?= 5df64b1
footprint-record:
	@[ -n "$(FOOTPRINT_DB)" ] || { echo "footprint-record: name the database, FOOTPRINT_DB=.../pins.odb"; exit 1; }
	@[ -f "$(FOOTPRINT_DB)" ] || { echo "footprint-record: $(FOOTPRINT_DB) does not exist"; exit 1; }
	$(OPENROAD) -no_init -python -exit flow/footprint.py record --db $(FOOTPRINT_DB) --release $(FOOTPRINT_RELEASE) \
	  --commit $(FOOTPRINT_COMMIT) --out $(FOOTPRINT_RECORD)
