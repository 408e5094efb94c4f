source [file join [file dirname [info script]] read_layout.tcl]

# The routed wires are extracted with the kit's rules for the clock check's timing.
if {[catch {read_layout} message]} {
  puts "extraction failed: $message"
  exit 2
}
extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $::env(CHECK_SPEF)
