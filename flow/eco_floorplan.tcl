# Floorplan of a later revision in the outline of revision A's final database
source flow/settings.tcl
set out_dir $::env(FLOW_DIR)

proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# Special wires and vias of the supply nets, one line a shape
proc grid_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set layer [$via getName]
                } else {
                    set layer [[$sbox getTechLayer] getName]
                }
                lappend shapes "[$net getName] $layer [box_of $sbox] [$sbox getWireShapeType]"
            }
        }
    }
    lsort $shapes
}

# Revision A's floorplan
# Die, core, rows, tracks, macros, obstructions and pin shapes are kept as they stand there, and the
# database is cleared before the new netlist is read.
read_db $::env(START_DB)
set start [ord::get_db_block]
set die [box_of [$start getDieArea]]
set core [box_of [$start getCoreArea]]

set tracks {}
foreach grid [$start getTrackGrids] {
    set patterns {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lappend patterns X [$grid getGridPatternX $i]
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lappend patterns Y [$grid getGridPatternY $i]
    }
    lappend tracks [[$grid getTechLayer] getName] $patterns
}

set rows {}
foreach row [$start getRows] {
    lappend rows [list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] \
        [$row getDirection] [$row getSiteCount] [$row getSpacing]]
}

set macros {}
foreach inst [$start getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] [list [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus] \
            [box_of [$inst getBBox]]]
    }
}

set obstructions {}
foreach obstruction [$start getObstructions] {
    if {[$obstruction getInstance] ne "NULL"} {
        continue
    }
    set shape [$obstruction getBBox]
    lappend obstructions [list [[$shape getTechLayer] getName] {*}[box_of $shape]]
}

set pins {}
foreach bterm [$start getBTerms] {
    if {[$bterm isSpecial]} {
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        set boxes [lmap shape [$bpin getBoxes] {list [[$shape getTechLayer] getName] {*}[box_of $shape]}]
        lappend shapes [list [$bpin getPlacementStatus] $boxes]
    }
    dict set pins [$bterm getName] $shapes
}

set start_grid [grid_shapes $start]
puts "start: [llength $rows] rows, [dict size $macros] macros, [llength $obstructions] obstructions,\
    [dict size $pins] pins, [llength $start_grid] grid shapes"
ord::clear

# New netlist
source flow/views.tcl
source flow/queries.tcl
read_verilog $::env(NETLIST)
link_design arundo
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Outline
$block setDieArea [odb::Rect {*}$die]
$block setCoreArea [odb::Rect {*}$core]

# Tracks
foreach {layer patterns} $tracks {
    set grid [odb::dbTrackGrid_create $block [$tech findLayer $layer]]
    foreach {direction pattern} $patterns {
        $grid addGridPattern$direction {*}$pattern
    }
}

read_sdc $::env(SDC_FILE)
source flow/parasitics.tcl

# Rows
foreach lib [[ord::get_db] getLibs] {
    foreach site [$lib getSites] {
        set sites([$site getName]) $site
    }
}
foreach row $rows {
    lassign $row name site x y orient direction count spacing
    odb::dbRow_create $block $name $sites($site) $x $y $orient $direction $count $spacing
}

# Macros
# The orientation is set first, because the location is that of the turned outline's lower left corner.
dict for {name place} $macros {
    lassign $place orient location status box
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco floorplan: macro $name is not in the new netlist"
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    if {[box_of [$inst getBBox]] ne $box} {
        error "eco floorplan: macro $name lies at [box_of [$inst getBBox]], not at $box"
    }
}
set new_macros [llength [macro_instances]]
if {$new_macros != [dict size $macros]} {
    error "eco floorplan: the new netlist has $new_macros macros, the start [dict size $macros]"
}

# Obstructions
foreach obstruction $obstructions {
    lassign $obstruction layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

source flow/scan_swap.tcl

# Pins
# Every port keeps its shapes, so that the chip sees the same pins in the same order.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        error "eco floorplan: port $name has no pin in the start database"
    }
    foreach pin [dict get $pins $name] {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
        $bpin setPlacementStatus $status
    }
    dict unset pins $name
}
if {[dict size $pins]} {
    error "eco floorplan: ports of the start database missing in the new netlist: [dict keys $pins]"
}

# Grid
# It is built again from the same rows and macros, and the stage stops unless its special wires and
# vias equal the start's.
source flow/grid.tcl

set new_grid [grid_shapes $block]
if {$new_grid ne $start_grid} {
    set extra 0
    foreach shape $new_grid {
        if {$shape ni $start_grid} {
            incr extra
            if {$extra <= 10} {
                puts "grid shape not in the start: $shape"
            }
        }
    }
    error "eco floorplan: the grid has [llength $new_grid] shapes, the start [llength $start_grid], $extra of them new"
}
puts "floorplan: grid of [llength $new_grid] special shapes equal to the start's"

# Floorplan figures
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set macro_area 0.0
foreach macro [macro_instances] {
    set box [$macro getBBox]
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
set core_width [ord::dbu_to_microns [expr {[lindex $core 2] - [lindex $core 0]}]]
set core_height [ord::dbu_to_microns [expr {[lindex $core 3] - [lindex $core 1]}]]
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "floorplan: cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
