# Abstract and parasitics of arundo for the chip
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir $::env(HANDOFF_DIR)
source flow/settings.tcl

read_db $::env(BACKEND_DIR)/final.odb

# Abstract
# Every layer that the block uses is blocked over the whole die, so the chip routes across it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $out_dir/arundo.lef

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/arundo.spef
foreach {corner scale} $wire_corners {
    exec python3 flow/scale_spef.py $out_dir/arundo.spef $out_dir/arundo_$corner.spef $scale
}
