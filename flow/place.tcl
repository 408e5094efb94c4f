set input_db 3_3_scan_stitch.odb
source [file join [file dirname [info script]] setup.tcl]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs

# SCAN ENABLE TREE
# The scan enable reaches every scan flop and clock gate, some 24,700 pins over the whole core.
# Design-rule repair alone strings it into about 2,500 buffers in 27 levels. Clusters cut at the
# median of their longer side make a tree of about 1,180 buffers in four levels: 24 pins on each leaf
# buffer, and 8 on each buffer above, whose wires are long.
proc split_clusters {entries limit} {
  set parts [list $entries]
  set clusters {}
  while {[llength $parts]} {
    set parts [lassign $parts part]
    set count [llength $part]
    if {$count <= $limit} {
      lappend clusters $part
      continue
    }
    set xs [lmap entry $part { lindex $entry 0 }]
    set ys [lmap entry $part { lindex $entry 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $part]
    set cut [expr {(int(ceil(double($count) / $limit)) / 2) * $limit}]
    lappend parts [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
  }
  return $clusters
}

proc scan_enable_tree {root_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
    }
  }
  set level 0
  set limit 24
  while {[llength $loads] > $limit} {
    incr level
    set master [[ord::get_db] findMaster [expr {$level == 1 ? "BUFx4_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]]
    set index 0
    set drivers {}
    foreach cluster [split_clusters $loads $limit] {
      set x [expr {[tcl::mathop::+ {*}[lmap entry $cluster { lindex $entry 0 }]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $cluster { lindex $entry 1 }]] / [llength $cluster]}]
      set name scan_enable_${level}_$index
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm Y] connect $net
      foreach entry $cluster {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm A] connect $root_net
      lappend drivers [list $x $y [$inst findITerm A]]
      incr index
    }
    puts "PLACE scan enable level $level: $index buffers"
    set loads $drivers
    set limit 8
  }
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        set scan_enable_net [$output getNet]
      }
    }
  }
}
scan_enable_tree $scan_enable_net

# SPARE FLOPS
# Kept from here on, once their ports and scan enable are buffered, since the repairs would size them
# for their scan outputs. The tree builder stops at a kept sink, so the clock tree stage frees them
# while it builds.
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# SCAN FLOP DRIVE
# Design-rule repair buffers a weak flop's output rather than sizing the flop. A flop whose output
# breaks the slew limit is sized up first, one step a round, which takes fewer cells than buffers.
proc size_up_flops {round} {
  estimate_parasitics -placement
  set file $::reports/place_flop_slew_$round.rpt
  report_check_types -max_slew -violators > $file
  set drivers {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)/(\w+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+} $line -> name pin]} {
      continue
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [$iterm getInst] 1
      }
    }
  }
  close $channel
  set sized 0
  foreach inst [dict keys $drivers] {
    if {[$inst isDoNotTouch]} {
      continue
    }
    if {[regexp {^SDFHx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
      $inst swapMaster [[ord::get_db] findMaster SDFHx[expr {$size + 1}]_ASAP7_75t_$vt]
      incr sized
    }
  }
  puts "PLACE round $round: [dict size $drivers] drivers of slew misses, $sized scan flops sized up"
}
for {set round 1} {$round <= 3} {incr round} {
  size_up_flops $round
}

repair_design

# LEGAL PLACEMENT
# Legalizing moves cells by up to a few microns, so the design rules are repaired once more.
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# The scan enable is untimed in the functional mode, yet setup repair rebuilt its tree into more than
# 20 levels, and back to some 2,500 buffers. Once design-rule repair has made it meet the limits,
# its buffers and nets are kept as they are until the repair on the routes.
puts "PLACE scan enable tree kept: [keep_scan_enable_tree 1] buffers"

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
check_setup -verbose > $reports/place_check_setup.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

write_db $::env(FLOW_BUILD)/3_4_place.odb
write_def $::env(FLOW_BUILD)/3_4_place.def
write_verilog $::env(FLOW_BUILD)/3_4_place.v
