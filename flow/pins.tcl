set input_db 2_3_macros.odb
source [file join [file dirname [info script]] setup.tcl]

# PINS
# The chip integrates the block by its abstract, so every release keeps the pins of release 1.0,
# whose place and layer flow/pin_places.py wrote from that release's DEF. There the header ports
# ran along the west and east edges on M4 and M6, the flow link over the gap between the table's
# middle ways on M5 and M7, the clock over the gap between the delay-line pairs, and the register,
# control and scan ports along the south edge, each scan chain's pair 2 um apart.
if {$dbu != 1000} {
  error "the pin file is in units of 1/1000 um, the database in 1/$dbu um"
}
proc pin_at {name layer x1 y1 x2 y2 status} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  # The database calls DEF's FIXED status LOCKED.
  $pin setPlacementStatus [string map {FIXED LOCKED} $status]
}
source [file join [file dirname [info script]] pin_places.tcl]

write_db $::env(FLOW_BUILD)/2_4_pins.odb
