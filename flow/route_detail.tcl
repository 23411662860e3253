set design_start $env(GLOBAL_ROUTE_DB)
set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] antenna_views.tcl]

# DETAILED ROUTE
# Signals and clocks stay on met1 to met4. Met5 carries only the supply grid.
detailed_route -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER) \
    -output_drc $env(STAGE_DIR)/route_drc.rpt -droute_time_limit $env(ROUTE_TIME_LIMIT) -verbose 1

# REPAIR ON EXTRACTED WIRES
# The tree and the long lane nets come out slower on extracted wires than on the estimates, so setup
# and hold are repaired again and the touched nets routed once more.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_routed_timing -setup_margin $env(ROUTED_SETUP_MARGIN) -hold_margin $env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $env(RC_RULES_SLOW)] \
    -route_args [list -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER)]

write_db $env(STAGE_DIR)/$env(DESIGN_TOP)_routed.odb
check_antennas -report_file $env(STAGE_DIR)/antenna_routed.rpt
