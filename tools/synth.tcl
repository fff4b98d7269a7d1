# Synthesis of arundo at the slow corner
# Words: output folder, functional SDC, thread count, then the RTL files in order.
lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set_thread_count $threads

# Libraries of the flow's platform, which sign-off reads too; macros last because the first sets the units
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $platform/lib/${macro}_$corner.lib
}

# Wires from the technology, sizes of cells and macros
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Cells kept out
# Scan flops come in by swap after the floorplan, clock gates only where the RTL instantiates them,
# and latches, delay cells and three-state drivers have no use here. sg13g2_dfrbp_2 stays out as in the
# platform's own settings.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2}

# Registers as written
# Every register keeps its name and polarity, so that the sign-off comparison with the RTL pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top arundo {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Margin for what comes after synthesis
# The scan flops swapped in after the floorplan cost each path about 0.18 ns at the slow corner, so setup
# uncertainty carries that much more here, and cells are derated 5% beyond the layout's late derate.
set_clock_uncertainty -setup 0.43 [get_clocks clk_core]
set_clock_uncertainty -setup 0.58 [get_clocks clk_link]
set_timing_derate -late 1.10 -cell_delay

# Clock gates stay even where an enable is constant in this build
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_memories > $out_dir/memories.txt
report_checks -path_count 20 -format end > $out_dir/paths.txt
report_checks -path_count 5 >> $out_dir/paths.txt
write_netlist $out_dir/arundo.v
