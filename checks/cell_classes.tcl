source [file join [file dirname [info script]] read_layout.tcl]
if {[catch {read_layout} block]} {
  puts "cell_classes unknown: $block"
  exit 2
}

# CLASSES
# Cells are counted by what put them in. Synthesis names its cells with numbers, the repairs and the
# tree builder with words, and registers keep their RTL names.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc class {inst} {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  set repeater [regexp {^(BUF|INV|HB)} $master]
  if {[regexp {^TAPCELL} $master]} {
    return taps
  }
  if {[string match spare_* $name]} {
    return spares
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    return registers
  }
  if {[regexp {^ICG} $master]} {
    return clock_gates
  }
  if {$repeater && ([regexp {^(clkbuf|clkload|link_clock|sram_clock|clock_across)} $name] || [drives_clock $inst])} {
    return clock_tree
  }
  if {[regexp {(^|/)hold\d+$} $name] || [string match HB* $master]} {
    return hold_buffers
  }
  if {$repeater && [regexp {^(input|output)\d+$} $name]} {
    return port_buffers
  }
  if {$repeater && ![regexp {^_\d+_$} [file tail $name]]} {
    return repair_buffers
  }
  if {[regexp {^TIE} $master]} {
    return ties
  }
  return logic
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  dict incr counts [class $inst]
  incr total
}

foreach class {logic registers clock_gates clock_tree repair_buffers hold_buffers port_buffers ties spares taps macros} {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  puts [format "cells %-15s %7d" $class $count]
}
puts [format "cells %-15s %7d (standard cells, fillers aside)" total $total]
