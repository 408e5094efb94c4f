# LINK OUTPUT PATHS
# Between the flm_tx_ registers and their pins, buffers put in by the repairs cost more of
# the pin budget than the load that they take off. A chain of them with one load each is removed,
# and a buffer that also serves other loads stays for them while the path goes round it.
proc link_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc link_bypass {sink} {
  set net [$sink getNet]
  # A path that the tree stage kept has no repeaters in it.
  if {[$net isDoNotTouch]} {
    return 0
  }
  set chain {}
  set shared 0
  while {1} {
    set source [link_driver $net]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master] || [llength [$net getBTerms]] > 0} {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      if {[string match BUF* $master]} {
        set net [[$inst findITerm A] getNet]
        set shared 1
      }
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  set inverters [llength [lsearch -all [lmap inst $chain { [$inst getMaster] getName }] INV*]]
  if {$net eq [$sink getNet] || $inverters % 2 != 0} {
    return 0
  }
  # The cells at the pins are kept from the repairs, so they are released for the change alone.
  set kept [[$sink getInst] isDoNotTouch]
  [$sink getInst] setDoNotTouch 0
  $sink disconnect
  $sink connect $net
  [$sink getInst] setDoNotTouch $kept
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [expr {[llength $chain] + $shared}]
}

# Each port buffer's input, and the inputs of the gate that drives it.
proc link_bypass_all {block} {
  set changed 0
  foreach port [get_ports flm_tx_*] {
    set port_buffer [[link_driver [[$block findBTerm [get_full_name $port]] getNet]] getInst]
    incr changed [link_bypass [$port_buffer findITerm A]]
    set gate [link_driver [[$port_buffer findITerm A] getNet]]
    if {$gate eq "" || [string match SDF* [[[$gate getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [[$gate getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        incr changed [link_bypass $iterm]
      }
    }
  }
  return $changed
}
