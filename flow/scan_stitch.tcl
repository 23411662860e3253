# SCAN CHAINS
# Core flops are cut into SCAN_CHAINS chains by position along the block and ring flops form one more
# chain, so no chain mixes clocks. Each chain runs up and down its strip in bands to keep links short.
set chain_count $env(SCAN_CHAINS)
set band 40.0
set domains(clk) {}
set domains(ring_clk) {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set root [clock_root $inst]
    if {![info exists domains($root)]} {
        error "scan: [$inst getName] is clocked from '$root', which has no chain"
    }
    lassign [inst_center $inst] x y
    lappend domains($root) [list $inst $x $y]
}

proc band_order {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(floor($y / $band))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst $row $key]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
        lappend ordered [lindex $entry 0]
    }
    return $ordered
}

# A chain never ends on a synchronizer stage, whose output the tester would sample while it may
# still be settling. Such a flop moves to the front of its chain.
proc settle_chain_end {chain} {
    for {set tries 0} {$tries < [llength $chain]} {incr tries} {
        set last [lindex $chain end]
        if {![regexp {(^|\W)(u_sync_\w+|u_\w*reset_sync)\W} [$last getName]]} {
            return $chain
        }
        set chain [linsert [lrange $chain 0 end-1] 0 $last]
    }
    error "scan: every flop of a chain belongs to a synchronizer"
}

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

# The scan output port gets its own net and buffer, and loses the constant that the RTL ties it to.
proc scan_output_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
            }
        }
        if {[llength [$net getBTerms]] > 1 || [llength [$net getITerms]] > 0} {
            $port disconnect
            set net "NULL"
        }
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_out_net_[regsub -all {\W} $name {}]]
        $port connect $net
    }
    return $net
}

proc stitch {chain index} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$flop getName]_scan_q]
            [$flop findITerm Q] connect $previous
        }
    }
    # A loop may end on any flop, some of which stay unknown after a reset in functional mode, so its
    # scan output is gated by scan_en and reads 0 outside shift.
    if {$::env(SCAN_CHAIN_SHAPE) eq "loops"} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2] scan_out_${index}_gate]
        [$buffer findITerm B] connect [$block findNet scan_en]
    } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_out_${index}_buffer]
    }
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect [scan_output_net "scan_out\[$index\]"]
    set last [lindex $chain end]
    set box [$last getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
}

# A loop takes a band of the block from south to north: west along its southern half and back east
# along its northern half, so that it starts and ends at its east end, near the scan ports.
proc loop_order {flops} {
    set by_y [lsort -real -index 2 $flops]
    set half [expr {[llength $by_y] / 2}]
    set ordered {}
    foreach flop [lsort -real -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]] {
        lappend ordered [lindex $flop 0]
    }
    foreach flop [lsort -real -index 1 [lrange $by_y $half end]] {
        lappend ordered [lindex $flop 0]
    }
    return $ordered
}

# CORE CHAINS
# Strips cut the block along its length and loops across it (SCAN_CHAIN_SHAPE).
set core_flops [lsort -real -index [expr {$env(SCAN_CHAIN_SHAPE) eq "loops" ? 2 : 1}] $domains(clk)]
set total [llength $core_flops]
for {set index 0} {$index < $chain_count} {incr index} {
    set first [expr {$index * $total / $chain_count}]
    set next [expr {($index + 1) * $total / $chain_count}]
    set flops [lrange $core_flops $first [expr {$next - 1}]]
    if {$env(SCAN_CHAIN_SHAPE) eq "loops"} {
        set chain [settle_chain_end [loop_order $flops]]
    } else {
        set chain [settle_chain_end [band_order $flops $band]]
    }
    stitch $chain $index
    puts "scan: chain $index on clk, [llength $chain] flops"
}

# RING CHAIN
set chain [settle_chain_end [band_order $domains(ring_clk) $band]]
stitch $chain $chain_count
puts "scan: chain $chain_count on ring_clk, [llength $chain] flops"
