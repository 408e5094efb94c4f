# LAYOUT
# A database is read as it is. A DEF needs the technology LEF first, then the cell and macro LEFs.
proc read_layout {} {
  set path $::env(CHECK_DB)
  if {![file readable $path]} {
    error "cannot read $path"
  }
  if {[string match *.def $path]} {
    if {![info exists ::env(CHECK_LEFS)] || [llength $::env(CHECK_LEFS)] == 0} {
      error "a DEF needs CHECK_LEFS"
    }
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$path holds no placed design"
  }
  return $block
}

proc area_um2 {master block} {
  set dbu [$block getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Fill, tap and decap cells are physical only.
proc physical_only {master} {
  regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]
}

# PARASITICS
# The routes are extracted with the kit's rules and read back in the same session. A parasitics file
# read by another session left some 34,000 drivers of A0 without their wires.
proc read_routes {rules spef} {
  if {![file readable $rules]} {
    error "cannot read $rules"
  }
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# The driver pins that the timer has no wires for.
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+/\S+)\s*$} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# CLOCK NETWORK
# Every net from a clock port to the registers' and macros' clock pins: through buffers, inverters
# and any other gate on the way, and through a clock gate from its clock input only.
proc clock_sink {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}
}

proc clock_network {block} {
  set nets [dict create]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend pending [$port getNet]
      }
    }
  }
  if {[llength $pending] == 0} {
    error "no clock port"
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [clock_sink $inst]} {
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        error "clock reaches [$inst getName] at [[$iterm getMTerm] getName]"
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  dict keys $nets
}

# Every clock net must have its wires in the timer.
proc clock_annotation {nets} {
  set unannotated [dict create]
  foreach pin [unannotated_drivers] {
    dict set unannotated $pin 1
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal] && [dict exists $unannotated [string map {\\ ""} $name]]} {
        error "clock net [$net getName] has no parasitics at its driver $name"
      }
    }
  }
}
