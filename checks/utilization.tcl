source [file join [file dirname [info script]] read_layout.tcl]
set target [expr {[info exists ::env(CHECK_TARGET)] ? $::env(CHECK_TARGET) : 52}]
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE)] ? $::env(CHECK_TOLERANCE) : 1}]
if {[catch {read_layout} block]} {
  puts "utilization_pct unknown: $block"
  exit 2
}

# AREAS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master $block]}]
  } elseif {![physical_only $master]} {
    set cell_area [expr {$cell_area + [area_um2 $master $block]}]
  }
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area == 0 || $cell_area == 0} {
  puts "utilization_pct unknown: no core area or no cells in $::env(CHECK_DB)"
  exit 2
}

set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization_pct %.1f (cells %.1f, macros %.1f, core %.1f um2, %s +- %s)" \
  $utilization $cell_area $macro_area $core_area $target $tolerance]
exit [expr {abs($utilization - $target) <= $tolerance ? 0 : 1}]
