# Technology, cell and macro views of the kit, from the platform folder that sign-off reads too
# The kit's own technology LEF names its via rules otherwise, so a DEF written with it does not read there.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# Layout views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# Timing views, slow corner for setup and fast for hold
# The kit's SRAMs have their fast view at -55 C beside the cells' -40 C.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty -corner slow $platform/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/${master}_fast_1p32V_m55C.lib
}

# Cells kept out of repair
# Plain flops stay out once every flop is a scan flop, and so do latches, delay cells, three-state drivers
# and the clock gate without a test enable.
set_dont_use {sg13g2_dfrbp* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
