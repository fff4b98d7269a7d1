# Layout settings of arundo after placement, by stage

# Clock trees
# The kit's fanout limit of 8 holds on clock nets too, so a leaf cluster takes at most 8 sinks.
set clock_cluster_size 8
set clock_max_skew 0.15

# Early clock of the macros
# The SRAMs are clocked this far ahead of the registers that launch into them at the slow corner,
# which meets their large input hold and gives the read path the same time.
set macro_clock_early 0.8
set early_tap_cells(upright) sg13g2_buf_8
set early_tap_cells(inverted) sg13g2_inv_8
set early_pin_cell sg13g2_buf_4
set early_delay_cell sg13g2_buf_2
set early_delay_step 0.1
set early_tap_reach 1000.0
# Drive resistance of the tap cells in kohm at the slow corner, for the delay of their wire
set early_drive_resistance 0.4
set early_clock_rounds 3

# Repair after the tree
# Hold into the SRAMs needs about 0.1 ns in hand on this kit, so every end gets that margin.
set setup_margin 0.0
set hold_margin 0.1
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Global routing
# Metal2 keeps most of its room for pin access and Metal3 half of it, which shortens detailed routing.
set layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.05 Metal5 0.1}

# Antennas
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10

# Fill
# Decap cells are left out, because they break the kit's Metal1 spacing rule next to some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
