# CLOCK TREE
# The link outputs have 255 ps inside the block at C0 against 266 at A0. The trunk feeds five large
# leaves among the registers directly (26 registers each, within the fanout limit of 32), one buffer
# level less than A0's hub and seventeen leaves, and the path from each register to its pin is kept
# from the repairs.
set link_hub 0
set link_group_size 26
set link_leaf_cell BUFx24_ASAP7_75t_SL
set link_split_loads 1
