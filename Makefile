# SETTINGS
SIGNOFF ?= signoff
# Eight jobs: a whole run's longest part is its single-threaded clock audits, and at four jobs each
# level took over two hours (release 1.2's first run); eight stay within the memory (peak about 28 GB).
SIGNOFF_JOBS ?= 8
# --record in a release run writes runs/signoff.csv, to be committed with the run's commit named.
SIGNOFF_FLAGS ?=
CONFIG = signoff/synp.toml
CONFIG_B0 = signoff/synp_b0.toml
CONFIG_B1 = signoff/synp_b1.toml

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include tools/equiv.mk
include flow/eco.mk
include eco/b1.mk
include eco/c0.mk
include tools/equiv_b0.mk
include tools/equiv_b1.mk
-include model/model.mk
-include checks/checks.mk
-include checks/masks.mk
-include tools/checks.mk

help:
	@echo "make test      checks run on every landing (lock, bench, coverage, mutants, flow through placement, equivalence, early sign-off)"
	@echo "make place     flow from RTL to the placed database"
	@echo "make signoff   every stage to GDS, the B0 ECO and the B1 metal-only ECO, then the sign-off command on all three and the project's own checks"
	@echo "make views     hand-off views of the A0, B0 and B1 databases (GDS, LEF, Liberty, netlist, SPEF, SDC)"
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
# The sign-off command runs on A0, B0 and B1, one whole run after the other, and the project's own
# checks run even where it fails. Three levels take about six hours in a row, so the stages overlap
# where they share nothing: the B0 and B1 ECOs build (into their own folders, from A0's finished
# database) while A0 is signed off, and the project's own checks run while B0 and B1 are. Each
# background part writes its log and exit status to build/logs/signoff_*.
signoff: layout
	@mkdir -p build/logs
	( $(MAKE) eco eco_b1 > build/logs/signoff_ecos.log 2>&1; echo $$? > build/logs/signoff_ecos.rc ) & \
	  $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff; a0=$$?; \
	  wait; if [ "$$(cat build/logs/signoff_ecos.rc)" != 0 ]; then tail -30 build/logs/signoff_ecos.log; exit 1; fi; \
	  ( $(MAKE) check-all check-eco-frozen check-eco-cells equiv_b0 check-b1 > build/logs/signoff_own.log 2>&1; \
	    echo $$? > build/logs/signoff_own.rc ) & \
	  $(SIGNOFF) run $(CONFIG_B0) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_b0; b0=$$?; \
	  $(SIGNOFF) run $(CONFIG_B1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_b1; b1=$$?; \
	  wait; cat build/logs/signoff_own.log; own=$$(cat build/logs/signoff_own.rc); \
	  echo "signoff exit status: A0 $$a0, B0 $$b0, B1 $$b1, own checks $$own"; \
	  exit $$((a0 || b0 || b1 || own))

# B1 CHECKS
# Spares, frozen macros and supply, SLVT share and hold buffers of the B1 layout, its equivalence
# with B0 outside the changed registers, and the mask layers that B1 changes.
check-b1: eco_b1
	$(MAKE) check-spares CHECK_ROUTED_DB=$(B1_BUILD)/6_final.odb CHECK_BUILD=$(B1_BUILD)/checks
	FROZEN_START=$(ECO_BUILD)/6_final.odb FROZEN_FINAL=$(B1_BUILD)/6_final.odb \
	  $(LAYOUT_TOOL) checks/eco_frozen.tcl > $(B1_BUILD)/logs/eco_frozen.log 2>&1; \
	  status=$$?; grep '^frozen_' $(B1_BUILD)/logs/eco_frozen.log || tail -5 $(B1_BUILD)/logs/eco_frozen.log; exit $$status
	$(MAKE) check-slvt check-hold CHECK_NETLIST=$(B1_BUILD)/6_final.v CHECK_ROUTED_DB=$(B1_BUILD)/6_final.odb \
	  CHECK_BUILD=$(B1_BUILD)/checks
	$(MAKE) equiv_b1 check-masks

# LANDING CHECKS
test: mutants place check_floorplan equiv early

.PHONY: help bench mutants early signoff check-b1 test
