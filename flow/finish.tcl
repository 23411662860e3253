set design_start $env(ROUTED_DB)
set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] antenna_views.tcl]

# FILL
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

# WIRING AND RULES
set wiring_faults [wiring_faults]
check_antennas -report_file $env(STAGE_DIR)/antenna.rpt
set antenna_faults [llength [platform_antenna_nets final]]
set router_markers [router_markers $env(STAGE_DIR)/drc.rpt]
puts "finish: wiring faults $wiring_faults, antenna faults $antenna_faults, router markers $router_markers"

write_db $env(STAGE_DIR)/$env(DESIGN_TOP).odb
write_def $env(STAGE_DIR)/$env(DESIGN_TOP).def
write_verilog $env(STAGE_DIR)/$env(DESIGN_TOP).v

# PARASITICS
# Each corner gets its own extraction, maximum RC at the slow corner and minimum RC at the fast one.
foreach corner {slow fast} rules [list $env(RC_RULES_SLOW) $env(RC_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $env(STAGE_DIR)/$env(DESIGN_TOP)_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $env(STAGE_DIR)/$env(DESIGN_TOP)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

if {$wiring_faults > 0 || $antenna_faults > 0 || $router_markers > 0} {
    error "finish: the routed layout has faults"
}
