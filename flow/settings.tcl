# REPAIR
# Setup repair aims this far past the period at each stage, ps.
set setup_margins {place 20 tree 15 global_route 10 route 10}
set hold_repair_margin 5                 ;# hold repair aims this far past the uncertainty, ps
set clock_slew_aim 50                    ;# clock-net transition at SS on the routes, against 60 ps

# CLOCK TREE
set link_hub 1                           ;# a hub buffer between the link trunk and its leaves
set link_group_size 8                    ;# link registers on each leaf buffer
set link_leaf_cell BUFx12f_ASAP7_75t_SL
set link_split_loads 1                   ;# other loads of a link register behind a buffer of their own
set link_trunk_width 0                   ;# M6 and M7 width of the link trunk, um (0: the layers' own)
set link_repeaters 1                     ;# repeaters along the link trunk
set link_port_buffer_cell BUFx6f_ASAP7_75t_SL
set link_gate_nor_cell NOR2x1p5_ASAP7_75t_SL ;# the shift gate ahead of a link port buffer
set sram_lead 35                         ;# SRAM clock edge ahead of the registers' mean, ps
set sram_buffer_cell BUFx6f_ASAP7_75t_SL ;# drives an ungated SRAM's clock pin
set sram_source_radii {60 120 400}       ;# reach of an SRAM's tree source, nearest first, um
set sram_wire_cost 0.02                  ;# ps of aim given up for each um to the source
set late_clock_registers {}              ;# registers clocked later than the tree gives them
set late_clock_stages 2                  ;# buffers in series ahead of them
set late_clock_cell BUFx4f_ASAP7_75t_SL

# POWER GRID
set channel_straps 0                     ;# added M7 straps in the channels between SRAMs
set rail_end_straps 0                    ;# an added M5 strap where a row ends past its rail's last one
