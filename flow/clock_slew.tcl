# CLOCK NET TRANSITIONS
# With propagated clocks the timer holds clock pins to the data limit, so the clock nets are held to
# the specification's 60 ps here. Every net from the clock port to the clock pins of registers and
# macros is walked, and a buffer or clock gate whose net reads over the aim takes the next larger
# cell of its kind.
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
  set left {}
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
    if {$larger eq "" || $larger eq "NULL"} {
      lappend left [format "%s %.1f" [$net getName] $slew]
      continue
    }
    $driver swapMaster $larger
    incr sized
  }
  puts "CLOCK $sized clock net drivers sized up for transitions over $aim ps"
  foreach entry $left {
    puts "CLOCK no larger driver for $entry ps"
  }
  return $sized
}
