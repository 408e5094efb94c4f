# CLOCK TREE
# The link outputs have 255 ps inside the block at C0 against 266 at A0. The trunk feeds five large
# leaves among the registers directly (26 registers each, within the fanout limit of 32), one buffer
# level less than A0's hub and seventeen leaves, and the path from each register to its pin is kept
# from the repairs.
set link_hub 0
set link_group_size 26
set link_leaf_cell BUFx24_ASAP7_75t_SL
# The trunk's 220 um of wire took about 70 ps of the branch on the first C0 layouts. At 0.16 um, five
# times the layers' width, its resistance falls to a fifth for about twice the capacitance.
set link_trunk_width 0.16
# The table's compare registers missed by up to 13 ps on the baseline, while every path out of them
# had at least 59 ps to give and hold into them at least 65 ps at SS: they take their clock later.
set late_clock_registers {u_table/u_lookup/entry_*}
