# Clock tree stage of arundo
source flow/settings.tcl
source flow/views.tcl
source flow/queries.tcl
source flow/backend_settings.tcl
source flow/clock_groups.tcl
source flow/early_clock.tcl
source flow/sram_reports.tcl
source flow/stage_figures.tcl
set out_dir $::env(BACKEND_DIR)

read_db $::env(FLOW_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source flow/parasitics.tcl
set block [ord::get_db_block]
set core_clock [$block findNet clk_core]

# Macro clock pins off the tree
# The macros, and the gates in front of the edge-list macros, leave the clock while the register tree is
# built and take their early clock from it afterwards.
set early_sinks {}
foreach macro [macro_instances] {
    set sink [early_sink $macro $core_clock]
    dict set early_sinks [$macro getName] $sink
    $sink disconnect
}

# A gate in front of a macro moves to the macro's clock pin, so that the gated clock wire stays short.
set early_buffer_gap [expr {$macro_halo + 4.0}]
dict for {name sink} $early_sinks {
    set macro [$block findInst $name]
    if {[$sink getInst] ne $macro} {
        [$sink getInst] setLocation {*}[beside_clock_pin $macro [expr {$early_buffer_gap + 4.0}]]
    }
}

# Register trees
# The spare flops are open to the tree builder only while it runs, so that repair still keeps off them.
set spare_flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*_flop]
foreach name $spare_flops {
    [$block findInst $name] setDoNotTouch 0
}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
foreach name $spare_flops {
    [$block findInst $name] setDoNotTouch 1
}

# Early taps
# Each macro takes its clock from a tree net early enough to put it the set time ahead of the registers
# that launch into it, through a buffer (an inverter on an inverted net) at that net's nearest pin, so
# the tree carries one more input only. A second buffer beside the macro's clock pin keeps its edge sharp.
estimate_parasitics -placement
set taps {}
dict for {net inverted} [tree_nets $core_clock] {
    dict set taps $net [list [clock_arrival [driver_pin $net] slow] $inverted]
}
set tap_masters [list [[ord::get_db] findMaster $early_tap_cells(upright)] [[ord::get_db] findMaster $early_tap_cells(inverted)]]
set pin_master [[ord::get_db] findMaster $early_pin_cell]
set delay_master [[ord::get_db] findMaster $early_delay_cell]
set early_parts {}
dict for {name sink} $early_sinks {
    set unit [lindex [split $name .] 0]
    set macro [$block findInst $name]
    set target [expr {[mean_arrival [launch_clock_pins $name] slow] - $macro_clock_early}]
    if {[$sink getInst] eq $macro} {
        lassign [beside_clock_pin $macro $early_buffer_gap] x y
        set delay 0.3
    } else {
        lassign [[$sink getInst] getLocation] x y
        set delay 0.55
    }
    set tap_net [clock_net early_tap_$unit]
    set pin_net [clock_net early_clock_$unit]
    lassign [best_tap $taps $x $y $target $delay] tap tap_x tap_y
    put_clock_cell [lindex $tap_masters [lindex [dict get $taps $tap] 1]] early_tap_$unit $tap_x $tap_y $tap $tap_net
    put_clock_cell $pin_master early_clock_$unit $x $y $tap_net $pin_net
    $sink connect $pin_net
    dict set early_parts $name [list $unit $target $x $y 0]
}

# Delay beside the macros
# Where a macro's clock is still early by over half a buffer, buffers go in front of its pin buffer, so no
# other macro's clock moves. Where it is late, the tap moves to an earlier net.
for {set round 1} {$round <= $early_clock_rounds} {incr round} {
    estimate_parasitics -placement
    set added 0
    dict for {name parts} $early_parts {
        lassign $parts unit target x y chain
        set arrival [clock_arrival $name/A_CLK slow]
        set tap_cell [$block findInst early_tap_$unit]
        set tap [[$tap_cell findITerm A] getNet]
        set wire [lindex [nearest_pin $tap $x $y] 0]
        puts [format "early clock: round %d %-22s target %.3f arrival %.3f, tap %s, %.0f um, %d delay buffers" \
            $round $name $target $arrival [$tap getName] $wire $chain]
        if {$arrival - $target > $early_delay_step / 2} {
            set delay [expr {$arrival - [lindex [dict get $taps $tap] 0] - [wire_delay $wire]}]
            lassign [best_tap $taps $x $y $target $delay] earlier tap_x tap_y
            if {$earlier ne $tap} {
                put_clock_cell [lindex $tap_masters [lindex [dict get $taps $earlier] 1]] early_tap_$unit \
                    $tap_x $tap_y $earlier [$block findNet early_tap_${unit}_net]
                incr added
            }
            continue
        }
        set count [expr {round(($target - $arrival) / $early_delay_step)}]
        for {set i 0} {$i < $count} {incr i} {
            incr chain
            set pin_buffer [$block findInst early_clock_$unit]
            set input [$pin_buffer findITerm A]
            set delay_net [clock_net early_delay_${unit}_$chain]
            put_clock_cell $delay_master early_delay_${unit}_$chain $x $y [$input getNet] $delay_net
            $input disconnect
            $input connect $delay_net
            incr added
        }
        dict set early_parts $name [list $unit $target $x $y $chain]
    }
    puts "early clock: round $round made $added changes"
    if {!$added} {
        break
    }
}

detailed_placement
global_connect
dict for {name parts} $early_parts {
    lassign $parts unit target x y chain
    set_dont_touch early_tap_$unit
    set_dont_touch early_clock_$unit
    for {set i 1} {$i <= $chain} {incr i} {
        set_dont_touch early_delay_${unit}_$i
    }
}

# Tree figures
estimate_parasitics -placement
report_clock_groups $out_dir/cts_clock_groups.txt
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_limits.txt

write_db $out_dir/cts.odb
write_def $out_dir/cts.def

# Constraints behind the tree
# Port budgets now count from the registers' mean clock arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
write_stage_figures $out_dir/cts.figures cts {}

# Setup repair
repair_timing -setup -setup_margin $setup_margin

# Hold repair at both corners
# Delay cells are free for hold repair alone, because one of them replaces a string of buffers.
set cells_before [llength [$block getInsts]]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
set hold_cells_added [expr {[llength [$block getInsts]] - $cells_before}]
puts "hold repair: $hold_cells_added cells"

source flow/port_buffers.tcl
buffer_left_ports

detailed_placement
check_placement
global_connect

# Repaired figures
estimate_parasitics -placement
write_stage_figures $out_dir/repaired.figures repaired [dict create hold_cells $hold_cells_added]
report_clock_groups $out_dir/repaired_clock_groups.txt
report_sram_pins $out_dir/repaired_sram_pins.txt
puts [sram_pin_summary]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $out_dir/repaired_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/repaired_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/repaired_limits.txt

write_db $out_dir/repaired.odb
write_def $out_dir/repaired.def
write_sdc $out_dir/repaired.sdc
