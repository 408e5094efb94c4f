set input_db 2_3_macros.odb
source [file join [file dirname [info script]] setup.tcl]

set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set core [$block getCoreArea]
set margin [expr {double([$core xMin] - [$die xMin]) / $dbu}]
set middle [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]

# GAPS IN THE MACRO ROWS
# The flow link comes in over the gap between the two middle ways, and the clock under the gap
# between the two delay-line pairs. Both gaps are found from the macros that flank the core's middle.
foreach row {table delay} {
  set gap_left($row) -1e9
  set gap_right($row) 1e9
}
set delay_left 1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set row [expr {[string match fakeram7_64x256 [$master getName]] ? "delay" : "table"}]
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {$right <= $middle} {
    set gap_left($row) [expr {max($gap_left($row), $right)}]
  }
  if {$left >= $middle} {
    set gap_right($row) [expr {min($gap_right($row), $left)}]
  }
  if {$row eq "delay"} {
    set delay_left [expr {min($delay_left, $left)}]
  }
}

# CLOCK
place_pin -pin_name core_clk -layer M5 -force_to_die_boundary \
  -location [list [expr {($gap_left(delay) + $gap_right(delay)) / 2}] 0]

# SIDES BY INTERFACE
set header_in [get_ports {hdr_in_valid hdr_in_ready hdr_in_data[*] hdr_in_meta[*] hdr_in_last}]
set header_out [get_ports {hdr_out_valid hdr_out_ready hdr_out_data[*] hdr_out_meta[*] hdr_out_last}]
set link [get_ports {flm_tx_* flm_rx_*}]
set registers [get_ports axi_*]
set control [get_ports {core_rst_n cfg_rst_n cfg_clken scan_en}]
set_io_pin_constraint -pin_names $header_in -region left:*
set_io_pin_constraint -pin_names $header_out -region right:*
set_io_pin_constraint -pin_names $link -region top:$gap_left(table)-$gap_right(table)
set_io_pin_constraint -pin_names $registers -region bottom:0-$delay_left
set_io_pin_constraint -pin_names $control -region bottom:$delay_left-$die_right

# Scan ports are spread in pairs along the south edge, in index order from west to east, so that
# the chains stitched later by location start and end near their own pair.
set chains [llength [get_ports scan_in*]]
set scan_slot [expr {($die_right - $delay_left) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {$delay_left + ($chain + 0.5) * $scan_slot}]
  place_pin -pin_name scan_in\[$chain\] -layer M5 -force_to_die_boundary -location [list [expr {$x - 1}] 0]
  place_pin -pin_name scan_out\[$chain\] -layer M5 -force_to_die_boundary -location [list [expr {$x + 1}] 0]
}

# Pins stay on M4 to M7, since M8 and M9 carry the supply.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $margin

write_db $::env(FLOW_BUILD)/2_4_pins.odb
