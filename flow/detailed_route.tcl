set input_db 5_1_global_route.odb
source [file join [file dirname [info script]] setup.tcl]

# CONSTRAINTS BEHIND THE TREE
# The router weighs nets by their slack, so it gets the budgets from the tree's mean arrival.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_placement -verbose

# REPORTS
set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "ROUTE $violations violations left by the router"

write_db $::env(FLOW_BUILD)/5_2_route.odb
