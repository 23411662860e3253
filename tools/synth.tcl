# SETUP
set top $env(DESIGN_TOP)
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $env(THREADS)

# LIBRARIES
read_liberty $env(SLOW_LIB)
foreach macro_lib $env(MACRO_LIBS) {
    read_liberty $macro_lib
}
read_lef -tech $env(TECH_LEF)
read_lef -library $env(CELL_LEF)
foreach macro_lef $env(MACRO_LEFS) {
    read_lef -library $macro_lef
}
set_dont_use $env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers keep their source names and polarity so that register-based checks can pair them with
# the RTL. This costs some area against the free policy.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$env(RTL_FILES)
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# BUILD
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

# REPORTS
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
