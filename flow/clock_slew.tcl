# CLOCK NET TRANSITIONS
# With propagated clocks the timer holds clock pins to the data limit, so the clock nets are held to
# the specification's 60 ps here. Every net from the clock port to the clock pins of registers and
# macros is walked. A buffer or clock gate whose net reads over the aim takes the next larger cell of
# its kind, and the pins that read over the aim get a buffer of their own near them: on A0 a leaf
# net into the crowded compare logic read 3.1 kohm for a 60 um box, and its far pins 78 ps behind a
# BUFx16f, whatever its driver or layers.
set clock_drive_sizes {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}

proc clock_nets {block} {
  set nets [dict create]
  set pending [list [[$block findBTerm core_clk] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  dict keys $nets
}

proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc repair_clock_slews {block aim} {
  global clock_drive_sizes
  set sized 0
  set rerouted {}
  foreach net [clock_nets $block] {
    set slew [net_worst_slew $net]
    if {$slew <= $aim} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set larger ""
    if {$driver ne "" && ![$driver isDoNotTouch] &&
        [regexp {^(BUF|ICG)(x[0-9a-z]+)_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> kind size vt]} {
      set ladder [dict get $clock_drive_sizes $kind]
      set index [lsearch -exact $ladder $kind$size]
      if {$index >= 0 && $index < [llength $ladder] - 1} {
        set larger [[ord::get_db] findMaster [lindex $ladder $index+1]_$vt]
      }
    }
    if {$larger ne "" && $larger ne "NULL"} {
      $driver swapMaster $larger
      incr sized
    }
    set far {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal] && [get_property [get_pins $name] slew_max] > $aim} {
        lappend far $name
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    # The link branch is built by hand for its pin budget, and a buffer in it would cost that budget.
    if {$driver eq "" || [llength $far] == 0 || [string match link_clock_* [$driver getName]]} {
      continue
    }
    lassign [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]] getAvgXY] found dx dy
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) * 0.7 + $dx * 0.3}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) * 0.7 + $dy * 0.3}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $far] \
      -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] -buffer_name clock_slew -net_name clock_slew_net
    lappend rerouted [format "%s %.1f (%d pins)" [$net getName] $slew [llength $far]]
  }
  puts "CLOCK $sized clock net drivers sized up, [llength $rerouted] nets split at their far pins, for transitions over $aim ps"
  foreach entry $rerouted {
    puts "CLOCK split: $entry"
  }
  return $sized
}
