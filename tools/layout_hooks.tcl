# Steps that need laypnr's own commands or options. The flow scripts call these by the step's name,
# so another router needs only this file written anew.

# Estimates follow the extraction rules rather than one layer's wire values.
proc estimate_by_rules {rules} {
    set_extraction_rules_file $rules
}

# laypnr spends skew on timing unless -max_skew bounds it. The trees get no non-default rule, which
# the repairs after the tree and the router handled badly on this block.
# Leaf settings left empty keep the tree builder's own choice.
proc build_clock_trees {buffers root_buffer max_skew max_slew {leaf_buffer ""} {leaf_sinks ""} {leaf_span ""}} {
    set leaf_args {}
    if {$leaf_buffer ne ""} {
        lappend leaf_args -sink_clustering_buffer $leaf_buffer
    }
    if {$leaf_sinks ne ""} {
        lappend leaf_args -sink_clustering_size $leaf_sinks
    }
    if {$leaf_span ne ""} {
        lappend leaf_args -sink_clustering_max_diameter $leaf_span
    }
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew -max_slew $max_slew \
        -apply_ndr none {*}$leaf_args
}

# Without -few_cells the repair sizes every cell of the block together before routing (RSZ-9969),
# mostly on paths that meet.
proc repair_failing_setup {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

proc keep_nets_below {nets top_layer} {
    set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$top_layer [get_nets $nets]
}

proc keep_nets_above {nets bottom_layer} {
    set_net_routing -layers $bottom_layer-$::env(MAX_ROUTING_LAYER) [get_nets $nets]
}

# Repairs setup and hold on extracted wires, routes the changes and extracts again.
proc repair_extracted {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
}

proc wiring_faults {} {
    check_wiring
}

proc router_markers {report_file} {
    drt::check_drc -output_file $report_file
    set report [open $report_file]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $markers
}

proc stream_gds {technology cells gds} {
    write_gds -tech $technology -cells $cells $gds
}

# Ports under case analysis (scan enable, test mode) keep all their loads unless -case_ports is given.
proc repair_electrical {slew_margin} {
    repair_design -case_ports -slew_margin $slew_margin
}
