# Table of the layout stages' figures, from the files that the stages leave in the build folder
# Usage: tclsh flow/stage_table.tcl BUILD_DIR

set build_dir [lindex $argv 0]
set columns {
    stage stage %-13s
    setup_wns_slow "WNS slow" %9s
    setup_tns_slow "TNS slow" %10s
    hold_wns_slow "hold slow" %9s
    hold_wns_fast "hold fast" %9s
    overflow overflow %8s
    drc DRC %5s
    hold_cells "hold cells" %10s
    cells cells %7s
    cell_area_um2 "area um2" %9s
    utilization_pct "util %" %6s
}

set header {}
foreach {key title format} $columns {
    lappend header [format $format $title]
}
puts [join $header "  "]

set found 0
foreach stage {cts repaired global_route routed final} {
    set file_name [file join $build_dir $stage.figures]
    if {![file exists $file_name]} {
        continue
    }
    set file [open $file_name]
    set figures [dict create]
    foreach line [split [string trim [read $file]] \n] {
        dict set figures {*}$line
    }
    close $file
    set row {}
    foreach {key title format} $columns {
        lappend row [format $format [expr {[dict exists $figures $key] ? [dict get $figures $key] : "-"}]]
    }
    puts [join $row "  "]
    incr found
}
if {!$found} {
    puts stderr "stage_table: no stage figures in $build_dir"
    exit 1
}
