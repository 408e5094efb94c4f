set input_db 5_3_route_repair.odb
source [file join [file dirname [info script]] setup.tcl]

# ANTENNAS
# The kit's LEF states no antenna rules, so the check is expected to find nothing. It runs all the
# same, and a finding stops the stage, since the kit offers no diode to repair with.
set violations [check_antennas -report_file $reports/antenna.rpt]
puts "ANTENNA $violations nets violate the rules"
if {$violations > 0} {
  error "antenna violations: see $reports/antenna.rpt"
}

write_db $::env(FLOW_BUILD)/5_4_antenna.odb
