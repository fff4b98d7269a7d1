# Scan flops
# Every flop becomes the kit's scan flop of the same drive under the same name, before the power grid is
# built: scan replacement on this kit is known to stop once the grid is there.
# SCE joins scan_en, and SCD holds the flop's own output until the chains are stitched after placement.
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set block [ord::get_db_block]
set shift_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} {
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $plain]] "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }

    set output [$scan findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$scan findITerm SCD] connect [$output getNet]
    [$scan findITerm SCE] connect $shift_enable

    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

set plain_left [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^sg13g2_dfrbp}]]
puts "scan: $swapped flops replaced by scan flops, $plain_left plain flops left"
if {$plain_left} {
    error "scan: plain flops are left"
}
