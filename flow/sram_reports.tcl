# Timing reports at the SRAM pins

# Hold into every address, data and enable pin at both corners and setup behind every read data pin,
# one line an end and the worst path of each macro in full

proc report_sram_pins {file_name} {
    set report [open $file_name w]
    foreach macro [macro_instances] {
        set name [$macro getName]
        foreach scene {slow fast} {
            set inputs [get_pins "$name/A_DIN* $name/A_ADDR* $name/A_MEN"]
            puts $report "Hold into $name at $scene, [llength $inputs] pins"
            with_output_to_variable text {
                report_checks -path_delay min -to $inputs -scene $scene -group_path_count 1000 \
                    -endpoint_path_count 1 -format end -digits 3
                report_checks -path_delay min -to $inputs -scene $scene -format full_clock_expanded -digits 3
            }
            puts $report $text
        }
        set outputs [get_pins "$name/A_DOUT*"]
        puts $report "Setup behind $name at slow"
        with_output_to_variable text {
            report_checks -path_delay max -through $outputs -scene slow -group_path_count 1000 \
                -endpoint_path_count 1 -format end -digits 3
            report_checks -path_delay max -through $outputs -scene slow -format full_clock_expanded -digits 3
        }
        puts $report $text
    }
    close $report
}

# Worst hold slack into each macro at each corner, and the worst setup slack behind it
proc sram_pin_summary {} {
    set lines {}
    foreach macro [macro_instances] {
        set name [$macro getName]
        set line [format "%-22s" $name]
        foreach scene {slow fast} {
            set inputs [get_pins "$name/A_DIN* $name/A_ADDR* $name/A_MEN"]
            set path [find_timing_paths -path_delay min -to $inputs -scene $scene]
            append line [format " hold %s %7.3f" $scene [get_property $path slack]]
        }
        set path [find_timing_paths -path_delay max -through [get_pins "$name/A_DOUT*"] -scene slow]
        append line [format "  read setup %7.3f" [get_property $path slack]]
        lappend lines $line
    }
    join $lines \n
}
