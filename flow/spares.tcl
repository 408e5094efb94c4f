set input_db 3_1_global_place.odb
source [file join [file dirname [info script]] setup.tcl]

# SPARE CLUSTER
# One cluster serves a small metal-only change near it. The gates are LVT and of x1 drive or more,
# so that one of them drives 30 um of wire at SS within the B0 slew limit. The AOI22 makes a 2:1
# multiplexer in one gate. The flop is RVT like most of the block's registers, and x2 so that its
# output drives its scan neighbour and a patch. Every input is tied low by the cluster's tie cell.
set cluster_cells {
  tie   TIELOx1_ASAP7_75t_R
  nand2 NAND2x1p5_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  inv0  INVx2_ASAP7_75t_L
  inv1  INVx2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  buf   BUFx3_ASAP7_75t_L
  flop  SDFHx2_ASAP7_75t_R
}
set db [ord::get_db]
set cluster_width 0
dict for {role name} $cluster_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  dict set masters $role $master
  incr cluster_width [$master getWidth]
}

# GRID
# Clusters stand on a 20 um grid over the rows, and on a 12 um grid over the control logic. A
# register is then at most 20 um from a cluster by wire, 12 um where the control logic sits,
# before the fill-in below.
set pitch 20.0
set control_pitch 12.0
set reach 30.0
set fill_reach 24.0
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# OBSTACLES
# Macros with their 2 um halo, hard blockages and fixed cells (taps) are kept out. Soft blockages
# over the delay-line channels take a cluster only where the fill-in needs one. Obstacles are kept
# by row as spans of x.
set segments [dict create]
set row_base [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [expr {([$box yMin] - $row_base) / $row_height}] \
    [list [$box xMin] [$box xMax] [$row getOrient] [$box yMin] [$box yMax]]
}
set row_count [expr {[tcl::mathfunc::max {*}[dict keys $segments]] + 1}]

set halo [expr {round(2.0 * $dbu)}]
set areas {}
set hard [dict create]
set soft [dict create]
proc add_obstacle {kind x0 y0 x1 y1} {
  global row_base row_height row_count
  upvar #0 $kind spans
  set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
  set last [expr {min($row_count - 1, ($y1 - $row_base + $row_height - 1) / $row_height - 1)}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend spans $index [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set entry [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend areas $entry
    add_obstacle hard {*}$entry
  } elseif {[$inst getPlacementStatus] in {FIXED LOCKED FIRM}} {
    add_obstacle hard [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft]} {
    add_obstacle soft {*}$entry
  } else {
    lappend areas $entry
    add_obstacle hard {*}$entry
  }
}

proc inside {boxes x y} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      return 1
    }
  }
  return 0
}

proc crosses {kind index x0 x1} {
  upvar #0 $kind spans
  if {![dict exists $spans $index]} {
    return 0
  }
  foreach span [dict get $spans $index] {
    lassign $span sx0 sx1
    if {$x0 < $sx1 && $x1 > $sx0} {
      return 1
    }
  }
  return 0
}

# A free span for one cluster in the rows nearest a point: the span is searched 12 um to either
# side, in the nearest rows first, up to 20 rows up and down.
proc find_span {x y use_soft} {
  global segments row_base row_height site_width cluster_width dbu
  set center [expr {($y - $row_base) / $row_height}]
  set steps [expr {int(12.0 * $dbu / $site_width)}]
  set offsets 0
  for {set row 1} {$row <= 20} {incr row} {
    lappend offsets $row -$row
  }
  foreach offset $offsets {
    set index [expr {$center + $offset}]
    if {![dict exists $segments $index]} {
      continue
    }
    for {set step 0} {$step <= $steps} {incr step} {
      foreach sign {1 -1} {
        foreach segment [dict get $segments $index] {
          lassign $segment row_x0 row_x1 orient y0
          set x0 [expr {$row_x0 + (($x - $cluster_width / 2 - $row_x0) / $site_width + $sign * $step) * $site_width}]
          set x1 [expr {$x0 + $cluster_width}]
          if {$x0 < $row_x0 || $x1 > $row_x1 || [crosses hard $index $x0 $x1]} {
            continue
          }
          if {!$use_soft && [crosses soft $index $x0 $x1]} {
            continue
          }
          return [list $x0 $y0 $orient $index]
        }
      }
    }
  }
  return {}
}

# CONTROL LOGIC
# Header classification, the table's decision, the counters and the register port, each taken as
# the box of the middle 90% of its registers after global placement.
set control_groups {
  classification {u_front/u_extract/* u_front/u_options/*}
  decision       {u_table/u_lookup/* u_table/u_update/* u_table/u_admit/* u_table/u_filter/*}
  counters       {u_counters/*}
  registers      {u_regs/*}
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [string map {\\ ""} [$inst getName]] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set regions {}
dict for {group patterns} $control_groups {
  set xs {}
  set ys {}
  foreach flop $flops {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $flop 0]]} {
        lappend xs [lindex $flop 1]
        lappend ys [lindex $flop 2]
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no registers of $group"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {int(0.05 * [llength $xs])}]
  set high [expr {int(0.95 * [llength $xs])}]
  dict set regions $group [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  puts [format "SPARES region %-15s %4d registers, %.1f %.1f %.1f %.1f" $group [llength $xs] \
    {*}[lmap v [dict get $regions $group] { expr {double($v) / $dbu} }]]
}

# REVISION TIES
# The stepping code's tie cells stand in one row where the gates that read them were placed, each
# bit's high and low cell side by side, so that a metal-only stepping moves a bit's wire from one to
# the other over a fraction of a micron. They are held in place and kept from the repairs, and the
# spare clusters keep off their span.
set ties {}
foreach inst [$block getInsts] {
  if {[regexp {u_revision_bit([0-9]+)_(hi|lo)$} [$inst getName] -> bit level]} {
    lappend ties [list $bit [expr {$level eq "hi" ? 0 : 1}] $inst]
  }
}
if {[llength $ties]} {
  set ties [lsort -integer -index 0 [lsort -integer -index 1 $ties]]
  set xs {}
  set ys {}
  foreach tie $ties {
    set net [[[lindex $tie 2] findITerm [expr {[lindex $tie 1] ? "L" : "H"}]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: nothing reads the revision ties"
  }
  set row_width 0
  foreach tie $ties {
    incr row_width [[[lindex $tie 2] getMaster] getWidth]
  }
  set saved_width $cluster_width
  set cluster_width $row_width
  set span [find_span [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] 0]
  set cluster_width $saved_width
  if {$span eq ""} {
    error "spares: no room for the revision ties"
  }
  lassign $span x y orient index
  dict lappend hard $index [list $x [expr {$x + $row_width}]]
  puts [format "SPARES revision ties: %d cells at %.3f %.3f" [llength $ties] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach tie $ties {
    set inst [lindex $tie 2]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
  }
}

# PLACING THE CLUSTERS
set clusters {}
proc place_cluster {x y kind use_soft} {
  global clusters cluster_width hard
  set span [find_span $x $y $use_soft]
  if {$span eq ""} {
    return 0
  }
  lassign $span x0 y0 orient index
  dict lappend hard $index [list $x0 [expr {$x0 + $cluster_width}]]
  lappend clusters [list $x0 $y0 $orient $kind]
  return 1
}

# Routes crowd along the macros' edges and the die's pins, so the grids keep 4 um off them. Their
# rows lie on multiples of the pitch from the core's edge, which keeps them off the band above the
# delay-line macros, whose top edge lies 2.4 pitches up, where every beat of the delay line runs.
lassign $core_box cx0 cy0 cx1 cy1
set step [expr {round($pitch * $dbu)}]
set gap [expr {round(4.0 * $dbu)}]
set margins [lmap box $areas {
  lassign $box bx0 by0 bx1 by1
  list [expr {$bx0 - $gap}] [expr {$by0 - $gap}] [expr {$bx1 + $gap}] [expr {$by1 + $gap}]
}]
proc clear {x y} {
  global margins gap cx0 cy0 cx1 cy1
  expr {$x > $cx0 + $gap && $x < $cx1 - $gap && $y > $cy0 + $gap && $y < $cy1 - $gap && ![inside $margins $x $y]}
}
set skipped 0
for {set y [expr {$cy0 + $step}]} {$y < $cy1} {incr y $step} {
  for {set x [expr {$cx0 + $step / 2}]} {$x < $cx1} {incr x $step} {
    if {![clear $x $y]} {
      incr skipped
      continue
    }
    if {![place_cluster $x $y grid 0]} {
      incr skipped
    }
  }
}
puts "SPARES grid: [llength $clusters] clusters, $skipped points over macros or blockages"

# Over the control logic the clusters stand on a 12 um grid, and a point within 6 um of a cluster
# already placed is left out. A change there of a dozen gates then finds them within about 15 um.
set fine [expr {round($control_pitch * $dbu)}]
proc near_cluster {x y limit} {
  global clusters cluster_width row_height
  foreach cluster $clusters {
    lassign $cluster x0 y0
    if {abs($x - ($x0 + $cluster_width / 2)) + abs($y - ($y0 + $row_height / 2)) < $limit} {
      return 1
    }
  }
  return 0
}
set before [llength $clusters]
dict for {group box} $regions {
  lassign $box rx0 ry0 rx1 ry1
  for {set y [expr {$cy0 + $fine / 2}]} {$y < $cy1} {incr y $fine} {
    for {set x [expr {$cx0 + $fine / 2}]} {$x < $cx1} {incr x $fine} {
      if {$x < $rx0 || $x > $rx1 || $y < $ry0 || $y > $ry1 || ![clear $x $y] || [near_cluster $x $y [expr {$fine / 2}]]} {
        continue
      }
      place_cluster $x $y $group 0
    }
  }
}
puts "SPARES control logic: [expr {[llength $clusters] - $before}] clusters more"

# FILL-IN
# A register still farther than 24 um by wire from every cluster gets one next to it, soft
# blockages allowed. The 6 um left to the 30 um reach cover the legalizer's moves.
proc nearest {x y} {
  global clusters cluster_width row_height
  set best 1e18
  foreach cluster $clusters {
    lassign $cluster x0 y0
    set d [expr {abs($x - ($x0 + $cluster_width / 2)) + abs($y - ($y0 + $row_height / 2))}]
    if {$d < $best} {
      set best $d
    }
  }
  return $best
}
# Global placement leaves some registers over a macro, and the legalizer takes them to its nearest
# edge, where they are judged.
proc outside {x y} {
  global areas dbu cx0 cy0 cx1 cy1
  if {![inside $areas $x $y]} {
    return [list $x $y]
  }
  for {set step 1} {$step <= 80} {incr step} {
    set d [expr {$step * $dbu}]
    foreach {dx dy} [list $d 0 -$d 0 0 $d 0 -$d] {
      set mx [expr {$x + $dx}]
      set my [expr {$y + $dy}]
      if {$mx >= $cx0 && $mx <= $cx1 && $my >= $cy0 && $my <= $cy1 && ![inside $areas $mx $my]} {
        return [list $mx $my]
      }
    }
  }
  return [list $x $y]
}
set flops [lmap flop $flops { list [lindex $flop 0] {*}[outside [lindex $flop 1] [lindex $flop 2]] }]

set before [llength $clusters]
set limit [expr {$fill_reach * $dbu}]
foreach flop $flops {
  lassign $flop name x y
  if {[nearest $x $y] > $limit} {
    if {![place_cluster $x $y fill 1]} {
      error "spares: no room for a cluster near $name at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    }
  }
}
puts "SPARES fill-in: [expr {[llength $clusters] - $before}] clusters more"

# INSTANCES
# Gates and ties are kept from the repairs. The flops are kept later, once the placement stage has
# buffered their ports and scan enable.
set clock [[$block findBTerm core_clk] getNet]
set scan_en [$block findNet scan_en]
set index 0
set report [open $::env(FLOW_BUILD)/spares.txt w]
foreach cluster $clusters {
  lassign $cluster x y orient kind
  set prefix [format "spare_%03d" $index]
  set tie [odb::dbNet_create $block ${prefix}_low]
  dict for {role master} $masters {
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        continue
      }
      if {$role eq "tie"} {
        $iterm connect $tie
      } elseif {$role eq "flop" && $pin eq "CLK"} {
        $iterm connect $clock
      } elseif {$role eq "flop" && $pin eq "SE"} {
        $iterm connect $scan_en
      } elseif {$role eq "flop" && $pin in {SI QN}} {
        continue
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
  puts $report [format "%s %s %.3f %.3f" $prefix $kind [expr {double([lindex $cluster 0]) / $dbu}] \
    [expr {double([lindex $cluster 1]) / $dbu}]]
  incr index
}
close $report
global_connect

# FIGURES
set standard 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr standard
  }
}
set spares [expr {[llength $clusters] * [dict size $masters]}]
set worst 0
foreach flop $flops {
  lassign $flop name x y
  set worst [expr {max($worst, [nearest $x $y])}]
}
puts [format "SPARES %d clusters, %d cells, %.2f%% of %d standard cells" [llength $clusters] $spares \
  [expr {100.0 * $spares / $standard}] $standard]
puts [format "SPARES farthest register %.1f um from a cluster by wire" [expr {$worst / $dbu}]]
if {$worst > $reach * $dbu} {
  error "spares: a register is farther than $reach um from every cluster"
}

write_db $::env(FLOW_BUILD)/3_2_spares.odb
