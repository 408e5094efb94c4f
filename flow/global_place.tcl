set input_db 2_6_pdn.odb
source [file join [file dirname [info script]] setup.tcl]

# GLOBAL PLACEMENT
# The cells fill about a third of the free rows. A target density well above that keeps the
# logic of each unit close together. At 0.75 design-rule repair needed some 2,000 fewer buffers,
# but with release 1.0's pins the flow-link outputs missed by 12 ps, and the cells crowded the south
# edge, where the drop on VSS is largest.
# Timing-driven placement weights the nets only. Its own buffering, kept, left some 33,000 buffers
# and inverter pairs, most of them on nets with 100 ps of slack or more. The repairs after it buffer
# what the limits and the timing need.
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_BUILD)/3_1_global_place.odb
