# Revision A1 on revision A's routed layout, in metal and vias alone
# The saturation flag is the AND of the entry register's twelve peak bits, built from the gates of the three
# spare groups nearest those registers, and it drives the star list's data input bit 0. No cell is added,
# moved, resized or removed: spare inputs leave their tie nets for the new nets, the star list's pin
# leaves the net of the constant bit, and only the nets so touched are routed again.
source flow/settings.tcl
source flow/views.tcl
source flow/queries.tcl
source flow/backend_settings.tcl
source flow/stage_figures.tcl
set out_dir $::env(BACKEND_DIR)

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/parasitics.tcl
set block [ord::get_db_block]

proc named {kind name} {
    set found [[ord::get_db_block] find$kind $name]
    if {$found eq "NULL"} {
        error "metal eco: no [string tolower $kind] $name"
    }
    return $found
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Peak bits and the star list's pin
set peak_flops {}
for {set bit 4} {$bit <= 15} {incr bit} {
    lappend peak_flops [named Inst "u_star_unit.sl_write_data\\\[$bit\\\]\$_DFF_P_"]
}
set star_list [unit_macro u_sl]
set flag_pin [$star_list findITerm "A_DIN\[0\]"]
set constant_net [$flag_pin getNet]

# Spare groups nearest the peak registers
set sum_x 0
set sum_y 0
foreach flop $peak_flops {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
}
set peak_x [expr {$sum_x / [llength $peak_flops]}]
set peak_y [expr {$sum_y / [llength $peak_flops]}]
set candidates {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_flop$} [$inst getName] - group]} {
        lassign [centre $inst] x y
        lappend candidates [list [expr {abs($x - $peak_x) + abs($y - $peak_y)}] $group]
    }
}
set groups [lmap entry [lrange [lsort -integer -index 0 $candidates] 0 2] {lindex $entry 1}]

# The group nearest the pin makes the last AND
set pin_box [$flag_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set by_pin [lsort -integer -index 0 [lmap group $groups {
    lassign [centre [named Inst spare_${group}_mux]] x y
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $group
}]]
set last_group [lindex $by_pin 0 1]
set first_groups [lmap entry [lrange $by_pin 1 end] {lindex $entry 1}]

# Rewiring
set touched [dict create]
proc rewire {inst_name pin net} {
    global block touched
    set inst [named Inst $inst_name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $old setDoNotTouch 0
    }
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
    dict set touched [$net getName] $net
}
proc flag_net {name} {
    global block
    odb::dbNet_create $block star_flag_$name
}

global_route -start_incremental

# Each group ANDs the four peak bits nearest it: a NAND, an OAI with both OR inputs joined (a NAND as
# well), and the NOR of the two.
set remaining $peak_flops
set quads [dict create]
foreach group [concat $first_groups [list $last_group]] {
    lassign [centre [named Inst spare_${group}_nand]] x y
    set nearest [lsort -integer -index 0 [lmap flop $remaining {
        lassign [centre $flop] fx fy
        list [expr {abs($fx - $x) + abs($fy - $y)}] $flop
    }]]
    set bits [lmap entry [lrange $nearest 0 3] {[lindex $entry 1] findITerm Q}]
    set remaining [lmap entry [lrange $nearest 4 end] {lindex $entry 1}]
    lassign [lmap iterm $bits {$iterm getNet}] bit0 bit1 bit2 bit3
    set nand [flag_net nand_$group]
    set oai [flag_net oai_$group]
    set quad [flag_net quad_$group]
    rewire spare_${group}_nand A $bit0
    rewire spare_${group}_nand B $bit1
    rewire spare_${group}_nand Y $nand
    rewire spare_${group}_oai A1 $bit2
    rewire spare_${group}_oai A2 $bit2
    rewire spare_${group}_oai B1 $bit3
    rewire spare_${group}_oai Y $oai
    rewire spare_${group}_nor A $nand
    rewire spare_${group}_nor B $oai
    rewire spare_${group}_nor Y $quad
    dict set quads $group $quad
    puts "metal eco: group $group takes [lmap flop [lrange $nearest 0 3] {[lindex $flop 1] getName}]"
}

# Two muxes as AND gates: with its select on the 0 input, a mux passes its 1 input only when the select is 1.
lassign $first_groups first second
set pair [flag_net pair]
rewire spare_${first}_mux A0 [dict get $quads $first]
rewire spare_${first}_mux S [dict get $quads $first]
rewire spare_${first}_mux A1 [dict get $quads $second]
rewire spare_${first}_mux X $pair
set flag [flag_net and]
rewire spare_${last_group}_mux A0 $pair
rewire spare_${last_group}_mux S $pair
rewire spare_${last_group}_mux A1 [dict get $quads $last_group]
rewire spare_${last_group}_mux X $flag

# Repeaters to the star list
# The entry register stands in the star unit, across the die from the star list. The flag goes there
# through the buffer of one spare group after another, each the group that comes nearest the pin within
# a pitch and a half of the last, until the pin is within a pitch.
set reach [ord::microns_to_dbu [expr {1.5 * $spare_pitch}]]
set used $groups
set current $last_group
set repeaters {}
proc pin_distance {group} {
    global pin_x pin_y
    lassign [centre [named Inst spare_${group}_buffer]] x y
    expr {abs($x - $pin_x) + abs($y - $pin_y)}
}
while {[pin_distance $current] > [ord::microns_to_dbu $spare_pitch]} {
    lassign [centre [named Inst spare_${current}_buffer]] cx cy
    set next {}
    foreach entry $candidates {
        set group [lindex $entry 1]
        if {$group in $used} {
            continue
        }
        lassign [centre [named Inst spare_${group}_buffer]] x y
        if {abs($x - $cx) + abs($y - $cy) > $reach} {
            continue
        }
        if {$next eq "" || [pin_distance $group] < [pin_distance $next]} {
            set next $group
        }
    }
    if {$next eq "" || [pin_distance $next] >= [pin_distance $current]} {
        error "metal eco: no spare group leads on from group $current"
    }
    set stage [flag_net repeat_$next]
    rewire spare_${next}_buffer A $flag
    rewire spare_${next}_buffer X $stage
    set flag $stage
    lappend used $next
    lappend repeaters $next
    set current $next
}
puts "metal eco: [llength $repeaters] repeaters, groups $repeaters"

# The star list's bit 0
$constant_net setDoNotTouch 0
dict set touched [$constant_net getName] $constant_net
$flag_pin disconnect
$flag_pin connect $flag
puts "metal eco: [$star_list getName]/A_DIN\[0\] leaves [$constant_net getName] for [$flag getName]"

# Routes of the touched nets
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "metal eco: [dict size $touched] nets routed again, spare groups $groups"

file delete -force $out_dir/eco_drc.rpt
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1

set violations 0
if {[file exists $out_dir/eco_drc.rpt]} {
    set report [open $out_dir/eco_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type*" $line]} {
            incr violations
        }
    }
    close $report
}
set antennas [check_antennas -report_file $out_dir/eco_antennas.rpt]
puts "metal eco route: $violations violations, $antennas antenna violations"

write_db $out_dir/eco.odb
write_def $out_dir/eco.def

extract_corners $out_dir/eco
report_check_types -max_slew -violators > $out_dir/eco_slews.txt
set report [open $out_dir/eco_slews.txt]
set slews [llength [lsearch -all [split [read $report] \n] *VIOLATED*]]
close $report
write_stage_figures $out_dir/eco.figures eco [dict create drc $violations antennas $antennas slew_violations $slews]
