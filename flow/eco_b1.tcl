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

# Each changed point's cone of gates has a middle of its own, among the register that it drives and
# the cells that drive the cone's inputs. With one middle for the whole patch, the gates of B1's
# malformed flag sat 34 um from that register and from its latest input, which both lie in the
# east, and their wires there and back cost the path 36 ps.
proc input_place {name} {
  global patch
  set input [dict get $patch inputs $name]
  if {![dict exists $input driver]} {
    return ""
  }
  set driver [dict get $input driver]
  centre [find_inst [string range $driver 0 [expr {[string last / $driver] - 1}]]]
}
set cone_points [dict create]
foreach {pin net} [dict get $patch drives] {
  set owner [string range $pin 0 [expr {[string last / $pin] - 1}]]
  dict lappend cone_points $pin {}
  if {![regexp {^r\d+$} $owner]} {
    dict lappend cone_points $pin [centre [find_inst $owner]]
  }
}
foreach gate [dict get $patch gates] {
  if {![dict exists $gate for]} {
    continue
  }
  foreach {pin source} [dict get $gate pins] {
    if {[dict exists $patch inputs $source]} {
      set place [input_place $source]
      if {$place ne ""} {
        dict lappend cone_points [dict get $gate for] $place
      }
    }
  }
}
set cone_centres [dict create]
dict for {pin places} $cone_points {
  set places [lsearch -all -inline -not -exact $places {}]
  if {[llength $places] == 0} {
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap p $places { lindex $p 0 }]] / [llength $places]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap p $places { lindex $p 1 }]] / [llength $places]}]
  dict set cone_centres $pin [list $cx $cy]
  puts [format "ECO cone of %s centred at %.1f %.1f" $pin [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}
proc cone_centre {pin} {
  global cone_centres tx ty
  if {$pin ne "" && [dict exists $cone_centres $pin]} {
    return [dict get $cone_centres $pin]
  }
  list $tx $ty
}

set registers [dict create]
foreach register [dict get $patch new_registers] {
  lassign [cone_centre [dict get $register name]/D] rx ry
  dict set registers [dict get $register name] [take_spare SDFH $rx $ry]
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
# Each gate aims halfway between its cone's middle and the cells that drive its inputs, so that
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
  lassign [cone_centre [expr {[dict exists $gate for] ? [dict get $gate for] : ""}]] gx gy
  set ax $gx
  set ay $gy
  if {[llength $places] > 0} {
    set ax [expr {($gx + [tcl::mathop::+ {*}[lmap p $places { lindex $p 0 }]] / [llength $places]) / 2}]
    set ay [expr {($gy + [tcl::mathop::+ {*}[lmap p $places { lindex $p 1 }]] / [llength $places]) / 2}]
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
# Only the touched nets lose their wires. Cells, fill and the supply stay as they are, and so do
# the other nets' wires: the router would move them to make way, so the touched nets are routed in
# a scratch copy of the design in which every other routed net is a special net, whose wires the
# router cannot move (flow/eco_b1_hold.py writes it from a DEF of this design). Their routes are
# then written into this design with the database's wire encoder.
proc encode_routes {file} {
  global block
  set tech [[ord::get_db] getTech]
  source $file
  dict for {name paths} $eco_routes {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_b1: the scratch route has net $name, which the design lacks"
    }
    if {[$net getWire] ne "NULL"} {
      error "eco_b1: net $name has wires already"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
      set layer [$tech findLayer [lindex $path 0]]
      if {$layer eq "NULL"} {
        error "eco_b1: net $name has wire on an unknown layer [lindex $path 0]"
      }
      $encoder newPath $layer ROUTED
      foreach item [lrange $path 1 end] {
        switch [lindex $item 0] {
          pt {
            $encoder addPoint {*}[lrange $item 1 end]
          }
          via {
            set via [$tech findVia [lindex $item 1]]
            if {$via ne "NULL"} {
              $encoder addTechVia $via
            } else {
              set via [$block findVia [lindex $item 1]]
              if {$via eq "NULL"} {
                error "eco_b1: net $name uses an unknown via [lindex $item 1]"
              }
              $encoder addVia $via
            }
          }
          rect {
            $encoder addRect {*}[lrange $item 1 end]
          }
        }
      }
    }
    $encoder end
  }
  dict size $eco_routes
}

proc route_nets {nets tag} {
  global reports b1_build
  set dir $b1_build/hold
  file mkdir $dir
  set names [open $dir/$tag.nets w]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $names [$net getName]
  }
  close $names
  write_def $dir/${tag}_open.def
  exec python3 flow/eco_b1_hold.py scratch --def $dir/${tag}_open.def --tech $::env(TECH_LEF) \
    --touched $dir/$tag.nets --out $dir/${tag}_scratch.def >@ stdout 2>@ stderr
  file delete $dir/${tag}_open.def
  set ::env(ECO_SCRATCH_DEF) $dir/${tag}_scratch.def
  set ::env(ECO_ROUTED_DEF) $dir/${tag}_routed.def
  set ::env(ECO_SCRATCH_REPORTS) $reports
  set ::env(ECO_TAG) $tag
  if {[catch {exec {*}$::env(LAYOUT_TOOL) flow/eco_b1_route.tcl > $dir/${tag}_route.log 2>@1} message]} {
    error "eco_b1: the scratch route of $tag failed ($message); see $dir/${tag}_route.log"
  }
  set report [open $reports/eco_b1_drc_$tag.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "ROUTE $tag: $violations violations left by the router, [llength $nets] nets routed, all others held"
  if {$violations > 0} {
    error "eco_b1: the router left $violations violations"
  }
  exec python3 flow/eco_b1_hold.py routes --def $dir/${tag}_routed.def --touched $dir/$tag.nets \
    --out $dir/${tag}_routes.tcl >@ stdout 2>@ stderr
  file delete $dir/${tag}_scratch.def $dir/${tag}_routed.def
  puts "ROUTE $tag: wires of [encode_routes $dir/${tag}_routes.tcl] nets written into the design"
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
# A net without patch loads, such as a clock net, which the timer holds to the data limit, is left.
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

# A pin's setup slack at the slow corner, in ps, from the database's names.
proc pin_slack {iterm} {
  set name [string map {[ \\[ ] \\]} [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  set slack [get_property [get_pins $name] slack_max]
  expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}
}

# The free spare buffer, or the free pair of inverters, that loads a driver least: the nearest, with
# the inverter's larger input (1.15 fF against 0.61 fF for the buffer at SS) counted as 4 um of wire
# at about 0.13 fF/um. The pair's first inverter is the free one nearest the driver and its second
# the free one nearest the first, in the same cluster or another: with pairs of one cluster only,
# the weak register output coarse_q[104] of release 1.3's B1 took a pair 19.7 um away, where free
# single inverters of two clusters lay 12 and 14 um away. The pair's second INVx2 has two thirds of
# the BUFx3's drive, and behind one the five loads of coarse_q[120] read 104 ps, so a net of more
# than three loads takes a buffer.
proc nearest_isolator {dx dy loads} {
  global free dbu
  set best ""
  set best_cost 1e18
  set roles [expr {$loads > 3 ? {buf} : {buf inv0 inv1}}]
  dict for {prefix members} $free {
    foreach role $roles {
      if {![dict exists $members $role]} {
        continue
      }
      lassign [centre [dict get $members $role]] x y
      set cost [expr {abs($x - $dx) + abs($y - $dy) + ($role eq "buf" ? 0 : 4 * $dbu)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $prefix $role]
      }
    }
  }
  if {$best eq ""} {
    error "eco_b1: no free spare buffer or inverter"
  }
  list $best_cost {*}$best
}

proc nearest_inverter {dx dy} {
  global free
  set best ""
  set best_distance 1e18
  dict for {prefix members} $free {
    foreach role {inv0 inv1} {
      if {[dict exists $members $role]} {
        lassign [centre [dict get $members $role]] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $prefix $role]
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco_b1: no second free spare inverter"
  }
  return $best
}

proc take_isolator {dx dy loads} {
  lassign [nearest_isolator $dx $dy $loads] cost prefix role
  if {$role eq "buf"} {
    return [list [take_spare_of $prefix buf BUF $dx $dy]]
  }
  set first [take_spare_of $prefix $role INV $dx $dy]
  lassign [centre $first] fx fy
  lassign [nearest_inverter $fx $fy] prefix role
  list $first [take_spare_of $prefix $role INV $fx $fy]
}

# A given spare, freed for rewiring as take_spare frees the nearest one.
proc take_spare_of {prefix role function dx dy} {
  global free dbu
  set inst [dict get $free $prefix $role]
  dict unset free $prefix $role
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  lassign [centre $inst] x y
  puts [format "ECO %s on %s, %.1f um from its aim" $function [$inst getName] [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]]
  return $inst
}

# Round 1 moves a net's patch loads behind the free spare buffer nearest the middle between its
# driver and those loads. Where the net stays over the limit, its driver is too weak for any branch
# at all. Round 2 then moves all the net's loads, those of B0 too, behind the free buffer or
# inverter pair nearest the driver, so that the driver sees only that one input, if that spare lies
# nearer the driver than the span of the net's pins (else the driver would drive more wire than
# before) and every load of B0 has 50 ps of setup slack at SS for the isolator's delay. Where no
# such spare lies near, a scan input among the net's loads of B0 moves behind the net's patch
# buffer. A third round put the same nets behind farther spares, which made them worse; taking the
# complement from an inverter of B0 beside the driver left that inverter's net at 120 ps.
set index 0
set rounds 2
set slack_for_isolator 50.0
for {set round 1} {$round <= $rounds} {incr round} {
  set repaired {}
  foreach net [slow_nets $reports/eco_b1_slew_$round.rpt] {
    set driver [$net getFirstOutput]
    set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set patch_loads [lmap iterm $sinks {
      if {[lsearch -exact $used [$iterm getInst]] >= 0} { set iterm } else continue
    }]
    if {[llength $patch_loads] == 0 || $driver eq "NULL"} {
      puts "ECO slew round $round: [$net getName] is over the limit and has no patch load"
      continue
    }
    lassign [centre [$driver getInst]] dx dy
    if {$round == 1} {
      set loads $patch_loads
      # The buffer aims halfway between the driver and its patch loads, so that neither drives
      # the whole way: a buffer beside the driver left B1's loads of net192753 40 um away.
      set lx [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [centre [$iterm getInst]] 0 }]] / [llength $loads]}]
      set ly [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [centre [$iterm getInst]] 1 }]] / [llength $loads]}]
      set chain [list [take_spare BUF [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]]
    } else {
      set xs [lmap iterm [$net getITerms] { lindex [centre [$iterm getInst]] 0 }]
      set ys [lmap iterm [$net getITerms] { lindex [centre [$iterm getInst]] 1 }]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set reach [lindex [nearest_isolator $dx $dy [llength $sinks]] 0]
      if {$reach < $span} {
        set short {}
        foreach iterm $sinks {
          if {[lsearch -exact $used [$iterm getInst]] < 0 && [pin_slack $iterm] < $slack_for_isolator} {
            lappend short [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          }
        }
        if {[llength $short] > 0} {
          puts "ECO slew round $round: [$net getName] stays over the limit; its loads $short lack the slack for an isolator"
          continue
        }
        set loads $sinks
        set chain [take_isolator $dx $dy [llength $sinks]]
      } else {
        # A scan input has no functional path: it moves behind the buffer that round 1 put ahead of
        # the patch loads, and the shift path takes that buffer's delay.
        set branch ""
        foreach iterm $patch_loads {
          if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set branch [[[$iterm getInst] findITerm Y] getNet]
          }
        }
        set scan_loads [lmap iterm $sinks {
          if {[lsearch -exact $used [$iterm getInst]] < 0 && [[$iterm getMTerm] getName] eq "SI"} { set iterm } else continue
        }]
        if {$branch eq "" || [llength $scan_loads] == 0} {
          puts [format "ECO slew round %d: %s stays over the limit; the nearest isolator lies %.1f um from its driver, beyond the net's span of %.1f um, and %s" \
            $round [$net getName] [expr {double($reach) / $dbu}] [expr {double($span) / $dbu}] \
            [expr {$branch eq "" ? "it has no patch buffer" : "it has no scan input"}]]
          continue
        }
        foreach iterm $scan_loads {
          set owner [$iterm getInst]
          set kept [$owner isDoNotTouch]
          $owner setDoNotTouch 0
          $iterm disconnect
          $iterm connect $branch
          $owner setDoNotTouch $kept
        }
        lappend repaired $net $branch
        puts "ECO slew round $round: [llength $scan_loads] scan input of [$net getName] behind its patch buffer, on [$branch getName]"
        continue
      }
    }
    # The chain's first input goes on the net, each output on the next input, the last on the branch.
    set input $net
    foreach cell $chain {
      lappend used $cell
      lappend repaired [[$cell findITerm A] getNet]
      [$cell findITerm A] disconnect
      [$cell findITerm A] connect $input
      set output [odb::dbNet_create $block eco_b1_buf_$index]
      incr index
      [$cell findITerm Y] connect $output
      lappend repaired $output
      set input $output
    }
    foreach iterm $loads {
      set owner [$iterm getInst]
      set kept [$owner isDoNotTouch]
      $owner setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $owner setDoNotTouch $kept
    }
    foreach cell $chain {
      $cell setDoNotTouch 1
    }
    lappend repaired $net
    puts "ECO slew round $round: [llength $loads] [expr {$round == 1 ? {patch loads} : {loads}}] of [$net getName] behind [join [lmap cell $chain { $cell getName }] { and }]"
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
# The wires written back from the scratch routes are checked against the rules in this design,
# with every wire of B0 beside them.
detailed_route -check_only -output_drc $reports/eco_b1_drc_final.rpt -verbose 0
set report [open $reports/eco_b1_drc_final.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "ROUTE final: $violations violations in the design"
if {$violations > 0} {
  error "eco_b1: the design has $violations routing violations"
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
