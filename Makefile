# SETTINGS
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
# --record in a release run writes runs/signoff.csv, to be committed with the run's commit named.
SIGNOFF_FLAGS ?=
CONFIG = signoff/synp.toml
CONFIG_B0 = signoff/synp_b0.toml

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include tools/equiv.mk
include flow/eco.mk
include eco/b1.mk
include tools/equiv_b0.mk
-include model/model.mk
-include checks/checks.mk
-include checks/masks.mk
-include tools/checks.mk

help:
	@echo "make test      checks run on every landing (lock, bench, coverage, mutants, flow through placement, equivalence, early sign-off)"
	@echo "make place     flow from RTL to the placed database"
	@echo "make signoff   every stage to GDS and the B0 ECO, then the sign-off command on both and the project's own checks"
	@echo "make views     hand-off views of the A0 and B0 databases (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make model     Murphi models of the flow link and the table pipeline"

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-mutants

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: place
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/3_4_place.def

# WHOLE SIGN-OFF
# The sign-off command runs first, and the project's own checks run even where it fails.
# A0 is judged first, then the B0 ECO, one whole run at a time.
signoff: layout eco
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff; a0=$$?; \
	  $(SIGNOFF) run $(CONFIG_B0) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_b0; b0=$$?; \
	  $(MAKE) check-all check-eco-frozen check-eco-cells equiv_b0 && exit $$((a0 || b0))

# LANDING CHECKS
test: mutants place check_floorplan equiv early

.PHONY: help bench mutants early signoff test
