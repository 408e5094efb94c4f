source [file join [file dirname [info script]] read_layout.tcl]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]

proc fail {message} {
  puts "clock_insertion_${::corner}_ps unknown: $message"
  exit 2
}

# SESSION
# One corner a session, so that a generated clock never mixes the latencies of two corners.
if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  set block [read_layout]
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  read_routes $::env(CHECK_RULES) $::env(CHECK_SPEF)
} message]} {
  fail $message
}

if {[catch {clock_annotation [clock_network $block]} message]} {
  fail $message
}

# Insertion is read without the variation derates, as the tree delivers it.
unset_timing_derate

# GROUPS
# The flow link's output registers are found from the ports back through buffers and inverters.
set groups {registers main link srams config}
foreach group $groups {
  set members($group) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getName] eq "clk"} {
        lappend members(srams) "[$inst getName]/clk"
      }
    }
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    lappend members(registers) "[$inst getName]/CLK"
  }
}

# The outputs are gated off in shift mode, so the walk goes through that gate and any buffers, up
# to four cells deep, and stops at the registers.
foreach port [$block getBTerms] {
  if {![string match flm_tx_* [$port getName]]} {
    continue
  }
  set nets [list [$port getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
          continue
        }
        set driver [$pin getInst]
        if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
          lappend members(link) "[$driver getName]/CLK"
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
}
set members(link) [lsort -unique $members(link)]

# The link registers are clocked apart on purpose, so the main tree's skew leaves them out.
foreach name $members(registers) {
  if {$name ni $members(link)} {
    lappend members(main) $name
  }
}

foreach name $members(registers) {
  set pin [get_pins $name]
  if {"cfg_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend members(config) $name
  }
}

# ARRIVALS
puts [format "%-10s %6s %8s %8s %8s %8s  (late clock arrival at %s, ps)" group pins min mean max skew $corner]
foreach group $groups {
  if {[llength $members($group)] == 0} {
    fail "no pins in group $group"
  }
  set arrivals {}
  foreach name $members($group) {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no clock arrival at $name"
    }
    lappend arrivals $arrival
  }
  set low($group) [tcl::mathfunc::min {*}$arrivals]
  set high($group) [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $arrivals] $low($group) $mean $high($group) \
    [expr {$high($group) - $low($group)}]]
}

# TARGETS
# Only the slow corner has targets: the latest register and the latest link register.
set passed 1
set targets ""
if {[info exists ::env(CHECK_INSERTION)] && $::env(CHECK_INSERTION) ne ""} {
  set margin [expr {1 + $::env(CHECK_MARGIN) / 100.0}]
  set passed [expr {$high(registers) <= $::env(CHECK_INSERTION) * $margin && $high(link) <= $::env(CHECK_LINK) * $margin}]
  set targets ", targets $::env(CHECK_INSERTION) and $::env(CHECK_LINK) + $::env(CHECK_MARGIN)%"
}
puts [format "clock_insertion_%s_ps %.1f skew_%s_ps %.1f link_%s_ps %.1f (latest register, spread of the main tree, latest link register%s)" \
  $corner $high(registers) $corner [expr {$high(main) - $low(main)}] $corner $high(link) $targets]
exit [expr {$passed ? 0 : 1}]
