set input_db 6_final.odb
source [file join [file dirname [info script]] setup.tcl]

# ARRIVALS OF THE PATCH'S INPUTS
# The latest arrival at SS on the routed B0 wires, at the driver of each net that the patch may read,
# and the net's worst transition.
read_spef $::env(FLOW_BUILD)/6_final.spef
set ::clock_tree_built 1
read_constraints

set channel [open $::env(B1_CANDIDATES)]
set names [split [string trim [read $channel]] \n]
close $channel
set out [open $::env(B1_ARRIVALS) w]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_b1_arrivals: no net $name"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco_b1_arrivals: net $name has no driver"
  }
  set pin [string map {[ \\[ ] \\]} [string map {\\ {}} [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
  with_output_to_variable text { report_arrival -digits 2 [get_pins $pin] }
  set late {}
  foreach {-> early latest} [regexp -all -inline {([-0-9.]+):([-0-9.]+)} $text] {
    lappend late $latest
  }
  if {[llength $late] == 0} {
    error "eco_b1_arrivals: no arrival at $pin"
  }
  set slew 0
  foreach iterm [$net getITerms] {
    set sta_pin [get_pins [string map {[ \\[ ] \\]} [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]]
    set slew [expr {max($slew, [get_property $sta_pin slew_max])}]
  }
  puts $out "$name [tcl::mathfunc::max {*}$late] $slew"
}
close $out
