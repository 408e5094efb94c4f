set input_db ""
source [file join [file dirname [info script]] setup.tcl]

# SIZE
# Flops are counted at the area of their scan twins, which replace them in the next step.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d_ASAP7_75t_\w+)$} [$master getName] -> twin]} {
    set master [[ord::get_db] findMaster SDFH$twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The outline is fixed at RTL freeze. It was derived once, from the synthesis of the frozen RTL:
# 15,126 um2 of cells (flops counted as scan flops) and 23,078 um2 of macros at 52% utilization give
# a core of 73,500 um2, which at 1.5:1 west to east is 6,148 sites by 820 rows (331.99 x 221.40 um).
set sites 6148
set rows 820
set margin 2.16                          ;# core to die, whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The starting cell area stays with the database, so that later checks can hold the core to it.
odb::dbDoubleProperty_create $block start_cell_area $cell_area

write_db $::env(FLOW_BUILD)/2_1_floorplan.odb
