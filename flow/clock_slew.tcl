# CLOCK NET TRANSITIONS
# With propagated clocks the timer holds clock pins to the data limit, so the clock nets are held to
# the specification's 60 ps here. Every net from the clock port to the clock pins of registers and
# macros is walked. A buffer or clock gate whose net reads over the aim takes the next larger cell of
# its kind, and the pins that still read over the aim get a buffer of their own near them: on A0 a
# leaf net into the crowded compare logic read 3.1 kohm for a 60 um box, and its far pins 78 ps
# behind a BUFx16f, whatever its driver or layers.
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

set clock_slew_count 0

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
        lappend far $iterm
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    # The link branch is built by hand for its pin budget, and a buffer in it would cost that budget.
    if {$driver eq "" || [llength $far] == 0 || [string match link_clock_* [$driver getName]]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # A buffer takes its sibling's input, so that its pins keep their arrival, where a tree buffer
    # drives that input. Under a clock gate, whose output is weaker (141 ps at SS with one more
    # buffer on it), it goes in series, halfway along the wire (at the pins, its input read 64 ps).
    set master [$driver getMaster]
    set input ""
    if {[string match BUF* [$master getName]]} {
      set input [[$driver findITerm A] getNet]
      set parent ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set parent [[$iterm getInst] getMaster]
        }
      }
      if {$parent eq "" || ![string match BUF* [$parent getName]]} {
        set input ""
      }
    }
    if {$input eq ""} {
      set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
      set input $net
      lassign [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]] getAvgXY] found dx dy
      set x [expr {($x + $dx) / 2.0}]
      set y [expr {($y + $dy) / 2.0}]
    } elseif {[$input getWire] ne "NULL"} {
      odb::dbWire_destroy [$input getWire]
    }
    set name clock_slew_[incr ::clock_slew_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_output]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    lappend rerouted [format "%s %.1f (%d pins)" [$net getName] $slew [llength $far]]
  }
  puts "CLOCK $sized clock net drivers sized up, [llength $rerouted] nets split at their far pins, for transitions over $aim ps"
  foreach entry $rerouted {
    puts "CLOCK split: $entry"
  }
  return [expr {$sized + [llength $rerouted]}]
}
