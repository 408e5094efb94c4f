set input_db 6_final.odb
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# B1 BUILD
# The B0 build is only read. The ECO writes its database, netlist, parasitics and reports to the
# B1 folder.
set b1_build $::env(B1_BUILD)
set reports $b1_build/reports
file mkdir $reports

# PATCH
# The logic that B1 changes, found against the new RTL's netlist and mapped onto the spare cells'
# functions, as a Tcl dict written from the patch finder's JSON.
set channel [open $::env(B1_PATCH)]
set patch [read $channel]
close $channel

# Names in the netlist keep their hierarchy in the name, which the database escapes.
proc db_name {name} {
  string map {/ \\/ [ \\[ ] \\]} [string map {\\ ""} $name]
}
proc find_inst {name} {
  global block
  foreach candidate [list $name [db_name $name] [string map {/ \\/} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco_b1: no instance $name"
}
proc find_net {name} {
  global block
  foreach candidate [list $name [db_name $name] [string map {/ \\/} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco_b1: no net $name"
}

# CELLS BEFORE
# The ECO stops if any cell of B0 changed. The sign-off's frozen check judges cells and wires.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# FREE SPARES
# A spare is free while each of its data inputs is on its cluster's tie net.
set roles {INV {inv0 inv1} BUF buf NAND2 nand2 NOR2 nor2 AOI21 aoi21 OAI21 oai21 AOI22 aoi22 XOR2 xor2 SDFH flop}
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_\d+)_(\w+)$} $name -> prefix role] || $role eq "tie"} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && !($role eq "flop" && $pin in {CLK SE SI}) &&
        ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${prefix}_low")} {
      set unused 0
    }
  }
  if {$unused} {
    dict set free $prefix $role $inst
  }
}
puts "ECO [dict size $free] clusters with free spares"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SPARE CHOICE
# The patch is built around the middle of the cells that it reads and drives. Each new register and
# each gate takes the nearest free spare of its function, so the gates fill the nearest clusters.
set points {}
foreach {pin net} [dict get $patch drives] {
  set slash [string last / $pin]
  set owner [string range $pin 0 [expr {$slash - 1}]]
  if {![regexp {^r\d+$} $owner]} {
    lappend points [centre [find_inst $owner]]
  }
}
foreach {name input} [dict get $patch inputs] {
  if {[dict exists $input driver]} {
    set driver [dict get $input driver]
    lappend points [centre [find_inst [string range $driver 0 [expr {[string last / $driver] - 1}]]]]
  }
}
set tx [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}]
set ty [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]
puts [format "ECO patch centre %.1f %.1f" [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}]]

proc take_spare {function tx ty} {
  global free roles dbu
  set best ""
  set best_distance 1e18
  dict for {prefix members} $free {
    foreach role [dict get $roles $function] {
      if {[dict exists $members $role]} {
        set inst [dict get $members $role]
        lassign [centre $inst] x y
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $prefix $role $inst]
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco_b1: no free spare for $function"
  }
  lassign $best prefix role inst
  dict unset free $prefix $role
  # Spares and their tie nets are kept from the repairs, and are freed here only to be rewired.
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  puts [format "ECO %s on %s, %.1f um from its aim" $function [$inst getName] [expr {$best_distance / $dbu}]]
  return $inst
}

set registers [dict create]
foreach register [dict get $patch new_registers] {
  dict set registers [dict get $register name] [take_spare SDFH $tx $ty]
  puts "ECO [dict get $register name] stands for [dict get $register reference]"
}

proc pin_iterm {pin} {
  global registers
  set slash [string last / $pin]
  set owner [string range $pin 0 [expr {$slash - 1}]]
  set inst [expr {[dict exists $registers $owner] ? [dict get $registers $owner] : [find_inst $owner]}]
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco_b1: no pin $pin"
  }
  return $iterm
}

# RECONNECTION
# Patch inputs are nets of B0. Nets inside the patch are new.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
set nets [dict create]
foreach {name input} [dict get $patch inputs] {
  if {[dict exists $input register]} {
    set net [[pin_iterm [dict get $input register]/[dict get $input pin]] getNet]
    if {$net eq "NULL"} {
      error "eco_b1: [dict get $input register] has no output net"
    }
    dict set nets $name $net
  } else {
    dict set nets $name [find_net [dict get $input net]]
  }
}
foreach gate [dict get $patch gates] {
  set output [dict get $gate output]
  if {![dict exists $nets $output]} {
    dict set nets $output [odb::dbNet_create $block eco_b1_$output]
  }
}
# Each gate aims halfway between the patch's middle and the cells that drive its inputs, so that
# a chain of gates follows its signal from cluster to cluster.
proc net_place {net} {
  global tx ty
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list $tx $ty]
  }
  centre [$driver getInst]
}
set used [dict values $registers]
foreach gate [dict get $patch gates] {
  set places {}
  foreach {pin source} [dict get $gate pins] {
    if {[dict exists $nets $source] && [[dict get $nets $source] getFirstOutput] ne "NULL"} {
      lappend places [net_place [dict get $nets $source]]
    }
  }
  set ax $tx
  set ay $ty
  if {[llength $places] > 0} {
    set ax [expr {($tx + [tcl::mathop::+ {*}[lmap p $places { lindex $p 0 }]] / [llength $places]) / 2}]
    set ay [expr {($ty + [tcl::mathop::+ {*}[lmap p $places { lindex $p 1 }]] / [llength $places]) / 2}]
  }
  set inst [take_spare [dict get $gate function] $ax $ay]
  lappend used $inst
  foreach {pin source} [dict get $gate pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![dict exists $nets $source]} {
      error "eco_b1: [$inst getName] has no pin $pin or $source is not a patch net"
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $source]
    touch [dict get $nets $source]
  }
  set iterm [$inst findITerm Y]
  $iterm connect [dict get $nets [dict get $gate output]]
  touch [dict get $nets [dict get $gate output]]
  puts "ECO [dict get $gate name] [dict get $gate function] on [$inst getName] ([[$inst getMaster] getName])"
}
foreach {pin source} [dict get $patch drives] {
  set iterm [pin_iterm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $source]
  puts "ECO [[$iterm getInst] getName]/[[$iterm getMTerm] getName] driven by [[dict get $nets $source] getName]"
}
puts "ECO [llength $used] spare cells in use, [dict size $touched] nets touched"
set changed [open $b1_build/changed_registers.txt w]
foreach {pin source} [dict get $patch drives] {
  puts $changed [string map {\\ {}} [[[pin_iterm $pin] getInst] getName]]
}
close $changed
foreach inst $used {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ROUTING
# Only the touched nets lose their wires. Cells, fill and the supply stay as they are.
proc route_nets {nets tag} {
  global reports
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_b1_congestion_$tag.rpt
  detailed_route -output_drc $reports/eco_b1_drc_$tag.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set report [open $reports/eco_b1_drc_$tag.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "ROUTE $tag: $violations violations left by the router"
  if {$violations > 0} {
    error "eco_b1: the router left $violations violations"
  }
}
route_nets [dict values $touched] patch

proc extract_and_time {} {
  global b1_build
  set spef $b1_build/6_final.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints
}
extract_and_time

# SLEW REPAIR FROM SPARE BUFFERS
# A net that the patch loads or drives may now break the slew limit. Its patch loads then move
# behind the free spare buffer nearest the net's driver, which leaves the net one short branch.
# Clock pins, whose limit is lower, are not the patch's.
proc slow_nets {file} {
  global block
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set slow [dict create]
  foreach {-> pin limit slew} [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $text] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$limit < 90 || $inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && (![dict exists $slow [$net getName]] || [lindex [dict get $slow [$net getName]] 0] < $slew)} {
      dict set slow [$net getName] [list $slew $net]
    }
  }
  # The worst net takes the nearest buffer.
  lmap entry [lsort -real -decreasing -index 0 [dict values $slow]] { lindex $entry 1 }
}

# One round only: a second one put the same nets behind a farther buffer, which made them worse.
set index 0
set rounds 1
for {set round 1} {$round <= $rounds} {incr round} {
  set repaired {}
  foreach net [slow_nets $reports/eco_b1_slew_$round.rpt] {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $used [$iterm getInst]] >= 0} { set iterm } else continue
    }]
    set driver [$net getFirstOutput]
    if {[llength $loads] == 0 || $driver eq "NULL"} {
      puts "ECO slew round $round: [$net getName] is over the limit and has no patch load"
      continue
    }
    lassign [centre [$driver getInst]] dx dy
    set buffer [take_spare BUF $dx $dy]
    lappend used $buffer
    set branch [odb::dbNet_create $block eco_b1_buf_$index]
    incr index
    lappend repaired [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $loads {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $branch
      [$iterm getInst] setDoNotTouch 1
    }
    $buffer setDoNotTouch 1
    lappend repaired $net $branch
    puts "ECO slew round $round: [llength $loads] patch loads of [$net getName] behind [$buffer getName]"
  }
  foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  if {[llength $repaired] == 0} {
    break
  }
  foreach net $repaired {
    touch $net
  }
  route_nets [lsort -unique $repaired] slew_$round
  extract_and_time
}
puts "ECO [llength $used] spare cells in use, [dict size $touched] nets touched"
puts "ECO nets routed again: [join [lsort [dict keys $touched]] { }]"

# WHAT CHANGED
set changed 0
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco_b1: the number of cells changed"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
puts "ECO cells added, moved or resized $changed"
if {$changed > 0} {
  error "eco_b1: $changed cells changed"
}

# TIMING OF B1
foreach corner {slow fast} {
  puts [format "ECO hold %s: worst %.2f ps" $corner [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap end \
    [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 1] { $end slack }]]]]
}
puts [format "ECO setup: worst %.2f ps, %d endpoints under 0" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::endpoint_violation_count max]]
set paths [open $reports/eco_b1_patch_paths.rpt w]
close $paths
foreach {pin source} [dict get $patch drives] {
  set iterm [pin_iterm $pin]
  set name [string map {[ \\[ ] \\]} [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  report_checks -to [get_pins $name] -path_delay min_max -format full_clock_expanded -fields {slew cap} \
    >> $reports/eco_b1_patch_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_b1_drv.rpt
check_antennas -report_file $reports/eco_b1_antenna.rpt

write_db $b1_build/6_final.odb
write_def $b1_build/6_final.def
write_verilog $b1_build/6_final.v
