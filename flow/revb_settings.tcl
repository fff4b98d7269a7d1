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
# With the edge unit's holds and the reset trees, revision A's reserves left one to three gcells a track over
# capacity at the global route, east-west in the channel between the line buffers and the fit engine (x 1100
# to 1230 um, y 470 to 600 um) and north-south in the gcell beside the spine's east end at y 756 um, which
# the corner of u_grb1 half covers. Trials that took the reserve off one layer at a time only moved the
# overflow from one of these places to the other. Revision B therefore takes the grade's reserves, which
# left the grade no congested place with about 1,300 more cells: less on Metal3 to Metal5, which hold no
# cell pins, and a quarter of Metal2.
set layer_adjustments {Metal2 0.25 Metal3 0.1 Metal4 0.0 Metal5 0.0}
