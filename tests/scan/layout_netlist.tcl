read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach macro_lef $env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $env(CHECK_DEF)
write_verilog $env(CHECK_NETLIST)
