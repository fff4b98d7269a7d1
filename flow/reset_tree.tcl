# Balanced buffer trees for the asynchronous resets, built before the placement's first repair

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set iterm
    }
}

proc has_inputs {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {values} {
    expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Reset nets with more loads than the fanout limit
# Registers without a reset have theirs held by tie cells, which have no inputs.
proc reset_nets {} {
    set block [ord::get_db_block]
    set found {}
    foreach name [lsort -unique [lmap net [get_nets -of_objects [all_registers -async_pins]] {get_full_name $net}]] {
        set net [$block findNet $name]
        set driver [net_driver $net]
        if {$driver eq "" || ![has_inputs [$driver getInst]]} {
            continue
        }
        if {[llength [net_loads $net]] > $::reset_tree_fanout} {
            lappend found $net
        }
    }
    return $found
}

# The tree is named after the synchronizer that drives the reset.
proc reset_label {net} {
    set driver [net_driver $net]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set registers [get_fanin -to $pin -startpoints_only -flat -only_cells]
    if {[llength $registers] != 1} {
        return reset_[$net getName]
    }
    lindex [split [get_full_name [lindex $registers 0]] .] 0
}

# Box of the spine
# The spine is made of the macros that stand clear of the core's edges.
proc spine_box {} {
    set core [[ord::get_db_block] getCoreArea]
    set boxes {}
    foreach macro [macro_instances] {
        set box [$macro getBBox]
        if {[$box yMin] > [$core yMin] && [$box yMax] < [$core yMax] && [$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
}

# Groups by location
# A set of points {x y item} is cut at the median of its wider side, with each part taking a whole number of
# groups, until every part fits in one group: no more points than size, and no wider and higher together
# than span. Three points or fewer stay together however far apart, so that every level has fewer buffers
# than the one below. The groups come out as even as the count allows.
proc location_groups {points size span} {
    set count [llength $points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $size && ($count <= 3 || $width + $height <= $span)} {
        return [list $points]
    }
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set first_groups [expr {$groups / 2}]
    set first_count [expr {round(double($count) * $first_groups / $groups)}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    concat [location_groups [lrange $sorted 0 $first_count-1] $size $span] \
        [location_groups [lrange $sorted $first_count end] $size $span]
}

# A point inside a macro or its halo moves to the nearest edge of the halo.
proc off_macros {x y} {
    set halo [ord::microns_to_dbu $::macro_halo]
    foreach macro [macro_instances] {
        set box [$macro getBBox]
        set x1 [expr {[$box xMin] - $halo}]
        set y1 [expr {[$box yMin] - $halo}]
        set x2 [expr {[$box xMax] + $halo}]
        set y2 [expr {[$box yMax] + $halo}]
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} {
            continue
        }
        set moves [list [expr {$x - $x1}] [list $x1 $y] [expr {$x2 - $x}] [list $x2 $y] \
            [expr {$y - $y1}] [list $x $y1] [expr {$y2 - $y}] [list $x $y2]]
        lassign [lindex [lsort -integer -stride 2 -index 0 $moves] 1] x y
    }
    list $x $y
}

# Route of a trunk
# Corner points from (x1, y1) to (x2, y2). A trunk to the other band runs round the nearer end of the spine,
# clear of its halo and of the strip beside its end that holds no rows.
proc trunk_route {spine x1 y1 x2 y2} {
    lassign $spine west south east north
    set middle [expr {($south + $north) / 2}]
    if {($y1 < $middle) == ($y2 < $middle)} {
        return [list $x1 $y1 $x2 $y1 $x2 $y2]
    }
    set clearance [ord::microns_to_dbu [expr {$::macro_halo + $::spine_end_width + 10.0}]]
    set west [expr {$west - $clearance}]
    set east [expr {$east + $clearance}]
    set x [expr {abs($x1 - $west) + abs($x2 - $west) <= abs($x1 - $east) + abs($x2 - $east) ? $west : $east}]
    list $x1 $y1 $x $y1 $x $y2 $x2 $y2
}

proc route_length {route} {
    set length 0
    for {set i 2} {$i < [llength $route]} {incr i 2} {
        lassign [lrange $route $i-2 $i+1] x1 y1 x2 y2
        incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    return $length
}

# A stage within reach of a corner of its route goes on the corner, so that the wires on both sides of it run
# straight. A wire that turned between two stages was free to turn anywhere, and one took the trunk through the
# 7 um gap between the rows of the spine to its east end, where that gcell was a track over capacity.
proc snapped_distance {route distance reach} {
    set along 0
    for {set i 2} {$i < [llength $route] - 2} {incr i 2} {
        lassign [lrange $route $i-2 $i+1] x1 y1 x2 y2
        incr along [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {abs($along - $distance) <= $reach} {
            return $along
        }
    }
    return $distance
}

# The point at a distance along a route
proc route_point {route distance} {
    for {set i 2} {$i < [llength $route]} {incr i 2} {
        lassign [lrange $route $i-2 $i+1] x1 y1 x2 y2
        set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $step} {
            set share [expr {$step ? double($distance) / $step : 0.0}]
            return [list [expr {round($x1 + $share * ($x2 - $x1))}] [expr {round($y1 + $share * ($y2 - $y1))}]]
        }
        set distance [expr {$distance - $step}]
    }
    lrange $route end-1 end
}

# One buffer driving a group of points, placed at (x, y); returns the buffer.
proc put_tree_buffer {name group x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $::reset_tree_buffers 0]]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $output
    foreach point $group {
        set load [lindex $point 2]
        $load disconnect
        $load connect $output
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Tree of one reset net
# The loads are grouped by location, a buffer goes to each group's centre, and the buffers are grouped the
# same way level by level. The spine parts the core into a south and a north band, and each band gets a
# subtree of its own, because a group across the spine is wired round its ends. Returns the tree's buffers.
proc build_reset_tree {net} {
    set label [reset_label $net]
    set span [ord::microns_to_dbu $::reset_tree_max_span]
    set spine [spine_box]
    set middle [expr {([lindex $spine 1] + [lindex $spine 3]) / 2}]
    set loads [net_loads $net]
    set bands {south {} north {}}
    foreach load $loads {
        lassign [centre_of [$load getInst]] x y
        dict lappend bands [expr {$y < $middle ? "south" : "north"}] [list $x $y $load]
    }
    dict for {band points} $bands {
        if {![llength $points]} {
            dict unset bands $band
        }
    }

    # Levels
    # A band that is down to one buffer while the other is not takes one more buffer a level, so that
    # every load is the same number of buffers from the driver.
    set buffers {}
    set level 0
    while {[tcl::mathfunc::max {*}[lmap points [dict values $bands] {llength $points}]] > 1} {
        incr level
        set index 0
        dict for {band points} $bands {
            set next {}
            foreach group [location_groups $points $::reset_tree_fanout $span] {
                lassign [off_macros [mean [lmap point $group {lindex $point 0}]] [mean [lmap point $group {lindex $point 1}]]] x y
                set buffer [put_tree_buffer ${label}_tree_${level}_[incr index] $group $x $y]
                lappend buffers $buffer
                lappend next [list $x $y [$buffer findITerm A]]
            }
            dict set bands $band $next
        }
    }

    # Trunks
    # The reset's driver is a small cell, so a top buffer beside it drives a trunk to each band's root. The
    # trunks take the same number of buffers, spread evenly along each and moved onto a corner within half a
    # span of them, so that no stage is much longer than the
    # span.
    lassign [centre_of [[net_driver $net] getInst]] driver_x driver_y
    set routes [dict map {band points} $bands {
        lassign [lindex $points 0] x y
        trunk_route $spine $driver_x $driver_y $x $y
    }]
    set longest [tcl::mathfunc::max {*}[lmap route [dict values $routes] {route_length $route}]]
    set stages [expr {max(1, int(ceil(double($longest) / $span)))}]
    set top_loads {}
    dict for {band route} $routes {
        set load [lindex [dict get $bands $band] 0]
        set length [route_length $route]
        for {set stage [expr {$stages - 1}]} {$stage >= 1} {incr stage -1} {
            lassign [route_point $route [snapped_distance $route [expr {round(double($length) * $stage / $stages)}] \
                [expr {$span / 2}]]] x y
            set buffer [put_tree_buffer ${label}_tree_trunk_${band}_$stage [list $load] $x $y]
            lappend buffers $buffer
            set load [list $x $y [$buffer findITerm A]]
        }
        lappend top_loads $load
    }
    set top [put_tree_buffer ${label}_tree_top $top_loads $driver_x $driver_y]
    lappend buffers $top
    [$top findITerm A] connect $net
    puts [format "reset tree: %s from %s, %d loads, %d levels and %d trunk stages, %d buffers" \
        $label [$net getName] [llength $loads] $level $stages [llength $buffers]]
    return $buffers
}

# Sizes for the slew target
# A buffer whose loads see more than reset_tree_max_slew takes the next size up, round by round, because a
# larger buffer also loads the one before it.
proc size_reset_buffers {buffers} {
    set sizes $::reset_tree_buffers
    for {set round 1} {$round <= 3 * [llength $sizes]} {incr round} {
        estimate_parasitics -placement
        set upsized 0
        foreach buffer $buffers {
            set size [lsearch -exact $sizes [[$buffer getMaster] getName]]
            if {$size < [llength $sizes] - 1 && [worst_load_slew [[$buffer findITerm X] getNet]] > $::reset_tree_max_slew} {
                $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
                incr upsized
            }
        }
        if {!$upsized} {
            break
        }
    }
}

proc build_reset_trees {} {
    set buffers {}
    foreach net [reset_nets] {
        lappend buffers {*}[build_reset_tree $net]
    }
    size_reset_buffers $buffers
    detailed_placement

    # Trees kept out of repair
    # Repair would buffer the trees' nets again and size their buffers down for area, which undoes the
    # balance and the drive that keeps the nets clear of crosstalk, so every buffer and net is marked.
    foreach buffer $buffers {
        $buffer setDoNotTouch 1
        [[$buffer findITerm X] getNet] setDoNotTouch 1
    }

    estimate_parasitics -placement
    set masters [dict create]
    set worst 0.0
    foreach buffer $buffers {
        dict incr masters [[$buffer getMaster] getName]
        set worst [expr {max($worst, [worst_load_slew [[$buffer findITerm X] getNet]])}]
    }
    puts [format "reset tree: %d buffers (%s), worst slew %.3f ns" [llength $buffers] $masters $worst]
}
