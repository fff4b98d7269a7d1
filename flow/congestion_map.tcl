# Map of the congested places of a global route, by squares of the die
# Usage: tclsh flow/congestion_map.tcl CONGESTION_REPORT [SQUARE_UM]

lassign $argv report_name square
if {$square eq ""} {
    set square 100.0
}
set report [open $report_name]
set text [read $report]
close $report

set counts [dict create]
set top 0
set right 0
foreach line [split $text \n] {
    regexp {violation type: (\w+)} $line -> kind
    if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} {
        continue
    }
    set column [expr {int($x / $square)}]
    set row [expr {int($y / $square)}]
    dict incr counts "$column $row"
    dict incr counts $kind
    set top [expr {max($top, $row)}]
    set right [expr {max($right, $column)}]
}
puts "horizontal [expr {[dict exists $counts Horizontal] ? [dict get $counts Horizontal] : 0}],\
    vertical [expr {[dict exists $counts Vertical] ? [dict get $counts Vertical] : 0}]"
for {set row $top} {$row >= 0} {incr row -1} {
    set line [format "%6.0f " [expr {$row * $square}]]
    for {set column 0} {$column <= $right} {incr column} {
        set count [expr {[dict exists $counts "$column $row"] ? [dict get $counts "$column $row"] : 0}]
        if {$count} {
            append line [format %5d $count]
        } else {
            append line "    ."
        }
    }
    puts $line
}
set line "       "
for {set column 0} {$column <= $right} {incr column} {
    append line [format %5.0f [expr {$column * $square}]]
}
puts $line
