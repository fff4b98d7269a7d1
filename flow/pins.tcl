# Pins by edge
# The pixel port enters the west edge at the height of the south band, beside the line buffers' pins.
# The link ports leave the east edge above and below the star list, and the scan ports sit on the south
# edge where no macro lies: the core chains in the west margin and the link chain in the east strip.

set south_band_low [expr {$core_margin_y + $bank_height + $macro_halo}]
set south_band_high [expr {$core_margin_y + $line_row - $macro_halo}]
set list_low [expr {$core_margin_y + [on_grid [expr {$spine - $list_width / 2}] $row_height]}]
set list_high [expr {$list_low + $list_width}]
set east_strip [expr {$core_margin_x + $second_column + $bank_width + $macro_halo}]
set edge_clearance 20.0

set_io_pin_constraint -region left:$south_band_low-$south_band_high -pin_names [ports_named clk_core rst_core_n s_pix_*]
set_io_pin_constraint -region right:[expr {$list_high + $macro_halo}]-[expr {$die_height - $edge_clearance}] \
    -pin_names [ports_named clk_link rst_link_n s_cfg_*]
set_io_pin_constraint -region right:$edge_clearance-[expr {$list_low - $macro_halo}] -pin_names [ports_named m_res_*]
set_io_pin_constraint -region bottom:$edge_clearance-[expr {$core_margin_x + $west_margin - $macro_halo}] \
    -pin_names [ports_named scan_en scan_mode {scan_in\[[0-6]\]} {scan_out\[[0-6]\]}]
set_io_pin_constraint -region bottom:$east_strip-[expr {$die_width - $edge_clearance}] \
    -pin_names [ports_named {scan_in\[7\]} {scan_out\[7\]}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
