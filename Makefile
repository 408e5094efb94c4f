# SETTINGS
SIGNOFF ?= signoff
# Eight jobs for the partial runs (bench, mutants, early sign-off). The whole sign-off runs its
# levels two at a time, SIGNOFF_SHARE jobs each.
SIGNOFF_JOBS ?= 8
# --record in a release run writes runs/signoff.csv, to be committed with the run's commit named.
SIGNOFF_FLAGS ?=
CONFIG = signoff/synp.toml
CONFIG_B0 = signoff/synp_b0.toml
CONFIG_B1 = signoff/synp_b1.toml
CONFIG_C0 = signoff/synp_c0.toml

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
	@echo "make test      checks run on every landing (lock, bench, coverage, mutants, C0's bench, A0 and C0 through placement, equivalence, early sign-off of every level)"
	@echo "make place     flow from RTL to the placed database"
	@echo "make signoff   A0 and C0 to GDS, the B0 ECO and the B1 metal-only ECO, then the sign-off command on all four, two at a time, and the project's own checks"
	@echo "make views     hand-off views of the A0, B0, B1 and C0 databases (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make model     Murphi models of the flow link and the table pipeline"

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-mutants

# C0's bench: its design description and patched sources are built first
bench-c0: c0_src
	$(SIGNOFF) run $(CONFIG_C0) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff-bench-c0

# EARLY SIGN-OFF ON THE PLACED DESIGN
# Every level's constraints on its placed design, the four levels side by side. B0 and B1 are built
# from A0's layout, so they are judged on A0's placement.
EARLY_JOBS ?= 4
EARLY_CONFIG_a0 = $(CONFIG)
EARLY_CONFIG_b0 = $(CONFIG_B0)
EARLY_CONFIG_b1 = $(CONFIG_B1)
EARLY_CONFIG_c0 = $(CONFIG_C0)
EARLY_DEF_a0 = $(FLOW_BUILD)/3_4_place.def
EARLY_DEF_b0 = $(FLOW_BUILD)/3_4_place.def
EARLY_DEF_b1 = $(FLOW_BUILD)/3_4_place.def
EARLY_DEF_c0 = $(C0_BUILD)/3_4_place.def

early: place c0-place b1_src
	@mkdir -p build/logs
	$(MAKE) --no-print-directory -j 4 early-a0 early-b0 early-b1 early-c0

early-a0 early-b0 early-b1 early-c0: early-%:
	$(SIGNOFF) run $(EARLY_CONFIG_$*) -j $(EARLY_JOBS) --early $(EARLY_DEF_$*) > build/logs/early_$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)|^ +(fail|note)' build/logs/early_$*.log; exit $$status

# WHOLE SIGN-OFF
# The sign-off command runs on A0, B0, B1 and C0, and the project's own checks run even where it
# fails. A level's sign-off takes about two hours, most of it in single-threaded audits, so the
# levels run two at a time, each with its own folder, log and half the cores: A0 and C0 first,
# while the ECOs build B0 and B1 from A0's database, then B0 and B1 with the own checks beside
# them. Two runs that end together could write runs/signoff.csv over each other, so a recorded run
# ends by looking for every level's figures in it. Four at once were not tried: a whole run and a
# partial one at six cores, beside two drop analyses, took 45.6 of the 47 GB and the whole run was
# killed for memory, while one whole run with builds beside it peaked at 29.7 GB.
SIGNOFF_SHARE ?= 7

define signoff_level
( $(SIGNOFF) run $(1) -j $(SIGNOFF_SHARE) $(SIGNOFF_FLAGS) --out build/$(2) > build/logs/$(2).log 2>&1; \
  echo $$? > build/logs/$(2).rc ) &
endef

signoff: layout c0-layout
	@mkdir -p build/logs
	$(call signoff_level,$(CONFIG),signoff) \
	$(call signoff_level,$(CONFIG_C0),signoff_c0) \
	$(MAKE) eco eco_b1 > build/logs/signoff_ecos.log 2>&1; echo $$? > build/logs/signoff_ecos.rc; \
	wait; \
	if [ "$$(cat build/logs/signoff_ecos.rc)" = 0 ]; then \
	  $(call signoff_level,$(CONFIG_B0),signoff_b0) \
	  $(call signoff_level,$(CONFIG_B1),signoff_b1) \
	  $(MAKE) check-all check-eco-frozen check-eco-cells check-eco-clock equiv_b0 check-b1 check-c0 > build/logs/signoff_own.log 2>&1; \
	  echo $$? > build/logs/signoff_own.rc; \
	  wait; \
	fi; \
	for level in signoff signoff_c0 signoff_b0 signoff_b1; do tail -1 build/logs/$$level.log 2>/dev/null; done; \
	test -f build/logs/signoff_own.log && tail -40 build/logs/signoff_own.log; \
	status=0; for part in signoff signoff_c0 signoff_ecos signoff_b0 signoff_b1 signoff_own; do \
	  rc=$$(cat build/logs/$$part.rc 2>/dev/null || echo missing); echo "signoff exit status: $$part $$rc"; \
	  [ "$$rc" = 0 ] || status=1; \
	done; \
	case "$(SIGNOFF_FLAGS)" in *--record*) for name in synp synp_b0 synp_b1 synp_c0; do \
	  grep -q "^$$name," runs/signoff.csv || { echo "runs/signoff.csv has no figures of $$name"; status=1; }; \
	done;; esac; \
	exit $$status

# B1 CHECKS
# Spares, frozen macros and supply, SLVT share, hold buffers and clock-net transitions of the B1
# layout, its equivalence with B0 outside the changed registers, and the mask layers that B1 changes.
check-b1: eco_b1
	$(MAKE) check-spares CHECK_ROUTED_DB=$(B1_BUILD)/6_final.odb CHECK_BUILD=$(B1_BUILD)/checks
	FROZEN_START=$(ECO_BUILD)/6_final.odb FROZEN_FINAL=$(B1_BUILD)/6_final.odb \
	  $(LAYOUT_TOOL) checks/eco_frozen.tcl > $(B1_BUILD)/logs/eco_frozen.log 2>&1; \
	  status=$$?; grep '^frozen_' $(B1_BUILD)/logs/eco_frozen.log || tail -5 $(B1_BUILD)/logs/eco_frozen.log; exit $$status
	$(MAKE) check-slvt check-hold check-clock-slew CHECK_NETLIST=$(B1_BUILD)/6_final.v CHECK_ROUTED_DB=$(B1_BUILD)/6_final.odb \
	  CHECK_BUILD=$(B1_BUILD)/checks CLOCK_SLEW_SDC=$(SDC_B0_FUNC)
	$(MAKE) equiv_b1 check-masks

# LANDING CHECKS
# The benches and the two placements run side by side, then the checks on the placed designs.
test:
	$(MAKE) --no-print-directory -j 4 mutants bench-c0 place c0-place
	$(MAKE) --no-print-directory check_floorplan equiv early

.PHONY: help bench bench-c0 mutants early early-a0 early-b0 early-b1 early-c0 signoff check-b1 test
