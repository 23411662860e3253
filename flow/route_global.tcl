set design_start $env(CTS_DB)
set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] antenna_views.tcl]
unset_case_analysis [get_ports {scan_en test_mode}]

# SRAM INPUT NETS
# The SRAM pins are on met4 and have a small gate area, so all the met4 of a net into one counts
# against that pin alone. Such nets keep to met1 to met3 and reach the pin through a via.
set sram_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set sram_nets [$net getName] 1
        }
    }
}
keep_nets_below [dict keys $sram_nets] met3
puts "route: [dict size $sram_nets] nets into SRAM inputs kept to met3 and below"

# GLOBAL ROUTE
# The horizontal layers run short of tracks along the SRAM edges that face the channels, where the
# macro pins and halos take capacity, so met1 and met3 keep less in reserve than the stock setting.
set_global_routing_layer_adjustment met1 $env(ROUTE_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $env(ROUTE_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $env(ROUTE_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $env(ROUTE_ADJUST_MET4)
global_route -congestion_report_file $env(STAGE_DIR)/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical $env(SLEW_MARGIN)

# SRAM outputs may drive only 27.6 fF, and sign-off extraction reads a long net about 13% heavier than
# the flow does. Capacitance limits therefore keep the same share in hand as slew limits.
repair_design -cap_margin $env(SLEW_MARGIN)
repair_failing_setup $env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $env(DIODE_CELL) -ratio_margin $env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose
check_antennas -report_file $env(STAGE_DIR)/antenna_global.rpt

write_db $env(STAGE_DIR)/$env(DESIGN_TOP)_global_route.odb

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
