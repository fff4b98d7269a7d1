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

# Spine channels
# Nets that cross the spine between its macros crowded the channels' mouths, so the channels are closed to
# routing below Metal5 and those nets go round the spine's ends.
foreach {west east} {u_grb0 u_grb1 u_lb0 u_lb1} {
    set west_box [[unit_macro $west] getBBox]
    set east_box [[unit_macro $east] getBBox]
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
            [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
    }
}

# Ends of the spine
# Beside each end of the spine a strip holds no row, because every net that crosses the spine turns round
# one of its corners there, and the rails' via stacks under the TopMetal1 straps took its vertical tracks.
proc cut_rows_in {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        lassign [$row getOrigin] x y
        set orient [$row getOrient]
        set last [expr {$x + [$row getSiteCount] * $step}]
        odb::dbRow_destroy $row
        set left [expr {($x1 - $x) / $step}]
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left $step
        }
        set start [expr {$x + (($x2 - $x + $step - 1) / $step) * $step}]
        if {$start < $last} {
            odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL [expr {($last - $start) / $step}] $step
        }
    }
}
set spine_west [[[unit_macro u_grb0] getBBox] xMin]
set spine_east [[[unit_macro u_grb1] getBBox] xMax]
set spine_low [expr {[[[unit_macro u_lb0] getBBox] yMin] - [ord::microns_to_dbu $spine_end_strip]}]
set spine_high [expr {[[[unit_macro u_grb0] getBBox] yMax] + [ord::microns_to_dbu $spine_end_strip]}]
set strip [ord::microns_to_dbu [expr {$macro_halo + $spine_end_width}]]
cut_rows_in [expr {$spine_west - $strip}] $spine_low $spine_west $spine_high
cut_rows_in [expr {$spine_east - $strip}] $spine_low [expr {$spine_east + $strip}] $spine_high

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
