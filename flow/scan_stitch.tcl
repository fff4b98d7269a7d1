# Scan chains, stitched by location after global placement
# Chains 0 to 6 take the clk_core flops and chain 7 the clk_link flops, so no chain crosses a clock.
# Each chain runs up and down columns of the die. A synchronizer's first stage is always followed by its
# second stage, so that it feeds nothing but that flop, and no chain ends on it.
# The chains are written to scan_chains.txt, one flop a line after its chain's scan_in port.

set block [ord::get_db_block]
set core_chains 7
set column_width 100.0

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} {
        return $clock_port_of($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                    set port [clock_port [$input getNet]]
                }
            }
        }
    }
    set clock_port_of($net) $port
    return $port
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Units of a chain: a flop, or a synchronizer's two stages in order
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

# Clocks of the spare flops
# A spare flop joins the domain of most of the flops nearest it. It hangs on that clock port's net, so that
# the tree builder gives it a leaf ahead of every clock gate.
set spare_neighbours 16
set spare_clocks [dict create]
set clocked {}
foreach flop $scan_flops {
    set net [[$flop findITerm CLK] getNet]
    if {$net ne "NULL"} {
        lappend clocked [list {*}[$flop getLocation] [clock_port $net]]
    }
}
foreach flop $scan_flops {
    if {![string match spare_* [$flop getName]]} {
        continue
    }
    lassign [$flop getLocation] x y
    set nearest [lrange [lsort -integer -index 0 [lmap entry $clocked {
        list [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}] [lindex $entry 2]
    }]] 0 [expr {$spare_neighbours - 1}]]
    set tally [dict create]
    foreach entry $nearest {
        dict incr tally [lindex $entry 1]
    }
    set port [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
    [$flop findITerm CLK] connect [[$block findBTerm $port] getNet]
    dict incr spare_clocks $port
}
puts "scan: spare flops by clock $spare_clocks"
# Register names carry the kind of cell behind a dollar sign, which the two stages need not share.
set flop_by_name [dict create]
foreach flop $scan_flops {
    dict set flop_by_name [lindex [split [$flop getName] $] 0] $flop
}
set units {core {} link {}}
foreach flop $scan_flops {
    set name [$flop getName]
    if {[regexp {\.stage2_q(\\?\[|\$|$)} $name]} {
        continue
    }
    set members [list $flop]
    if {[regexp {\.stage1_q(\\?\[|\$|$)} $name]} {
        set second [string map {stage1_q stage2_q} [lindex [split $name $] 0]]
        if {![dict exists $flop_by_name $second]} {
            error "scan: $name has no second stage $second"
        }
        lappend members [dict get $flop_by_name $second]
    }
    switch [clock_port [[$flop findITerm CLK] getNet]] {
        clk_core { dict lappend units core $members }
        clk_link { dict lappend units link $members }
        default { error "scan: $name is clocked by neither clock port" }
    }
}

# Serpentine order over columns of the die
# The order runs east through the band south of the spine, over the east end, and back west through the
# band north of it, so that a chain crosses the spine only where no macro lies.
proc ordered {units} {
    set keyed {}
    foreach unit $units {
        lassign [location [lindex $unit 0]] x y
        set column [expr {int($x / $::column_width)}]
        if {$x > $::spine_east} {
            set part 1
        } elseif {$y < $::spine_middle} {
            set part 0
        } else {
            set part 2
            set column [expr {-$column}]
        }
        lappend keyed [list $part $column [expr {$column % 2 ? -$y : $y}] $unit]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 3}
}

# Split the core units into chains of nearly equal flop counts
set core_units [ordered [dict get $units core]]
set core_flops [llength [concat {*}$core_units]]
set chains {}
set chain {}
set filled 0
foreach unit $core_units {
    if {[llength $chains] < $core_chains - 1 && $filled >= double([llength $chains] + 1) * $core_flops / $core_chains} {
        lappend chains $chain
        set chain {}
    }
    lappend chain $unit
    incr filled [llength $unit]
}
lappend chains $chain
while {[llength $chains] < $core_chains} {
    lappend chains {}
}
lappend chains [ordered [dict get $units link]]

# Remove a constant driver that no longer drives anything
proc drop_dead_driver {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        return
    }
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            drop_dead_driver $input
        }
    }
    odb::dbNet_destroy $net
}

# Stitch
set record [open $::env(FLOW_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    puts $record "scan_in\[$index\]"
    foreach flop [concat {*}$chain] {
        set shift_input [$flop findITerm SCD]
        $shift_input disconnect
        $shift_input connect $previous
        set previous [[$flop findITerm Q] getNet]
        puts $record [$flop getName]
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        drop_dead_driver $tied
    }
    $scan_out connect $previous
    puts $record "scan_out\[$index\]"
    puts "scan: chain $index has [llength [concat {*}$chain]] flops"
    incr index
}
close $record
