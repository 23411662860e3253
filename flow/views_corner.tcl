read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach macro_lef $env(MACRO_LEFS) {
    read_lef $macro_lef
}

# One corner to a session, since a session with several corners writes the slow corner's delays into
# the fast view.
read_liberty $env(VIEW_LIB)
foreach macro_lib $env(LAYOUT_MACRO_LIBS) {
    read_liberty $macro_lib
}
read_db $env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)

# PARASITICS
extract_parasitics -ext_model_file $env(VIEW_RULES)
write_spef $env(VIEW_DIR)/$env(DESIGN_TOP)_$env(VIEW_CORNER).spef
read_spef $env(VIEW_DIR)/$env(DESIGN_TOP)_$env(VIEW_CORNER).spef

# TIMING MODEL
write_timing_model -library_name $env(DESIGN_TOP)_$env(VIEW_CORNER) $env(VIEW_DIR)/$env(DESIGN_TOP)_$env(VIEW_CORNER).lib
