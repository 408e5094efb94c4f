# Scratch route of a metal-only ECO. The design comes from flow/eco_b1_hold.py: every routed net
# but the touched ones is a special net, so the router can route only the touched nets and move no
# other wire. No timing is loaded: the ECO times the result in its own session.
set_thread_count $::env(FLOW_THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set reports $::env(ECO_SCRATCH_REPORTS)
set tag $::env(ECO_TAG)
set_routing_layers -signal M2-M7
global_route -congestion_report_file $reports/eco_b1_congestion_$tag.rpt
detailed_route -output_drc $reports/eco_b1_drc_$tag.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -no_timing -skip_antennas -verbose 1
write_def $::env(ECO_ROUTED_DEF)
