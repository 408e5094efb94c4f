set input_db 2_2_scan.odb
source [file join [file dirname [info script]] setup.tcl]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set halo 2.0                             ;# keep-out around every macro

# MACROS BY ROLE
# Table macros are named by way, bank and word half, and delay-line macros by their slice of the header.
set table {}
set delay {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[regexp {g_way\[(\d+)\]\.g_bank\[(\d+)\]\.u_ram_(high|low)} $name -> way bank half]} {
    dict set table $way $bank $half [list $inst $width $height]
  } elseif {[regexp {u_delay/g_ram\[(\d+)\]} $name -> slice]} {
    dict set delay $slice [list $inst $width $height]
  } else {
    error "macro $name ([$master getName]) has no place in the floorplan"
  }
}

# Snaps a position down to the placement grid of the rows.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
proc on_grid {value step origin} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# FLOW TABLE
# One column per bank, the 256x128 macro above the 256x64 one, flush with the core's top edge.
# The two columns of a way face each other across a pin channel. The west column is mirrored, so
# that its pins, on the macro's west edge in R0, face the channel too. The gap in the middle holds the
# hit select and the update, under the flow link pins.
set channel 14.0                         ;# between the columns of a way, net of halos
set middle_gap 20.0                      ;# between the two middle ways, net of halos
set ways [lsort -integer [dict keys $table]]
set middle [expr {[llength $ways] / 2 - 1}]
set column_width [lindex [dict get $table [lindex $ways 0] 0 high] 1]
set way_width [expr {2 * $column_width + 2 * $halo + $channel}]
set table_width [expr {[llength $ways] * $way_width + ([llength $ways] - 1) * 2 * $halo + $middle_gap}]
set x [expr {$core_left + ($core_right - $core_left - $table_width) / 2}]
foreach way $ways {
  foreach bank {0 1} orientation {MY R0} offset [list 0 [expr {$column_width + 2 * $halo + $channel}]] {
    lassign [dict get $table $way $bank high] high high_width high_height
    lassign [dict get $table $way $bank low] low low_width low_height
    set column_x [on_grid [expr {$x + $offset}] $site_width $core_left]
    set high_y [on_grid [expr {$core_top - $high_height}] $row_height $core_bottom]
    set low_y [on_grid [expr {$high_y - $halo - $low_height}] $row_height $core_bottom]
    place_macro -macro_name [$high getName] -location [list $column_x $high_y] -orientation $orientation
    place_macro -macro_name [$low getName] -location [list $column_x $low_y] -orientation $orientation
  }
  set x [expr {$x + $way_width + 2 * $halo + ($way == $middle ? $middle_gap : 0)}]
}

# DELAY LINE
# Two facing pairs along the core's bottom edge, with the clock entry in the gap between them.
set pair_channel 20.0                    ;# between the macros of a pair, net of halos
set clock_gap 10.0                       ;# between the pairs, net of halos
set slices [lsort -integer [dict keys $delay]]
set slice_width [lindex [dict get $delay [lindex $slices 0]] 1]
set pair_width [expr {2 * $slice_width + 2 * $halo + $pair_channel}]
set line_width [expr {2 * $pair_width + 2 * $halo + $clock_gap}]
set x [expr {$core_left + ($core_right - $core_left - $line_width) / 2}]
foreach slice $slices orientation {MY R0 MY R0} {
  lassign [dict get $delay $slice] inst width height
  set slice_x [on_grid $x $site_width $core_left]
  place_macro -macro_name [$inst getName] -location [list $slice_x $core_bottom] -orientation $orientation
  set x [expr {$x + $width + 2 * $halo + ($orientation eq "MY" ? $pair_channel : $clock_gap)}]
}

# DELAY-LINE CHANNELS
# The channels between the delay-line macros hold only the buffers that the repairs put in (design
# review R9). Registers there take their clock from across a macro, and their leaf wires go round
# it: in layout M the delay line's port registers in the channels came 70 to 95 ps after the mean.
# Soft blockages keep the global placer out; the repairs and the legalizer may still use the rows.
set line_insts {}
foreach slice $slices {
  lappend line_insts [lindex [dict get $delay $slice] 0]
}
for {set i 0} {$i < [llength $line_insts] - 1} {incr i} {
  set west [[lindex $line_insts $i] getBBox]
  set east [[lindex $line_insts [expr {$i + 1}]] getBBox]
  set top [expr {max([$west yMax], [$east yMax]) + round($halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block [$west xMax] [$core yMin] [$east xMin] $top]
  $blockage setSoft
}

# KEEP-OUTS
# The taps step cuts the rows back to these halos.
set margin [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $margin $margin $margin $margin
  }
}

write_db $::env(FLOW_BUILD)/2_3_macros.odb
