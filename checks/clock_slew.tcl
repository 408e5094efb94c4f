source [file join [file dirname [info script]] read_layout.tcl]
set corner $::env(CHECK_CORNER)
set limit $::env(CHECK_LIMIT)

proc fail {message} {
  puts "clock_slew_${::corner}_ps unknown: $message"
  exit 2
}

# SESSION
# One corner a session, with the routed wires extracted in it.
if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  set block [read_layout]
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  read_routes $::env(CHECK_RULES) $::env(CHECK_SPEF)
} message]} {
  fail $message
}

# CLOCK NETS
set nets [clock_network $block]
if {[catch {clock_annotation $nets} message]} {
  fail $message
}

# TRANSITIONS
# Every pin on those nets, drivers and loads alike, at the worse of rise and fall.
set pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach net $nets {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach name $names {
    set pin [get_pins $name]
    if {$pin eq ""} {
      fail "the timer has no pin $name"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew < 0 || $slew > 1e6} {
      fail "no transition at $name"
    }
    incr pins
    if {$slew > $limit} {
      incr over
      puts [format "clock_slew_over %s %.1f ps on %s" $name $slew [$net getName]]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
}
if {$pins == 0} {
  fail "no clock pins"
}
puts [format "clock_slew_%s_ps %.1f at %s (%d pins on %d clock nets, %d over the limit of %s ps)" \
  $corner $worst $worst_pin $pins [llength $nets] $over $limit]
exit [expr {$over == 0 ? 0 : 1}]
