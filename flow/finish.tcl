# Final files of arundo
source flow/settings.tcl
source flow/views.tcl
source flow/queries.tcl
source flow/backend_settings.tcl
source flow/stage_figures.tcl
source flow/sram_reports.tcl
set out_dir $::env(BACKEND_DIR)

read_db $out_dir/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/parasitics.tcl

check_placement
global_connect

# Final files
# They are written before extraction, which drops the router's patches from the database.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v
write_sdc $out_dir/final.sdc

# Timing on extracted wires
extract_corners $out_dir/final
set routed [read_stage_figures $out_dir/eco.figures]
source flow/port_buffers.tcl
set final_extra [dict filter $routed key drc antennas slew_violations]
dict set final_extra unbuffered_ports [llength [unbuffered_ports]]
write_stage_figures $out_dir/final.figures final $final_extra
report_sram_pins $out_dir/final_sram_pins.txt
puts [sram_pin_summary]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $out_dir/final_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $out_dir/final_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_limits.txt
report_check_types -max_slew -violators > $out_dir/final_slews.txt
