# Tie cells and scan enable by location
# Synthesis leaves one tie cell for each constant and one port for the scan enable, each with thousands of
# loads over the whole die. Buffered as they stand, their trees crossed the spine about 490 times, so each
# group of nearby loads gets a tie cell of its own, and the enable gets one buffer for each side of the spine.

set block [ord::get_db_block]
set tie_fanout 8
set tie_square 40.0

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc new_driver {master name loads} {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    # A net named like its cell is left undeclared in a written netlist
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $inst
}

# Tie cells
set square [ord::microns_to_dbu $tie_square]
set ties_added 0
foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
        continue
    }
    set net [output_net $tie]
    if {$net eq "NULL" || [llength [$net getITerms]] <= $tie_fanout + 1} {
        continue
    }
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $tie} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups "[expr {$x / $square}] [expr {$y / $square}]" [list $x $iterm]
    }
    dict for {key members} $groups {
        set loads [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
        for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
            new_driver $master tie_[incr ties_added] [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
        }
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}
puts "ties: $ties_added tie cells beside their loads"

# Scan enable
# Loads east of the spine, north of its middle and south of it each get a buffer at their centre.
set scan_enable [$block findNet scan_en]
set sides [dict create]
foreach iterm [$scan_enable getITerms] {
    lassign [location [$iterm getInst]] x y
    set side [expr {$x > $spine_east ? "east" : ($y > $spine_middle ? "north" : "south")}]
    dict lappend sides $side $iterm
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
dict for {side loads} $sides {
    set buffer [new_driver $buffer_master scan_enable_$side $loads]
    [$buffer findITerm A] connect $scan_enable
    puts "scan enable: [llength $loads] loads $side of the spine"
}
global_connect
