# Repair on the routed layout of arundo, in one mode
# Slews, and hold where asked, are read on the extracted wires of each corner, and the cells that repair
# adds or resizes are placed and routed around the others, which keep their places and wires.
source flow/settings.tcl
source flow/views.tcl
source flow/queries.tcl
source flow/backend_settings.tcl
source flow/stage_figures.tcl
set out_dir $::env(BACKEND_DIR)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

read_db $out_dir/$input.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/parasitics.tcl
foreach {corner scale} $wire_corners {
    read_spef -corner $corner $out_dir/${input}_$corner.spef
}
set block [ord::get_db_block]

# Cells as routed
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
global_route -start_incremental
repair_design -slew_margin $slew_margin
if {$::env(ECO_HOLD)} {
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_delay_cells
}

# Placement of new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set changed [expr {[llength [$block getInsts]] - [llength $locked]}]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
puts "eco $output: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $changed new, resized or fixed cells placed"

# Fill and routes
filler_placement $fill_cells
global_connect
check_placement
file delete -force $out_dir/${output}_drc.rpt
detailed_route -output_drc $out_dir/${output}_drc.rpt -verbose 1

set violations 0
if {[file exists $out_dir/${output}_drc.rpt]} {
    set report [open $out_dir/${output}_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type*" $line]} {
            incr violations
        }
    }
    close $report
}
set antennas [check_antennas -report_file $out_dir/${output}_antennas.rpt]
puts "eco $output route: $violations violations, $antennas antenna violations"

write_db $out_dir/$output.odb
write_def $out_dir/$output.def

extract_corners $out_dir/$output
report_check_types -max_slew -violators > $out_dir/${output}_slews.txt
set report [open $out_dir/${output}_slews.txt]
set slews [llength [lsearch -all [split [read $report] \n] *VIOLATED*]]
close $report
write_stage_figures $out_dir/$output.figures $output [dict create drc $violations antennas $antennas slew_violations $slews]
