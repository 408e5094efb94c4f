set input_db 2_5_taps.odb
source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 that also cross the macros' M4 supply pins, and a mesh on
# M8 and M9 that carries the current. The block's supply pins are the M9 straps. M6 and M8 both run
# west to east, so M7 straps join them at every M8 crossing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
# The default cut pitches break the via spacing rules on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# CHANNEL STRAPS
# With channel_straps set, every channel between two SRAMs side by side gets added M7 straps, one
# beneath each M9 strap over its cell rows and of the same rail, so midway between the grid's own M7
# straps. Like all straps of the core grid they run the core's full height.
set core [$block getCoreArea]
if {$channel_straps} {
  set strap_width 0.544
  set strap_step 5.4                     ;# between M9 straps, VSS first
  set step [expr {round($strap_step * $dbu)}]
  set half_width [expr {round($strap_width * $dbu / 2)}]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set straps {}
  foreach west $macros {
    set west_box [$west getBBox]
    foreach east $macros {
      set east_box [$east getBBox]
      set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
      set top [expr {min([$west_box yMax], [$east_box yMax])}]
      if {[$east_box xMin] <= [$west_box xMax] || $top <= $bottom} {
        continue
      }
      set between 0
      foreach other $macros {
        set box [$other getBBox]
        if {[$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin] && [$box yMax] > $bottom && [$box yMin] < $top} {
          set between 1
        }
      }
      if {$between} {
        continue
      }

      # Straps over the channel's rows, between the halos
      set left [expr {[$west_box xMax] + [[$west getHalo] xMax] + $half_width}]
      set right [expr {[$east_box xMin] - [[$east getHalo] xMin] - $half_width}]
      for {set n [expr {($left - [$core xMin] + $step - 1) / $step}]} {[$core xMin] + $n * $step <= $right} {incr n} {
        dict set straps $n [expr {$n % 2 ? "VSS" : "VDD"}]
      }
    }
  }

  dict for {n net} $straps {
    add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch [expr {2 * $strap_step}] \
      -offset [expr {$n * $strap_step}] -number_of_straps 1 -nets $net
  }
  puts "PDN channel straps: [dict size $straps] on M7 at [lmap n [dict keys $straps] {format %.2f [expr {double([$core xMin]) / $dbu + $n * $strap_step}]}]"
}

# RAIL-END STRAPS
# With rail_end_straps set, a row that ends at a macro's halo or at the core's edge more than a
# quarter pitch beyond the last M5 strap of a rail gets one more strap of that rail beside its end.
# The cells there (SRAM clock buffers and gates, port buffers) would otherwise draw their current
# along several microns of M1 and M2 rail.
if {$rail_end_straps} {
  set x0 [expr {[$core xMin] + round($m5_offset * $dbu)}]
  set pitch [expr {round($m5_pitch * $dbu)}]
  set half_width [expr {round($m5_width * $dbu / 2)}]
  set clearance [expr {round(0.3 * $dbu)}]

  # Row ends, with the side on which the row lies
  set ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set ends [list [$box xMin] 1] 1
    dict set ends [list [$box xMax] -1] 1
  }

  set taken {}
  for {set x $x0} {$x < [$core xMax]} {incr x [expr {$pitch / 2}]} {
    lappend taken $x
  }
  set straps {}
  foreach end [dict keys $ends] {
    lassign $end x side
    foreach net {VSS VDD} shift [list 0 [expr {$pitch / 2}]] {
      set first [expr {$x + $side * $half_width - $x0 - $shift}]
      set k [expr {$side > 0 ? -((-$first) / $pitch) : $first / $pitch}]
      set stub [expr {$side * ($x0 + $shift + $k * $pitch - $x)}]
      if {$stub <= $pitch / 4} {
        continue
      }
      set position [expr {$x + $side * ($half_width + $dbu / 10)}]
      while {[lsearch [lmap other $taken {expr {abs($other - $position) < $clearance}}] 1] >= 0} {
        incr position [expr {$side * $clearance}]
      }
      lappend taken $position
      dict set straps $position $net
    }
  }

  dict for {position net} $straps {
    add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
      -offset [expr {double($position - [$core xMin]) / $dbu}] -number_of_straps 1 -nets $net
  }
  puts "PDN rail-end straps: [dict size $straps] on M5"
}

# MACRO GRID
define_pdn_grid -name sram -macro -default -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_BUILD)/2_6_pdn.odb
