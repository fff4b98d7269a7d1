# Early clock of the macros, taken from the built register tree

# Clock pin that takes the early clock for a macro: its own A_CLK on the clock net, or the clock pin of the
# gate that drives A_CLK
proc early_sink {macro clock_net} {
    set clock_pin [$macro findITerm A_CLK]
    set net [$clock_pin getNet]
    if {$net eq $clock_net} {
        return $clock_pin
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate_clock [[$iterm getInst] findITerm CLK]
            if {$gate_clock eq "NULL" || [$gate_clock getNet] ne $clock_net} {
                error "early clock: [$macro getName]/A_CLK is driven by [[$iterm getInst] getName], which is no gate on [$clock_net getName]"
            }
            return $gate_clock
        }
    }
    error "early clock: nothing drives [$macro getName]/A_CLK"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

# A point outside the macro's halo, in front of its clock pin, in database units
proc beside_clock_pin {macro distance} {
    lassign [pin_location [$macro findITerm A_CLK]] x y
    set box [$macro getBBox]
    set gap [ord::microns_to_dbu $distance]
    set edges [list \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    return $nearest
}

# Nets of a clock's ungated tree, from the port down through buffers and inverters, each with 1 where it
# carries the clock inverted
proc tree_nets {port_net} {
    set nets {}
    set pending [list $port_net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        dict set nets $net $inverted
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
                }
            }
        }
    }
    return $nets
}

proc driver_pin {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_name $iterm]
        }
    }
    error "early clock: net [$net getName] has no driver"
}

# Pin of a net nearest to a point, as {distance x y} in microns and database units
proc nearest_pin {net x y} {
    set best [list inf $x $y]
    foreach iterm [$net getITerms] {
        lassign [pin_location $iterm] pin_x pin_y
        set distance [ord::dbu_to_microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
        if {$distance < [lindex $best 0]} {
            set best [list $distance $pin_x $pin_y]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set distance [ord::dbu_to_microns [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]
        if {$distance < [lindex $best 0]} {
            set best [list $distance [$box xMin] [$box yMin]]
        }
    }
    return $best
}

# Delay in ns of the tap cell's wire, for a length in microns
proc wire_delay {length} {
    global early_drive_resistance early_wire_resistance early_wire_capacitance
    set load [expr {$early_wire_capacitance * $length}]
    expr {$early_drive_resistance * $load + 0.5 * $early_wire_resistance * $length * $load}
}

# Tree net below the fanout limit whose foreseen arrival at the sink, through a cell at the net's nearest
# pin, comes closest to the target without passing it; a micron of wire counts as 0.2 ps, so a near net
# wins over a far one. Where every net in reach comes late, the least late one. Returns {net x y}, with
# the cell's place.
proc best_tap {taps x y target delay} {
    global early_tap_reach clock_cluster_size
    set best ""
    set best_cost inf
    dict for {net tap} $taps {
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        lassign [nearest_pin $net $x $y] distance pin_x pin_y
        if {$loads >= $clock_cluster_size || $distance > $early_tap_reach} {
            continue
        }
        set room [expr {$target - [lindex $tap 0] - $delay - [wire_delay $distance]}]
        set cost [expr {$room >= 0 ? $room + 0.0002 * $distance : 1000.0 - $room}]
        if {$cost < $best_cost} {
            set best [list $net $pin_x $pin_y]
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "early clock: no tree net within $early_tap_reach um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    return $best
}

proc mean_arrival {pins scene} {
    lassign [arrival_summary $pins $scene] count low mean high
    if {!$count} {
        error "early clock: no clock arrival at [llength $pins] pins"
    }
    return $mean
}

# Registers that launch into a macro's address, data and control pins
proc launch_clock_pins {macro_name} {
    set inputs [get_pins -quiet "$macro_name/A_ADDR* $macro_name/A_DIN* $macro_name/A_MEN $macro_name/A_WEN $macro_name/A_REN"]
    set starts [get_fanin -to $inputs -startpoints_only]
    get_pins -quiet $starts -filter "is_register_clock"
}

# Clock cell at a place between two nets, in place of any cell of that name; returns the cell
proc put_clock_cell {master name x y input_net output_net} {
    set block [ord::get_db_block]
    set old [$block findInst $name]
    if {$old ne "NULL"} {
        odb::dbInst_destroy $old
    }
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output_net
        }
    }
    return $cell
}

# Nets take a suffix, because a net named like a cell is left undeclared in a written netlist.
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}
