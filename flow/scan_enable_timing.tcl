# Setup or hold of scan_en at the test enables of the scan flops and clock gates, in capture mode
# One corner a session, so that the fast corner's hold sees only fast delays.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_db $::env(LAYOUT_DB)
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $platform/lib/${master}_$macro_corner.lib
}
read_spef $::env(SPEF_DIR)/$cell_corner.spef
set ::clock_tree_built 1
read_sdc constraints/arundo_capture.sdc
set_propagated_clock [all_clocks]

# Worst paths
set check [dict get {slow max fast min} $corner]
set test_enables [get_pins -hierarchical */SCE]
puts "scan_en: $corner corner, [llength $test_enables] test enable pins"
report_checks -from [get_ports scan_en] -to $test_enables -path_delay $check -format full -digits 3
report_checks -from [get_ports scan_en] -to $test_enables -path_delay $check -format end -digits 3 \
    -group_path_count 5 -endpoint_path_count 1
