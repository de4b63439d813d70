# ECO checks on the ECO's final database against release 1.1's
#
# Both databases are built elsewhere, so they appear here as plain paths in the recipes
# and make never tries to build them.

ECO_BASE ?= $(FLOW_BUILD)/final.odb
ECO_FINAL ?= $(ECO_FLOW)/final.odb
ECO_FINAL_DIR := $(dir $(ECO_FINAL))

.PHONY: eco-trunk-compare eco-trunk-compare-case

# Every clock trunk of the ECO identical to release 1.1's: rule, driver, pins and wire
eco-trunk-compare:
	@mkdir -p $(ECO_FINAL_DIR)reports
	$(OPENROAD) -no_init -python -exit eco/trunk_compare.py --before $(ECO_BASE) --after $(ECO_FINAL) \
	  --report $(ECO_FINAL_DIR)reports/trunk_compare.txt

# The comparison must reject a copy of the ECO's database with one trunk run moved by a
# track, and name that net alone
eco-trunk-compare-case:
	@mkdir -p $(ECO_FINAL_DIR)cases
	$(OPENROAD) -no_init -python -exit tests/cases/trunk/trunk_shifted.py $(ECO_FINAL) \
	  $(ECO_FINAL_DIR)cases/trunk_shifted.odb > $(ECO_FINAL_DIR)cases/trunk_shifted_make.log 2>&1 \
	  || { tail $(ECO_FINAL_DIR)cases/trunk_shifted_make.log; exit 1; }
	@$(OPENROAD) -no_init -python -exit eco/trunk_compare.py --before $(ECO_FINAL) --after $(ECO_FINAL_DIR)cases/trunk_shifted.odb \
	  --report $(ECO_FINAL_DIR)cases/trunk_shifted.txt > $(ECO_FINAL_DIR)cases/trunk_shifted.log 2>&1; \
	status=$$?; tail -n 1 $(ECO_FINAL_DIR)cases/trunk_shifted.log; \
	net=$$(sed -n 's/^net //p' $(ECO_FINAL_DIR)cases/trunk_shifted_make.log); \
	failed=$$(sed -n 's/^net \([^ ]*\) FAIL$$/\1/p' $(ECO_FINAL_DIR)cases/trunk_shifted.txt); \
	if [ $$status -eq 1 ] && [ -n "$$net" ] && [ "$$failed" = "$$net" ] \
	  && tail -n 1 $(ECO_FINAL_DIR)cases/trunk_shifted.txt | grep -q "^trunk_compare: FAIL"; then \
	  echo "trunk_compare.py rejected the trunk run of $$net moved by a track"; \
	else echo "trunk_compare.py did not reject the moved trunk run of $${net:-an unknown net} alone as it must"; exit 1; fi
