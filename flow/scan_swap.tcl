set input_db 2_1_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

# SCAN FLOPS
# SDFH stores the complement of D on QN as DFFHQN does, so only SI and SE are new. Each scan flop
# keeps the name of the flop it replaces, so that registers still pair up with the RTL.
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> twin]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFH$twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

# CLOCK GATES
# Synthesis ties the gates' test enable low. In shift mode every gate must pass the clock.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_en} {
    $enable disconnect
    $enable connect $scan_en
    incr gates
  }
}

# Tie cells that drove only those enables go. The stepping code's tie cells stay, also the one of
# each pair that nothing reads.
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]] || [regexp {u_revision_bit[0-9]+_lo$} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

puts "SCAN $swapped flops swapped, $gates clock gates enabled by scan_en"
write_db $::env(FLOW_BUILD)/2_2_scan.odb
