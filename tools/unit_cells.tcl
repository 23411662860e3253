# Cell counts by unit, from a build that keeps the top's units apart. The flat netlist of the flow
# keeps no module borders, so this run exists for the counts alone.
set out_dir $env(SYNTH_DIR)/units
file mkdir $out_dir
set_thread_count $env(THREADS)
read_liberty $env(SLOW_LIB)
foreach macro_lib $env(MACRO_LIBS) {
    read_liberty $macro_lib
}
read_lef -tech $env(TECH_LEF)
read_lef -library $env(CELL_LEF)
set_dont_use $env(SYNTH_DONT_USE)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -min_size 1 -all
read_rtl -top $env(DESIGN_TOP) {*}$env(RTL_FILES)
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)
synthesize -effort $env(SYNTH_EFFORT)
report_cell_usage > $out_dir/cells_by_module.rpt
