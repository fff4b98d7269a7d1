# Detailed routing stage of arundo
source flow/settings.tcl
source flow/views.tcl
source flow/queries.tcl
source flow/backend_settings.tcl
source flow/stage_figures.tcl
set out_dir $::env(BACKEND_DIR)

read_db $out_dir/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/parasitics.tcl

# Fill
# The fill goes in before detailed routing, so that the router sees every cell that the layout will hold.
filler_placement $fill_cells
global_connect
check_placement

# Detailed routes
file delete -force $out_dir/route_drc.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1

# Routed figures
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
    set report [open $out_dir/route_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type*" $line]} {
            incr violations
        }
    }
    close $report
}
set antennas [check_antennas -report_file $out_dir/route_antennas.rpt]
puts "detailed route: $violations violations, $antennas antenna violations"

write_db $out_dir/routed.odb
write_def $out_dir/routed.def

extract_corners $out_dir/routed
write_stage_figures $out_dir/routed.figures routed [dict create drc $violations antennas $antennas]
