# SETTINGS
# B1 must differ from B0 in metal and via layers only. The report lists the layers that differ.
MASKS_BEFORE ?= $(ECO_BUILD)/6_final.gds
MASKS_AFTER ?= $(B1_BUILD)/6_final.gds
MASKS_BUILD ?= build/masks
MASKS_THREADS ?= 4
KLAYOUT ?= klayout

# The layers that the LEF/DEF reader numbers itself are named by reading the same LEF files as the
# GDS merge.
MASKS_CHECK = $(KLAYOUT) -b -zz -r checks/mask_layers.py -rd tech=$(LAYER_TECH) \
  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd threads=$(MASKS_THREADS)

# LAYERS OF B0 AND B1
check-masks: $(MASKS_BEFORE) $(MASKS_AFTER)
	@mkdir -p $(MASKS_BUILD)
	$(MASKS_CHECK) -rd before=$(MASKS_BEFORE) -rd after=$(MASKS_AFTER) -rd report=$(MASKS_BUILD)/masks.txt \
	  > $(MASKS_BUILD)/masks.log 2>&1; status=$$?; grep '^mask_layers' $(MASKS_BUILD)/masks.log || tail -5 $(MASKS_BUILD)/masks.log; exit $$status

# ONE CELL MOVED
# A copy of MASKS_BEFORE with one standard cell moved by one site must fail with front-end layers
# named. The copy is made on every run, so that it always follows MASKS_BEFORE.
check-masks-moved: $(MASKS_BEFORE)
	@mkdir -p $(MASKS_BUILD)
	$(KLAYOUT) -b -zz -r checks/move_cell.py -rd input=$(MASKS_BEFORE) -rd output=$(MASKS_BUILD)/moved.gds \
	  -rd step=0.054
	$(MASKS_CHECK) -rd before=$(MASKS_BEFORE) -rd after=$(MASKS_BUILD)/moved.gds -rd report=$(MASKS_BUILD)/moved.txt \
	  > $(MASKS_BUILD)/moved.log 2>&1; status=$$?; grep '^mask_layers' $(MASKS_BUILD)/moved.log || tail -5 $(MASKS_BUILD)/moved.log; \
	  if [ $$status -eq 1 ] && grep -q '^mask_layers differs .* front-end ' $(MASKS_BUILD)/moved.log; then \
	    echo "check-masks-moved: the moved cell fails the check with front-end layers named"; \
	  else \
	    echo "check-masks-moved: FAIL, the check gave status $$status on the moved cell"; exit 1; \
	  fi

.PHONY: check-masks check-masks-moved
