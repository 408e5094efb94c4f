set usage "usage: tclsh xprop_judge.tcl SIMULATION.log \[READS\]"
lassign $argv path reads_expected
if {$reads_expected eq ""} {
  set reads_expected 5
}

proc fail {message} {
  puts "xprop_unknown_cycles unknown: $message"
  exit 2
}

if {$path eq ""} {
  fail $usage
}
if {[catch {open $path r} channel]} {
  fail $channel
}

# RECORD
set cycles 0
set unknown 0
set first ""
set reads 0
set done 0
while {[gets $channel line] >= 0} {
  if {[regexp {^XPROP cycle (\d+) control (\S+)$} $line -> cycle bits]} {
    incr cycles
    if {[regexp {[xXzZ]} $bits]} {
      incr unknown
      if {$first eq ""} {
        set first "cycle $cycle ($bits)"
      }
    }
  } elseif {[regexp {^XPROP read \S+ data} $line]} {
    incr reads
  } elseif {[regexp {^XPROP read (.*)$} $line -> problem]} {
    puts "read $problem"
  } elseif {[regexp {^XPROP done} $line]} {
    set done 1
  }
}
close $channel

# The bench must have run to its end, with every read answered.
if {!$done || $cycles < 300} {
  fail "the simulation stopped after $cycles judged cycles"
}
if {$reads != $reads_expected} {
  fail "$reads of $reads_expected register reads completed"
}
puts "xprop_unknown_cycles $unknown (of $cycles cycles after reset, $reads reads[expr {$first eq "" ? "" : ", first at $first"}])"
exit [expr {$unknown == 0 ? 0 : 1}]
