set usage "usage: tclsh slvt_share.tcl NETLIST.v|LAYOUT.def \[MAX_PCT\]"
lassign $argv path limit
if {$limit eq ""} {
  set limit 25
}

proc fail {message} {
  puts "slvt_share_pct unknown: $message"
  exit 2
}

if {$path eq ""} {
  fail $usage
}
if {[catch {open $path r} channel]} {
  fail $channel
}

# CELL MASTERS
# A DEF lists its components with their count, a flat netlist one instance a statement.
set masters {}
if {[string match *.def $path]} {
  set declared -1
  set section 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)} $line -> declared]} {
      set section 1
    } elseif {[regexp {^\s*END COMPONENTS} $line]} {
      break
    } elseif {$section && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      lappend masters $master
    }
  }
  close $channel
  if {$declared < 0} {
    fail "no COMPONENTS section in $path"
  }
  if {[llength $masters] != $declared} {
    fail "$path declares $declared components and lists [llength $masters]"
  }
} else {
  set text [read $channel]
  close $channel
  set modules [regexp -all -inline {\mmodule\s+[\w$]+} $text]
  if {[llength $modules] != 1} {
    fail "$path holds [llength $modules] modules, and only a flat netlist can be counted"
  }
  foreach {-> master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $text] {
    lappend masters $master
  }
}

# COUNT
# Fill, tap and decap cells carry no logic. Macros are not standard cells.
set cells 0
set slvt 0
foreach master $masters {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  }
  incr cells
  if {$flavor eq "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "no standard cells found in $path"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share_pct %.1f (%d of %d cells, at most %s)" $share $slvt $cells $limit]
exit [expr {$share <= $limit ? 0 : 1}]
