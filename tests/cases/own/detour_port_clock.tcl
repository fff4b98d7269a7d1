# A layout whose first pixel port register takes its clock through four more buffers
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(OWN_DEF)
set block [ord::get_db_block]

# Register behind s_pix_tdata[0], through the port's buffers
set net [[$block findBTerm {s_pix_tdata[0]}] getNet]
set register ""
for {set depth 0} {$depth < 4 && $register eq "" && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_sdf* [$master getName]]} {
            set register [$iterm getInst]
        } elseif {[string match sg13g2_*buf* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set net $next
}
if {$register eq ""} {
    error "no register behind s_pix_tdata\[0\]"
}

# Detour
set clock_pin [$register findITerm CLK]
set input [$clock_pin getNet]
$clock_pin disconnect
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
for {set index 0} {$index < 4} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master detour_buffer_$index]
    set output [odb::dbNet_create $block detour_clock_$index]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    set input $output
}
$clock_pin connect $input
puts "detour: four buffers ahead of [$register getName]/CLK"
write_def $::env(OWN_BAD_DEF)
