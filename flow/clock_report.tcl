# Clock insertion and skew at one corner, functional mode
source flow/corner_session.tcl
source flow/clock_groups.tcl
source flow/queries.tcl

# Figure of report_clock_skew for one clock
# It takes every clocked check of the clock, the clock gates' and the SRAMs' included, so it can be far
# larger than the spread of the registers.
proc tree_skew {clock check} {
    with_output_to_variable text {
        report_clock_skew -$check -clocks $clock -digits 4
    }
    if {![regexp "(-?\[0-9.\]+) $check skew" $text -> skew]} {
        error "clock report: report_clock_skew gave no $check skew for $clock"
    }
    return $skew
}

# Registers and SRAMs of each clock
# Arrivals are those of the clock's rising edge, midway between early and late, as sign-off measures them.
# Clock gates drive the tree and are left out.
set sram_names [lmap inst [macro_instances] {$inst getName}]
set report [open $::env(REPORT_FILE) w]
foreach clock {clk_core clk_link} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_full_name [get_property $pin instance]] in $sram_names} {
            lappend srams $pin
        } else {
            lappend registers $pin
        }
    }

    foreach sinks {registers srams} {
        set pins [set $sinks]
        if {![llength $pins]} {
            set line [format "%-6s %-9s %-10s %6d %9s %9s %9s %9s %16s %15s" $corner $clock $sinks 0 - - - - - -]
            puts $report $line
            continue
        }
        lassign [arrival_summary $pins $corner] count earliest mean latest
        if {$count < [llength $pins]} {
            error "clock report: $clock reaches [expr {[llength $pins] - $count}] of its $sinks without a rising edge"
        }
        if {$sinks eq "registers"} {
            set skews [format "%16.3f %15.3f" [tree_skew $clock setup] [tree_skew $clock hold]]
        } else {
            set skews [format "%16s %15s" - -]
        }
        set line [format "%-6s %-9s %-10s %6d %9.3f %9.3f %9.3f %9.3f %s" $corner $clock $sinks $count \
            $earliest $mean $latest [expr {$latest - $earliest}] $skews]
        puts $report $line
        puts "clock report: $line"
    }
}
close $report
