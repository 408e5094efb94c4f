set input_db 3_2_scan_stitch.odb
source [file join [file dirname [info script]] setup.tcl]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# LEGAL PLACEMENT
# Legalizing moves cells by up to a few microns, so the design rules are repaired once more.
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
check_setup -verbose > $reports/place_check_setup.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

write_db $::env(FLOW_BUILD)/3_3_place.odb
write_def $::env(FLOW_BUILD)/3_3_place.def
write_verilog $::env(FLOW_BUILD)/3_3_place.v
