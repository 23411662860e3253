# Netlist of the global placement for the equivalence checker, with the scan outputs taken off:
# the RTL ties them low and the stitched chains drive them, so they are not compared.
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach macro_lef $env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_db $env(EQUIV_DB)
foreach port [[ord::get_db_block] getBTerms] {
    if {[string match "scan_out*" [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog $env(EQUIV_NETLIST)
