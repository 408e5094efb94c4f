source [file join [file dirname [info script]] read_layout.tcl]
set limit [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 10}]
if {[catch {read_layout} block]} {
  puts "hold_buffer_area_pct unknown: $block"
  exit 2
}

# AREAS
# Hold repair names its buffers hold<N>, and only it may place the HB delay cells.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set area [area_um2 $master $block]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold\d+$} [$inst getName]] || [string match HB* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0} {
  puts "hold_buffer_area_pct unknown: no standard cells in $::env(CHECK_DB)"
  exit 2
}

set share [expr {100 * $hold_area / $cell_area}]
puts [format "hold_buffer_area_pct %.2f (%d buffers, %.1f of %.1f um2, under %s)" $share $hold_count $hold_area $cell_area $limit]
exit [expr {$share < $limit ? 0 : 1}]
