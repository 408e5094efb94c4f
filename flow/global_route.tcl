set input_db 4_2_cts_repair.odb
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# CLOCK NETS FIRST
# Each clock net gets a longest length from its pins' bounding box, and the router takes such nets
# first and lets them give way last. Routed after the signals, a gated branch net of release 1.1's
# trial T1 went round the congested M6 over the table's SRAMs: 209 um for a bounding box of 72 um,
# which gave its two loads 100 ps edges at SS against B0's 90 ps limit. Taken first, its guide
# stayed in the box. A net of three pins or fewer needs no more than its box; a larger net's tree
# can need up to twice it.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    continue
  }
  set box [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set longest [expr {[llength $xs] <= 3 ? 1.15 * $box + 10 : 2.0 * $box + 10}]
  tool_step net_max_length [$net getName] [format %.1f $longest]
  incr clock_nets
}
puts "GLOBAL ROUTE $clock_nets clock nets routed first"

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
set setup_margin [dict get $setup_margins global_route]
repair_timing -setup -setup_margin $setup_margin
set hold_margin $hold_repair_margin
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
