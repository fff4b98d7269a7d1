# Floorplan of arundo
source flow/settings.tcl
source flow/views.tcl
source flow/queries.tcl
set out_dir $::env(FLOW_DIR)

read_verilog $::env(NETLIST)
link_design arundo

# Outline
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1

read_sdc $::env(SDC_FILE)
source flow/parasitics.tcl

source flow/macros.tcl

# Keep-outs around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/scan_swap.tcl
source flow/pins.tcl
source flow/grid.tcl

# Floorplan figures
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set macro_area 0.0
foreach macro [macro_instances] {
    set box [$macro getBBox]
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set wanted_core [expr {$cell_area / $target_utilization + $macro_area}]
puts [format "floorplan: cell area %.0f um2, macro area %.0f um2, core %.1f x %.1f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
puts [format "floorplan: at %.0f%% this netlist wants a core of %.1f x %.1f um" \
    [expr {100 * $target_utilization}] [expr {sqrt($wanted_core * $core_aspect)}] [expr {sqrt($wanted_core / $core_aspect)}]]

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
