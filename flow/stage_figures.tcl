# Figures of a layout stage for the runs table

# Worst over the path groups
proc worst_slack {path_delay scene} {
    set slacks [lmap path [find_timing_paths -path_delay $path_delay -scenes $scene] {get_property $path slack}]
    if {![llength $slacks]} {
        error "figures: no $path_delay path at $scene"
    }
    tcl::mathfunc::min {*}$slacks
}

proc total_negative_slack {path_delay scene} {
    set total 0.0
    foreach path [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return $total
}

# Standard cells without fill, their area, and their share of the core less the macros
proc cell_figures {} {
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match sg13g2_fill_* [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    list $cells $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
}

# One line of key and value each, with the stage's own counts (overflow, violations, hold cells) in extra
proc write_stage_figures {file_name stage extra} {
    lassign [cell_figures] cells cell_area utilization
    set figures [dict create stage $stage \
        setup_wns_slow [format %.3f [worst_slack max slow]] \
        setup_tns_slow [format %.3f [total_negative_slack max slow]] \
        hold_wns_slow [format %.3f [worst_slack min slow]] \
        hold_wns_fast [format %.3f [worst_slack min fast]] \
        hold_tns_fast [format %.3f [total_negative_slack min fast]] \
        cells $cells \
        cell_area_um2 [format %.0f $cell_area] \
        utilization_pct [format %.1f $utilization]]
    set figures [dict merge $figures $extra]
    set file [open $file_name w]
    dict for {key value} $figures {
        puts $file "$key $value"
    }
    close $file
    puts "figures: $figures"
}

proc read_stage_figures {file_name} {
    set file [open $file_name]
    set figures [dict create]
    foreach line [split [string trim [read $file]] \n] {
        dict set figures {*}$line
    }
    close $file
    return $figures
}
