# Layout settings of arundo, by stage

# Outline
# The core holds the scan-inserted cells at 52% of the area left beside the macros, 1.6 times as wide as high.
# The outline is fixed at RTL freeze from the scan-inserted netlist: 1,353,671 um2 of cells beside
# 1,021,651 um2 of macros, 1.354 / 0.52 + 1.022 = 3.625 mm2, which on the site grid is 2408.16 um
# (5017 sites) by 1504.44 um (398 rows): 52.0% and 1.601 to 1.
set target_utilization 0.52
set core_aspect 1.6
set core_width 2408.16
set core_height 1504.44
# Margins keep the core on the site grid: 0.48 um across and 3.78 um rows.
set core_margin_x 10.08
set core_margin_y 11.34

# Macros
# Offsets are from the core's lower left corner.
set west_margin 200.0
set macro_gap 10.08
set macro_halo 10.0
# The spine's rows stand two cell rows apart, because the Metal4 supply pins of both reach their facing
# edges, and rows that touch short VDD! of one macro to VSS! of the other.
set spine_gap 7.56
# Strips beside the spine's ends hold no rows. They reach spine_end_width beyond the halo and
# spine_end_strip above and below the spine.
set spine_end_width 20.0
set spine_end_strip 60.0

# Tracks on Metal1 to Metal5
# The cells' pins sit on a 0.48 um grid across and 0.42 um along the rows, unlike the platform's tracks.
set track_x_pitch 0.48
set track_y_pitch 0.42

# Wire capacitance by corner
# The kit's extraction rules are nominal. Sign-off scales their capacitance by these factors at the slow and
# fast corners, and so do the flow's estimates, extractions and hand-off parasitics.
set wire_corners {slow 1.12 fast 0.88}

# Signal layers
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Power grid
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 100.0
# Vias from the rails to TopMetal1 are held to two cuts across. Filling the strap's 4 um, each stack took
# eight Metal2 and Metal4 tracks under every strap, and the west margin overflowed beside them.
set rail_via_columns 2
set metal5_strap_width 2.0
set macro_strap_pitch 30.0

# Placement
# The link strip is measured from the core's east edge and the south band's split from its west edge;
# the bank pipelines stand bank_depth deep in front of their macros' pins.
set place_density 0.62
set fit_density_cap 58
set region_density_cap 70
set east_strip_width 320.0
set south_split 640.0
set bank_depth 50.0
set strap_band_width 8.0
set south_strap_band_width 12.0
set strap_band_density 30

# Spare cells
# Groups stand on a square lattice of this pitch over the unit regions. A cell in the open is at most one
# pitch of Manhattan distance from a group's centre, one beside a macro at most spare_reach, and one outside
# the regions (the port band and the pocket at the spine's east corner) at most spare_outer_reach.
set spare_pitch 150.0
set spare_reach 190.0
set spare_outer_reach 300.0
set spare_groups 112

# Repair of slews
# Repair keeps a tenth of each slew limit in hand, so that the extracted wires of the routed layout, which
# read longer nets a little heavier than the estimates, stay within the limit.
set slew_margin 10
