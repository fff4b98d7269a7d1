# The routed layout at one corner, with one mode's constraints

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# The SRAMs' fast view is at -55 C beside the cells' -40 C.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# Only this corner is loaded. With the slow corner beside it, the fast corner took slow delays on the
# propagated clocks and hid hold misses.
read_db $::env(LAYOUT_DB)
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/${master}_$macro_corner.lib
}

# Extracted wires, scaled to the corner as sign-off reads them
set spef_file $::env(SPEF_BASE)[dict get {slow _slow typ "" fast _fast} $corner].spef
read_spef $spef_file

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
