source [file join [file dirname [info script]] read_layout.tcl]
if {[catch {read_layout} block]} {
  puts "spares unknown: $block"
  exit 2
}
set dbu [$block getDbUnitsPerMicron]

# PLANNED CLUSTER
# doc/plan.rst, Spare cells
set planned {
  tie   TIELOx1_ASAP7_75t_R
  nand2 NAND2x1p5_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  inv0  INVx2_ASAP7_75t_L
  inv1  INVx2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  buf   BUFx3_ASAP7_75t_L
  flop  SDFHx2_ASAP7_75t_R
}
set share_min 1.0
set share_max 2.0
set reach 30.0

# CLUSTERS
set faults 0
proc fault {text} {
  global faults
  incr faults
  if {$faults <= 20} {
    puts "spares_fault $text"
  }
}

set clusters [dict create]
set standard 0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr standard
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(spare_\d+)_(\w+)$} $name -> prefix role]} {
    dict set clusters $prefix $role $inst
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set box [$inst getBBox]
    lappend registers [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[dict size $clusters] == 0} {
  puts "spares unknown: no cell named spare_ in $::env(CHECK_DB)"
  exit 2
}

# A gate is in use once an input leaves the cluster's tie net.
set used 0
set centres {}
set cells 0
dict for {prefix members} $clusters {
  set tie "${prefix}_low"
  set xs {}
  set ys {}
  dict for {role master} $planned {
    if {![dict exists $members $role]} {
      fault "$prefix has no $role"
      continue
    }
    set inst [dict get $members $role]
    incr cells
    if {[[$inst getMaster] getName] ne $master} {
      fault "$prefix $role is [[$inst getMaster] getName], planned $master"
    }
    if {![$inst isFixed]} {
      fault "$prefix $role is not fixed"
    }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    set in_use 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[$iterm isInputSignal] && !($role eq "flop" && $pin in {CLK SE SI})} {
        if {$net_name ne $tie} {
          set in_use 1
        }
      }
      if {$role eq "flop" && $pin eq "CLK" && ($net eq "NULL" || [$net getSigType] ne "CLOCK")} {
        fault "$prefix flop has no clock"
      }
      if {$role eq "flop" && $pin in {SE SI QN} && $net eq "NULL"} {
        fault "$prefix flop $pin is open"
      }
    }
    if {$in_use} {
      incr used
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lappend centres [list $x $y]
}

# REACH
# Distance by wire from each register to the nearest cluster
set worst 0
set worst_name ""
foreach register $registers {
  lassign $register name x y
  set best 1e18
  foreach centre $centres {
    set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$d < $best} {
      set best $d
    }
  }
  if {$best > $worst} {
    set worst $best
    set worst_name $name
  }
}

set share [expr {100.0 * $cells / $standard}]
puts [format "spares_clusters %d (%d cells, %d of them in use)" [dict size $clusters] $cells $used]
puts [format "spares_share_pct %.2f (%d of %d standard cells, %.0f%% to %.0f%% planned)" $share $cells $standard $share_min $share_max]
puts [format "spares_reach_um %.1f (%s, at most %.0f)" [expr {$worst / $dbu}] $worst_name $reach]
if {$share < $share_min || $share > $share_max} {
  fault "share of spare cells outside the plan"
}
if {$worst > $reach * $dbu} {
  fault "a register is farther than $reach um from every cluster"
}
puts "spares_faults $faults"
exit [expr {$faults > 0}]
