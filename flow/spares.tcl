# SPARE CELLS
# Clusters of spare gates and one spare scan flop sit on a grid over the free core, with more clusters
# added where a cell would otherwise be further than SPARE_REACH from a spare gate or flop. Logic
# spares and their tie cells are dont_touch. Flops stay free so the tree builder can take them.
set spare_gates {}
foreach kind $env(SPARE_GATES) {
    lappend spare_gates sky130_fd_sc_hd__$kind
}
set spare_diode sky130_fd_sc_hd__diode_2
set spare_flop sky130_fd_sc_hd__sdfrtp_1
set reach $env(SPARE_REACH)
set pitch $env(SPARE_PITCH)

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

proc in_macro {x y boxes} {
    foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x > $lx - 8 && $x < $ux + 8 && $y > $ly - 8 && $y < $uy + 8} {
            return 1
        }
    }
    return 0
}

# CLUSTER SITES
set sites {}
for {set y [expr {$core_ly + $pitch / 2.0}]} {$y < $core_uy} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$core_lx + $pitch / 2.0}]} {$x < $core_ux} {set x [expr {$x + $pitch}]} {
        if {![in_macro $x $y $macro_boxes]} {
            lappend sites [list $x $y]
        }
    }
}
set cells {}
foreach inst [$block getInsts] {
    if {[is_standard_cell $inst]} {
        lappend cells [inst_center $inst]
    }
}
set bucket_size $reach
proc bucket_key {x y size} {
    return "[expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]"
}
array set site_buckets {}
foreach site $sites {
    lassign $site x y
    lappend site_buckets([bucket_key $x $y $bucket_size]) $site
}
# A point further than SPARE_REACH less a margin from every site gets a site of its own. The cells
# are covered first, then points of the free core every 20 um, since the repairs after this stage place
# buffers in channels between the macros that held no cell here.
proc cover {points} {
    global site_buckets bucket_size reach sites
    foreach point $points {
        lassign $point x y
        set covered 0
        set bx [expr {int(floor($x / $bucket_size))}]
        set by [expr {int(floor($y / $bucket_size))}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                if {![info exists site_buckets($key)]} {
                    continue
                }
                foreach site $site_buckets($key) {
                    lassign $site sx sy
                    if {hypot($sx - $x, $sy - $y) < $reach - 15} {
                        set covered 1
                        break
                    }
                }
                if {$covered} {
                    break
                }
            }
            if {$covered} {
                break
            }
        }
        if {!$covered} {
            lappend sites [list $x $y]
            lappend site_buckets([bucket_key $x $y $bucket_size]) [list $x $y]
        }
    }
}

cover $cells
set free_points {}
for {set y [expr {$core_ly + 10.0}]} {$y < $core_uy} {set y [expr {$y + 20.0}]} {
    for {set x [expr {$core_lx + 10.0}]} {$x < $core_ux} {set x [expr {$x + 20.0}]} {
        if {![in_macro $x $y $macro_boxes]} {
            lappend free_points [list $x $y]
        }
    }
}
cover $free_points

# CLUSTER SIZE
# Every cluster holds one of each kind. Further gates, in turn by kind, bring the count to the share.
set instance_count [llength [$block getInsts]]
set needed [expr {int(ceil($instance_count * $env(SPARE_SHARE) / 100.0 * 1.02))}]
set extra_gates [expr {max(0, $needed - [llength $sites] * ([llength $spare_gates] + 2))}]

# RING FLOPS
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set root [clock_root $inst]
    if {$root eq "ring_clk"} {
        lappend ring_flops [inst_center $inst]
    } elseif {$root eq "clk"} {
        lappend core_flops [inst_center $inst]
    }
}

proc nearest_distance {x y points} {
    set best 1e12
    foreach point $points {
        lassign $point px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Cluster members stack in two columns beside the site, so a cluster spans about 20 um.
proc place_spare {inst x y slot} {
    set column [expr {$slot % 2 ? 1 : -1}]
    set x [expr {$x + $column * 6.0 - [um [[$inst getMaster] getWidth]] / 2.0}]
    set y [expr {$y + ($slot / 2) * 2.72}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# CLUSTERS
set clock_net(clk) [$block findNet clk]
set clock_net(ring_clk) [$block findNet ring_clk]
set scan_enable [$block findNet scan_en]
set spare_count 0
set spare_logic {}
set spare_flops 0
set ring_spares 0
set index 0
foreach site $sites {
    lassign $site x y
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $env(TIE_CELL)] spare_${index}_tie]
    place_spare $tie $x $y 0
    lappend spare_logic $tie
    set low [odb::dbNet_create $block spare_${index}_low]
    set high [odb::dbNet_create $block spare_${index}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set slot 1
    set kinds [concat $spare_gates $spare_diode]
    for {set extra 0} {$extra < $extra_gates / [llength $sites] + ($index < $extra_gates % [llength $sites])} {incr extra} {
        lappend kinds [lindex $spare_gates [expr {($index + $extra) % [llength $spare_gates]}]]
    }
    foreach kind $kinds {
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster $kind] spare_${index}_[regsub {^sky130_fd_sc_hd__} $kind {}]_$slot]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        place_spare $gate $x $y $slot
        incr slot
        lappend spare_logic $gate
        incr spare_count
    }
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $spare_flop] spare_${index}_flop]
    set domain clk
    if {[llength $ring_flops] > 0 && [nearest_distance $x $y $ring_flops] < [nearest_distance $x $y $core_flops]} {
        set domain ring_clk
        incr ring_spares
    }
    [$flop findITerm CLK] connect $clock_net($domain)
    [$flop findITerm D] connect $low
    [$flop findITerm RESET_B] connect $high
    [$flop findITerm SCE] connect $scan_enable
    place_spare $flop $x $y $slot
    incr spare_count
    incr spare_flops
    incr index
}
puts [format "spares: %d cells (%d flops, %d on ring_clk) in %d clusters, %.2f%% of %d instances" \
    $spare_count $spare_flops $ring_spares [llength $sites] [expr {100.0 * $spare_count / $instance_count}] $instance_count]
