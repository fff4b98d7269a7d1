# Unit regions for global placement
# Each unit's cells are held to its planned region: the bank pipelines in front of their macros' pins, the
# pixel side in the south band, the edge unit and gradient rows in the north band, the fit engine east of
# the spine and the link side in the east strip. Registers are known by name; every other cell takes
# the unit that most of its labelled neighbours have, in waves outward from the registers. Nets of more than
# label_fanout pins (clocks, resets, enables) carry no label.
#
# The placer closes a region that holds cells to all other cells, so the regions leave a band of port_band
# um along the die's edges to the port buffers and to cells that no label reaches.

set block [ord::get_db_block]
set label_fanout 32
set port_band 20.0

set unit_of_prefix {
    g_bank\[0\] bank0 g_bank\[1\] bank1 g_bank\[2\] bank2 g_bank\[3\] bank3
    u_pix_in south u_line_buffer south u_grad_unit south u_star_unit south
    u_edge_unit north u_grad_rows north u_link_reset_to_core north
    u_fit_engine fit u_core_reset fit
    u_link_if link u_res_packer link u_cfg_regs link u_link_reset link u_core_reset_to_link link
}

# Seeds: registers by the first level of their names
set label [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set prefix [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    if {[dict exists $unit_of_prefix $prefix]} {
        dict set label $inst [dict get $unit_of_prefix $prefix]
    }
}
set seeds [dict size $label]

# Neighbours through nets of few pins
proc neighbours {inst} {
    global label_fanout
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set others [$net getITerms]
        if {[llength $others] > $label_fanout} {
            continue
        }
        foreach other $others {
            lappend found [$other getInst]
        }
    }
    return $found
}

# Waves of labels
set movable {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        lappend movable $inst
    }
}
set frontier [dict keys $label]
set waves 0
while {[llength $frontier]} {
    set votes [dict create]
    foreach inst $frontier {
        foreach neighbour [neighbours $inst] {
            if {![dict exists $label $neighbour] && ![[$neighbour getMaster] isBlock]} {
                dict lappend votes $neighbour [dict get $label $inst]
            }
        }
    }
    set frontier {}
    dict for {inst names} $votes {
        set tally [dict create]
        foreach name $names {
            dict incr tally $name
        }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
        dict set label $inst $best
        lappend frontier $inst
    }
    incr waves
}
puts "unit regions: $seeds registers seeded, [dict size $label] of [llength $movable] movable cells labelled in $waves waves"

# Boxes of each region, in um
# The fit engine takes the column between the macro rows and the link strip and the south band east of
# south_split; the pixel side keeps the south band's west end and the west margin. The pocket below the
# spine's east end holds no unit, because its cells reached the north band only round the spine's corner,
# where the global route ended over capacity.
lassign [box_of u_el0] - north_pins - -
lassign [box_of u_el2] - - - south_pins
lassign [box_of u_el3] - - bank_east -
set bank_front [expr {$macro_halo + $bank_depth}]
set core_left [expr {$core_margin_x + $port_band}]
set core_right [expr {$die_width - $core_margin_x - $port_band}]
set core_bottom [expr {$core_margin_y + $port_band}]
set core_top [expr {$die_height - $core_margin_y - $port_band}]
set north_low [expr {$north_band_bottom + $macro_halo}]
set north_high [expr {$north_pins - $bank_front}]
set south_low [expr {$south_pins + $bank_front}]
set south_high [expr {$south_band_top - $macro_halo}]
set margin_east [expr {$west_edge - $macro_halo}]
set strip_west [expr {$bank_east + $macro_halo}]
set split [expr {$core_margin_x + $south_split}]

set boxes [dict create]
foreach unit {u_el0 u_el1 u_el2 u_el3} bank {bank0 bank1 bank2 bank3} {
    lassign [box_of $unit] x1 y1 x2 y2
    if {$bank in {bank0 bank1}} {
        dict set boxes $bank [list [list $x1 [expr {$y1 - $bank_front}] $x2 [expr {$y1 - $macro_halo}]]]
    } else {
        dict set boxes $bank [list [list $x1 [expr {$y2 + $macro_halo}] $x2 [expr {$y2 + $bank_front}]]]
    }
}
dict set boxes south [list \
    [list $core_left $core_bottom $margin_east $south_high] \
    [list $margin_east $south_low $split $south_high]]
dict set boxes north [list \
    [list $core_left $south_high $margin_east $core_top] \
    [list $margin_east $north_low $strip_west $north_high]]
dict set boxes fit [list \
    [list $split $south_low $strip_west $south_high] \
    [list $strip_west $core_bottom $link_west $core_top]]
dict set boxes link [list [list $link_west $core_bottom $core_right $core_top]]

# Regions and their groups
set groups [dict create]
dict for {name list} $boxes {
    set region [odb::dbRegion_create $block $name]
    foreach box $list {
        lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    dict set groups $name [odb::dbGroup_create $region $name]
}
set members [dict create]
set area [dict create]
dict for {inst name} $label {
    [dict get $groups $name] addInst $inst
    dict incr members $name
    set master [$inst getMaster]
    if {![dict exists $area $name]} {
        dict set area $name 0.0
    }
    dict set area $name [expr {[dict get $area $name] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
dict for {name count} $members {
    puts [format "unit region %-6s %6d cells, %8.0f um2, in %s" $name $count [dict get $area $name] [dict get $boxes $name]]
}
