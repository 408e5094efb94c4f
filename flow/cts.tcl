set input_db 3_5_place_repair.odb
source [file join [file dirname [info script]] setup.tcl]

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A buffer placed by hand, driving a net of its own. The net's name differs from the buffer's, since
# parasitics files can't tell a net's node from an instance's pin of the same name.
proc add_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked far from the registers. Their
# clock inputs come off here and go back onto the register tree once it stands: the clock gate of an
# SRAM that has one, which moves beside the macro's clock pin, or else the macro's pin itself. The
# arrival is judged at the macro's pin.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set source [driver [$pin getNet]]
    if {$source ne "" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
      set gate [$source getInst]
      lassign [location $pin] x y
      set side [expr {[$inst getOrient] in {MY R180} ? 1.0 : -1.0}]
      $gate setLocation [expr {round(($x + 4 * $side) * $dbu)}] [expr {round($y * $dbu)}]
      # The macro's clock pin is a heavy load (25 fF), which even the largest gate drives with an edge
      # of 60 ps at SS. A buffer beside the pin drives it instead, for about the same delay.
      set net [add_buffer sram_clock_drive_[llength $srams] BUFx12f_ASAP7_75t_SL [expr {$x + 2 * $side}] $y [$pin getNet]]
      $pin disconnect
      $pin connect $net
      set input [$gate findITerm CLK]
    } else {
      set input $pin
    }
    $input disconnect
    lappend srams [list $pin $input]
  }
}

# LINK OUTPUT REGISTERS
# The flm_tx_ outputs are timed from the clock pin, so the registers that drive them take a short
# branch of their own from the root. They move under their pins, with the cells between them and
# the pins, and the clock gates that serve only them go onto the branch with them, in SLVT.
set core [$block getCoreArea]
set top [expr {double([$core yMax]) / $dbu - 1.0}]

# Placement put buffers and inverter pairs between these registers and their port buffers. Each
# costs more of the pin budget than the load that it takes off, so they are bypassed and removed.
proc bypass_repeaters {sink} {
  set net [$sink getNet]
  set chain {}
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || $loads != 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  set inverters [llength [lsearch -all [lmap inst $chain { [$inst getMaster] getName }] INV*]]
  if {[llength $chain] == 0 || $inverters % 2 != 0} {
    return 0
  }
  $sink disconnect
  $sink connect $net
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [llength $chain]
}

# A gate's input whose repeaters back to the register also serve other loads is moved onto the
# register's own output net, where the polarity allows it. Repeaters left without a load go.
proc bypass_to_register {sink} {
  set net [$sink getNet]
  set chain {}
  while {1} {
    set source [driver $net]
    if {$source eq "" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      break
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  set inverters [llength [lsearch -all [lmap inst $chain { [$inst getMaster] getName }] INV*]]
  if {[llength $chain] == 0 || $inverters % 2 != 0} {
    return 0
  }
  set load [$sink getInst]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  $sink disconnect
  $sink connect $net
  $load setDoNotTouch $kept
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    if {[llength [lsearch -all -inline [lmap iterm [$output getITerms] { $iterm isInputSignal }] 1]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  return 1
}

# Synthesis maps the shift gate of most bits to a NOR2 of the register's inverted output and the scan
# enable, and of a few to an AND2 behind an inverter of each. Such an AND2 becomes that NOR2, which
# saves an inverter and the slower gate (about 20 ps at SS).
proc gate_as_nor {gate} {
  if {![regexp {^AND2x\d+_ASAP7_75t_\w+$} [[$gate getMaster] getName]]} {
    return 0
  }
  set data ""
  set enable ""
  foreach pin {A B} {
    set iterm [$gate findITerm $pin]
    set source [driver [$iterm getNet]]
    if {$source eq "" || ![string match INV* [[[$source getInst] getMaster] getName]]} {
      return 0
    }
    set before [[[$source getInst] findITerm A] getNet]
    set origin [driver $before]
    if {$origin ne "" && [string match SDF* [[[$origin getInst] getMaster] getName]]} {
      set data [list $iterm $before [$source getInst]]
    } else {
      set enable [list $iterm $before]
    }
  }
  if {$data eq "" || $enable eq ""} {
    return 0
  }
  set kept [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $gate swapMaster [[ord::get_db] findMaster $::link_gate_nor_cell]
  # The scan enable's tree is kept from the repairs, so its net is released for the change alone.
  foreach pair [list $data $enable] {
    lassign $pair iterm net
    set old [$iterm getNet]
    set old_kept [$old isDoNotTouch]
    set net_kept [$net isDoNotTouch]
    $old setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $old setDoNotTouch $old_kept
    $net setDoNotTouch $net_kept
  }
  $gate setDoNotTouch $kept
  set inverter [lindex $data 2]
  set output [[$inverter findITerm Y] getNet]
  if {[llength [lsearch -all -inline [lmap iterm [$output getITerms] { $iterm isInputSignal }] 1]] == 0} {
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $output
  }
  return 1
}

set removed 0
foreach port [get_ports flm_tx_*] {
  set port_buffer [[driver [[$block findBTerm [get_full_name $port]] getNet]] getInst]
  incr removed [bypass_repeaters [$port_buffer findITerm A]]
  set gate [driver [[$port_buffer findITerm A] getNet]]
  if {$gate ne "" && ![string match SDF* [[[$gate getInst] getMaster] getName]]} {
    foreach iterm [[$gate getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        incr removed [bypass_repeaters $iterm]
      }
    }
  }
}
puts "CTS $removed repeaters removed from the link outputs"

set link_registers {}
set link_kept {}
foreach port [get_ports flm_tx_*] {
  lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] found pin_x pin_y
  set x [expr {double($pin_x) / $dbu}]
  set registers {}
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    set register [$block findInst [get_full_name $cell]]
    if {$register ne "NULL"} {
      lappend registers $register
    }
  }

  # The cells between the registers and the pin: in the port's fan-in and in the registers' fan-out,
  # which leaves out the scan_en tree that also reaches the port. A register that feeds itself back
  # is not one of them.
  set ahead {}
  foreach register $registers {
    foreach cell [get_fanout -from [sta_pin [$register findITerm QN]] -only_cells -flat] {
      dict set ahead [get_full_name $cell] 1
    }
  }
  foreach register $registers {
    dict unset ahead [string map {\\ ""} [$register getName]]
  }
  # They are sized for the pin here and kept so: the port buffer drives the pin's load, a NOR2 shift
  # gate takes the settings' cell, and another gate between the buffer and the register gets the
  # next size up.
  foreach cell [get_fanin -to $port -only_cells -flat] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [dict exists $ahead [get_full_name $cell]] && [lsearch -exact $link_kept $inst] < 0} {
      set master [[$inst getMaster] getName]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($top * $dbu)}]
      if {[string match BUF* $master]} {
        set master $link_port_buffer_cell
      } elseif {[string match NOR2x* $master]} {
        set master $link_gate_nor_cell
      } elseif {[regexp {^(NAND2|INV)x1_} $master -> kind]} {
        set master ${kind}x2_ASAP7_75t_SL
      } else {
        regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_SL master
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
      lappend link_kept $inst
    }
  }

  foreach register $registers {
    if {[dict exists $link_registers $register]} {
      continue
    }
    $register setLocation [expr {round($x * $dbu)}] [expr {round($top * $dbu)}]
    dict set link_registers $register 1
    # The strongest scan flop of the kit, in SLVT: its clock to output is the largest term of the
    # budget that the register itself decides.
    regsub {^SDFHx\d_ASAP7_75t_\w+$} [[$register getMaster] getName] SDFHx4_ASAP7_75t_SL master
    $register swapMaster [[ord::get_db] findMaster $master]
    lappend link_kept $register
  }
}

# The nets from a link register to its pin may carry other loads beside the cells of that path:
# the register's own enable multiplexer and the scan chain, whose next register is often another
# link register (its scan input counts as such a load too). Repairs for those loads then put
# repeaters into the pin's path, and a net that is kept can't take hold buffers for them. Where the
# setting asks for it, those loads move behind a buffer of their own and the path's nets are kept
# as they stand.
if {$link_split_loads} {
  set path_nets {}
  foreach inst $link_kept {
    foreach pin {QN Y} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend path_nets [$iterm getNet]
      }
    }
  }
  set split 0
  foreach net $path_nets {
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([lsearch -exact $link_kept [$iterm getInst]] < 0 ||
                                     [[$iterm getMTerm] getName] eq "SI")} {
        lappend others $iterm
      }
    }
    if {[llength $others]} {
      set name link_output_split_$split
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] $name]
      $inst setLocation {*}[[[driver $net] getInst] getLocation]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set output [odb::dbNet_create $block ${name}_output]
      [$inst findITerm Y] connect $output
      foreach iterm $others {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $output
        $load setDoNotTouch $kept
      }
      incr split
    }
  }

  # Repeaters that are left with the path's one load are bypassed as above. Where buffers or an
  # inverter pair between the register and its gate also serve the split loads, the gate takes the
  # register's output directly, and they serve those loads alone.
  set names [lmap inst $link_kept { $inst getName }]
  set removed 0
  set direct 0
  set remapped 0
  foreach port [get_ports flm_tx_*] {
    set port_buffer [[driver [[$block findBTerm [get_full_name $port]] getNet]] getInst]
    set gate [driver [[$port_buffer findITerm A] getNet]]
    if {$gate ne "" && ![string match SDF* [[[$gate getInst] getMaster] getName]]} {
      foreach iterm [[$gate getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          incr removed [bypass_repeaters $iterm]
          incr direct [bypass_to_register $iterm]
        }
      }
      incr remapped [gate_as_nor [$gate getInst]]
    }
  }
  puts "CTS $direct link gates connected to their register past shared repeaters, $remapped remapped to NOR2"
  set link_kept {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend link_kept $inst
    }
  }
  set kept_nets 0
  foreach inst $link_kept {
    foreach pin {QN Y} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
        incr kept_nets
      }
    }
  }
  puts "CTS $split link output path nets split from their other loads, $removed repeaters then bypassed, $kept_nets nets kept"
}

set link_sinks {}
set gates {}
foreach register [dict keys $link_registers] {
  set pin [$register findITerm CLK]
  set source [driver [$pin getNet]]
  if {$source ne "" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
    foreach load [[$pin getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $link_registers [$load getInst]]} {
        error "clock gate [[$source getInst] getName] of link register [$register getName] also serves [[$load getInst] getName]"
      }
    }
    set gate [$source getInst]
    dict lappend gates $gate [$register getLocation]
    set pin [$gate findITerm CLK]
  }
  dict set link_sinks $pin 1
}
dict for {gate places} $gates {
  set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
  $gate setLocation [expr {round($x)}] [expr {round($top * $dbu)}]
  $gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
}

# CLOCK GATES
# Synthesis maps every clock gate to the smallest one, which the tree builder then has to buffer on
# its way to eight registers. A gate one size up in SLVT drives them itself, and the legal placement
# below makes room for it.
set gates_sized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
    incr gates_sized
  }
}
puts "CTS $gates_sized clock gates sized up"

set link_sinks [dict keys $link_sinks]
foreach pin $link_sinks {
  $pin disconnect
}
detailed_placement
puts "CTS [dict size $link_registers] link registers on [llength $link_sinks] branch sinks, [llength $srams] SRAM clock pins off the tree"

# REGISTER TREE
# SLVT buffers keep the insertion delay near the plan's. The tool's own options bound the skew, to
# keep the port registers near the mean arrival that the port budgets count from. Leaf clusters stay
# within 40 um, so that none reaches across a macro, where its wire would go round.
# The leaves aim at 4/5 of the clock path's limit. Routes in the delay line's channels go round its
# macros and came out up to 15 ps slower than estimated, so the tree aims at 36 ps, not 48.
estimate_parasitics -placement
set_max_transition -clock_path 45 [all_clocks]
set_cts_config -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_max_diameter 40
# The tree builder stops at a kept sink, so the spare flops are freed for it alone.
set spare_flops [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_*_flop]
set spare_flops [lmap name $spare_flops { $block findInst $name }]
foreach inst $spare_flops {
  $inst setDoNotTouch 0
}
clock_tree_synthesis {*}[tool_step tree_options]
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
set root_net [[$block findBTerm core_clk] getNet]

# LINK BRANCH
# From a buffer at the clock pin straight north through evenly spaced repeaters (one, halfway, for
# A0) to a hub among the sinks, then one leaf level of buffers, each over a group of the branch's
# sinks in the west-to-east order.
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set pin_x [expr {double($pin_x) / $dbu}]
set pin_y [expr {double($pin_y) / $dbu}]
set placed {}
foreach pin $link_sinks {
  lappend placed [list {*}[location $pin] $pin]
}
set placed [lsort -real -index 0 $placed]
set sinks_y [expr {[tcl::mathop::+ {*}[lmap entry $placed { lindex $entry 1 }]] / [llength $placed]}]

set trunk [add_buffer link_clock_root BUFx24_ASAP7_75t_SL $pin_x [expr {$pin_y + 2}] $root_net]
set branch_nets [list $trunk]
for {set repeater 1} {$repeater <= $link_repeaters} {incr repeater} {
  set name [expr {$link_repeaters == 1 ? "link_clock_repeater" : "link_clock_repeater_$repeater"}]
  set y [expr {$pin_y + ($sinks_y - $pin_y) * $repeater / ($link_repeaters + 1)}]
  set trunk [add_buffer $name BUFx24_ASAP7_75t_SL $pin_x $y $trunk]
  lappend branch_nets $trunk
}
# With a hub among the sinks, the long trunk wire ends on one input rather than on every leaf, and
# the hub drives the leaves over short wires. Without one, the trunk feeds a few large leaves
# directly, which saves a buffer level of the pin budget.
if {$link_hub} {
  set sinks_x [expr {[tcl::mathop::+ {*}[lmap entry $placed { lindex $entry 0 }]] / [llength $placed]}]
  set trunk [add_buffer link_clock_hub BUFx24_ASAP7_75t_SL $sinks_x [expr {$sinks_y - 4}] $trunk]
}
set groups [expr {int(ceil(double([llength $placed]) / $link_group_size))}]
set group_size [expr {int(ceil(double([llength $placed]) / $groups))}]
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $placed [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 0 }]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 1 }]] / [llength $members]}]
  set leaf [add_buffer link_clock_leaf_$group $link_leaf_cell $x $y $trunk]
  foreach entry $members {
    [lindex $entry 2] connect $leaf
  }
}

# The two trunk nets run straight north on M7, the least resistive vertical layer that signals use,
# with M6 for the short runs across to the leaves.
tool_step net_layers [lmap net $branch_nets { $net getName }] M6-M7

# A wider trunk, where the settings ask for one, cuts the resistance of its 220 um run. The width is
# one of those that the layers' width table allows, and the spacing doubles with it.
if {$link_trunk_width > 0} {
  create_ndr -name link_trunk -width [list M6 $link_trunk_width M7 $link_trunk_width] -spacing {M6 0.064 M7 0.064}
  foreach net $branch_nets {
    assign_ndr -ndr link_trunk -net [$net getName]
  }
}

# The repairs leave the link registers and the cells ahead of their pins as sized here.
foreach inst $link_kept {
  $inst setDoNotTouch 1
}

# SRAM CLOCKS
# Each SRAM's clock gate or buffer, beside its clock pin, is fed from the ungated tree net whose
# arrival brings the SRAM's edge about 35 ps before the registers' mean. That gives the table
# compare cycle time and the SRAM inputs their hold margin from skew rather than from buffers.
set ::clock_tree_built 1
set sram_buffer_delay 20                 ;# estimates, before the loads are known
set sram_gate_delay 40
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk]

proc late_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return $late
}

# Buffers of the ungated tree: those whose input leads back to the clock pin through buffers alone.
set tree_drivers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || [string match link_clock_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && $net ne $root_net} {
    set source [driver $net]
    if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      set net "NULL"
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  if {$net eq $root_net} {
    set output [$inst findITerm Y]
    lappend tree_drivers [list {*}[location $output] [late_arrival [sta_pin $output]] $output]
  }
}

# The ungated tree driver nearest in arrival to the one wanted, among those within reach of the pin.
proc tree_source {x y wanted} {
  set best ""
  foreach radius $::sram_source_radii {
    foreach candidate $::tree_drivers {
      lassign $candidate cx cy arrival output
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$arrival eq "" || $distance > $radius} {
        continue
      }
      set cost [expr {abs($arrival - $wanted) + $::sram_wire_cost * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $arrival $output]
      }
    }
    if {$best ne ""} {
      break
    }
  }
  return [lrange $best 1 2]
}

# A gated SRAM's clock gate hangs on the tree net chosen. An ungated SRAM gets a buffer beside its pin.
set sram_buffers {}
foreach entry $srams {
  lassign $entry pin input
  lassign [location $pin] x y
  if {$input eq $pin} {
    lassign [tree_source $x $y [expr {$mean - $sram_lead - $sram_buffer_delay}]] arrival output
    set side [expr {[[$pin getInst] getOrient] in {MY R180} ? 1.0 : -1.0}]
    set net [add_buffer sram_clock_[llength $sram_buffers] $sram_buffer_cell [expr {$x + 2 * $side}] $y [$output getNet]]
    $pin connect $net
    set input [[[driver $net] getInst] findITerm A]
  } else {
    lassign [tree_source $x $y [expr {$mean - $sram_lead - $sram_gate_delay}]] arrival output
    $input connect [$output getNet]
  }
  lappend sram_buffers [list $pin $input $arrival]
}

# Once the gates and buffers hang on the tree, each SRAM's own arrival is known, and a source that
# misses the aim by more than a few ps is chosen again, shifted by the miss.
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set moved {}
  foreach entry $sram_buffers {
    lassign $entry pin input arrival
    set miss [expr {[late_arrival [sta_pin $pin]] - ($mean - $sram_lead)}]
    if {abs($miss) > 5} {
      lassign [location $pin] x y
      lassign [tree_source $x $y [expr {$arrival - $miss}]] arrival output
      $input disconnect
      $input connect [$output getNet]
    }
    lappend moved [list $pin $input $arrival]
  }
  set sram_buffers $moved
}

# LINK RECEIVE REGISTERS
# The flm_rx_ inputs count from the mean arrival with a minimum delay of 0, and an input path gets
# no credit for the tree that it shares with the reference register. On the tree the receive
# registers came 7 to 12 ps after the mean, and hold at FF took about three buffers on each input,
# which then set the worst input setup at SS. The registers get leaf buffers of their own, fed from
# the tree net that brings their edge 15 ps before the mean, well within the sign-off's port skew.
# Their paths into the core have about 200 ps of setup slack at SS to give.
set receive_lead 15
set receive_buffer_delay 20              ;# estimate, before the loads are known
set receive_group_size 16
set receive_reach 40                     ;# um from a group's centre, as the tree's clusters

proc middle_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# The receive registers lie around the link branch's hub. The branch is legalized and held first, so
# that the leaf buffers added among them can't push the hub off its place: legalized together, the
# hub moved 9 um and the longer trunk cost the flm_tx_ outputs 2 ps.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match link_clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

set receive_clock_pins {}
foreach pin [get_fanout -from [get_ports flm_rx_*] -endpoints_only -flat] {
  set register [$block findInst [get_full_name [$pin instance]]]
  if {$register eq "NULL" || ![string match SDF* [[$register getMaster] getName]]} {
    continue
  }
  set clock_pin [$register findITerm CLK]
  set source [driver [$clock_pin getNet]]
  if {$source ne "" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
    dict set receive_clock_pins $clock_pin 1
  }
}
set placed {}
foreach pin [dict keys $receive_clock_pins] {
  $pin disconnect
  lappend placed [list {*}[location $pin] $pin]
}
set placed [lsort -real -index 0 $placed]

# The registers are grouped in the west-to-east order, a leaf buffer over each group. A register
# that lies farther than the tree's cluster reach from its group's centre takes a leaf of its own:
# on A0 one 80 um from its leaf read 66 ps at SS even behind the largest buffer.
set groups [expr {int(ceil(double([llength $placed]) / $receive_group_size))}]
set group_size [expr {int(ceil(double([llength $placed]) / $groups))}]
set receive_groups {}
for {set group 0} {$group < $groups} {incr group} {
  set entries [lrange $placed [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / [llength $entries]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / [llength $entries]}]
  set members {}
  foreach entry $entries {
    lassign $entry pin_x pin_y pin
    if {abs($pin_x - $x) + abs($pin_y - $y) > $receive_reach} {
      lappend receive_groups [list $pin]
    } else {
      lappend members $pin
    }
  }
  if {[llength $members]} {
    lappend receive_groups $members
  }
}
set receive_buffers {}
set group 0
foreach members $receive_groups {
  set x [expr {[tcl::mathop::+ {*}[lmap pin $members { lindex [location $pin] 0 }]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $members { lindex [location $pin] 1 }]] / [llength $members]}]
  lassign [tree_source $x $y [expr {$mean - $receive_lead - $receive_buffer_delay}]] arrival output
  set leaf [add_buffer link_receive_clock_$group BUFx6f_ASAP7_75t_SL $x $y [$output getNet]]
  foreach pin $members {
    $pin connect $leaf
  }
  lappend receive_buffers [list [[driver $leaf] getInst] $members $arrival]
  incr group
}

# Each group's source is chosen again, shifted by the miss, until the group's mean arrival is
# within a few ps of the aim.
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set moved {}
  foreach entry $receive_buffers {
    lassign $entry buffer members arrival
    set arrivals [lmap pin $members { middle_arrival [sta_pin $pin] }]
    set miss [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - ($mean - $receive_lead)}]
    if {abs($miss) > 4} {
      lassign [location [$buffer findITerm A]] x y
      lassign [tree_source $x $y [expr {$arrival - $miss}]] arrival output
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [$output getNet]
    }
    lappend moved [list $buffer $members $arrival]
  }
  set receive_buffers $moved
}

# Tree buffers left without a load are removed, up the tree.
set removed 0
set unloaded 1
while {$unloaded} {
  set unloaded 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set unloaded 1
    }
  }
}
puts "CTS [llength $placed] link receive registers on [llength $receive_buffers] leaf buffers, $removed tree buffers removed"

# GATED BRANCHES
# The tree builder gives each gated net a root buffer of the root's size, also where it drives one
# small cluster of registers. Such a buffer, alone behind its gate, is sized down to the smallest
# tree cell, which serves up to 16 registers nearby at a fraction of the power. A buffer that drives
# further buffers keeps its size.
set sized_down 0
set small [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx16f_ASAP7_75t_SL"} {
    continue
  }
  set source [driver [[$inst findITerm A] getNet]]
  if {$source eq "" || ![string match ICG* [[[$source getInst] getMaster] getName]]} {
    continue
  }
  set loads 0
  set registers 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set registers 0
      }
    }
  }
  if {$loads <= 16 && $registers} {
    $inst swapMaster $small
    incr sized_down
  }
}
puts "CTS $sized_down root buffers of gated nets sized down"

# NETS ACROSS MACROS
# A clock net whose loads lie beyond a macro from its driver is routed over or round the macro, and
# those loads see slow edges. Its driver gets the largest tree cell. No buffer is added beside the far
# loads: in layout M such buffers stood on up to five levels of one path, each about 22 ps at SS, and
# the latest register came at 373 ps (414 ps in layout N). Without them (layout P), the latest came at
# 316 ps and the worst clock edge stayed under 45 ps at TT.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  }
}

proc macro_between {x1 y1 x2 y2} {
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set bottom [expr {min($y1, $y2)}]
  set top [expr {max($y1, $y2)}]
  foreach box $::macro_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 > $left && $bx2 < $right && $by2 > $bottom && $by1 < $top} {
      return 1
    }
  }
  return 0
}

set sized_drivers 0
set largest [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set source [driver $net]
  if {$source eq "" || ![regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
    continue
  }
  if {[regexp {^BUFx(16f|24)_} [[[$source getInst] getMaster] getName]]} {
    continue
  }
  lassign [location $source] source_x source_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [location $iterm] x y
    if {[macro_between $source_x $source_y $x $y]} {
      [$source getInst] swapMaster $largest
      incr sized_drivers
      break
    }
  }
}
puts "CTS $sized_drivers clock drivers sized up for a net across a macro"

# LATE CLOCKS
# Registers that the settings name take their clock later than the tree gives it, through buffers
# of their own on each net that clocks them. This is useful skew for endpoints whose own paths out
# have time to give, set from a report of the layout rather than found by the tree builder.
set delayed 0
set late_nets [dict create]
if {[llength $late_clock_registers]} {
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $late_clock_registers {
      if {[string match $pattern $name]} {
        set pin [$inst findITerm CLK]
        dict lappend late_nets [[$pin getNet] getName] $pin
        break
      }
    }
  }
}
set index 0
dict for {net_name pins} $late_nets {
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex [location $pin] 0 }]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex [location $pin] 1 }]] / [llength $pins]}]
  set net [$block findNet $net_name]
  for {set stage 0} {$stage < $late_clock_stages} {incr stage} {
    set net [add_buffer late_clock_${index}_$stage $late_clock_cell $x $y $net]
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  incr delayed [llength $pins]
  incr index
}
puts "CTS $delayed registers on [dict size $late_nets] late clock nets"

# LEGAL PLACEMENT
global_connect
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
report_clock_latency > $reports/cts_latency.rpt
report_clock_skew >> $reports/cts_latency.rpt
set report [open $reports/cts_sram.rpt w]
puts $report [format "mean register arrival %.1f ps" $mean]
foreach entry $srams {
  set pin [lindex $entry 0]
  set arrival [late_arrival [sta_pin $pin]]
  puts $report [format "%-60s %7.1f ps, %6.1f ps before the mean" [[$pin getInst] getName] $arrival [expr {$mean - $arrival}]]
}
foreach pin $link_sinks {
  set arrival [late_arrival [sta_pin $pin]]
  puts $report [format "link %-55s %7.1f ps" [[$pin getInst] getName] $arrival]
}
foreach entry $receive_buffers {
  lassign $entry buffer members
  set arrivals [lmap pin $members { middle_arrival [sta_pin $pin] }]
  set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "receive %-52s %7.1f ps, %6.1f ps before the mean (%d registers)" [$buffer getName] $arrival [expr {$mean - $arrival}] [llength $members]]
}
close $report
report_worst_slack -max
report_worst_slack -min

write_db $::env(FLOW_BUILD)/4_1_cts.odb
