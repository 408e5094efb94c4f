# INPUTS
# The scan and cell checks read the final netlist, the layout checks the routed database. A CI run
# passes the placed ones instead (CHECK_NETLIST=$(FLOW_BUILD)/3_4_place.v).
CHECK_BUILD ?= $(FLOW_BUILD)/checks
CHECK_NETLIST ?= $(FLOW_BUILD)/6_final.v
CHECK_START_DB ?= $(FLOW_BUILD)/2_2_scan.odb
CHECK_ROUTED_DB ?= $(FLOW_BUILD)/6_final.odb
CHECK_THREADS ?= 2
CHECK_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
OPENROAD_EXE ?= openroad
VERILATOR ?= verilator
TCLSH ?= tclsh

# TARGETS
# The specification allows 25% of the cells in SLVT. Release 1.1 holds the 22.6% of release 1.0.
SLVT_MAX_PCT = 22.6
HOLD_MAX_PCT = 10
SCAN_CHAINS = 16
SCAN_SPREAD_PCT = 10
UTIL_START_PCT = 52
UTIL_TOLERANCE_PCT = 1
# The plan's figures for the latest register and the latest flow-link register at SS (doc/plan.rst,
# Clocks: first planned at 250 and 140 ps, corrected to what the tree's structure reaches).
CLOCK_INSERTION_PS = 300
CLOCK_LINK_PS = 150
CLOCK_MARGIN_PCT = 10

export CHECK_LEFS

# openroad_check SCRIPT, LOG, SUMMARY PATTERN, SETTINGS
define openroad_check
	@mkdir -p $(CHECK_BUILD)
	$(4) $(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) $(1) > $(CHECK_BUILD)/$(2).log 2>&1; \
	  status=$$?; grep -E '^$(3)' $(CHECK_BUILD)/$(2).log || tail -5 $(CHECK_BUILD)/$(2).log; exit $$status
endef

# CELLS
check-slvt: $(CHECK_NETLIST)
	$(TCLSH) checks/slvt_share.tcl $(CHECK_NETLIST) $(SLVT_MAX_PCT)

check-hold: $(CHECK_ROUTED_DB)
	$(call openroad_check,checks/hold_buffers.tcl,hold,hold_buffer_area_pct,CHECK_DB=$(CHECK_ROUTED_DB) CHECK_LIMIT=$(HOLD_MAX_PCT))

# Placed cells by class, against the specification's estimate. A figure, not a pass or fail.
check-cells: $(CHECK_ROUTED_DB)
	$(call openroad_check,checks/cell_classes.tcl,cells,cells,CHECK_DB=$(CHECK_ROUTED_DB))

# Spare clusters: complete, fixed, within the planned share and in reach of every register.
check-spares: $(CHECK_ROUTED_DB)
	$(call openroad_check,checks/spares.tcl,spares,spares_,CHECK_DB=$(CHECK_ROUTED_DB))

check-util: $(CHECK_START_DB)
	$(call openroad_check,checks/utilization.tcl,utilization,utilization_pct,CHECK_DB=$(CHECK_START_DB) CHECK_TARGET=$(UTIL_START_PCT) CHECK_TOLERANCE=$(UTIL_TOLERANCE_PCT))

# SCAN
# The chain list that the trace writes gives the shift test each chain's length and polarity.
check-scan: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_BUILD)
	$(TCLSH) checks/scan_chains.tcl $(CHECK_NETLIST) $(SCAN_CHAINS) $(SCAN_SPREAD_PCT) $(CHECK_BUILD)/chains.txt

$(CHECK_BUILD)/cells.v: checks/cell_models.tcl
	@mkdir -p $(CHECK_BUILD)
	$(TCLSH) checks/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $@

$(CHECK_BUILD)/shift/Vscan_shift_tb: $(CHECK_BUILD)/cells.v $(CHECK_NETLIST) checks/scan_shift_tb.sv $(wildcard tb/models/*.sv)
	$(VERILATOR) --binary --timing -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module scan_shift_tb -Mdir $(CHECK_BUILD)/shift \
	  $(CHECK_BUILD)/cells.v $(wildcard tb/models/*.sv) $(CHECK_NETLIST) checks/scan_shift_tb.sv \
	  > $(CHECK_BUILD)/shift_build.log 2>&1 || (tail -20 $(CHECK_BUILD)/shift_build.log; false)

check-shift: check-scan $(CHECK_BUILD)/shift/Vscan_shift_tb
	$(CHECK_BUILD)/shift/Vscan_shift_tb +chains=$(CHECK_BUILD)/chains.txt +verilator+rand+reset+2 \
	  > $(CHECK_BUILD)/shift.log 2>&1; status=$$?; grep '^scan_shift' $(CHECK_BUILD)/shift.log; exit $$status

# CLOCK TREE
# Each corner is timed in a session of its own, which extracts the routes itself. Only the slow
# corner is held to the targets.
CLOCK_SESSION = CHECK_DB=$(CHECK_ROUTED_DB) CHECK_SDC=$(SDC_FUNC) CHECK_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
CLOCK_ROWS = (group|registers|main|link|srams|config|clock_)
CLOCK_TARGETS = CHECK_INSERTION=$(CLOCK_INSERTION_PS) CHECK_LINK=$(CLOCK_LINK_PS) CHECK_MARGIN=$(CLOCK_MARGIN_PCT)

check-clock: $(CHECK_ROUTED_DB)
	$(call openroad_check,checks/clock_tree.tcl,clock_ff,$(CLOCK_ROWS),$(CLOCK_SESSION) CHECK_SPEF=$(CHECK_BUILD)/clock_ff.spef CHECK_CORNER=ff CHECK_LIBS="$(LIB_FILES_FF) $(MACRO_LIBS)")
	$(call openroad_check,checks/clock_tree.tcl,clock_ss,$(CLOCK_ROWS),$(CLOCK_SESSION) CHECK_SPEF=$(CHECK_BUILD)/clock_ss.spef CHECK_CORNER=ss CHECK_LIBS="$(LIB_FILES_SS) $(MACRO_LIBS)" $(CLOCK_TARGETS))

# Every pin of every clock net against the specification's 60 ps at SS, TT and FF, one corner a
# session. The constraints' clock-path limit does not reach these pins once clocks are propagated.
CLOCK_SLEW_PS = 60
CLOCK_SLEW_SDC ?= $(SDC_FUNC)
CLOCK_SLEW_SESSION = CHECK_DB=$(CHECK_ROUTED_DB) CHECK_SDC=$(CLOCK_SLEW_SDC) CHECK_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  CHECK_LIMIT=$(CLOCK_SLEW_PS)

check-clock-slew: $(CHECK_ROUTED_DB)
	$(call openroad_check,checks/clock_slew.tcl,clock_slew_ss,clock_slew_,$(CLOCK_SLEW_SESSION) CHECK_SPEF=$(CHECK_BUILD)/clock_slew_ss.spef CHECK_CORNER=ss CHECK_LIBS="$(LIB_FILES_SS) $(MACRO_LIBS)")
	$(call openroad_check,checks/clock_slew.tcl,clock_slew_tt,clock_slew_,$(CLOCK_SLEW_SESSION) CHECK_SPEF=$(CHECK_BUILD)/clock_slew_tt.spef CHECK_CORNER=tt CHECK_LIBS="$(LIB_FILES_TT) $(MACRO_LIBS)")
	$(call openroad_check,checks/clock_slew.tcl,clock_slew_ff,clock_slew_,$(CLOCK_SLEW_SESSION) CHECK_SPEF=$(CHECK_BUILD)/clock_slew_ff.spef CHECK_CORNER=ff CHECK_LIBS="$(LIB_FILES_FF) $(MACRO_LIBS)")

# The same arrivals at TT, with no targets: a figure for the integration notes, not a check.
report-clock-tt: $(CHECK_ROUTED_DB)
	$(call openroad_check,checks/clock_tree.tcl,clock_tt,$(CLOCK_ROWS),$(CLOCK_SESSION) CHECK_SPEF=$(CHECK_BUILD)/clock_tt.spef CHECK_CORNER=tt CHECK_LIBS="$(LIB_FILES_TT) $(MACRO_LIBS)")

# DELAY-LINE CHANNELS
# Cells by class in the channels between the delay-line macros. A count for the run records, with
# no bound of its own.
report-channels: $(CHECK_ROUTED_DB)
	$(call openroad_check,checks/channel_cells.tcl,channels,channel_,CHECK_DB=$(CHECK_ROUTED_DB))

# HAND-OFF VIEWS
# The timing models against the block's own timing, one corner a session, and the abstract against
# the DEF. Figures for the views' notes, run by hand after make views_of.
STA ?= sta
VIEWS_CHECK_CORNERS = ss tt ff

report-views: $(VIEWS_DIR)/synp.lef $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_DIR)/synp_$(corner).lib)
	@mkdir -p $(CHECK_BUILD)
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  VIEWS_CORNER=$$corner CHECK_BUILD=$(CHECK_BUILD) $(STA) -no_splash -threads $(CHECK_THREADS) -exit \
	    checks/views_timing.tcl > $(CHECK_BUILD)/views_timing_$$corner.log 2>&1 \
	    || { tail -5 $(CHECK_BUILD)/views_timing_$$corner.log; exit 1; }; \
	done
	python3 checks/views_abstract.py $(VIEWS_DIR)/synp.lef $(FLOW_BUILD)/6_final.def

# X PROPAGATION
# The simulator's run that writes the log is in the tools' make include.
XPROP_LOG ?= $(CHECK_BUILD)/xprop.log

# C0's RTL instantiates the kit's tie cells, which the simulator takes from checks/tie_cells.sv.
CHECK_DESIGN ?= design.json
CHECK_CELL_MODELS ?=

$(CHECK_BUILD)/xprop.f: $(CHECK_DESIGN) checks/design_sources.tcl FORCE
	@mkdir -p $(CHECK_BUILD)
	$(TCLSH) checks/design_sources.tcl $(CHECK_DESIGN) $(wildcard tb/models/*.sv) $(CHECK_CELL_MODELS) checks/xprop_tb.sv > $@

check-xprop: $(XPROP_LOG)
	$(TCLSH) checks/xprop_judge.tcl $(XPROP_LOG)

check-all: check-slvt check-hold check-cells check-spares check-util check-scan check-shift check-clock check-clock-slew check-xprop

FORCE:

.PHONY: check-slvt check-hold check-cells check-spares check-util check-scan check-shift check-clock check-clock-slew check-xprop check-all report-channels report-clock-tt report-views FORCE
