set design_start $env(PLACED_DB)
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] geometry.tcl]

proc is_buffer {inst} {
    regexp {__(clk)?buf(buf)?_} [[$inst getMaster] getName]
}

# A point in the core beside a port's pin, in microns.
proc beside_pin {port} {
    set core [[ord::get_db_block] getCoreArea]
    set pin_box [$port getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin] + 5000), [$core xMax] - 5000) / 1000.0}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
    list $x $y
}

# CORE RESET
# In test mode the core reset port drives every core register through the bypass mux of the reset
# synchronizer, within one core period. Placement put the synchronizer near the test pins at the
# east end, so the reset crossed the die twice. The synchronizer and its mux move beside the reset
# port, and the buffers of the reset nets are built again from there.
proc buffered_loads {net} {
    set buffers {}
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    list $buffers $loads
}

set reset_port [$block findBTerm $env(CORE_RESET_PORT)]
lassign [buffered_loads [$reset_port getNet]] reset_buffers reset_loads
set reset_cells {}
foreach iterm $reset_loads {
    set inst [$iterm getInst]
    if {[lsearch -exact $reset_cells $inst] < 0} {
        lappend reset_cells $inst
    }

    # The tie cell of the first stage moves with it.
    foreach input [$inst getITerms] {
        set net [$input getNet]
        if {![$input isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            set tie [$driver getInst]
            if {[$driver isOutputSignal] && [[$tie getMaster] getName] eq $env(TIE_CELL) &&
                [lsearch -exact $reset_cells $tie] < 0} {
                lappend reset_cells $tie
            }
        }
    }
    if {[regexp {__mux2} [[$inst getMaster] getName]]} {
        lassign [buffered_loads [[$inst findITerm X] getNet]] tree_buffers tree_loads
        set reset_buffers [concat $reset_buffers $tree_buffers]
    }
}
if {[llength $reset_buffers] > 0} {
    remove_buffers [get_cells [lmap inst $reset_buffers {$inst getName}]]
}
lassign [beside_pin $reset_port] reset_x reset_y
foreach inst $reset_cells {
    $inst setLocation [dbu $reset_x] [dbu $reset_y]
    $inst setPlacementStatus PLACED
    puts "cts: [$inst getName] moved beside $env(CORE_RESET_PORT)"
}
puts "cts: [llength $reset_buffers] buffers taken off the core reset nets"
detailed_placement

# PORT BUFFERS
# Every data port gets a buffer of its own beside its pin, so the outside load and drive meet a known
# cell and no logic hangs straight on a port.
set clock_ports {clk ring_clk}
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [$port getName] in $clock_ports} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![is_buffer [$iterm getInst]]} {
            set bare 1
        }
    }
    if {!$bare || [llength [$net getITerms]] == 0} {
        continue
    }
    insert_buffer -buffer_cell $env(PORT_BUFFER) -net [get_nets [$net getName]] -location [beside_pin $port] \
        -buffer_name port_buffer -net_name port
    incr port_buffers
}
puts "cts: $port_buffers port buffers"
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the SRAM clock pins a tree of their own, balanced to the macros'
# internal clock delay, which clocks them well ahead of their registers. They are taken off the
# clock net here and joined to the register tree once it stands.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_clock_gate {inst} {
    regexp {__s?dlclkp_} [[$inst getMaster] getName]
}

# A port behind a clock gate of its own keeps it. The gate moves beside the macro's pin, and its clock
# pin takes the place of the macro's. A port whose clock is tied off stays so.
set sram_clock_pins {}
set moved_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name {clk0 clk1} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} {
            lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
            continue
        }
        set gate [$driver getInst]
        if {[[$gate getMaster] getName] eq $env(TIE_CELL)} {
            puts "cts: [$inst getName]/$pin_name tied off"
            continue
        }
        if {![is_clock_gate $gate] || [llength [[$iterm getNet] getITerms]] != 2} {
            error "cts: [$inst getName]/$pin_name is driven by [$gate getName], which is not a clock gate of this pin alone"
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        $gate setLocation $pin_x $pin_y
        $gate setPlacementStatus PLACED
        lappend moved_gates $gate
        set gate_clock [$gate findITerm CLK]
        lappend sram_clock_pins [list $gate_clock [[$gate_clock getNet] getName]]
        $gate_clock disconnect
    }
}
if {[llength $moved_gates] > 0} {
    puts "cts: [llength $moved_gates] SRAM clock gates moved beside their macro pins"
    detailed_placement
}

# CLOCK TREES
build_clock_trees $env(CTS_BUFFERS) $env(CTS_ROOT_BUFFER) $env(CTS_MAX_SKEW) $env(CTS_MAX_SLEW) $env(CTS_LEAF_BUFFER) \
    $env(CTS_LEAF_SINKS) $env(CTS_LEAF_SPAN)

# Every cell must stay within reach of a spare gate and a spare flop. The tree builder puts a leaf
# buffer at the middle of its registers, which in the long gaps between macros can lie beyond that
# reach, so such a buffer moves to the nearest of its registers that has spares within reach.
proc spare_distance {x y spares} {
    set best 1e12
    foreach spare $spares {
        lassign $spare spare_x spare_y
        set best [expr {min($best, hypot($spare_x - $x, $spare_y - $y))}]
    }
    return $best
}

set spare_gates {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend spare_flops [$inst getLocation]
    } elseif {[regexp {nand|nor|inv|mux} [[$inst getMaster] getName]]} {
        lappend spare_gates [$inst getLocation]
    }
}
set reach [expr {1000 * ($env(SPARE_REACH) - 10)}]
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[spare_distance $x $y $spare_gates] < $reach && [spare_distance $x $y $spare_flops] < $reach} {
        continue
    }
    set best ""
    set best_distance 1e12
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        if {[spare_distance $sink_x $sink_y $spare_gates] < $reach && [spare_distance $sink_x $sink_y $spare_flops] < $reach} {
            set distance [expr {hypot($sink_x - $x, $sink_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $sink_x $sink_y]
            }
        }
    }
    if {$best ne ""} {
        $inst setLocation {*}$best
        puts [format "cts: %s moved %.1f um to be within reach of spares" [$inst getName] [expr {$best_distance / 1000.0}]]
    }
}
detailed_placement

# The clock ports drive their roots over a long wire, so each gets a buffer beside its pin, unless
# the root already stands within CLOCK_ROOT_REACH um of it.
foreach port_name $clock_ports {
    set port [$block findBTerm $port_name]
    lassign [beside_pin $port] pin_x pin_y
    set root_distance 1e9
    foreach iterm [[$port getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] root_x root_y
        set root_distance [expr {min($root_distance, abs($root_x / 1000.0 - $pin_x) + abs($root_y / 1000.0 - $pin_y))}]
    }
    if {$env(CLOCK_ROOT_REACH) ne "" && $root_distance <= $env(CLOCK_ROOT_REACH)} {
        puts [format "cts: %s drives its root %.1f um away without a port buffer" $port_name $root_distance]
        continue
    }
    insert_buffer -buffer_cell $env(CTS_ROOT_BUFFER) -net [get_nets $port_name] \
        -location [list $pin_x $pin_y] \
        -buffer_name ${port_name}_port_buffer -net_name ${port_name}_port
}

# Each SRAM clock pin joins the leaf of the register tree whose buffer stands nearest, so the macro is
# clocked with the registers beside its pins. Only leaves that the same clock reaches through buffers
# alone count.
proc ungated_leaf {net root} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        if {[$net getName] eq $root} {
            return 1
        }
        set driver ""
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal]} {
                set driver [$net_iterm getInst]
                break
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# The builder clocks a leaf that feeds clock gates early, by the time behind the gates. An SRAM clock
# pin or clock gate joins only a leaf of registers, so its macro is clocked with them, or a gate's delay
# after them. A0's first layout with the mended RTL put a sample RAM's read clock on a leaf of the lane
# gates, 1.6 ns before the registers at ss.
proc drives_registers_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
            return 0
        }
    }
    return 1
}

array set register_leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            break
        }
    }
    foreach root $clock_ports {
        if {[ungated_leaf $net $root] && [drives_registers_only $net]} {
            lappend register_leaves($root) [list {*}[$driver getAvgXY] $net]
        }
    }
}
proc buffer_far_pin {pin_name from_x from_y x y} {
    global env spare_gates spare_flops reach
    foreach share {0.5 0.375 0.25 0.125 0.0} {
        set buffer_x [expr {$from_x + $share * ($x - $from_x)}]
        set buffer_y [expr {$from_y + $share * ($y - $from_y)}]
        if {[spare_distance $buffer_x $buffer_y $spare_gates] < $reach &&
            [spare_distance $buffer_x $buffer_y $spare_flops] < $reach} {
            break
        }
    }
    insert_buffer -buffer_cell $env(CTS_ROOT_BUFFER) -load_pins [get_pins $pin_name] \
        -location [list [expr {$buffer_x / 1000.0}] [expr {$buffer_y / 1000.0}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock
}

foreach entry $sram_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e18
    set candidates $register_leaves($root)
    foreach leaf $candidates {
        lassign $leaf leaf_found leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    lassign $best leaf_found leaf_x leaf_y net

    # A gate delays its macro's clock about as much as the leaf buffer does, so it joins the net that
    # feeds that buffer, at the pin of the net nearest to it, and the macro is clocked with the
    # registers of the leaf.
    if {[is_clock_gate [$iterm getInst]]} {
        set net [[[[net_driver $net] getInst] findITerm A] getNet]
        set best_distance 1e18
        foreach net_iterm [$net getITerms] {
            lassign [$net_iterm getAvgXY] net_found net_x net_y
            set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set leaf_x $net_x
                set leaf_y $net_y
            }
        }
    }
    $iterm connect $net
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "cts: %s on %s, %.1f um away" $pin_name [$net getName] [expr {$best_distance / 1000.0}]]

    # Pins on the die side of a macro lie far from every leaf, which would then drive a long wire over
    # the slew limit. Such a pin gets a buffer of its own halfway along, or nearer the leaf where the
    # halfway point is beyond the reach of spares.
    if {$best_distance > 1000 * $env(SRAM_CLOCK_REACH)} {
        buffer_far_pin $pin_name $leaf_x $leaf_y $x $y
    }

    # Rows end short of some macro pins, so a gate can stand far from its pin too.
    if {[is_clock_gate [$iterm getInst]]} {
        foreach macro_iterm [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
            if {[$macro_iterm isOutputSignal]} {
                continue
            }
            lassign [$macro_iterm getAvgXY] found macro_x macro_y
            set gate_distance [expr {abs($macro_x - $x) + abs($macro_y - $y)}]
            if {$gate_distance > 1000 * $env(SRAM_CLOCK_REACH)} {
                buffer_far_pin [[$macro_iterm getInst] getName]/[[$macro_iterm getMTerm] getName] $x $y $macro_x $macro_y
                puts [format "cts: %s stands %.1f um from its macro pin" [[$iterm getInst] getName] [expr {$gate_distance / 1000.0}]]
            }
        }
    }
}

# POST-TREE CONSTRAINTS
# The SDC is read again with the tree built, so port budgets count from the mean clock arrival. Scan
# enable and test mode are then left free, so that hold repair also covers the shift paths between
# chain links and electrical repair sees the test nets, which case analysis would hold constant.
set ::clock_tree_built 1
read_sdc $env(LAYOUT_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# REPAIR
estimate_parasitics -placement
repair_electrical $env(SLEW_MARGIN)
# Setup repair changes only the cells of failing paths. By default it sizes every cell together,
# mostly on paths that meet, which took the block 5 points over its utilization.
repair_failing_setup $env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $env(STAGE_DIR)/$env(DESIGN_TOP)_cts.odb
write_def $env(STAGE_DIR)/$env(DESIGN_TOP)_cts.def

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(STAGE_DIR)/electrical.rpt
