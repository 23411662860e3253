set design_start $env(PLACED_DB)
source [file join [file dirname [info script]] setup.tcl]
estimate_parasitics -placement
set mode $env(TIMING_MODE)
set report_file $env(STAGE_DIR)/timing_$mode.rpt

# SUMMARY
set report [open $report_file w]
puts $report "mode $mode"
puts $report "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $report "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $report "hold_wns_ns [format %.3f [worst_slack -min]]"
puts $report "hold_tns_ns [format %.3f [total_negative_slack -min]]"

# WORST PATHS BY UNIT
# Each endpoint is charged to the top-level unit that holds it, lanes counted together.
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]
array set unit_worst {}
array set unit_failing {}
foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {[regexp {^g_lane\[\d+\]} $pin]} {
        set unit g_lane[*].u_lane
    } elseif {![regexp {^([^./]+)\.} $pin -> unit]} {
        set unit "(top)"
    }
    if {![info exists unit_worst($unit)] || $slack < $unit_worst($unit)} {
        set unit_worst($unit) $slack
        set unit_path($unit) [get_full_name [get_property $end startpoint]]
        set unit_end($unit) $pin
    }
    if {$slack < 0} {
        incr unit_failing($unit)
    }
}
puts $report ""
puts $report [format "%-24s %10s %8s  %s" unit worst_ns failing "worst path"]
foreach unit [lsort [array names unit_worst]] {
    set failing [expr {[info exists unit_failing($unit)] ? $unit_failing($unit) : 0}]
    puts $report [format "%-24s %10.3f %8d  %s -> %s" $unit $unit_worst($unit) $failing $unit_path($unit) $unit_end($unit)]
}
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $env(STAGE_DIR)/paths_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $env(STAGE_DIR)/paths_${mode}_hold.rpt
check_setup -verbose > $env(STAGE_DIR)/check_setup_${mode}.rpt
