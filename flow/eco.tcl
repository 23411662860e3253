set design_start $env(A0_DB)
set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]
source [file join [file dirname [info script]] antenna_views.tcl]

set changes $env(ECO_CHANGES)
set touched_nets {}
set used_spares {}
set joined_inputs {}
set report [open $env(STAGE_DIR)/eco.rpt w]

proc eco_fault {message} {
    puts "eco: FAIL $message"
    error "eco: $message"
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        eco_fault "no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        eco_fault "no instance $name"
    }
    return $inst
}

# The net on a pin of a named instance.
proc pin_net {inst_name pin_name} {
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_fault "no net on pin $pin_name of $inst_name"
    }
    return [$iterm getNet]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    eco_fault "net [$net getName] has no driving cell"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    eco_fault "[$inst getName] drives no net"
}

proc is_cell {inst kind} {
    regexp "^sky130_fd_sc_hd__${kind}_\[0-9\]+\$" [[$inst getMaster] getName]
}

# The one cell of a kind that a net feeds on the given pin.
proc only_load {net kind pin_name purpose} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pin_name [[$iterm getMTerm] getName]] && [is_cell [$iterm getInst] $kind]} {
            lappend found [$iterm getInst]
        }
    }
    if {[llength $found] != 1} {
        eco_fault "$purpose: [$net getName] feeds [llength $found] cells $kind on pin $pin_name, not one"
    }
    return [lindex $found 0]
}

proc touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} {
        lappend ::touched_nets $net
    }
}

# Moves one pin to a net. Both the old and the new net are routed again. Data inputs are kept for
# the check of far loads.
proc join_pin {inst pin_name net} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        eco_fault "[$inst getName] has no pin $pin_name"
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    if {[$iterm isInputSignal] && $pin_name ni {CLK RESET_B SCD SCE} && ![regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} {
        lappend ::joined_inputs [list $inst $pin_name]
    }
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        eco_fault "net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

# The middle of the pins on a net, in database units.
proc net_centre {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        eco_fault "net [$net getName] has no placed pin"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# SPARES
# A spare is free while every input sits on its cluster's tie nets and, for a gate, its output drives
# nothing. A spare flop keeps its clock and scan pins, and its output stays on the scan chain.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {[string match spare_*_flop [$inst getName]]} {
                continue
            }
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {[$iterm isInputSignal] && $pin_name ni {CLK SCD SCE}} {
            if {$net eq "NULL" || ![regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

# The clock port that reaches a pin through buffers alone, or "" behind a gate.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set port [$net getBTerms]
        if {[llength $port] > 0} {
            return [[lindex $port 0] getName]
        }
        set driver ""
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal]} {
                set driver [$net_iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(clk)?buf} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Takes the free spare of a kind nearest to a point (database units). A flop must be clocked by the
# given clock through buffers alone, so it runs every cycle like the register it stands for.
proc take_spare {kind x y purpose {clock ""}} {
    set best ""
    set best_distance 1e18
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_\[0-9\]+_${kind}(_\[0-9\]+)?\$" [$inst getName]] || [lsearch -exact $::used_spares $inst] >= 0} {
            continue
        }
        if {![is_free $inst]} {
            continue
        }
        if {$clock ne "" && [clock_root [$inst findITerm CLK]] ne $clock} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        eco_fault "no free spare $kind $clock for $purpose"
    }
    lappend ::used_spares $best
    set ::purposes($best) [list $kind $clock $purpose]
    $best setDoNotTouch 0
    return $best
}

# The driver pin of a net, or its port.
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    eco_fault "net [$net getName] has no driver"
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# A new gate from a spare: its inputs as pin and net pairs, its output net, and the instances that it
# feeds. The spare nearest to the middle of its drivers and loads is taken, or to the given point.
proc gate {kind purpose inputs output_pin output {loads {}} {point ""}} {
    if {$point eq ""} {
        set points {}
        foreach {pin_name net} $inputs {
            if {![regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} {
                lappend points [driver_point $net]
            }
        }
        foreach load $loads {
            lappend points [inst_point $load]
        }
        set point [mean_point $points]
    }
    set inst [take_spare $kind {*}$point $purpose]
    foreach {pin_name net} $inputs {
        join_pin $inst $pin_name $net
    }
    join_pin $inst $output_pin $output
    return $inst
}

# The tie nets of the cluster that a spare belongs to.
proc tie_net {inst level} {
    regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
    find_net spare_${cluster}_$level
}

# The leaf of a reset tree nearest to a point: the reset net of the nearest register whose reset pin
# the given root reaches through buffers alone. A new flop joins it, so no reset wire grows long.
proc reset_near {root point} {
    lassign $point x y
    set best ""
    set best_distance 1e18
    foreach inst [$::block getInsts] {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [string match spare_* [$inst getName]] || [$reset getNet] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best_distance && [buffered_from [$reset getNet] $root]} {
            set best [$reset getNet]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        eco_fault "no leaf of $root near ($x $y)"
    }
    return $best
}

# The net at the top of the buffer tree that a net belongs to.
proc tree_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(clk)?buf_} [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    eco_fault "no root above [$net getName]"
}

proc buffered_from {net root} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        if {[$net getName] eq $root} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(clk)?buf_} [[$driver getMaster] getName]]} {
            return 0
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Carries a net from one point to another through a chain of spares, with an even number of inverting
# stages, or an odd number when the far end is to get the complement. The first stage is the inverting
# spare nearest to the start. The later stages are the cheapest path over the free spares, each stage
# within REPEATER_SPACING of the last and the last within it of the end. Spare inverters serve first,
# then spare NAND gates with the second input tied high, which drive 90% of the distance, spare muxes
# on input A0, which keep the polarity and drive under half of it, and last spare NOR gates with the
# second input on its low tie, whose slow rise lets them drive only half of it. A search over the spares, not a walk towards
# the end, finds the way round macros and clusters already taken. Returns the net at the far end.
proc repeaters {net from to purpose {invert 0} {first_kinds {inv_2 nand2_2}}} {
    if {[catch {chain_path $from $to $invert $first_kinds $purpose 1.0} path]} {
        set path [chain_path $from $to $invert $first_kinds $purpose 1.35]
        puts "eco: $purpose: inverters drive up to 1.35 times REPEATER_SPACING where the spares leave a gap"
    }
    set stage 0
    foreach {kind point} $path {
        set next [new_net [$net getName]_r$stage]
        if {$kind eq "mux2_1"} {
            set inst [gate $kind "$purpose, repeater [expr {$stage + 1}]" [list A0 $net] X $next {} $point]
        } else {
            set inst [gate $kind "$purpose, repeater [expr {$stage + 1}]" [list A $net] Y $next {} $point]
        }
        if {$kind eq "nand2_2"} {
            join_pin $inst B [tie_net $inst high]
        }
        set net $next
        incr stage
    }
    return $net
}

# The kinds and places of a chain's stages. The cost of a path counts its stages, the NAND and NOR
# stages somewhat more, and the length of each hop a little. Where the spares taken leave a gap, an
# inverter may drive further by long_share, at the cost of four more stages.
proc chain_path {from to invert first_kinds purpose long_share} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set reach [expr {1000.0 * $::env(REPEATER_SPACING)}]
    set kinds {inv_2 nand2_2 nor2_2 mux2_1}
    set extra_cost {inv_2 0.0 nand2_2 0.2 nor2_2 2.0 mux2_1 0.5}
    set hop_share {inv_2 1.0 nand2_2 0.9 nor2_2 0.5 mux2_1 0.45}
    set inverting {inv_2 1 nand2_2 1 nor2_2 1 mux2_1 0}

    # Free spares
    set xs {}
    set ys {}
    set node_kinds {}
    set first -1
    set first_distance 1e18
    foreach inst [$::block getInsts] {
        if {![regexp {^spare_[0-9]+_([a-z0-9]+_[0-9]+)_[0-9]+$} [$inst getName] -> kind] || $kind ni $kinds} {
            continue
        }
        if {[lsearch -exact $::used_spares $inst] >= 0 || ![is_free $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$kind in $first_kinds} {
            set distance [expr {abs($x - $from_x) + abs($y - $from_y) + 30000 * [lsearch -exact $first_kinds $kind]}]
            if {$distance < $first_distance} {
                set first [llength $xs]
                set first_distance $distance
            }
        }
        lappend xs $x
        lappend ys $y
        lappend node_kinds $kind
    }
    if {$first < 0} {
        eco_fault "$purpose: no free inverting spare near the start"
    }
    set count [llength $xs]

    # Cheapest path, over states of a spare and the parity of the stages up to it
    set cost($first,1) 1.0
    set back($first,1) ""
    set open [list [list $first 1]]
    set goal ""
    while {[llength $open] > 0} {
        set best_index 0
        set best_cost 1e18
        set index 0
        foreach state $open {
            set state_cost $cost([join $state ,])
            if {$state_cost < $best_cost} {
                set best_cost $state_cost
                set best_index $index
            }
            incr index
        }
        lassign [lindex $open $best_index] node parity
        set open [lreplace $open $best_index $best_index]
        if {[info exists done($node,$parity)]} {
            continue
        }
        set done($node,$parity) 1
        set x [lindex $xs $node]
        set y [lindex $ys $node]
        set hop [expr {$reach * [dict get $hop_share [lindex $node_kinds $node]]}]
        set long_hop [expr {[lindex $node_kinds $node] eq "inv_2" ? $hop * $long_share : $hop}]
        if {$parity == $invert && abs($to_x - $x) + abs($to_y - $y) <= $long_hop} {
            set goal [list $node $parity]
            break
        }
        for {set other 0} {$other < $count} {incr other} {
            set next_parity [expr {$parity ^ [dict get $inverting [lindex $node_kinds $other]]}]
            if {[info exists done($other,$next_parity)] || $other == $node} {
                continue
            }
            set length [expr {abs([lindex $xs $other] - $x) + abs([lindex $ys $other] - $y)}]
            if {$length > $long_hop} {
                continue
            }
            set next_cost [expr {$best_cost + 1.0 + [dict get $extra_cost [lindex $node_kinds $other]] + 0.3 * $length / $reach}]
            if {$length > $hop} {
                set next_cost [expr {$next_cost + 4.0}]
            }
            if {![info exists cost($other,$next_parity)] || $next_cost < $cost($other,$next_parity)} {
                set cost($other,$next_parity) $next_cost
                set back($other,$next_parity) [list $node $parity]
                lappend open [list $other $next_parity]
            }
        }
    }
    if {$goal eq ""} {
        set nearest 1e18
        foreach state [array names done] {
            set node [lindex [split $state ,] 0]
            set left [expr {abs($to_x - [lindex $xs $node]) + abs($to_y - [lindex $ys $node])}]
            if {$left < $nearest} {
                set nearest $left
            }
        }
        eco_fault "$purpose: no chain of repeaters reaches its end ($count free spares, [array size done] states\
            reached, the nearest [format %.1f [expr {$nearest / 1000.0}]] um from the end)"
    }

    # Stages from the start. A spare may stand in the search once for each parity, but only once in a
    # chain.
    set path {}
    set state $goal
    while {$state ne ""} {
        lassign $state node parity
        if {[info exists in_path($node)]} {
            eco_fault "$purpose: the cheapest chain takes one spare twice"
        }
        set in_path($node) 1
        set path [linsert $path 0 [lindex $node_kinds $node] [list [lindex $xs $node] [lindex $ys $node]]]
        set state $back($node,$parity)
    }
    return $path
}

# FAR LOADS
# A new input that lies beyond REPEATER_SPACING from its net's driver would load a weak spare or a
# tapped register with a long wire, which breaks the slew limit. Such inputs of one net are carried
# together through a chain of repeaters from the driver to their middle. The stages of a chain are
# left as the chain placed them.
proc carry_far_loads {purpose} {
    set reach [expr {1000 * $::env(REPEATER_SPACING)}]
    array set far {}
    foreach joined $::joined_inputs {
        lassign $joined inst pin_name
        if {[info exists ::purposes($inst)] && [string match "*, repeater *" [lindex $::purposes($inst) 2]]} {
            continue
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        lassign [driver_point $net] driver_x driver_y
        lassign [inst_point $inst] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            lappend far([$net getName]) $joined
        }
    }
    set ::joined_inputs {}
    foreach name [lsort [array names far]] {
        set net [find_net $name]
        set points {}
        foreach joined $far($name) {
            lappend points [inst_point [lindex $joined 0]]
        }
        set end [repeaters $net [driver_point $net] [mean_point $points] "$purpose, far loads of $name"]
        foreach joined $far($name) {
            join_pin {*}$joined $end
        }
        puts "eco: $purpose: [llength $far($name)] far loads of $name carried through repeaters"
    }
    set ::joined_inputs {}
}

# The complement of a net from the nearest inverting spare: an inverter, or a NAND gate with its second
# input tied high.
proc invert {net output purpose {point ""}} {
    if {$point eq ""} {
        set point [driver_point $net]
    }
    set kind [nearest_kind {inv_2 nand2_2} {*}$point]
    set inst [gate $kind $purpose [list A $net] Y $output {} $point]
    if {$kind eq "nand2_2"} {
        join_pin $inst B [tie_net $inst high]
    }
    return $inst
}

# The kind, among several, of the free spare nearest to a point. Each later kind counts 30 um further.
proc nearest_kind {kinds x y} {
    set best ""
    set best_distance 1e18
    foreach inst [$::block getInsts] {
        if {![regexp {^spare_[0-9]+_([a-z0-9]+_[0-9]+)_[0-9]+$} [$inst getName] -> kind] || $kind ni $kinds} {
            continue
        }
        if {[lsearch -exact $::used_spares $inst] >= 0 || ![is_free $inst]} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y) + 30000 * [lsearch -exact $kinds $kind]}]
        if {$distance < $best_distance} {
            set best $kind
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        eco_fault "no free inverting spare near ($x $y)"
    }
    return $best
}

# A spare flop for a register of the patched RTL. Its output net takes the register's name, so the
# reports and the sign-off configuration can name it.
proc flop {register clock reset_root point} {
    set inst [take_spare flop {*}$point $register $clock]
    set net [[$inst findITerm Q] getNet]
    $net rename $register
    join_pin $inst RESET_B [reset_near $reset_root [inst_point $inst]]
    return $inst
}

# UNNAMED NETS
# The carry out of the energy add is the kept net u_energy.sat_select, where the layout leaves it its
# name. Where the layout's repair took out the inverter pair that drove it, the net is found by its
# structure: bit 31's generate is a NAND of energy_value[31] with the old value's bit 31, an o21a joins
# it on B1 with the lower carries into the carry's complement, and an inverter of that is the carry.
proc add_carry {} {
    set purpose "carry out of the energy add"
    set named [$::block findNet u_energy.sat_select]
    if {$named ne "NULL"} {
        driver_inst $named
        return $named
    }
    set generate_n [only_load [pin_net {u_energy.energy_value[31]$_DFF_P_} Q] nand2 * $purpose]
    set carry_n [only_load [output_net $generate_n] o21a B1 $purpose]
    set inverter [only_load [output_net $carry_n] (clk)?inv A $purpose]
    return [output_net $inverter]
}

# The select of the ring node's output mux. The old D of a returned bit is an a22o that forwards the
# ring byte on B1 and B2, and its B1 is the OR of header[7] with the read decode, which is low in the
# data byte's cycle of a read of this node. Synthesis builds that OR as an or2, or as an or2b that
# takes the decode's complement on B_N.
proc read_select {old_bit} {
    set forward [driver_inst $old_bit]
    if {![is_cell $forward a22o]} {
        eco_fault "[$old_bit getName] is driven by [[$forward getMaster] getName], not the node's a22o mux"
    }
    set select [[$forward findITerm B1] getNet]
    set select_gate [driver_inst $select]
    set header_7 [pin_net {u_ring_node.header[7]$_DFFE_PP0P_} Q]
    if {!([is_cell $select_gate or2] || [is_cell $select_gate or2b]) || [[$select_gate findITerm A] getNet] ne $header_7} {
        eco_fault "the select of [$forward getName] is not an OR of u_ring_node.header\[7\]"
    }
    return $select
}

global_route -start_incremental

# CHANGE A
# Erased windows. The mark of each held-pair bank is read with held pair 0 from dout1[26] of the even
# sample RAMs, and the mark of the block in the slot stage drops the write-stage valid of its sums.
if {"a" in $changes} {
    set write_reg [find_inst {u_energy.captured_valid$_DFF_PP0_}]
    set core_reset [tree_root [[$write_reg findITerm RESET_B] getNet]]
    set input_reg [find_inst {u_energy.input_valid$_DFF_PP0_}]
    set mark_e0 [pin_net u_sample_ram_e0.u_sram {dout1[26]}]
    set mark_e1 [pin_net u_sample_ram_e1.u_sram {dout1[26]}]
    foreach net [list $mark_e0 $mark_e1] {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
            eco_fault "[$net getName] is expected to drive nothing in A0"
        }
    }

    set read_bank_point [driver_point [find_net u_interp.read_held_bank]]
    set held_0 [flop {u_interp.held_erased[0]} clk $core_reset $read_bank_point]
    set held_1 [flop {u_interp.held_erased[1]} clk $core_reset $read_bank_point]
    set write_erased [flop {u_energy.write_erased} clk $core_reset [inst_point $input_reg]]
    set held_0_q [[$held_0 findITerm Q] getNet]
    set held_1_q [[$held_1 findITerm Q] getNet]
    set write_erased_q [[$write_erased findITerm Q] getNet]

    # Each new gate sits beside the flop or register that drives it, so that the weak outputs of the
    # spares and of the tapped registers drive only short wires. The gates are taken first and the
    # repeaters of the long wires last, from the spares that remain.

    # Load enables of the two held marks, high while held pair 0 of bank 0 or bank 1 is read. A NOR
    # gate rises slowly, so each one drives only the gate beside it.
    set index_zero [new_net eco_a2]
    set index_gate [gate nor2_2 "A2 held index is 0" [list A [find_net {u_interp.read_held_index[0]}] B [find_net {u_interp.read_held_index[1]}]] \
        Y $index_zero {} [driver_point [find_net u_interp.read_held_valid]]]
    set load_n [new_net eco_a3]
    gate nand2_2 "A3 held pair 0 read, low" [list A [find_net u_interp.read_held_valid] B $index_zero] Y $load_n {} [inst_point $index_gate]
    set held_bank [find_net u_interp.read_held_bank]
    set bank_n [new_net eco_a4]
    invert $held_bank $bank_n "A4 held bank inverted"
    set slot_bank [find_net u_block_ctrl.slot_bank]
    set slot_bank_n [new_net eco_a9_bank_n]
    invert $slot_bank $slot_bank_n "A9 slot bank inverted"
    set load_0 [new_net eco_a5]
    gate nor2_2 "A5 load the bank 0 mark" [list A $load_n B $held_bank] Y $load_0 {} [inst_point $held_0]
    set load_1 [new_net eco_a6]
    gate nor2_2 "A6 load the bank 1 mark" [list A $load_n B $bank_n] Y $load_1 {} [inst_point $held_1]
    set read_erased [new_net eco_a1]
    set held_0_d [new_net eco_a7]
    gate mux2_1 "A7 bank 0 mark" [list A0 $held_0_q A1 $read_erased S $load_0] X $held_0_d {} [inst_point $held_0]
    join_pin $held_0 D $held_0_d
    set held_1_d [new_net eco_a8]
    gate mux2_1 "A8 bank 1 mark" [list A0 $held_1_q A1 $read_erased S $load_1] X $held_1_d {} [inst_point $held_1]
    join_pin $held_1 D $held_1_d

    # The marks arrive from the SRAMs half a cycle late, so only NAND gates select the read's buffer,
    # which is faster than a mux. They sit beside the held marks, and the last one drives both held
    # marks' muxes.
    set read_set [find_net u_interp.read_set]
    set set_point [driver_point $read_set]
    set read_set_n [new_net eco_a_set_n]
    invert $read_set $read_set_n "A1 read buffer inverted"
    set pick_e0 [new_net eco_a1_e0]
    set held_point [mean_point [list [inst_point $held_0] [inst_point $held_1]]]
    set pick_e0_gate [gate nand2_2 "A1 mark of buffer 0" [list B $read_set_n] Y $pick_e0 {} $held_point]
    set pick_e1 [new_net eco_a1_e1]
    set read_set_copy [new_net eco_a_set]
    invert $read_set_n $read_set_copy "A1 read buffer again" $set_point
    set pick_e1_gate [gate nand2_2 "A1 mark of buffer 1" [list B $read_set_copy] Y $pick_e1 {} $held_point]
    gate nand2_2 "A1 mark of the read's buffer" [list A $pick_e0 B $pick_e1] Y $read_erased {} $held_point

    # The mark of the block in the slot stage.
    set slot_erased [new_net eco_a9]
    set slot_mux [gate mux2_1 "A9 mark of the slot's bank" [list A0 $held_1_q A1 $held_0_q S $slot_bank_n] X $slot_erased \
        {} [driver_point $slot_bank]]

    # Long wires. An SRAM output may drive only a short wire, so each mark leaves its pin through the
    # nearest inverting spare of any kind. The slot mark crosses the lane zone to the energy input.
    join_pin $pick_e0_gate A [repeaters $mark_e0 [driver_point $mark_e0] [inst_point $pick_e0_gate] "A1 mark of e0" 0 {inv_2 nand2_2 nor2_2}]
    join_pin $pick_e1_gate A [repeaters $mark_e1 [driver_point $mark_e1] [inst_point $pick_e1_gate] "A1 mark of e1" 0 {inv_2 nand2_2 nor2_2}]
    set slot_erased_far [repeaters $slot_erased [inst_point $slot_mux] [inst_point $write_erased] "A9 slot mark"]

    # The energy unit takes the mark while a sum of delay index 0 to 7 is at its input. The flop's weak
    # output feeds one mux beside it.
    set input_valid_n [new_net eco_a10]
    invert [find_net u_energy.input_valid] $input_valid_n "A10 no sum at the input"
    set take [new_net eco_a11]
    gate nor2_2 "A11 sum of delay index 0 to 7" [list A $input_valid_n B [find_net {u_energy.input_address[6]}]] Y $take \
        {} [inst_point $write_erased]
    set write_erased_d [new_net eco_a11_d]
    gate mux2_1 "A11 take the slot mark" [list A0 $write_erased_q A1 $slot_erased_far S $take] X $write_erased_d \
        {} [inst_point $write_erased]
    join_pin $write_erased D $write_erased_d

    # A marked block's sums lose their write-stage valid. A1 of the mux keeps its spare tie, which is low.
    set write_erased_far [repeaters $write_erased_q [inst_point $write_erased] [inst_point $write_reg] "F3 mark to the write stage"]
    set write_valid_d [new_net eco_a12]
    gate mux2_1 "A12 drop the write of a marked block" [list A0 [find_net u_energy.sampled_valid] S $write_erased_far] \
        X $write_valid_d [list $write_reg]
    join_pin $write_reg D $write_valid_d
    carry_far_loads "change A"
}

# CHANGE B
# Sticky overflow flag. The carry out of the energy add sets a core flop, a two-flop synchronizer
# carries it to the ring clock, and a STATUS read of this node returns it in bit 2.
if {"b" in $changes} {
    set write_reg [find_inst {u_energy.captured_valid$_DFF_PP0_}]
    set core_reset [tree_root [[$write_reg findITerm RESET_B] getNet]]
    set ring_reset [tree_root [[[find_inst {u_cdc.u_sync_core_enabled.stage1$_DFF_PP0_}] findITerm RESET_B] getNet]]
    set read_reg [find_inst {u_ring_node.out_data[2]$_DFF_PP0_}]
    set old_bit [[$read_reg findITerm D] getNet]
    set read_hit_n [read_select $old_bit]

    # The add's carry out lost its name when the layout's repair took out the inverter pair that drove it.
    set carry [add_carry]

    set flag [flop u_energy.overflow clk $core_reset [inst_point $write_reg]]
    set flag_q [[$flag findITerm Q] getNet]
    set stage1 [flop u_cdc.u_sync_overflow.stage1 ring_clk $ring_reset [inst_point $read_reg]]
    set stage1_q [[$stage1 findITerm Q] getNet]
    set stage2 [flop u_cdc.u_sync_overflow.stage2 ring_clk $ring_reset [inst_point $stage1]]
    set stage2_q [[$stage2 findITerm Q] getNet]
    join_pin $stage2 D $stage1_q

    # The flag sets on a write whose add carries out and then holds: D = Q | (valid & carry). The flop's
    # weak output feeds one inverter beside it.
    set carry_n [new_net eco_b1]
    gate nand2_2 "B1 carry out of a write, low" [list A $carry B [find_net u_energy.captured_valid]] Y $carry_n
    set flag_n [new_net eco_b2_n]
    invert $flag_q $flag_n "B2 flag inverted" [inst_point $flag]
    join_pin $stage1 D [repeaters $flag_n [inst_point $flag] [inst_point $stage1] "F4 flag to the synchronizer" 1]
    set flag_d [new_net eco_b2]
    gate nand2_2 "B2 set or hold the flag" [list A $flag_n B $carry_n] Y $flag_d {} [inst_point $flag]
    join_pin $flag D $flag_d

    # STATUS is register 7: header[2:0] all 1 and header[3] 0, in the data byte of a read of this node.
    set low_pair_n [new_net eco_b3]
    gate nand2_2 "B3 header bits 0 and 1" [list A [find_net {u_ring_node.header[0]}] B [find_net {u_ring_node.header[1]}]] Y $low_pair_n
    set flag_bit_n [new_net eco_b4]
    # The header register's net is near the slew limit in A0, so the gate sits at its driver.
    set header_2 [find_net {u_ring_node.header[2]}]
    gate nand2_2 "B4 header bit 2 and the flag" [list A $header_2 B $stage2_q] Y $flag_bit_n {} [driver_point $header_2]
    # The decode sits beside the header register, and its result reaches the returned byte's register
    # through repeaters.
    set status_flag [new_net eco_b5]
    set status_gate [gate nor2_2 "B5 status address and flag" [list A $low_pair_n B $flag_bit_n] Y $status_flag]
    set read_hit [new_net eco_b6]
    gate nor2_2 "B6 read of this node, header bit 3 low" [list A [find_net {u_ring_node.header[3]}] B $read_hit_n] Y $read_hit \
        {} [inst_point $status_gate]
    set force_near [new_net eco_b7]
    set force_gate [gate nand2_2 "B7 force bit 2, low" [list A $status_flag B $read_hit] Y $force_near {} [inst_point $status_gate]]
    set force_n [repeaters $force_near [inst_point $force_gate] [inst_point $read_reg] "B7 force to the node's output register"]
    set read_d [new_net eco_b8]
    set force [gate mux2_1 "B8 returned bit 2" [list A1 $old_bit S $force_n] X $read_d [list $read_reg] \
        [inst_point $read_reg]]
    join_pin $force A0 [tie_net $force high]
    join_pin $read_reg D $read_d
    carry_far_loads "change B"
}

# The spares used, where they stand and what each does.
puts $report [format "%-24s %-8s %-9s %9s %8s  %s" spare kind clock x_um y_um purpose]
foreach inst $used_spares {
    lassign $purposes($inst) kind clock purpose
    lassign [$inst getLocation] x y
    puts $report [format "%-24s %-8s %-9s %9.2f %8.2f  %s" [$inst getName] $kind $clock [expr {$x / 1000.0}] [expr {$y / 1000.0}] $purpose]
}

# ROUTING
# Only the nets whose pins changed lose their wires. The other nets keep theirs: during the route of
# the respin every untouched net counts as a special net, whose wires the router holds fixed, except
# the nets with wire within ROUTE_RELEASE microns of a pin of a changed net, which may make way there.
# Nets that the held route leaves with a violation or over the slew limit at the slow corner lose their
# wires, and a last route with every wire free mends them and the violations.
proc untouched_routed_nets {} {
    array set touched {}
    foreach net $::touched_nets {
        set touched([$net getName]) 1
    }
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [info exists touched([$net getName])] || [$net getWire] eq "NULL"} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

# The untouched routed nets with a wire shape within margin of one of the boxes, in database units.
proc nets_near {boxes margin} {
    set found {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [untouched_routed_nets] {
        set bbox [[$net getWire] getBBox]
        set near {}
        foreach box $boxes {
            lassign $box lx ly ux uy
            set lx [expr {$lx - $margin}]
            set ly [expr {$ly - $margin}]
            set ux [expr {$ux + $margin}]
            set uy [expr {$uy + $margin}]
            if {[$bbox xMin] <= $ux && [$bbox xMax] >= $lx && [$bbox yMin] <= $uy && [$bbox yMax] >= $ly} {
                lappend near [list $lx $ly $ux $uy]
            }
        }
        if {[llength $near] == 0} {
            continue
        }
        $shapes begin [$net getWire]
        set hit 0
        while {!$hit && [$shapes next $shape]} {
            foreach box $near {
                lassign $box lx ly ux uy
                if {[$shape xMin] <= $ux && [$shape xMax] >= $lx && [$shape yMin] <= $uy && [$shape yMax] >= $ly} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}

# Nets with a pin over the slew limit, by extraction at the slow corner. Scan paths count too.
proc slow_nets {} {
    extract_parasitics -ext_model_file $::env(RC_RULES_SLOW)
    write_spef $::env(STAGE_DIR)/route_check.spef
    read_spef -corner slow $::env(STAGE_DIR)/route_check.spef
    unset_case_analysis [get_ports {scan_en test_mode}]
    with_output_to_variable text {report_check_types -max_slew -digits 4 -violators -no_line_splits}
    read_sdc $::env(LAYOUT_SDC)
    set nets [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)/(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+} $line -> inst_name pin_name slew]} {
            continue
        }
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
            eco_fault "the slew report names $inst_name/$pin_name, which has no net"
        }
        puts "eco: $inst_name/$pin_name has a slew of $slew ns"
        set net [[$inst findITerm $pin_name] getNet]
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}

proc violation_count {} {
    set report [open $::env(STAGE_DIR)/route_drc.rpt]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
}

set route_call 0
proc route_respin {} {
    incr ::route_call
    set boxes {}
    foreach net $::touched_nets {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    array set released {}
    foreach net [nets_near $boxes [expr {round(1000 * $::env(ROUTE_RELEASE))}]] {
        set released([$net getName]) 1
    }
    set held {}
    foreach net [untouched_routed_nets] {
        if {![info exists released([$net getName])]} {
            lappend held $net
        }
    }
    foreach net $held {
        $net setSpecial
    }
    puts "eco: route $::route_call: [llength $held] untouched nets held, [array size released] free near the changed pins"
    # The router's messages of the held route go to a log of their own, since a pin that the held wires
    # shut in stops it with an error, which the free route below answers.
    set stopped [catch {tee -quiet -variable output [list detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1]} message]
    foreach net $held {
        $net clearSpecial
    }
    set log [open $::env(STAGE_DIR)/route_held_$::route_call.log w]
    puts $log $output
    close $log
    if {$stopped} {
        puts "eco: route $::route_call: the held route stopped ($message); every wire is free for the route"
    } else {
        set slow [slow_nets]
        foreach net $slow {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco: route $::route_call: the held route left [violation_count] violations and [llength $slow] nets over the\
            slew limit"
        if {[violation_count] == 0 && [llength $slow] == 0} {
            return
        }
    }
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
    set slow [slow_nets]
    if {[llength $slow] > 0} {
        eco_fault "[llength $slow] nets over the slew limit after the free route"
    }
}

foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
route_respin
foreach inst $used_spares {
    $inst setDoNotTouch 1
}

# ANTENNAS
# A new net that breaks a rule by the platform's check gets the nearest free spare diode on its gate
# pins' side and is routed again. Only metal and spares change.
for {set round 1} {$round <= $env(ANTENNA_ROUNDS)} {incr round} {
    set nets [platform_antenna_nets eco$round]
    puts "eco: antenna round $round, [llength $nets] nets break a rule"
    if {[llength $nets] == 0} {
        break
    }
    set rerouted {}
    global_route -start_incremental
    foreach name $nets {
        set net [find_net $name]
        if {[lsearch -exact $touched_nets $net] < 0} {
            eco_fault "net $name breaks an antenna rule but was not changed by the respin"
        }
        set sink ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set sink $iterm
                break
            }
        }
        lassign [$sink getAvgXY] found x y
        set diode [take_spare diode_2 $x $y "antenna diode of $name"]
        join_pin $diode DIODE $net
        $diode setDoNotTouch 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_respin
}
close $report

# CHECKS
global_connect
check_placement -verbose
set wiring_faults [wiring_faults]
check_antennas -report_file $env(STAGE_DIR)/antenna.rpt
set antenna_faults [llength [platform_antenna_nets final]]
set router_markers [router_markers $env(STAGE_DIR)/drc.rpt]
puts "eco: [llength $used_spares] spares used, [llength $touched_nets] nets routed again"
puts "eco: wiring faults $wiring_faults, antenna faults $antenna_faults, router markers $router_markers"

write_db $env(STAGE_DIR)/$env(DESIGN_TOP).odb
write_def $env(STAGE_DIR)/$env(DESIGN_TOP).def
write_verilog $env(STAGE_DIR)/$env(DESIGN_TOP).v

# PARASITICS AND TIMING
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(STAGE_DIR)/electrical.rpt

if {$wiring_faults > 0 || $antenna_faults > 0 || $router_markers > 0} {
    error "eco: the routed layout has faults"
}
