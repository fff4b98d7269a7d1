# Clock arrival by group of sinks, for the macros' early clock

# Arrival of the clock's rising edge at a pin, midway between early and late; behind an odd number of
# inverters that edge falls there
proc clock_arrival {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    set time {(-?[0-9.]+)}
    if {![regexp "\\^\\) r $time:$time" $text -> early late]
            && ![regexp "\\^\\) r -+:-+ f $time:$time" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc arrival_summary {pins scene} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $scene]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return [list 0 0 0 0]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

# Groups: each macro, the registers that capture its read data, and the other registers of each clock
proc report_clock_groups {file_name} {
    set report [open $file_name w]
    set macro_pins {}
    set capture_pins {}
    foreach macro [macro_instances] {
        set name [$macro getName]
        set unit [lindex [split $name .] 0]
        set clock_pin [get_pins $name/A_CLK]
        set captures [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only]
        set capture_clocks [get_pins -quiet -of_objects [get_cells -of_objects $captures] -filter "is_register_clock"]
        lappend macro_pins {*}$clock_pin
        lappend capture_pins {*}$capture_clocks
        dict set groups "$unit macro" $clock_pin
        dict set groups "$unit capture" $capture_clocks
    }
    set skipped [lmap pin [concat $macro_pins $capture_pins] {get_full_name $pin}]
    foreach clock {clk_core clk_link} {
        set others {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[get_full_name $pin] ni $skipped && ![get_property [get_property $pin instance] is_macro]} {
                lappend others $pin
            }
        }
        dict set groups "$clock registers" $others
    }
    puts $report [format "%-22s %6s  %-27s  %-27s  %s" group pins "slow min/mean/max ns" "fast min/mean/max ns" "slew ns"]
    dict for {group pins} $groups {
        set line [format "%-22s" $group]
        foreach scene {slow fast} {
            lassign [arrival_summary $pins $scene] count low mean high
            dict set means $group $scene $mean
            append line [format " %6d  %7.3f %7.3f %7.3f  " $count $low $mean $high]
        }
        set slews [lmap pin $pins {get_property $pin slew_max_rise}]
        append line [format "  %5.3f" [tcl::mathfunc::max 0 {*}$slews]]
        puts $report $line
    }
    foreach scene {slow fast} {
        set reference [dict get $means "clk_core registers" $scene]
        set line [format "macros early against the registers, %s:" $scene]
        dict for {group times} $means {
            if {[string match "* macro" $group]} {
                append line [format " %s %.3f" [lindex $group 0] [expr {$reference - [dict get $times $scene]}]]
            }
        }
        puts $report $line
    }
    close $report
}
