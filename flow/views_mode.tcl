read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach macro_lef $env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_liberty $env(SLOW_LIB)
foreach macro_lib $env(LAYOUT_MACRO_LIBS) {
    read_liberty $macro_lib
}
read_db $env(FINAL_DB)
read_spef $env(VIEW_DIR)/$env(DESIGN_TOP)_slow.spef

# The port budgets are written against the reference pins that the routed tree gives.
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
write_sdc $env(VIEW_DIR)/$env(DESIGN_TOP)_$env(VIEW_MODE).sdc

if {$env(VIEW_MODE) eq "func"} {
    write_abstract_lef -bloat_occupied_layers $env(VIEW_DIR)/$env(DESIGN_TOP).lef
    write_verilog $env(VIEW_DIR)/$env(DESIGN_TOP).v
}
