# Spare cells
# Groups of spare gates and one scan flop stand on a square lattice of spare_pitch over the standard-cell
# rows, so that a later fix in metal finds a group near any cell. A group takes two rows between the bands
# under the TopMetal1 straps, where the rails' via stacks leave the fewest tracks, and it is placed fixed
# before global placement so that the placer and every density cap count it. Inputs are tied high through
# the group's tie cells, at most eight loads each because the kit's fanout limit holds on tie nets too, and
# outputs stay open. The flop's scan pins join the chains when they are stitched.

set block [ord::get_db_block]
set spare_rows {
    {tie1 sg13g2_tiehi flop sg13g2_sdfrbpq_1 inverter1 sg13g2_inv_1 inverter2 sg13g2_inv_1 buffer sg13g2_buf_1
     tie2 sg13g2_tiehi}
    {delay sg13g2_dlygate4sd3_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1
     tie3 sg13g2_tiehi mux sg13g2_mux2_1 xor sg13g2_xor2_1 diode1 sg13g2_antennanp diode2 sg13g2_antennanp}
}
# The flop's clock and scan input are connected later, its scan enable now.
set spare_free_pins {CLK SCD SCE}
set spare_tie_loads 8

set group_width 0
foreach cells $spare_rows {
    set width 0
    foreach {role name} $cells {
        incr width [[[ord::get_db] findMaster $name] getWidth]
    }
    set group_width [expr {max($group_width, $width)}]
}
set row_height [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]
set group_height [expr {[llength $spare_rows] * $row_height}]

# Row segments by their lower edge
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set row_ys [lsort -integer [dict keys $segments]]

# Bands under the straps
set bands {}
set half_band [ord::microns_to_dbu [expr {max($strap_band_width, $south_strap_band_width) / 2}]]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
                set middle [expr {([$wire xMin] + [$wire xMax]) / 2}]
                lappend bands [list [expr {$middle - $half_band}] [expr {$middle + $half_band}]]
            }
        }
    }
}

# Lattice points, centred in the core
set pitch [ord::microns_to_dbu $spare_pitch]
set low_x [ord::microns_to_dbu [expr {$core_margin_x + $port_band}]]
set high_x [ord::microns_to_dbu [expr {$die_width - $core_margin_x - $port_band}]]
set low_y [ord::microns_to_dbu [expr {$core_margin_y + $port_band}]]
set high_y [ord::microns_to_dbu [expr {$die_height - $core_margin_y - $port_band}]]
set columns [expr {int(round(double($high_x - $low_x) / $pitch))}]
set lines [expr {int(round(double($high_y - $low_y) / $pitch))}]
set first_x [expr {($low_x + $high_x - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($low_y + $high_y - ($lines - 1) * $pitch) / 2}]

# Row segment at a height that holds a group's width from x, or {}
proc row_segment {row_y x} {
    global segments group_width
    if {![dict exists $segments $row_y]} {
        return {}
    }
    foreach segment [dict get $segments $row_y] {
        lassign $segment x1 x2
        if {$x1 <= $x && $x + $group_width <= $x2} {
            return $segment
        }
    }
    return {}
}

# Groups stand in the unit regions alone. The pocket at the spine's east corner holds none, because the
# nets of cells there turn round the spine's corner, where the global route ends over capacity.
proc in_region {x y} {
    global boxes
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    dict for {name list} $boxes {
        foreach box $list {
            lassign $box x1 y1 x2 y2
            if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
                return 1
            }
        }
    }
    return 0
}

# Nearest free place for a group's lower left corner
# A point near a macro or a strip without rows moves to rows within a quarter pitch, and a point farther
# inside is dropped. Starts are tried at the point and beside each strap band near it.
proc spare_place {x y} {
    global segments row_ys group_width group_height row_height pitch low_x high_x low_y high_y taken bands boxes
    set best {}
    set best_distance [expr {$pitch / 4}]
    set left [expr {$x - $group_width / 2}]
    set starts [list $left]
    foreach band $bands {
        lassign $band b1 b2
        if {abs($b1 - $left) < $pitch / 2} {
            lappend starts $b2 [expr {$b1 - $group_width}]
        }
    }
    foreach row_y $row_ys {
        set dy [expr {abs($row_y + $group_height / 2 - $y)}]
        if {$dy > $best_distance || $row_y < $low_y || $row_y + $group_height > $high_y} {
            continue
        }
        foreach start $starts {
            set lower [row_segment $row_y $start]
            if {![llength $lower]} {
                continue
            }
            lassign $lower x1 x2 orient step
            set start [expr {$x1 + (($start - $x1 + $step - 1) / $step) * $step}]
            set distance [expr {abs($start - $left) + $dy}]
            if {$distance >= $best_distance || $start < $low_x || $start + $group_width > $high_x} {
                continue
            }
            set orients {}
            for {set row 0} {$row * $row_height < $group_height} {incr row} {
                set segment [row_segment [expr {$row_y + $row * $row_height}] $start]
                if {![llength $segment]} {
                    break
                }
                lappend orients [lindex $segment 2]
            }
            if {$row * $row_height < $group_height} {
                continue
            }
            if {![in_region [expr {$start + $group_width / 2}] [expr {$row_y + $group_height / 2}]]} {
                continue
            }
            set clash 0
            foreach box [concat $taken $bands] {
                lassign $box tx1 ty1 tx2 ty2
                if {[llength $box] == 2} {
                    set ty1 $row_y
                    set ty2 [expr {$row_y + $group_height}]
                }
                if {$start < $tx2 && $tx1 < $start + $group_width && $row_y < $ty2 && $ty1 < $row_y + $group_height} {
                    set clash 1
                    break
                }
            }
            if {!$clash} {
                set best [list $start $row_y $orients]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Groups
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set scan_enable [$block findNet scan_en]
set spare_groups {}
set spare_area 0.0
set group 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set place [spare_place [expr {$first_x + $column * $pitch}] [expr {$first_y + $line * $pitch}]]
        if {![llength $place]} {
            continue
        }
        lassign $place group_x group_y orients
        incr group
        lappend taken [list $group_x $group_y [expr {$group_x + $group_width}] [expr {$group_y + $group_height}]]
        lappend spare_groups [list $group $group_x $group_y]
        set high_nets {}
        set loads $spare_tie_loads
        set y $group_y
        foreach cells $spare_rows orient $orients {
            set x $group_x
            foreach {role name} $cells {
                set master [[ord::get_db] findMaster $name]
                set inst [odb::dbInst_create $block $master spare_${group}_$role]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                incr x [$master getWidth]
                set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
                if {[string match tie* $role]} {
                    set net [odb::dbNet_create $block spare_${group}_high[llength $high_nets]]
                    [$inst findITerm L_HI] connect $net
                    lappend high_nets $net
                    continue
                }
                if {[string match diode* $role]} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {![$iterm isInputSignal] || $pin in $spare_free_pins} {
                        continue
                    }
                    if {$loads == $spare_tie_loads} {
                        set tied [lindex $high_nets end]
                        set loads 0
                    }
                    $iterm connect $tied
                    incr loads
                }
                if {$role eq "flop"} {
                    [$inst findITerm SCE] connect $scan_enable
                    [$inst findITerm Q] connect [odb::dbNet_create $block spare_${group}_q]
                }
            }
            incr y $row_height
        }
    }
}

# Repair keeps off the spares and their tie nets. The flops take the mark once their clock, chain and
# enable are connected.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_high* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Farthest row point from a group
set step [ord::microns_to_dbu 20.0]
set farthest 0
foreach row_y [lmap {y - - - -} $row_ys {set y}] {
    foreach segment [dict get $segments $row_y] {
        lassign $segment x1 x2
        for {set x $x1} {$x <= $x2} {incr x $step} {
            set nearest {}
            foreach entry $spare_groups {
                lassign $entry - gx gy
                set distance [expr {abs($x - $gx - $group_width / 2) + abs($row_y - $gy - $group_height / 2)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            set farthest [expr {max($farthest, $nearest)}]
        }
    }
}

# Record of the groups for the layout checks
set record [open $out_dir/spare_cells.txt w]
puts $record "pitch $spare_pitch"
dict for {name list} $boxes {
    foreach box $list {
        puts $record "region $name $box"
    }
}
set per_region [dict create]
set spare_region_area [dict create]
set group_area [expr {$spare_area / max(1, [llength $spare_groups])}]
foreach entry $spare_groups {
    lassign $entry index x y
    set region -
    dict for {name list} $boxes {
        foreach box $list {
            lassign $box x1 y1 x2 y2
            set cx [ord::dbu_to_microns [expr {$x + $group_width / 2}]]
            set cy [ord::dbu_to_microns [expr {$y + $group_height / 2}]]
            if {$x1 <= $cx && $cx <= $x2 && $y1 <= $cy && $cy <= $y2} {
                set region $name
            }
        }
    }
    puts $record "group $index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $region"
    dict incr per_region $region
    if {![dict exists $spare_region_area $region]} {
        dict set spare_region_area $region 0.0
    }
    dict set spare_region_area $region [expr {[dict get $spare_region_area $region] + $group_area}]
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts $record "cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    }
}
close $record
puts [format "spare cells: %d groups of %d cells on a %.0f um lattice, %.0f um2, farthest row point %.1f um from a group" \
    [llength $spare_groups] [expr {[llength [concat {*}$spare_rows]] / 2}] $spare_pitch $spare_area [ord::dbu_to_microns $farthest]]
puts "spare cells by region: $per_region"
