set input_db 3_2_spares.odb
source [file join [file dirname [info script]] setup.tcl]

# NETLIST WALKS
# The flops whose D pins a net reaches, looking ahead through buffers and inverters.
proc reached_flops {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops $inst 1
  }
}
set total [dict size $flops]

# The link's output registers take a clock branch of their own for pin timing. They go last in a
# chain, where only a scan output follows them. They are found by the ports' fan-in, since each
# output passes the gate that holds it low in shift.
# The tree stage moves each of them under its pin, so they are chained in the order of their pins.
set placed {}
foreach port [get_ports flm_tx_*] {
  set pin_x [lindex [[$block findBTerm [get_full_name $port]] getFirstPinLocation] 1]
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    set flop [$block findInst [get_full_name $cell]]
    if {$flop ne "NULL" && [dict exists $flops $flop]} {
      lappend placed [list $pin_x $flop]
      dict unset flops $flop
    }
  }
}
if {[llength $placed] == 0} {
  error "no flop drives the flm_tx_ ports"
}
set link_flops [lmap entry [lsort -integer -index 0 $placed] { lindex $entry 1 }]
puts "SCAN [llength $link_flops] link registers close the chain of the middle strip"

# Each reset synchronizer stays in one piece, in stage order, so that its first stage feeds only
# its second one and never ends a chain.
set units {}
foreach reset {core_rst_n cfg_rst_n} {
  set stages {}
  set next [reached_flops [[$block findBTerm $reset] getNet]]
  while {[llength $next] == 1 && [dict exists $flops [lindex $next 0]]} {
    set stage [lindex $next 0]
    lappend stages $stage
    dict unset flops $stage
    set next [reached_flops [[$stage findITerm QN] getNet]]
  }
  lappend units [list {*}[location [lindex $stages 0]] $stages]
}
# The flops behind one clock gate form a unit, so that a chain steps from flop to flop on one gated
# clock net, where the shift path has no skew to cover, and changes clock only between units. Their
# order within the unit follows the rows.
set groups {}
foreach flop [dict keys $flops] {
  set clock [[$flop findITerm CLK] getNet]
  set gated 0
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {$gated} {
    dict lappend groups [$clock getName] $flop
  } else {
    lappend units [list {*}[location $flop] [list $flop]]
  }
}
dict for {clock members} $groups {
  set placed [lmap flop $members { list {*}[location $flop] $flop }]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $placed { lindex $entry 0 }]] / [llength $placed]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $placed { lindex $entry 1 }]] / [llength $placed]}]
  set ordered [lmap entry [lsort -real -index 1 [lsort -real -index 0 $placed]] { lindex $entry 2 }]
  lappend units [list $x $y $ordered]
}
puts "SCAN [dict size $groups] clock-gate units"

# CHAINS BY LOCATION
# The die is cut into as many strips, west to east, as there are chains. A chain runs north
# through the western half of its strip and back south through the eastern half, so both of its
# ends lie near the scan ports on the south edge. The link registers close the chain of the
# middle strip, under the link pins.
set chains [llength [get_ports scan_in*]]
set length [expr {int(ceil(double($total) / $chains))}]
set link_chain [expr {$chains / 2}]

set units [lsort -real -index 0 $units]
set order {}
set chain 0
set strip {}
set count 0
set room [expr {$length - ($chain == $link_chain ? [llength $link_flops] : 0)}]
foreach unit $units {
  lappend strip $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= $room && $chain < $chains - 1} {
    lappend order $strip
    set strip {}
    set count 0
    incr chain
    set room [expr {$length - ($chain == $link_chain ? [llength $link_flops] : 0)}]
  }
}
lappend order $strip

# STITCHING
# Strips pair with scan ports from west to east.
set scan_in_ports {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    lappend scan_in_ports [list [lindex [$port getFirstPinLocation] 1] $index]
  }
}
set scan_in_ports [lsort -real -index 0 $scan_in_ports]
set report [open $::env(FLOW_BUILD)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lindex $order $chain]
  set xs [lsort -real [lmap unit $strip { lindex $unit 0 }]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set north {}
  set south {}
  foreach unit $strip {
    if {[lindex $unit 0] < $split} {
      lappend north $unit
    } else {
      lappend south $unit
    }
  }
  set members {}
  foreach unit [concat [lsort -real -index 1 $north] [lsort -real -decreasing -index 1 $south]] {
    lappend members {*}[lindex $unit 2]
  }
  # A spare flop is kept at its size, so it never ends a chain, where it would drive the scan output.
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [string match spare_* [[lindex $members $last] getName]]} {
    incr last -1
  }
  set members [concat [lrange $members 0 $last-1] [lrange $members $last+1 end] [list [lindex $members $last]]]
  if {$chain == $link_chain} {
    lappend members {*}$link_flops
  }

  set index [lindex $scan_in_ports $chain 1]
  set scan_in [$block findBTerm scan_in\[$index\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$index\]]
    $scan_in connect $net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $net
    }
  }

  # The scan output was tied low until now.
  set scan_out [$block findBTerm scan_out\[$index\]]
  set tie [$scan_out getNet]
  if {$tie ne "NULL"} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    $scan_out disconnect
    odb::dbNet_destroy $tie
  }
  $scan_out connect $net
  puts $report "chain $index length [llength $members] [join [lmap flop $members { $flop getName }]]"
  puts "SCAN chain $index: [llength $members] flops"
}
close $report

write_db $::env(FLOW_BUILD)/3_3_scan_stitch.odb
