source [file join [file dirname [info script]] read_layout.tcl]

proc fail {message} {
  puts "channel_registers unknown: $message"
  exit 2
}

if {[catch {set block [read_layout]} message]} {
  fail $message
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CHANNELS
# The boxes between neighbouring delay-line macros, from the core's bottom edge to 2 um above the
# macros, as flow/macros.tcl blocks them.
set line {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_delay/g_ram} [string map {\\ ""} [$inst getName]]]} {
    set box [$inst getBBox]
    lappend line [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $line] < 2} {
  fail "found [llength $line] delay-line macros"
}
set line [lsort -integer -index 0 $line]
set channels {}
for {set i 0} {$i < [llength $line] - 1} {incr i} {
  lassign [lindex $line $i] - west_right west_top
  lassign [lindex $line [expr {$i + 1}]] east_left - east_top
  lappend channels [list $west_right [$core yMin] $east_left [expr {max($west_top, $east_top) + 2 * $dbu}]]
}

# CELLS BY CLASS
set registers 0
set buffers 0
set others 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {FILLER|DECAP|TAPCELL} $master]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $channels {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      if {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        incr buffers
      } else {
        incr others
      }
      break
    }
  }
}
puts "channel_registers $registers buffers $buffers other_cells $others ([llength $channels] channels of the delay line)"
