set design_start $env(FINAL_DB)
set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]
foreach corner {slow fast} {
    read_spef -corner $corner $env(SPEF_DIR)/$env(DESIGN_TOP)_$corner.spef
}
set mode $env(TIMING_MODE)

# SUMMARY
set report [open $env(STAGE_DIR)/timing_$mode.rpt w]
puts $report [format "%-8s %-6s %10s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
foreach corner {slow fast} {
    puts $report [format "%-8s %-6s %10.3f %10.3f %10.3f %10.3f" $mode $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
close $report

report_checks -path_delay max -scene slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $env(STAGE_DIR)/paths_${mode}_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -digits 3 > $env(STAGE_DIR)/paths_${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(STAGE_DIR)/electrical_$mode.rpt
