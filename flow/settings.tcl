# CLOCK TREE
set link_hub 1                           ;# a hub buffer between the link trunk and its leaves
set link_group_size 8                    ;# link registers on each leaf buffer
set link_leaf_cell BUFx12f_ASAP7_75t_SL
set link_split_loads 0                   ;# other loads of a link register behind a buffer of their own
set sram_lead 35                         ;# SRAM clock edge ahead of the registers' mean, ps
set sram_buffer_cell BUFx6f_ASAP7_75t_SL ;# drives an ungated SRAM's clock pin

# POWER GRID
set channel_straps 0                     ;# added M7 straps in the channels between SRAMs
