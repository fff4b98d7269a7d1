# Checks of the placed layout in one mode
# Any finding stops the session with an error.
source flow/settings.tcl
source flow/views.tcl
read_db $::env(FLOW_DIR)/placed.odb

# Queries that find nothing
# An SDC name that matches nothing would drop its constraint quietly, so each query must find something.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list checked_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            error "constraints: QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(MODE_SDC)
source flow/parasitics.tcl

# Gaps in the constraints
# Endpoints that check_setup calls unconstrained but that a bound times, such as a synchronizer's input
# from a reset port, count as timed. What is left is written out by kind, because an endpoint or register
# that this mode leaves untimed may be timed in another; the Makefile fails on those that no mode times.
proc listed {options} {
    with_output_to_variable text {
        check_setup -verbose {*}$options
    }
    set names {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}

proc timed {name} {
    with_output_to_variable text {
        report_checks -path_delay max -to $name -format end
    }
    expr {![string match "*No paths found*" $text]}
}

set mode [file rootname [file tail $::env(MODE_SDC)]]
set untimed {}
foreach name [listed -unconstrained_endpoints] {
    if {![timed $name]} {
        lappend untimed $name
    }
}
set unclocked [listed -no_clock]
foreach {kind names} [list untimed $untimed unclocked $unclocked] {
    set list [open $::env(FLOW_DIR)/${kind}_$mode.txt w]
    foreach name [lsort $names] {
        puts $list $name
    }
    close $list
    puts "constraints: [llength $names] $kind endpoints or registers under $mode"
}

set findings 0
foreach kind {-loops -multiple_clock -generated_clocks} {
    set names [listed $kind]
    if {[llength $names]} {
        puts "constraints: check_setup $kind under $mode: [lrange $names 0 20]"
        incr findings
    }
}

# Supplies
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            incr findings
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "supply: $net: $message"
        incr findings
    }
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
    puts "placement: $message"
    incr findings
}

if {$findings} {
    error "$findings findings in the placed layout under $::env(MODE_SDC)"
}
puts "placed layout: clean under $::env(MODE_SDC)"
