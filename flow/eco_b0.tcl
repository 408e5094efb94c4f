set input_db 6_final.odb
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# B0 BUILD
# The A0 build is only read. Reports, parasitics and views of the ECO go to the B0 folder.
set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports

# CELLS OF THE ECO
# New and resized cells take no SLVT, so the ECO can only lower the SLVT share of A0.
set_dont_use *_ASAP7_75t_SL

# STANDARD CELLS
# Macros, taps and fillers are left out of every count.
proc standard_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_states {block} {
  set states [dict create]
  foreach inst [standard_cells $block] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# New cells are put down to the step that made them.
proc mark_new {class} {
  global block a0_cells origin
  foreach inst [standard_cells $block] {
    set name [$inst getName]
    if {![dict exists $a0_cells $name] && ![dict exists $origin $name]} {
      dict set origin $name $class
    }
  }
}

# B0 MISSES
# Hold is judged at each corner and slew over both. With propagated clocks the timer holds clock
# pins to the data limit too, so the clock nets' pins are also counted against the specification's
# 60 ps. They are found by walking from the clock port through every cell up to the clock pins of
# registers and macros.
proc clock_pins {} {
  global block
  set pins {}
  set seen [dict create]
  set pending [list [[$block findBTerm core_clk] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
  return $pins
}

proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set report [open $file]
  set text [read $report]
  close $report
  regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text
}

proc report_b0 {stage} {
  global reports
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/eco_${stage}_hold.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/eco_${stage}_setup.rpt
  report_timing_histogram -hold -bin_size 5 > $reports/eco_${stage}_hold_histogram.rpt
  foreach corner {slow fast} {
    set worst [lmap end [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 1] { $end slack }]
    set ends [sta::find_timing_paths -path_delay min -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    puts [format "ECO %s hold %s: worst %.2f ps, %d endpoints under 0" $stage $corner \
      [sta::time_sta_ui [tcl::mathfunc::min {*}$worst]] [llength $ends]]
  }
  set data [expr {[llength [slew_violators $reports/eco_${stage}_drv.rpt]] / 3}]
  set clock 0
  set worst 0.0
  foreach name [clock_pins] {
    set slew [get_property [get_pins $name] slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60} {
      incr clock
    }
  }
  puts [format "ECO %s slew: %d pins over their limits, %d clock-net pins over 60 ps (worst %.1f ps)" $stage $data $clock $worst]
  puts "ECO $stage load: [sta::max_capacitance_violation_count] pins over the capacitance limit, [sta::max_fanout_violation_count] over the fanout limit"
  puts [format "ECO %s setup: worst %.2f ps, %d endpoints under 0" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max]]
}

# LEGALIZATION AND ROUTING
# Every cell is locked while the repairs run, so that they move none of them. Cells that the round
# changed are then freed for legalization, and all get their status of A0 back after it. The wires
# of every net at a new, resized or moved cell, and of the nets that the round names, are taken off
# and routed again. The routes are then extracted for the timer.
proc lock_cells {} {
  global block
  foreach inst [standard_cells $block] {
    $inst setPlacementStatus LOCKED
  }
}

# Violations of a router report, and the signal nets that they name
proc router_violations {file} {
  global block
  set report [open $file]
  set text [read $report]
  close $report
  set nets [dict create]
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
  list [regexp -all -line {^violation type:} $text] [dict values $nets]
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc route_round {round start extra} {
  global block reports a0_status unforced
  set now [cell_states $block]
  set changed {}
  foreach inst [standard_cells $block] {
    set name [$inst getName]
    if {![dict exists $start $name] || [dict get $now $name] ne [dict get $start $name]} {
      $inst setPlacementStatus PLACED
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [standard_cells $block] {
    set name [$inst getName]
    $inst setPlacementStatus [expr {[dict exists $a0_status $name] ? [dict get $a0_status $name] : "PLACED"}]
  }
  check_placement -verbose

  set nets [dict create]
  foreach net $extra {
    dict set nets [$net getName] $net
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  destroy_wires [dict values $nets]
  puts "ECO round $round: [llength $changed] cells changed, [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
  detailed_route -output_drc $reports/eco_drc_$round.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

  # A round whose forced layers leave router violations is taken back. Its nets get the full
  # layer range again and are routed once more, with the nets that share a violation with them,
  # and no later round forces them.
  lassign [router_violations $reports/eco_drc_$round.rpt] violations crowded
  if {$violations > 0 && [llength $extra] > 0} {
    puts "ECO round $round: $violations router violations, forced layers of [llength $extra] nets taken back"
    set names [lmap net $extra { $net getName }]
    tool_step net_layers $names M2-M7
    foreach name $names {
      dict set unforced $name 1
    }
    global_route -start_incremental
    destroy_wires [concat $extra $crowded]
    global_route -end_incremental -congestion_report_file $reports/eco_congestion_${round}_back.rpt
    detailed_route -output_drc $reports/eco_drc_${round}_back.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    lassign [router_violations $reports/eco_drc_${round}_back.rpt] violations
  }
  puts "ECO round $round: $violations router violations"
  if {$violations > 0} {
    error "ECO round $round left $violations router violations"
  }

  set spef $::env(ECO_BUILD)/eco_round_$round.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  return $spef
}

# Pin names hold brackets, which a pattern would take for a set of characters.
proc pin_pattern {name} {
  string map {[ \\[ ] \\]} $name
}

# Nets of the data pins over the slew limit less a margin. The margin is kept because the
# sign-off's extraction read the slews of long nets 5 to 9% above the router's own.
proc slow_nets {file margin} {
  global block
  report_check_types -max_slew -max_count 100000 > $file
  set report [open $file]
  set text [read $report]
  close $report
  set nets [dict create]
  foreach {-> pin limit slew} [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((?:VIOLATED|MET)\)} $text] {
    if {$limit < 90 || $slew <= $limit * (1 - $margin / 100.0)} {
      continue
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      dict set nets [$net getName] $net
    }
  }
  dict values $nets
}

# A0 CELLS
# Fillers go now and come back after routing. Each standard cell of A0 is recorded with its
# master and place, and their number is the base of the share of touched cells.
remove_fillers
set a0_cells [cell_states $block]
set a0_count [dict size $a0_cells]
set a0_status [dict create]
foreach inst [standard_cells $block] {
  dict set a0_status [$inst getName] [$inst getPlacementStatus]
}
set origin [dict create]

# PARASITICS OF THE A0 ROUTES
set spef $eco_build/a0_routes.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_constraints
report_b0 before

# DELAY-LINE MACROS
# The M7 straps at a 10.8 um pitch leave few tracks over the delay-line macros. Nets forced onto
# M5 to M7 next to them left shorts on M6 and end-of-line faults at the macros' pin edges and in
# the channel along the south edge, which the router did not clear. Nets with a macro pin, and
# nets whose pins come within 5 um of a delay-line macro, therefore keep the full layer range.
set delay_line {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_back/u_delay/* [string map {\\ {}} [$inst getName]]]} {
    set box [$inst getBBox]
    lappend delay_line [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc sta_pin {iterm} {
  get_pins [pin_pattern [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return {}
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc near_delay_line {net} {
  global delay_line dbu
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  set span [pin_span $net]
  if {$span eq ""} {
    return 0
  }
  lassign $span x0 y0 x1 y1
  set keep_off [expr {5 * $dbu}]
  foreach macro $delay_line {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 < $mx1 + $keep_off && $x1 > $mx0 - $keep_off && $y0 < $my1 + $keep_off && $y1 > $my0 - $keep_off} {
      return 1
    }
  }
  return 0
}

# A net with pins on both sides of a delay-line macro goes round its north end on the A0 routes,
# 100 to 180 um of wire for a span of about 40 um. Its driver stands at the pin edge already, so
# such a net near the slew limit gets one buffer above the middle of the macro, which halves the
# detour. repair_design does not see these detours and leaves the nets as they are. The buffer
# adds about 12 ps to the paths from the delay line to the egress registers, so a net that still
# meets the limit keeps its route where its setup slack is under 25 ps.
proc across_delay_line {net} {
  global delay_line
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return {}
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set slew 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  if {$slew <= 90 && [get_property [sta_pin $driver] slack_max] < 25} {
    return {}
  }
  set span [pin_span $net]
  if {$span eq ""} {
    return {}
  }
  lassign $span x0 y0 x1 y1
  foreach macro $delay_line {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 <= $mx0 && $x1 >= $mx1 && $y0 < $my1 && $y1 > $my0} {
      return $macro
    }
  }
  return {}
}

# ROUNDS OF SLEW AND HOLD REPAIR
# A data net near the slew limit on the A0 routes runs around the crowded band south of the delay
# line from a driver of the largest size, and buffering it cost up to 190 ps of setup on the paths
# from the delay line to the egress registers. Such nets away from the delay line are routed again
# on M5 to M7 instead, which changes no cell. Nets that this pushes near the limit get the same in
# the next round. repair_design takes what is still near the limit in the last round, or as soon
# as no net is left to force.
set hold_margin 5
set slew_margin 8
set rounds 3
set unforced [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set start [cell_states $block]
  set nets [slow_nets $reports/eco_round_${round}_slew.rpt $slew_margin]
  if {$round > 1 && [llength $nets] == 0} {
    break
  }
  set forced [lmap net $nets { if {[dict exists $unforced [$net getName]] || [near_delay_line $net]} continue; set net }]
  set last [expr {$round == $rounds || [llength $forced] == 0}]
  global_route -start_incremental
  lock_cells

  # The margin covers the difference between the wire estimate of rerouted nets and their
  # extraction. Endpoints that the repair leaves get one delay cell each in front of their pin.
  if {$round == 1} {
    repair_timing -hold -hold_margin $hold_margin {*}[tool_step eco_hold_options]
    set left [dict create]
    foreach end [sta::find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      dict set left [get_full_name [[$end vertex] pin]] 1
    }
    foreach pin [dict keys $left] {
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins [pin_pattern $pin]] -buffer_name hold_eco -net_name hold_eco_net
    }
    puts "ECO round 1: [dict size $left] hold endpoints buffered by hand"
    mark_new hold_buffer
  }

  puts "ECO round $round: [llength $nets] nets within $slew_margin% of the slew limit or over it"
  set across 0
  foreach net $nets {
    set macro [across_delay_line $net]
    if {$macro ne ""} {
      # 3 um above the macro clears its 2 um halo
      lassign $macro mx0 my0 mx1 my1
      set x [expr {($mx0 + $mx1) / 2.0 / $dbu}]
      set y [expr {$my1 / $dbu + 3.0}]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [pin_pattern [string map {\\ {}} [$net getName]]]] \
        -location [list $x $y] -buffer_name macro_hop -net_name macro_hop_net
      incr across
    }
  }
  puts "ECO round $round: $across nets across the delay line buffered above it"
  mark_new slew_buffer
  if {$last} {
    set forced {}
    repair_design -slew_margin $slew_margin
    mark_new slew_buffer

    # Setup by the wire estimates of the new nets
    if {[sta::worst_slack_cmd max] < 0} {
      repair_timing -setup
      mark_new setup_buffer
    }
  } else {
    puts "ECO round $round: [llength $forced] of them forced onto M5 to M7"
    tool_step net_layers [lmap net $forced { $net getName }] M5-M7
  }
  set spef [route_round $round $start $forced]
  report_b0 round_$round
  if {$last} {
    break
  }
}

# CHANGES BY CLASS
set changes [open $reports/eco_changes.tsv w]
set classes [dict create slew_buffer 0 setup_buffer 0 hold_buffer 0 resized 0 moved 0]
dict for {name state} [cell_states $block] {
  if {[dict exists $a0_cells $name]} {
    set before [lindex [dict get $a0_cells $name] 0]
    if {$state eq [dict get $a0_cells $name]} {
      continue
    }
    set class [expr {[lindex $state 0] ne $before ? "resized" : "moved"}]
  } else {
    set before -
    set class [dict get $origin $name]
  }
  dict incr classes $class
  puts $changes "$name\t$class\t$before\t[lindex $state 0]"
}
close $changes
set removed [llength [lmap name [dict keys $a0_cells] { if {[$block findInst $name] ne "NULL"} continue; set name }]]
set touched [tcl::mathop::+ {*}[dict values $classes]]
dict for {class count} $classes {
  puts "ECO $class $count"
}
puts "ECO removed $removed"
puts [format "ECO touched %d of %d A0 standard cells (%.2f%%)" $touched $a0_count [expr {100.0 * $touched / $a0_count}]]

# ROUTING CHECK
drt::check_drc -output_file $reports/eco_drc.rpt
set report [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "ROUTE $violations violations left by the router"

# FILL
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

# VIEWS
# The parasitics of the last round are those of the final routes, since fill adds no wire.
write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
write_verilog -remove_cells [get_lib_cells FILLER*] $eco_build/6_final.v
file copy -force $spef $eco_build/6_final.spef
report_b0 after
report_design_area
