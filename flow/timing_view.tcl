# Liberty view of arundo at one corner
# Each corner is written in a session of its own. With several corners loaded, the fast view took the slow
# corner's clock-to-output, which hides hold misses at the chip.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# The SRAMs' fast view is at -55 C beside the cells' -40 C.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_db $::env(BACKEND_DIR)/final.odb
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/${master}_$macro_corner.lib
}

# Functional constraints on the built tree
# The ports' driver is the chip's, so the driving cell of the block's own constraints is left out: it would
# be counted into every arc from an input.
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $out_dir/[dict get {slow arundo_slow.spef typ arundo.spef fast arundo_fast.spef} $corner]

write_timing_model -corner $corner -library_name arundo_$corner $out_dir/arundo_$corner.lib
report_checks -path_delay max -format end -group_path_count 3 > $out_dir/arundo_${corner}_setup.txt
report_checks -path_delay min -format end -group_path_count 3 > $out_dir/arundo_${corner}_hold.txt
