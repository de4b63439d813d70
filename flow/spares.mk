# Spare cells: the own check on the placed and final databases, its planted faults and a picture

.PHONY: check-spares check-spares-final check-spares-final-case check-spares-case spares-image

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

# Picture of the spares among the placed cells, with the reach around each cluster
spares-image: $(FLOW_BUILD)/place.odb flow/check_spares.py
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) -no_init -python -exit flow/check_spares.py --db $(FLOW_BUILD)/place.odb --report $(REPORTS)/spares_place.txt \
	  --picture $(FLOW_BUILD)/spares.mvg > $(LOGS)/spares_image.log 2>&1 || { tail $(LOGS)/spares_image.log; exit 1; }
	convert mvg:$(FLOW_BUILD)/spares.mvg -resize 1000x $(FLOW_BUILD)/spares.png
	convert $(FLOW_BUILD)/spares.png -colors 32 PNG8:runs/15_spares.png
