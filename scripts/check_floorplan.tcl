set design_start $env(PLACED_DB)
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow geometry.tcl]
source [file join [file dirname [info script]] .. flow netlist.tcl]
if {[info exists env(CHECK_CASE)] && $env(CHECK_CASE) ne ""} {
    source $env(CHECK_CASE)
}

set faults 0
proc fault {message} {
    puts "check_floorplan: FAIL $message"
    incr ::faults
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# ROUTING LAYERS
if {$env(MIN_ROUTING_LAYER) ne "met1" || $env(MAX_ROUTING_LAYER) ne "met4"} {
    fault "signal layers are $env(MIN_ROUTING_LAYER) to $env(MAX_ROUTING_LAYER), not met1 to met4"
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {met1 met2 met3 met4}} {
                fault "port [$port getName] has a pin on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "met5"} {
                    fault "supply pin of [$net getName] is on [[$box getTechLayer] getName], not met5"
                }
            }
        }
    }
}

# UTILIZATION
# Standard cells (logic, buffers, taps, spares) over the core less the macro footprints. Before the
# clock tree the area is scaled by the growth that the floorplan allowed for.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set growth $env(CHECK_GROWTH)
set projected [expr {$utilization * $growth}]
puts [format "check_floorplan: utilization %.1f%% now, %.1f%% with growth %.2f, target %s%% +-3" \
    $utilization $projected $growth $env(CORE_UTILIZATION)]
if {abs($projected - 46.0) > 3.0 || abs($env(CORE_UTILIZATION) - 46.0) > 0.01} {
    fault [format "utilization %.1f%% is not 46%% +-3" $projected]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$aspect < 2.7 || $aspect > 3.3} {
    fault [format "core aspect %.2f is not about 3:1" $aspect]
}

# MACROS
# Sample RAMs face port 1 (dout1) and energy RAMs port 0 (dout0) to the channel between the rows.
set middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
array set expected {
    u_sample_ram_e0 {north MX dout1} u_sample_ram_e1 {north MX dout1}
    u_sample_ram_o0 {south R0 dout1} u_sample_ram_o1 {south R0 dout1}
    u_energy_ram_0 {north R0 dout0} u_energy_ram_1 {north R0 dout0}
    u_energy_ram_2 {south MX dout0} u_energy_ram_3 {south MX dout0}
}
set found {}
foreach inst $macros {
    if {![regexp {^(u_(sample|energy)_ram_\w+?)\W} [$inst getName] -> unit]} {
        fault "macro [$inst getName] is not one of the RAMs"
        continue
    }
    lappend found $unit
    lassign $expected($unit) row orient port
    set box [$inst getBBox]
    set lx [um [$box xMin]]
    set ly [um [$box yMin]]
    set ux [um [$box xMax]]
    set uy [um [$box yMax]]
    set side [expr {($ly + $uy) / 2.0 > $middle ? "north" : "south"}]
    if {$side ne $row} {
        fault "$unit is in the $side row, not the $row row"
    }
    if {[$inst getOrient] ne $orient} {
        fault "$unit is oriented [$inst getOrient], not $orient"
    }
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[string match "$port*" [[$iterm getMTerm] getName]]} {
            lappend pin_y [um [lindex [$iterm getAvgXY] 2]]
        }
    }
    set toward_channel [expr {$row eq "north" ? [tcl::mathfunc::max {*}$pin_y] < $ly + 5 : [tcl::mathfunc::min {*}$pin_y] > $uy - 5}]
    if {!$toward_channel} {
        fault "$unit does not face $port to the channel"
    }
    if {abs([rule_error $uy]) > 0.3} {
        fault [format "$unit top edge %.3f is off the %s um rule" $uy $env(MACRO_ROW_PITCH)]
    }
    set gap [expr {$row eq "north" ? [um [$core yMax]] - $uy : $ly - [um [$core yMin]]}]
    if {$gap > $env(SLIVER_LIMIT)} {
        fault [format "$unit is %.2f um from the core edge" $gap]
    }
    if {$gap > 0.01} {
        set covered 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {![$blockage isSoft] && [um [$area xMin]] <= $lx && [um [$area xMax]] >= $ux &&
                [um [$area yMin]] <= ($row eq "north" ? $uy : [um [$core yMin]]) + 0.01 &&
                [um [$area yMax]] >= ($row eq "north" ? [um [$core yMax]] : $ly) - 0.01} {
                set covered 1
            }
        }
        if {!$covered} {
            fault [format "the %.2f um sliver beside $unit is not blocked" $gap]
        }
    }

    # Keep-out: no placement row within the halo
    foreach placement_row [$block getRows] {
        set row_box [$placement_row getBBox]
        if {[um [$row_box xMax]] > $lx - $env(MACRO_HALO_X) + 0.01 && [um [$row_box xMin]] < $ux + $env(MACRO_HALO_X) - 0.01 &&
            [um [$row_box yMax]] > $ly - $env(MACRO_HALO_Y) + 0.01 && [um [$row_box yMin]] < $uy + $env(MACRO_HALO_Y) - 0.01} {
            fault "row [$placement_row getName] enters the halo of $unit"
            break
        }
    }
}
if {[llength $found] != 8} {
    fault "[llength $found] RAMs found, not 8"
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {$soft < 6} {
    fault "$soft soft blockages at the channel mouths, fewer than 6"
}

# PIN SIDES
set die_lx [$die xMin]
set die_ux [$die xMax]
foreach {side patterns} [list west $env(WEST_PORTS) east $env(EAST_PORTS)] {
    foreach pattern $patterns {
        foreach port [$block getBTerms] {
            if {![string match $pattern [$port getName]]} {
                continue
            }
            set box [$port getBBox]
            set edge [expr {[$box xMin] == $die_lx ? "west" : ([$box xMax] == $die_ux ? "east" : "north or south")}]
            if {$edge ne $side} {
                fault "port [$port getName] is on the $edge edge, not the $side edge"
            }
        }
    }
}

# SCAN CHAINS
# Chains are followed from scan_in to scan_out through the buffers and inverter pairs that repair
# puts on the links, and through an AND gate whose other input is scan_en, which holds a chain's
# output at 0 outside shift. A link with an odd number of inverters would invert the shifted data.
# The AND gate's other input must be scan_en itself or a buffer of it.
proc scan_enable_gate {inst data_pin} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $data_pin || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        for {set depth 0} {$depth < 16} {incr depth} {
            foreach port [$net getBTerms] {
                if {[$port getName] eq "scan_en"} {
                    return 1
                }
            }
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "" || ![regexp {__(buf_|bufbuf_|clkbuf_)} [[$driver getMaster] getName]]} {
                return 0
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    return 0
}

proc scan_sinks {net} {
    set sinks {}
    set ports {}
    set nets [list [list $net 0]]
    for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
        set next_nets {}
        foreach entry $nets {
            lassign $entry each inversions
            foreach port [$each getBTerms] {
                lappend ports [$port getName] $inversions
            }
            foreach iterm [$each getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend sinks $inst $inversions
                } elseif {[regexp {__(buf_|bufbuf_|clkbuf_|clkdlybuf|dlygate|dlymetal)} $master]} {
                    set output [$inst findITerm X]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next_nets [list [$output getNet] $inversions]
                    }
                } elseif {[regexp {__and2_} $master] && [scan_enable_gate $inst $iterm]} {
                    set output [$inst findITerm X]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next_nets [list [$output getNet] $inversions]
                    }
                } elseif {[regexp {__(inv_|clkinv_|clkinvlp_|bufinv_)} $master]} {
                    set output [$inst findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next_nets [list [$output getNet] [expr {$inversions + 1}]]
                    }
                }
            }
        }
        set nets $next_nets
    }
    list $sinks $ports
}

set chained 0
for {set index 0} {$index <= $env(SCAN_CHAINS)} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set clocks {}
    set length 0
    set last ""
    set ports {}
    while {$net ne "NULL" && $length < 100000} {
        lassign [scan_sinks $net] sinks ports
        if {[llength $sinks] != 2} {
            if {[llength $sinks] > 2} {
                fault "chain $index forks after $length flops"
            }
            break
        }
        lassign $sinks last inversions
        if {$inversions % 2} {
            fault "chain $index inverts ahead of [$last getName]"
        }
        lappend clocks [clock_root $last]
        incr length
        set net [[$last findITerm Q] getNet]
    }
    set clocks [lsort -unique $clocks]
    set expected_clock [expr {$index < $env(SCAN_CHAINS) ? "clk" : "ring_clk"}]
    if {$length == 0} {
        fault "chain $index is empty"
    } elseif {$clocks ne [list $expected_clock]} {
        fault "chain $index is clocked by {$clocks}, not $expected_clock alone"
    }
    if {$last ne "" && [regexp {(^|\W)(u_sync_\w+|u_\w*reset_sync)\W} [$last getName]]} {
        fault "chain $index ends on [$last getName]"
    }
    set out_inversions [dict get [dict merge [list "scan_out\[$index\]" -1] $ports] "scan_out\[$index\]"]
    if {$out_inversions < 0} {
        fault "chain $index does not reach scan_out\[$index\]"
    } elseif {$out_inversions % 2} {
        fault "chain $index inverts ahead of scan_out\[$index\]"
    }
    incr chained $length
    puts "check_floorplan: chain $index, $length flops on {$clocks}"
}
set flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr flops
    }
}
if {$chained != $flops} {
    fault "$chained of $flops scan flops are on the chains"
}

# SPARES
# At least SPARE_SHARE percent of the standard-cell instances, and every standard cell within SPARE_REACH of a
# spare gate and of a spare flop.
set spare_gates {}
set spare_flops {}
set others {}
set cell_count 0
foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} {
        continue
    }
    incr cell_count
    if {[string match spare_* [$inst getName]]} {
        if {[is_scan_flop $inst]} {
            lappend spare_flops [inst_center $inst]
        } elseif {[regexp {nand|nor|inv|mux} [[$inst getMaster] getName]]} {
            lappend spare_gates [inst_center $inst]
        }
    } else {
        lappend others [inst_center $inst]
    }
}
set spare_count [expr {[llength $spare_gates] + [llength $spare_flops]}]
# Instances are the standard cells: taps, fill and the macros are left out, so the share is the
# same before and after the filler cells go in.
set spare_share [expr {100.0 * $spare_count / $cell_count}]
proc farthest {cells spares size} {
    array set buckets {}
    foreach spare $spares {
        lassign $spare x y
        lappend buckets([expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]) $spare
    }
    set worst 0.0
    foreach cell $cells {
        lassign $cell x y
        set bx [expr {int(floor($x / $size))}]
        set by [expr {int(floor($y / $size))}]
        set best 1e9
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {![info exists buckets([expr {$bx + $dx}],[expr {$by + $dy}])]} {
                    continue
                }
                foreach spare $buckets([expr {$bx + $dx}],[expr {$by + $dy}]) {
                    lassign $spare sx sy
                    set best [expr {min($best, hypot($sx - $x, $sy - $y))}]
                }
            }
        }
        set worst [expr {max($worst, $best)}]
    }
    return $worst
}
set gate_reach [farthest $others $spare_gates $env(SPARE_REACH)]
set flop_reach [farthest $others $spare_flops $env(SPARE_REACH)]
puts [format "check_floorplan: %d spares (%.2f%% of instances), farthest cell %.1f um from a spare gate, %.1f um from a spare flop" \
    $spare_count $spare_share [expr {min($gate_reach, 1e9)}] [expr {min($flop_reach, 1e9)}]]
if {$spare_share < $env(SPARE_SHARE)} {
    fault [format "spares are %.2f%% of the instances" $spare_share]
}
if {$gate_reach > $env(SPARE_REACH) || $flop_reach > $env(SPARE_REACH)} {
    fault "a cell lies over $env(SPARE_REACH) um from a spare gate or flop"
}

if {$faults > 0} {
    puts "check_floorplan: $faults faults"
    exit 1
}
puts "check_floorplan: pass"
