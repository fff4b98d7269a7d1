# Failing setup endpoints by unit, for the owners of the RTL
# A unit is the first level of an instance name, or the first two under a generate block such as
# g_bank[0]; ports count as their own unit.

proc unit_of {name} {
    set levels [split [string map {\\ {}} $name] .]
    if {[llength $levels] == 1} {
        return "port [lindex [split $name /] 0]"
    }
    if {[string match g_* [lindex $levels 0]]} {
        return [join [lrange $levels 0 1] .]
    }
    return [lindex $levels 0]
}

with_output_to_variable failing {
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format summary
}

set worst [dict create]
set count [dict create]
foreach line [split $failing \n] {
    set names [lsearch -all -inline -not -glob $line (*)]
    if {[llength $names] != 3 || ![string is double -strict [lindex $names 2]]} {
        continue
    }
    lassign $names start end slack
    set key "[unit_of $end] <- [unit_of $start]"
    dict incr count $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
    }
}

set table [open $out_dir/$units_report w]
puts $table [format "%-48s %10s %8s" "endpoint unit <- startpoint unit" "worst ns" "failing"]
foreach key [lsort -command {apply {{a b} {expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}}}} [dict keys $worst]] {
    puts $table [format "%-48s %10.3f %8d" $key [dict get $worst $key] [dict get $count $key]]
}
close $table
