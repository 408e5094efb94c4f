# CLOCK TREE
# The flow link keeps A0's branch (pin, root, one repeater, hub, leaves), whose nets meet the 60 ps
# clock-net limit at every corner in the sign-off's parasitics as well as the flow's. Leaves
# straight on a wide trunk reached the link registers 48 ps sooner, but the sign-off reads that
# trunk at the layers' width and its leaf inputs at 95 to 99 ps. Leaves of sixteen registers halve
# the hub's load: the registers' clock came at 157.6 ps where leaves of eight gave 165.2 ps.
set link_group_size 16

# The table's compare registers take their clock later: every path out of them had at least 59 ps
# to give on the baseline, and hold into them at least 65 ps at SS.
set late_clock_registers {u_table/u_lookup/entry_*}

# Within A0's 60 um the table's first two 256x128 SRAMs found only tree nets that brought their
# edge 57 ps after the registers' mean, against an aim of 35 ps before it, and they launch the
# compare cycle. An SRAM's source may lie 100 um away, and each um of the branch costs 0.25 ps of
# the aim: at 0.02 ps/um within 150 um (C0 Closure 02), SRAM branches of 130 to 174 um on upper tree nets took
# those nets to 99 ps and the route stage's clock repair moved the tree on every pass.
set sram_source_radii {100 400}
set sram_wire_cost 0.25
