# Worst setup path of each class of path that the C0 plan weighs, on a database of the build folder
# (PATHS_DB, a file name there), into the table PATHS_OUT. Once the tree is built (PATHS_TREE=1)
# the clocks are propagated, and a routed database may give its parasitics as PATHS_SPEF.
set input_db $::env(PATHS_DB)
set ::clock_tree_built [expr {[info exists ::env(PATHS_TREE)] && $::env(PATHS_TREE)}]
source [file join [file dirname [info script]] setup.tcl]

if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}

# CLASSES
set classes [list \
  sram_to_compare [list -from [get_cells {u_table/g_way*u_macro}]] \
  into_table_sram [list -to [get_cells {u_table/g_way*u_macro}]] \
  link_out [list -to [get_ports {flm_tx_*}]] \
  link_in [list -from [get_ports {flm_rx_*}]] \
  header_in [list -from [get_ports {hdr_in_* hdr_out_ready}]] \
  header_out [list -to [get_ports {hdr_out_* hdr_in_ready}]] \
  axi_in [list -from [get_ports {axi_*}]] \
  axi_out [list -to [get_ports {axi_*}]] \
  cfg_to_core [list -from [get_clocks cfg_clk] -to [get_clocks core_clk]] \
  core_to_cfg [list -from [get_clocks core_clk] -to [get_clocks cfg_clk]] \
  option_walk [list -to [get_cells -filter "is_sequential" {u_front/u_options/*}]] \
  mac [list -to [get_cells -filter "is_sequential" {u_cookie/*}]] \
  delay_line [list -from [get_cells {u_back/u_delay/*u_macro}]] \
  builder [list -to [get_cells -filter "is_sequential" {u_back/u_builder/*}]] \
  whole [list] \
]

set out [open $::env(PATHS_OUT) w]
puts $out "class\tslack_ps\tstartpoint\tendpoint"
foreach {name arguments} $classes {
  set paths [find_timing_paths -path_delay max {*}$arguments -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out "$name\tnone\t-\t-"
    continue
  }
  set path [lindex $paths 0]
  set slack [format %.1f [get_property $path slack]]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out "$name\t$slack\t$start\t$end"
}
close $out
