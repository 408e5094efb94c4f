set input_db 4_2_cts_repair.odb
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# GLOBAL ROUTE
# Signals use M2 to M7, since M1 holds the cells' pins and M8 and M9 carry the supply. The stage
# stops on overflow, with the congestion report written.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
# The routes replace the placement's wire estimate, so slew, setup and hold are repaired once more,
# and the touched nets are routed again.
estimate_parasitics -global_routing

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the registers' mean clock arrival, which the constraints can find
# only once the wires are estimated. So they are read again here.
set ::clock_tree_built 1
read_constraints
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
# Slews are repaired to 90 ps rather than the 120 ps limit. Detailed routes then stay under the
# limit, and the B0 stepping's 90 ps limit finds few nets to repair.
repair_design -slew_margin 25
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_drv.rpt
report_timing_histogram -hold -bin_size 5 > $reports/global_route_hold_histogram.rpt
tool_step report_misses $reports/global_route_misses.tsv
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area

write_db $::env(FLOW_BUILD)/5_1_global_route.odb
write_guides $::env(FLOW_BUILD)/5_1_global_route.guide
