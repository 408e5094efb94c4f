# CLOCK TREE
# The link outputs have 255 ps inside the block at C0 against 266 at A0. The trunk feeds four large
# leaves directly, one buffer level less than A0's hub and seventeen leaves, and the registers'
# output nets carry nothing but the gate ahead of the pin.
set link_hub 0
set link_group_size 33
set link_leaf_cell BUFx24_ASAP7_75t_SL
set link_split_loads 1
# On the baseline layout the table SRAMs' edges spread over 89 ps at SS and the latest came 23 ps
# after the registers' mean, so the compare cycle missed by 13 ps. The SRAM inputs had 82 ps of setup
# to give. A larger lead and a stronger buffer at the ungated SRAMs' pins bring every edge ahead.
set sram_lead 60
set sram_buffer_cell BUFx12f_ASAP7_75t_SL
