set design_start $env(GLOBAL_ROUTE_DB)
set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] antenna_views.tcl]

# DETAILED ROUTE
# Signals and clocks stay on met1 to met4. Met5 carries only the supply grid.
detailed_route -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER) \
    -output_drc $env(STAGE_DIR)/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# The tree and the long lane nets come out slower on extracted wires than on the estimates, so setup
# and hold are repaired again and the touched nets routed once more.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_extracted $env(ROUTED_SETUP_MARGIN) $env(HOLD_MARGIN) $env(RC_RULES_SLOW)

# ANTENNAS
# Nets that break a rule by the platform's check keep to met1 to met3, whose thinner metal has less
# side area, and are routed again.
for {set round 1} {$round <= $env(ANTENNA_ROUNDS)} {incr round} {
    set nets [platform_antenna_nets round$round]
    puts "route: antenna round $round, [llength $nets] nets break a rule"
    if {[llength $nets] == 0} {
        break
    }
    keep_nets_below $nets met3
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER) \
        -output_drc $env(STAGE_DIR)/route_drc.rpt -verbose 1
}

write_db $env(STAGE_DIR)/$env(DESIGN_TOP)_routed.odb
check_antennas -report_file $env(STAGE_DIR)/antenna_routed.rpt
