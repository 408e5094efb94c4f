set input_db 3_4_place.odb
source [file join [file dirname [info script]] setup.tcl]

# SETUP REPAIR
# Repair aims past the period at SS, to keep some slack for the clock tree's skew and derates and for
# the routes, which the placement's wire estimate does not see.
set setup_margin [dict get $setup_margins place]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 > $reports/place_repair_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_repair_drv.rpt
tool_step report_misses $reports/place_repair_misses.tsv
report_worst_slack -max
report_tns
report_design_area

write_db $::env(FLOW_BUILD)/3_5_place_repair.odb
