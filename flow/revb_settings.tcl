# Layout settings of revision B that differ from revision A's

# Reset trees
# The kit's fanout limit of 8 holds on the resets too. The trees are sized for a slew far inside the data
# slew limit, with no group wider and higher together than 600 um, because repair keeps off them and its
# check of nets ahead of reset pins found tree nets at 0.3 ns that switching neighbours could pull far
# enough to reset a register.
set reset_tree_fanout 8
set reset_tree_max_slew 0.15
set reset_tree_max_span 600
set reset_tree_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Global-route reserves
# With the edge unit's holds and the reset trees, revision A's reserves left three places overflowed by one
# horizontal track at the global route, in the channel between the line buffers and the fit engine (x 1100
# to 1230 um, y 530 to 600 um), where the fit engine's sight chain and the row window's words cross. Metal3,
# one of the two horizontal layers, keeps a smaller reserve, as the grade's does.
set layer_adjustments {Metal2 0.3 Metal3 0.1 Metal4 0.05 Metal5 0.1}
