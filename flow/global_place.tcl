set input_db 2_6_pdn.odb
source [file join [file dirname [info script]] setup.tcl]

# GLOBAL PLACEMENT
# The cells fill about a third of the free rows. A target density well above that keeps the
# logic of each unit close together.
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_BUILD)/3_1_global_place.odb
