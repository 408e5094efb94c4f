read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc result {ok name detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failed
  }
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# OUTLINE AND UTILIZATION
# Utilization at the start counts the synthesized cells, with scan flops, and the macros.
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [[$inst getBBox] dx]] * [microns [[$inst getBBox] dy]]}]
  }
}
set start_cells [[odb::dbDoubleProperty_find $block start_cell_area] getValue]
set utilization [expr {100 * ($start_cells + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($utilization - 52) <= 1}] utilization [format "%.1f%% at the start (52 +- 1)" $utilization]
result [expr {abs($aspect - 1.5) <= 0.05}] aspect [format "%.3f west to east over south to north (1.5 +- 0.05)" $aspect]

# MACROS
set halo [expr {2 * $dbu}]
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  result [expr {$orient in {R0 MY MX R180}}] orientation "$name $orient"
  set margin [$inst getHalo]
  result [expr {$margin ne "NULL" && [$margin xMin] >= $halo && [$margin yMin] >= $halo && [$margin xMax] >= $halo && [$margin yMax] >= $halo}] halo $name
  result [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] inside_core $name

  # Side of the macro that its signal pins lie on, from their mean position.
  set sum 0.0
  set count 0
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "SIGNAL"} {
      continue
    }
    foreach geometry [$pin getGeometries] {
      set shape [lindex $geometry 1]
      set sum [expr {$sum + ([$shape xMin] + [$shape xMax]) / 2.0}]
      incr count
    }
  }
  set side [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side]
}

# No two macros overlap, and each one's pins face a partner whose pins face back across a channel
# of at least 10 um net of halos.
set channel [expr {10 * $dbu + 2 * $halo}]
foreach first $boxes {
  lassign $first name left bottom right top side
  set partner ""
  set distance 1e12
  foreach second $boxes {
    lassign $second other other_left other_bottom other_right other_top other_side
    if {$other eq $name} {
      continue
    }
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      result 0 overlap "$name and $other"
    }
    if {$bottom >= $other_top || $other_bottom >= $top} {
      continue
    }
    set gap [expr {$side eq "east" ? $other_left - $right : $left - $other_right}]
    if {$gap >= 0 && $gap < $distance} {
      set distance $gap
      set partner $second
    }
  }
  set faces [expr {$partner ne "" && [lindex $partner 5] ne $side && $distance >= $channel}]
  result $faces pin_channel "$name pins $side[expr {$partner eq "" ? ", open" : [format ", %.1f um to [lindex $partner 0]" [microns $distance]]}]"
}

# KEEP-OUTS
# No standard cell lies within a macro's halo.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $boxes {
    lassign $macro name left bottom right top
    if {[$box xMax] > $left - $halo && [$box xMin] < $right + $halo && [$box yMax] > $bottom - $halo && [$box yMin] < $top + $halo} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] keep_out "$intruders cells within 2 um of a macro"

# PINS BY SIDE
# The link pins stand over the gap between the two middle table ways, and the clock pin under the
# gap between the two delay-line pairs.
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach row {table delay} {
  set gap_left($row) -1e12
  set gap_right($row) 1e12
}
set delay_left 1e12
foreach macro $macros {
  set row [expr {[[$macro getMaster] getName] eq "fakeram7_64x256" ? "delay" : "table"}]
  set box [$macro getBBox]
  if {[$box xMax] <= $middle} {
    set gap_left($row) [expr {max($gap_left($row), [$box xMax])}]
  }
  if {[$box xMin] >= $middle} {
    set gap_right($row) [expr {min($gap_right($row), [$box xMin])}]
  }
  if {$row eq "delay"} {
    set delay_left [expr {min($delay_left, [$box xMin])}]
  }
}
set rules {
  {hdr_in_*  west  {}}
  {hdr_out_* east  {}}
  {flm_*     north link}
  {core_clk  south clock}
  {axi_*     south registers}
  {*_rst_n   south control}
  {cfg_clken south control}
  {scan_*    south control}
}
set misplaced {}
set pins 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend misplaced "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set rule ""
  foreach candidate $rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  lassign $rule pattern side stretch
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      incr pins
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
      set inside 1
      switch $stretch {
        link      { set inside [expr {$x >= $gap_left(table) && $x <= $gap_right(table)}] }
        clock     { set inside [expr {$x >= $gap_left(delay) && $x <= $gap_right(delay)}] }
        registers { set inside [expr {$x <= $delay_left}] }
        control   { set inside [expr {$x >= $delay_left}] }
      }
      if {$rule eq "" || $found ne $side || !$inside || $layer ni {M4 M5 M6 M7}} {
        lappend misplaced "$name $found $layer"
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides "$pins signal pins, [llength $misplaced] off their edge, stretch or layers M4 to M7 [lrange $misplaced 0 4]"

# ROUTING LAYERS
set lowest [[[$block getTech] findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
result [expr {[$block getMaxRoutingLayer] <= 7}] routing_layers "signals on $lowest to $highest (M7 at most)"

# SCAN CHAINS
# Each chain is followed from its scan input, through buffers and inverters, from QN to the next SI.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [$port getName]
      }
    }
    foreach pin [$net getITerms] {
      set master [[[$pin getInst] getMaster] getName]
      set terminal [[$pin getMTerm] getName]
      if {[string match SDFH* $master] && $terminal eq "SI"} {
        lappend found [$pin getInst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $terminal eq "A"} {
        lappend nets [[[$pin getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set lengths {}
set stitched 0
set broken {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $flops} {
    set loads [scan_loads $net]
    set next [lsearch -inline -glob -not $loads scan_out*]
    if {[llength $loads] == 1 && $next eq ""} {
      set end [lindex $loads 0]
      break
    }
    if {$next eq "" || [llength [lsearch -all -glob -not $loads scan_out*]] != 1} {
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend broken "chain $index ends at [expr {$end eq "" ? "no scan output" : $end}] after $length flops"
  }
  lappend lengths $length
  incr stitched $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result [expr {[llength $lengths] == 16}] chain_count "[llength $lengths] chains"
result [expr {[llength $broken] == 0}] chain_ends "[llength $broken] broken [lrange $broken 0 2]"
result [expr {$stitched == $flops}] chain_cover "$stitched of $flops scan flops stitched"
result [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] chain_balance "lengths $shortest to $longest (within 10%)"

if {$failed} {
  puts "CHECK FAILED: $failed findings"
  exit 1
}
puts "CHECK PASSED"
