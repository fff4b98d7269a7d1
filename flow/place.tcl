# Placement of arundo
source flow/settings.tcl
source flow/views.tcl
source flow/queries.tcl
set out_dir $::env(FLOW_DIR)

read_db $out_dir/floorplan.odb
read_sdc $::env(SDC_FILE)
source flow/parasitics.tcl

# Planned regions
proc box_of {unit} {
    set box [[unit_macro $unit] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}
proc cap_region {name density x1 y1 x2 y2} {
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density
    puts [format "region %-12s %4.0f%%  (%.1f %.1f) (%.1f %.1f)" $name $density $x1 $y1 $x2 $y2]
}

lassign [box_of u_lb0] west_edge south_band_top - -
lassign [box_of u_grb1] - - spine_east north_band_bottom
set spine_middle [expr {($south_band_top + $north_band_bottom) / 2}]
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set link_west [expr {$die_width - $core_margin_x - $east_strip_width}]

source flow/unit_regions.tcl
source flow/spare_cells.tcl

# Density caps
# Each region's boxes get a cap, so no band fills up beside an empty one. The fit engine's cap of 58% was
# set for revision A's 432,976 um2 of fit cells, and leaves room beside its accumulators for revision B's
# weighting. Revision B's fit cells and the spare groups in the region take more of it, so the cap grows
# with them and every netlist keeps that fill.
set fit_spare_area [expr {[dict exists $spare_region_area fit] ? [dict get $spare_region_area fit] : 0.0}]
set fit_density_cap [expr {max($fit_density_cap, ceil($fit_density_cap * ([dict get $area fit] + $fit_spare_area) / 432976.0))}]
puts [format "fit cap: %.0f um2 of fit cells and %.0f um2 of spares under a cap of %.0f%%" [dict get $area fit] $fit_spare_area $fit_density_cap]
dict for {name list} $boxes {
    set cap [expr {$name eq "fit" ? $fit_density_cap : $region_density_cap}]
    foreach box $list {
        cap_region $name $cap {*}$box
    }
}

# Global placement
# The placer keeps none of its own buffering, because it buffered the tie cells and the scan enable
# before they are spread by location, into trees that crossed the spine.
# Density under the top straps
# Each rail's via stack to a TopMetal1 strap takes Metal3 and Metal5 tracks, so gcells under the straps have
# less room across. In the dense fit engine they ended the global route over capacity, so a band under each
# strap is held to a lower density there. The bands are wider in the fit engine's part of the south band,
# where nets run east and west past every strap.
set strap_bands 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            set middle [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            foreach box [dict get $boxes fit] {
                lassign $box x1 y1 x2 y2
                set width [expr {$y2 <= $south_high ? $south_strap_band_width : $strap_band_width}]
                set left [expr {max($x1, $middle - $width / 2)}]
                set right [expr {min($x2, $middle + $width / 2)}]
                if {$right > $left} {
                    create_blockage -region [list $left $y1 $right $y2] -max_density $strap_band_density
                    incr strap_bands
                }
            }
        }
    }
}
puts "strap bands: $strap_bands in the fit engine's region"

global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# SRAM read data
# The SRAMs' Liberty limits A_DOUT to a load that no input meets, so repair would put a buffer on every bit.
# The nets are kept as they are, and a capture flop that the placer left farther than bank_depth from its
# pin moves to the row just outside the macro's halo in front of it, where legalization finds it a site.
set read_nets 0
set moved_flops 0
set reach [ord::microns_to_dbu $bank_depth]
set clearance [ord::microns_to_dbu $macro_halo]
foreach macro [macro_instances] {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        $net setDoNotTouch 1
        incr read_nets
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {$flop eq $macro} {
                continue
            }
            lassign [$flop getLocation] x y
            if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
                continue
            }
            set width [[$flop getMaster] getWidth]
            set height [[$flop getMaster] getHeight]
            set edges [list \
                [expr {$pin_y - [$box yMin]}] [list [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $clearance - $height}]] \
                [expr {[$box yMax] - $pin_y}] [list [expr {$pin_x - $width / 2}] [expr {[$box yMax] + $clearance}]] \
                [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $clearance - $width}] [expr {$pin_y - $height / 2}]] \
                [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $clearance}] [expr {$pin_y - $height / 2}]]]
            $flop setLocation {*}[lindex [lsort -integer -stride 2 -index 0 $edges] 1]
            incr moved_flops
        }
    }
}
puts "read data: $read_nets SRAM read nets kept as they are, $moved_flops capture flops moved to their pins"

source flow/scan_stitch.tcl
source flow/ties_and_enable.tcl

# The spare flops are connected now and join the other spares outside repair. The tree builder alone may
# touch them, in its own stage.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Repair and legalization
# The caps and regions have shaped the global placement and go now: with the caps in place,
# repair_design found no room for any buffer (RSZ-0022), and the regions would keep new buffers out.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
estimate_parasitics -placement

# Paths that the RTL leaves long, before timing repair
set units_report placed_units_before_repair.txt
source flow/timing_by_unit.tcl
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance} > $out_dir/placed_setup_paths_before_repair.txt
report_worst_slack -max -digits 3

# Timing repair
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# Placed figures
# Clocks are still ideal, so hold is only a first look at the fast corner.
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format summary > $out_dir/placed_setup_summary.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance} > $out_dir/placed_setup_paths.txt
set units_report placed_units.txt
source flow/timing_by_unit.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/placed_limits.txt

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v
