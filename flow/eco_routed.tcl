set design_start $env(ROUTED_DB)
set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] antenna_views.tcl]
source [file join [file dirname [info script]] geometry.tcl]

# Sign-off's extraction has read some long routed nets up to 16% slower than the flow's. Nets that the
# antenna rounds routed again after the last repair can therefore end just under the slew limit here
# and over it at sign-off. This stage gives the drivers of nets within ECO_SLEW_MARGIN percent of the
# limit the next larger cell of their kind, repairs setup and hold if they miss, and routes only the
# nets whose pins changed. Slew is mended by resizing first: buffers that a slew repair placed here
# were moved by legalization onto longer wires than it had planned. Only a pin that is still over the
# limit at the end gets a buffer.

# EXTRACTED WIRES
proc read_extracted {} {
    foreach corner {slow fast} rules [list $::env(RC_RULES_SLOW) $::env(RC_RULES_FAST)] {
        extract_parasitics -ext_model_file $rules
        write_spef $::env(STAGE_DIR)/eco_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(STAGE_DIR)/eco_$corner.spef
    }
}

# Pins of the slew report, with their limit and slew, in ns.
proc slew_rows {args} {
    with_output_to_variable text {report_check_types -max_slew -digits 4 {*}$args}
    set rows {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
            lappend rows [list $pin $limit $slew]
        }
    }
    return $rows
}

proc larger_master {master} {
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem size]} {
        return ""
    }
    foreach next {1 2 3 4 6 8 12 16} {
        set larger [[ord::get_db] findMaster $stem$next]
        if {$next > $size && $larger ne "NULL" && [$larger getSite] eq [$master getSite]} {
            return $larger
        }
    }
    return ""
}

read_extracted
unset_case_analysis [get_ports {scan_en test_mode}]
puts "eco: before"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

set worst [lindex [slew_rows -max_count 1 -no_line_splits] 0]
if {$worst eq ""} {
    error "eco: the slew report has no row"
}
set slew_limit [lindex $worst 1]
set slew_target [expr {$slew_limit * (1.0 - $env(ECO_SLEW_MARGIN) / 100.0)}]

# Names of the drivers of the nets with a pin over the target slew. Names, since a later step may
# remove one of the cells.
proc drivers_over {target} {
    set_max_transition $target [current_design]
    set drivers [dict create]
    foreach row [slew_rows -violators -no_line_splits] {
        set pin [get_pins -quiet [lindex $row 0]]
        if {$pin eq ""} {
            continue
        }
        set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    read_sdc $::env(LAYOUT_SDC)
    unset_case_analysis [get_ports {scan_en test_mode}]
    return [dict keys $drivers]
}

# Master and place of every cell, to find the ones that a repair changed.
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

# Every net on a new, resized or moved cell loses its wires and is routed again.
proc route_changes {cells_before {nets {}}} {
    set changed_nets [dict create]
    foreach net $nets {
        dict set changed_nets [$net getName] $net
    }
    set changed_cells 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
            continue
        }
        incr changed_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets routed again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(STAGE_DIR)/eco_drc.rpt -verbose 1
}

# Legalization in a crowded channel can push a spare cluster's tie cell far from the cluster, and the
# repairs then buffer its constant on long wires that sign-off finds slow. Such a tie moves back to its
# loads, buffers on tie nets are taken out, and the touched nets are routed again with the first round.
proc is_buffer {inst} {
    regexp {__(clk)?buf(buf)?_[0-9]+$} [[$inst getMaster] getName]
}

proc tie_outputs {} {
    set outputs {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TIE_CELL)} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs $iterm
            }
        }
    }
    return $outputs
}

proc mend_ties {reach} {
    set nets [dict create]
    set removed 0
    foreach output [tie_outputs] {
        set net [$output getNet]
        set buffers {}
        foreach load [$net getITerms] {
            if {![$load isOutputSignal] && [is_buffer [$load getInst]]} {
                lappend buffers [$load getInst]
            }
        }
        while {[llength $buffers] > 0} {
            set buffers [lassign $buffers buffer]
            set buffered [[$buffer findITerm X] getNet]
            # A buffer with an open output stands there for the antenna rule.
            if {$buffered eq "NULL"} {
                continue
            }
            foreach load [$buffered getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set load_inst [$load getInst]
                if {[is_buffer $load_inst]} {
                    lappend buffers $load_inst
                }

                # A spare keeps its dont_touch, which would refuse the move of its tied input.
                set untouchable [$load_inst isDoNotTouch]
                $load_inst setDoNotTouch 0
                $load disconnect
                $load connect $net
                $load_inst setDoNotTouch $untouchable
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffered
            incr removed
            dict set nets [$net getName] $net
        }
    }
    set moved 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TIE_CELL)} {
            continue
        }
        lassign [$inst getLocation] tie_x tie_y
        set load_x {}
        set load_y {}
        set far 0
        foreach output [$inst getITerms] {
            set net [$output getNet]
            if {![$output isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {[$load isOutputSignal] || [[$load_inst getMaster] isBlock]} {
                    continue
                }
                lassign [$load_inst getLocation] x y
                lappend load_x $x
                lappend load_y $y
                if {abs($x - $tie_x) + abs($y - $tie_y) > [dbu $reach]} {
                    set far 1
                }
            }
        }
        if {$far} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$load_x] / double([llength $load_x]))}] \
                [expr {round([tcl::mathop::+ {*}$load_y] / double([llength $load_y]))}]
            incr moved
        }
    }
    puts "eco: $removed buffers taken off tie nets, $moved tie cells moved back to their loads"
    return [dict values $nets]
}

# As after routing, nets that break an antenna rule keep to met1 to met3 and are routed again.
proc route_antenna_nets {stage} {
    set nets [platform_antenna_nets $stage]
    puts "eco: $stage, [llength $nets] nets break an antenna rule"
    if {[llength $nets] > 0} {
        keep_nets_below $nets met3
        global_route -start_incremental
        foreach name $nets {
            set net [$::block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -output_drc $::env(STAGE_DIR)/eco_drc.rpt -verbose 1
    }
    return $nets
}

# ROUNDS
# A round resizes, repairs setup and hold where they miss, and routes the changes. Routing them again
# lengthens some other nets, and a larger cell loads its own driver more, so rounds go on until no
# driver is left to grow.
proc resize_rounds {first} {
    global block env slew_target
    for {set round $first} {$round < $first + 8} {incr round} {
        resize_round $round
        set nets [route_antenna_nets eco$round]
        read_extracted
        if {$::resized == 0 && [llength $nets] == 0} {
            return [expr {$round + 1}]
        }
    }
    return $round
}

proc resize_round {round} {
    global block env slew_target
    set drivers [drivers_over $slew_target]
    set cells_before [cell_states]
    global_route -start_incremental
    set tie_nets {}
    if {$round == 1} {
        set tie_nets [mend_ties 40]
    }
    set ::resized 0
    foreach name $drivers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set larger [larger_master [$inst getMaster]]
        if {$larger eq "" || [$inst isDoNotTouch]} {
            puts "eco: [$inst getName] ([[$inst getMaster] getName]) has no larger cell to take"
            continue
        }
        $inst swapMaster $larger
        incr ::resized
    }
    puts "eco: round $round, [llength $drivers] drivers over $slew_target ns, $::resized resized"
    repair_timing -setup -setup_margin $env(ROUTED_SETUP_MARGIN)
    repair_timing -hold -hold_margin $env(HOLD_MARGIN)
    detailed_placement
    check_placement -verbose
    route_changes $cells_before $tie_nets
}

set next_round [resize_rounds 1]

# THICKER LAYERS
# A net that is still over the limit itself has a driver with no larger cell, and here the repair finds
# no place for a buffer: such nets run a long way round a macro, in the margin between the macros and
# the die edge, to pins on the die side. They are routed again on met3 and met4, whose resistance is a
# third of met1's and met2's. Sign-off has read such a net 3% over the flow, so every net within 10%
# of the limit goes.
proc thicker_layers {stage} {
    global block env slew_limit
    set_max_transition [expr {$slew_limit * 0.9}] [current_design]
    set near_rows [slew_rows -violators -no_line_splits]
    read_sdc $env(LAYOUT_SDC)
    unset_case_analysis [get_ports {scan_en test_mode}]
    set over_nets [dict create]
    foreach row $near_rows {
        set pin [get_pins -quiet [lindex $row 0]]
        if {$pin ne "" && [get_property $pin clocks] eq ""} {
            set name [get_full_name [get_nets -of_objects $pin]]
            dict set over_nets $name [$block findNet $name]
        }
    }
    if {[dict size $over_nets] == 0} {
        return
    }
    puts "eco: $stage, [dict size $over_nets] nets within 10% of the slew limit go to met3 and met4"
    keep_nets_above [dict keys $over_nets] met3
    global_route -start_incremental
    foreach net [dict values $over_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER) \
        -output_drc $env(STAGE_DIR)/eco_drc.rpt -verbose 1
    read_extracted

    # A net that breaks an antenna rule on met3 and met4 goes back to met1 to met3, as after routing, and
    # the later steps mend its slew. A break after that stops the stage.
    set antenna_nets [platform_antenna_nets $stage]
    if {[llength $antenna_nets] > 0} {
        puts "eco: $stage, [llength $antenna_nets] nets on met3 and met4 break an antenna rule and go back under met3"
        keep_nets_below $antenna_nets met3
        global_route -start_incremental
        foreach name $antenna_nets {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER) \
            -output_drc $env(STAGE_DIR)/eco_drc.rpt -verbose 1
        read_extracted
        set antenna_nets [platform_antenna_nets ${stage}_back]
        if {[llength $antenna_nets] > 0} {
            error "eco: nets break an antenna rule after the thicker layers: $antenna_nets"
        }
    }
}

thicker_layers eco_layers

# BUFFERS
# A net that is still over the target slew with a driver that cannot grow may drive its worst pin and a
# branch to other loads, such as a scan link that the stitching placed far away. Sign-off read one such
# net into an SRAM at 0.514 ns where the flow read under 0.45 ns. The other loads move behind a buffer
# beside the driver, so the driver's own net ends at the worst pin. Where the driver is a register and
# the worst pin a cell's, the worst pin moves behind the buffer too, so the register's weak output
# drives only the buffer: a register that kept a far cell pin and gained the buffer's input was read at
# 0.525 ns by sign-off and 0.499 ns here. So does a cell pin where every other load lies within 50 um of
# it, since there is then no branch: the buffer's wire would run beside the driver's to the same place.
# On A0 of the mended RTL such a second wire into the channel between the sample RAMs found the channel's
# mouth full, ran 2.4 mm round a RAM and left 0.91 ns of slew. The changed nets are routed again.
set_max_transition $slew_target [current_design]
set worst_pins [dict create]
foreach row [slew_rows -violators -no_line_splits] {
    set pin [get_pins -quiet [lindex $row 0]]
    if {$pin eq "" || [get_property $pin direction] ne "input" || [get_property $pin clocks] ne ""} {
        continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $worst_pins $net_name] || [lindex $row 2] > [lindex [dict get $worst_pins $net_name] 1]} {
        dict set worst_pins $net_name [list [get_full_name $pin] [lindex $row 2]]
    }
}
read_sdc $env(LAYOUT_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set cells_before [cell_states]
set buffered 0
global_route -start_incremental
dict for {net_name entry} $worst_pins {
    set worst [lindex $entry 0]
    set worst_cell [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects [get_pins $worst]]]]]
    set driver_pins [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
    set driver_cell NULL
    if {[llength $driver_pins] == 1} {
        set driver_cell [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $driver_pins]]]]
    }
    set keep_worst [expr {($worst_cell ne "NULL" && [[$worst_cell getMaster] isBlock]) || $driver_cell eq "NULL" ||
        ![regexp {__s?df} [[$driver_cell getMaster] getName]]}]
    if {$keep_worst && $driver_cell ne "NULL" && $worst_cell ne "NULL" && ![[$worst_cell getMaster] isBlock]} {
        set worst_iterm [$block findITerm [string map {\\ {}} $worst]]
        lassign [$worst_iterm getAvgXY] found worst_x worst_y
        set loads_together 0
        foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
            if {[get_full_name $pin] eq $worst} {
                continue
            }
            set iterm [$block findITerm [string map {\\ {}} [get_full_name $pin]]]
            if {$iterm ne "NULL"} {
                lassign [$iterm getAvgXY] found x y
            }
            if {$iterm eq "NULL" || abs($x - $worst_x) + abs($y - $worst_y) > [dbu 50]} {
                set loads_together 0
                break
            }
            set loads_together 1
        }
        if {$loads_together} {
            set keep_worst 0
        }
    }
    set others {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $pin direction] eq "input" && ([get_full_name $pin] ne $worst || !$keep_worst)} {
            lappend others $pin
        }
    }
    set driver ""
    foreach iterm [[$block findNet [string map {\\ {}} $net_name]] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [llength $others] == 0} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    insert_buffer -buffer_cell $env(ECO_BUFFER) -load_pins $others \
        -location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]] \
        -buffer_name eco_branch_buffer -net_name eco_branch
    incr buffered
}
puts "eco: $buffered branches moved behind a buffer beside their driver"
if {$buffered > 0} {
    detailed_placement
    check_placement -verbose
    route_changes $cells_before
    read_extracted
    set antenna_nets [platform_antenna_nets eco_branches]
    if {[llength $antenna_nets] > 0} {
        error "eco: nets of the branch buffers break an antenna rule: $antenna_nets"
    }
    # A driver that now sits on a moved cell or a rerouted net may be over the target again: resize
    # as before.
    resize_rounds $next_round
} else {
    global_route -end_incremental
}

# MIDPOINT BUFFERS
# A net still within 10% of the limit after all of the above has a driver that cannot grow and a long
# wire that no layer change or branch mended; sign-off has read such nets up to 6% over the flow. Its
# loads move behind a buffer halfway along the wire, from the driver to the middle of the loads, which
# halves the wire that each of the two drives.
set_max_transition [expr {$slew_limit * 0.9}] [current_design]
set long_nets [dict create]
foreach row [slew_rows -violators -no_line_splits] {
    set pin [get_pins -quiet [lindex $row 0]]
    if {$pin ne "" && [get_property $pin clocks] eq ""} {
        set name [get_full_name [get_nets -of_objects $pin]]
        dict set long_nets $name 1
    }
}
read_sdc $env(LAYOUT_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set cells_before [cell_states]
set halved 0
global_route -start_incremental
foreach net_name [dict keys $long_nets] {
    set net [$block findNet [string map {\\ {}} $net_name]]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y

    # Loads beside the driver, such as a branch buffer, stay on its net.
    set loads {}
    set load_x {}
    set load_y {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        set iterm [$block findITerm [string map {\\ {}} [get_full_name $pin]]]
        if {$iterm eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu 50]} {
            lappend loads $pin
            lappend load_x $x
            lappend load_y $y
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set middle_x [expr {([tcl::mathop::+ {*}$load_x] / double([llength $load_x]) + $driver_x) / 2.0}]
    set middle_y [expr {([tcl::mathop::+ {*}$load_y] / double([llength $load_y]) + $driver_y) / 2.0}]
    insert_buffer -buffer_cell $env(ECO_BUFFER) -load_pins $loads \
        -location [list [expr {$middle_x / 1000.0}] [expr {$middle_y / 1000.0}]] \
        -buffer_name eco_midpoint_buffer -net_name eco_midpoint
    incr halved
}
puts "eco: $halved nets within 10% of the slew limit halved by a buffer"
if {$halved > 0} {
    detailed_placement
    check_placement -verbose
    route_changes $cells_before
    read_extracted
    set antenna_nets [platform_antenna_nets eco_midpoints]
    if {[llength $antenna_nets] > 0} {
        error "eco: nets of the midpoint buffers break an antenna rule: $antenna_nets"
    }
} else {
    global_route -end_incremental
}

# A pin still over the limit would fail sign-off's electrical check, so the stage stops.
set over [slew_rows -violators -no_line_splits]
if {[llength $over] > 0} {
    foreach row $over {
        puts "eco: over the limit: $row"
    }
    error "eco: [llength $over] pins are still over the slew limit, such as [lindex $over 0]"
}

write_db $env(STAGE_DIR)/$env(DESIGN_TOP)_eco.odb

# RESULT
puts "eco: after"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
