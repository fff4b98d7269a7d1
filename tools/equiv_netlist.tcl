# Netlist of a layout database for the equivalence check, without the scan outputs
source flow/views.tcl
read_db $::env(EQUIV_DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_DIR)/in/netlist.v
