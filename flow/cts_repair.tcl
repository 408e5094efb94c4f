set input_db 4_1_cts.odb
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the registers' mean clock arrival, which the constraints can find
# only once the wires are estimated. So they are read again here.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# SETUP REPAIR
set setup_margin [dict get $setup_margins tree]
repair_timing -setup -setup_margin $setup_margin

# HOLD MARGIN
# The B0 stepping adds 5 ps of hold uncertainty and may change at most 4% of the cells. Ends that
# meet hold by less than the margin are padded now, so the histogram before repair shows what each
# margin costs here and what it leaves to B0.
report_timing_histogram -hold -bin_size 5 > $reports/cts_hold_histogram.rpt
set hold_margin $hold_repair_margin
repair_timing -hold -hold_margin $hold_margin
report_timing_histogram -hold -bin_size 5 > $reports/cts_hold_histogram_repaired.rpt

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
tool_step report_misses $reports/cts_misses.tsv
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area

write_db $::env(FLOW_BUILD)/4_2_cts_repair.odb
write_def $::env(FLOW_BUILD)/4_2_cts_repair.def
