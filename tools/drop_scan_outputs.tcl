# Netlist for the equivalence check, without the scan outputs
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match "scan_out*" [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog $::env(NETLIST)
