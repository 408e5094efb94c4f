set usage "usage: tclsh scan_chains.tcl NETLIST.v \[CHAINS \[SPREAD_PCT \[CHAIN_FILE\]\]\]"
lassign $argv path chains spread_limit chain_file
if {$chains eq ""} {
  set chains 16
}
if {$spread_limit eq ""} {
  set spread_limit 10
}

proc fail {message} {
  puts "scan_chains unknown: $message"
  exit 2
}

# Escaped names lose their backslash and closing space, so that a net reads the same in every statement.
proc plain {name} {
  string trim [string trimleft [string trim $name] \\]
}

if {$path eq ""} {
  fail $usage
}
if {[catch {open $path r} channel]} {
  fail $channel
}
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
if {[llength [regexp -all -inline {\mmodule\s} $text]] != 1} {
  fail "$path is not a flat netlist of one module"
}

# NETLIST
# Only scan flops and the buffers and inverters between them matter here. For each net the
# pins that it drives are kept, and for each cell its output net.
set flops {}
set plain_flops 0
set aliases {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)} $statement -> left right]} {
    dict lappend aliases [plain $right] [plain $left]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> master inst body]} {
    continue
  }
  set inst [plain $inst]
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)} $body] {
    dict set pins $pin [plain $net]
  }
  if {[regexp {^SDF} $master]} {
    set output [expr {[dict exists $pins QN] ? "QN" : "Q"}]
    if {![dict exists $pins SI] || ![dict exists $pins $output]} {
      fail "scan flop $inst has no connected SI or $output"
    }
    dict set flops $inst 0
    dict lappend loads [dict get $pins SI] [list flop $inst]
    dict set drives $inst [list [dict get $pins $output] [expr {$output eq "QN"}]]
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
    if {[dict exists $pins A] && [dict exists $pins Y]} {
      dict lappend loads [dict get $pins A] [list cell $inst]
      dict set drives $inst [list [dict get $pins Y] [expr {$kind in {INV CKINV}}]]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_flops
  }
}
if {[dict size $flops] == 0} {
  fail "no scan flops in $path"
}

# Every point a net reaches through buffers and inverters: a scan input pin or a scan output port.
proc reached {net} {
  set found {}
  set seen {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set names [list $net]
    if {[dict exists $::aliases $net]} {
      lappend names {*}[dict get $::aliases $net]
    }
    foreach name $names {
      if {[regexp {^scan_out\[(\d+)\]$} $name -> index]} {
        lappend found [list port $index $inverted]
      }
      if {![dict exists $::loads $name]} {
        continue
      }
      foreach load [dict get $::loads $name] {
        lassign $load kind inst
        if {$kind eq "flop"} {
          lappend found [list flop $inst $inverted]
        } else {
          lassign [dict get $::drives $inst] next flips
          lappend queue [list $next [expr {$inverted ^ $flips}]]
        }
      }
    }
  }
  return $found
}

# CHAINS
set lengths {}
set broken {}
set outputs {}
set report {}
if {![regexp {\minput\s+\[(\d+):0\]\s+scan_in\s*[;,]} $text -> top]} {
  fail "no scan_in bus declared in $path"
}
for {set index 0} {$index <= $top} {incr index} {
  set net "scan_in\[$index\]"
  set length 0
  set inverted 0
  set end ""
  while {$end eq ""} {
    set found [reached $net]
    if {[llength $found] != 1} {
      set end [expr {[llength $found] == 0 ? "is cut" : "forks"}]
      break
    }
    lassign [lindex $found 0] kind name flips
    set inverted [expr {$inverted ^ $flips}]
    if {$kind eq "port"} {
      set end $name
      break
    }
    if {[dict get $flops $name]} {
      set end "meets a flop already on a chain ($name)"
      break
    }
    dict set flops $name 1
    incr length
    lassign [dict get $drives $name] net flips
    set inverted [expr {$inverted ^ $flips}]
  }
  if {![string is integer $end]} {
    lappend broken "scan_in\[$index\] $end after $length flops"
    continue
  }
  if {$end in $outputs} {
    lappend broken "scan_in\[$index\] ends on scan_out\[$end\] a second time"
  }
  lappend outputs $end
  lappend lengths $length
  lappend report "chain $index length $length inverted $inverted out $end"
}

# VERDICT
set stitched [llength [lsearch -all [dict values $flops] 1]]
set total [dict size $flops]
set found [llength $lengths]
if {$found > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
} else {
  set shortest 0
  set longest 0
}
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
foreach problem [lrange $broken 0 4] {
  puts "broken: $problem"
}
puts [format "scan_chains %d (of %d) lengths %d to %d spread_pct %.1f flops %d of %d plain_flops %d" \
  $found $chains $shortest $longest $spread $stitched $total $plain_flops]

if {$chain_file ne ""} {
  set channel [open $chain_file w]
  puts $channel [join $report \n]
  close $channel
}
set passed [expr {$found == $chains && [llength $broken] == 0 && $stitched == $total && $spread <= $spread_limit}]
exit [expr {$passed ? 0 : 1}]
