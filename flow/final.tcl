set input_db 6_1_fill.odb
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# VIEWS
# The netlist leaves out the fillers, which have no function and no pins but supplies. They have no
# timing view, so they are found by their masters' class.
write_db $::env(FLOW_BUILD)/6_final.odb
write_def $::env(FLOW_BUILD)/6_final.def
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $::env(FLOW_BUILD)/6_final.v

# REPORTS
# Timing on the extracted wires, as a check of the flow; sign-off extracts and times afresh. The
# timer takes the wires through a parasitics file.
set spef $::env(FLOW_BUILD)/6_final.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the registers' mean clock arrival, which the constraints can find
# only once the wires are estimated. So they are read again here.
set ::clock_tree_built 1
read_constraints
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
report_timing_histogram -hold -bin_size 5 > $reports/final_hold_histogram.rpt
report_clock_latency > $reports/final_clock.rpt
report_clock_skew >> $reports/final_clock.rpt
tool_step report_misses $reports/final_misses.tsv
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
