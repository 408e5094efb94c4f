set input_db 5_2_route.odb
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# PARASITICS OF THE ROUTES
# The timer takes the extracted wires through a parasitics file.
set spef $::env(FLOW_BUILD)/5_2_route.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_constraints
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.rpt
report_worst_slack -max
report_worst_slack -min

# REPAIR ON THE ROUTES
# Nets that the router led around the crowded band south of the delay line carry far more wire
# than their global routes, and their slews go over the limit. They are repaired on the extracted
# wires, with the same margins as before, and the touched nets are routed again.
global_route -start_incremental
keep_scan_enable_tree 0
source [file join [file dirname [info script]] link_paths.tcl]
puts "ROUTE [link_bypass_all $block] buffers taken off the link output paths"
repair_design -slew_margin 25
source [file join [file dirname [info script]] clock_slew.tcl]
repair_clock_slews $block $clock_slew_aim
set setup_margin [dict get $setup_margins route]
repair_timing -setup -setup_margin $setup_margin
set hold_margin $hold_repair_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# CLOCK NETS AGAIN
# A buffer that the clock step puts beside a sibling loads the parent net, and a larger driver loads
# its own input net, so a parent can then read over the aim: on A0 (layout A12) five pins of four
# upper tree nets read 61 to 67 ps at SS after one pass. The step runs again on the new routes
# until no clock net reads over the aim, at most three more times, each change routed at once, and
# before the rounds below, which repair the timing that the changes move: run after them, the passes
# left A0 (layout A15) 14.9 ps short of setup.
set clock_spef $::env(FLOW_BUILD)/5_3_clock.spef
for {set pass 2} {$pass <= 4} {incr pass} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $clock_spef
  read_spef $clock_spef
  global_route -start_incremental
  set changes [repair_clock_slews $block $clock_slew_aim]
  detailed_placement
  global_route -end_incremental
  if {$changes == 0} {
    break
  }
  detailed_route -output_drc $reports/route_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# ROUNDS ON THE ROUTES
# Routing the touched nets again lengthens some of them, and the buffers that the repairs put in can
# then miss the slew limit. Rounds of extraction, repair (slew last, with the same margin) and
# routing follow, where the router offers them.
tool_step routed_repair $setup_margin $hold_margin 25 $::env(PLATFORM_DIR)/rcx_patterns.rules

drt::check_drc -output_file $reports/route_repair_drc.rpt
check_placement -verbose

# REPORTS
set report [open $reports/route_repair_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "ROUTE $violations violations left by the router"

write_db $::env(FLOW_BUILD)/5_3_route_repair.odb
