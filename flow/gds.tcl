source $env(LAYOUT_HOOKS)
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach macro_lef $env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_db $env(FINAL_DB)

# STREAM OUT
# The standard cells and the SRAMs are copied from the PDK's own layouts.
stream_gds $env(GDS_TECH) $env(GDS_CELLS) $env(GDS_RAW)
