# SETTINGS
# The B0 ECO starts from the routed A0 database and writes a build folder of its own.
ECO_BUILD ?= $(FLOW_BUILD)_b0
SDC_B0_FUNC = constraints/synp_b0_func.sdc

# ECO STAGE
# Its inputs are the A0 database, its script and the inputs that every stage shares, the B0
# constraints among them.
$(ECO_BUILD)/6_final.odb: $(call hashed,$(FLOW_BUILD)/6_final.odb flow/eco_b0.tcl) $(FLOW_COMMON)
	@mkdir -p $(ECO_BUILD)/logs
	ECO_BUILD=$(ECO_BUILD) SDC_FUNC=$(SDC_B0_FUNC) $(LAYOUT_TOOL) flow/eco_b0.tcl > $(ECO_BUILD)/logs/eco_b0.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/eco_b0.log; false)
	@grep -E '^(ECO|ROUTE) ' $(ECO_BUILD)/logs/eco_b0.log

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb ;

# GDS
$(ECO_BUILD)/6_final.gds: $(call hashed,$(ECO_BUILD)/6_final.def flow/gds.py)
	$(KLAYOUT) -b -zz -r flow/gds.py -rd design=$(ECO_BUILD)/6_final.def -rd out=$@ \
	  -rd tech=$(LAYER_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	  > $(ECO_BUILD)/logs/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/gds.log; false)

# FROZEN MACROS AND SUPPLY
# The sign-off's frozen check compares pins, outline, logic and clock tree. Macro places and
# supply wires are compared here, between the A0 and B0 databases.
check-eco-frozen: $(FLOW_BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb checks/eco_frozen.tcl
	FROZEN_START=$(FLOW_BUILD)/6_final.odb FROZEN_FINAL=$(ECO_BUILD)/6_final.odb \
	  $(LAYOUT_TOOL) checks/eco_frozen.tcl > $(ECO_BUILD)/logs/eco_frozen.log 2>&1; \
	  status=$$?; grep '^frozen_' $(ECO_BUILD)/logs/eco_frozen.log || tail -5 $(ECO_BUILD)/logs/eco_frozen.log; exit $$status

# B0 CELL TARGETS
# SLVT share and hold-buffer area of the B0 layout, by the project's own checks.
check-eco-cells: $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.odb
	$(MAKE) check-slvt check-hold CHECK_NETLIST=$(ECO_BUILD)/6_final.v CHECK_ROUTED_DB=$(ECO_BUILD)/6_final.odb \
	  CHECK_BUILD=$(ECO_BUILD)/checks

# Clock-net transitions of the B0 layout at SS, TT and FF.
check-eco-clock: $(ECO_BUILD)/6_final.odb
	$(MAKE) check-clock-slew CHECK_ROUTED_DB=$(ECO_BUILD)/6_final.odb CHECK_BUILD=$(ECO_BUILD)/checks \
	  CLOCK_SLEW_SDC=$(SDC_B0_FUNC)

# TARGETS
eco_b0: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v
eco_b0_gds: $(ECO_BUILD)/6_final.gds
eco: eco_b0 eco_b0_gds

clean_eco:
	rm -rf $(ECO_BUILD)

.PHONY: eco_b0 eco_b0_gds eco check-eco-frozen check-eco-cells check-eco-clock clean_eco
