source [file join [file dirname [info script]] read_layout.tcl]
set corner $::env(CHECK_CORNER)
set limit $::env(CHECK_LIMIT)

proc fail {message} {
  puts "clock_slew_${::corner}_ps unknown: $message"
  exit 2
}

# SESSION
# One corner a session, with the routed wires' own extraction.
if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  set block [read_layout]
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  if {![file readable $::env(CHECK_SPEF)]} {
    error "cannot read $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
} message]} {
  fail $message
}

# CLOCK NETS
# Every net from a clock port to the registers' and macros' clock pins: through buffers, inverters
# and any other gate on the way, and through a clock gate from its clock input only.
proc sink {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}
}

set nets {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend pending [$port getNet]
    }
  }
}
if {[llength $pending] == 0} {
  fail "no clock port"
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $nets $net]} {
    continue
  }
  dict set nets $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[sink $inst]} {
      continue
    }
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
      fail "clock reaches [$inst getName] at [[$iterm getMTerm] getName]"
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# TRANSITIONS
# Every pin on those nets, drivers and loads alike, at the worse of rise and fall.
set pins 0
set over 0
set worst 0.0
set worst_pin ""
dict for {net -} $nets {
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
  $corner $worst $worst_pin $pins [dict size $nets] $over $limit]
exit [expr {$over == 0 ? 0 : 1}]
