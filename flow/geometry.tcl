proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc um {dbu_value} {
    expr {$dbu_value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc dbu {um_value} {
    expr {round($um_value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Distance of an edge from the nearest line of the macro row rule, signed.
proc rule_error {edge} {
    set pitch $::env(MACRO_ROW_PITCH)
    set offset $::env(MACRO_ROW_OFFSET)
    set phase [expr {fmod($edge - $offset, $pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $pitch}]
    }
    if {$phase > $pitch / 2} {
        set phase [expr {$phase - $pitch}]
    }
    return $phase
}

proc scan_twin {master} {
    set name [$master getName]
    if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> prefix flop]} {
        return [[ord::get_db] findMaster ${prefix}s$flop]
    }
    return ""
}

# A macro is flush with the core edge if its top edge is then within 0.3 um of the rule, else it
# moves inward to the next line of the rule and the sliver that it leaves is recorded.
proc north_macro_y {core_top height} {
    set top $core_top
    if {abs([rule_error $top]) > 0.3} {
        set top [expr {$top - [rule_error $top] - ([rule_error $top] < 0 ? $::env(MACRO_ROW_PITCH) : 0)}]
    }
    return [expr {$top - $height}]
}

proc south_macro_y {core_bottom height} {
    set top [expr {$core_bottom + $height}]
    if {abs([rule_error $top]) > 0.3} {
        set top [expr {$top - [rule_error $top] + ([rule_error $top] > 0 ? $::env(MACRO_ROW_PITCH) : 0)}]
    }
    return [expr {$top - $height}]
}

proc place_ram {inst x y orient} {
    set x [snap $x 0.005]
    set y [snap $y 0.005]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set lx [um [$box xMin]]
    set ly [um [$box yMin]]
    set ux [um [$box xMax]]
    set uy [um [$box yMax]]
    lappend ::placed_rams [list [$inst getName] $lx $ly $ux $uy]
    set core [[ord::get_db_block] getCoreArea]
    set core_ly [um [$core yMin]]
    set core_uy [um [$core yMax]]
    set halo $::env(MACRO_HALO_X)
    if {$ly > $core_ly && $ly - $core_ly < $::env(SLIVER_LIMIT)} {
        lappend ::slivers [list [expr {$lx - $halo}] $core_ly [expr {$ux + $halo}] $ly]
    }
    if {$uy < $core_uy && $core_uy - $uy < $::env(SLIVER_LIMIT)} {
        lappend ::slivers [list [expr {$lx - $halo}] $uy [expr {$ux + $halo}] $core_uy]
    }
    puts [format "floorplan: %s %s at (%.3f, %.3f), top edge %.3f, rule error %.3f" \
        [$inst getName] $orient $lx $ly $uy [rule_error $uy]]
}

# Removes every row piece that overlaps a box and keeps the parts of the row beside it.
proc remove_rows {lx ly ux uy} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box yMax]] <= $ly || [um [$box yMin]] >= $uy} {
            continue
        }
        if {[um [$box xMax]] <= $lx || [um [$box xMin]] >= $ux} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set orient [$row getOrient]
        set name [$row getName]
        set row_lx [$box xMin]
        set row_ux [$box xMax]
        set row_y [$box yMin]
        odb::dbRow_destroy $row
        set left_sites [expr {([dbu $lx] - $row_lx) / $site_width}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_lx $row_y $orient HORIZONTAL $left_sites $site_width
        }
        set right_start [expr {$row_lx + int(ceil(double([dbu $ux] - $row_lx) / $site_width)) * $site_width}]
        set right_sites [expr {($row_ux - $right_start) / $site_width}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $site_width
        }
    }
}

proc hard_blockage {lx ly ux uy} {
    odb::dbBlockage_create [ord::get_db_block] [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
}

proc soft_blockage {lx ly ux uy} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]]
    $blockage setSoft
}

# Mouths of the gaps between neighbouring macros of a row, and of the channels between the rows
# where they open into the lane zone.
proc channel_mouths {depth} {
    set core [[ord::get_db_block] getCoreArea]
    set middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
    set north {}
    set south {}
    foreach ram $::placed_rams {
        lassign $ram name lx ly ux uy
        if {($ly + $uy) / 2.0 > $middle} {
            lappend north [list $lx $ly $ux $uy]
        } else {
            lappend south [list $lx $ly $ux $uy]
        }
    }
    set north [lsort -real -index 0 $north]
    set south [lsort -real -index 0 $south]
    set mouths {}
    foreach row [list $north $south] side {north south} {
        for {set i 0} {$i < [llength $row] - 1} {incr i} {
            lassign [lindex $row $i] left_lx left_ly left_ux left_uy
            lassign [lindex $row [expr {$i + 1}]] right_lx right_ly right_ux right_uy
            if {$right_lx - $left_ux > 2 * $::env(MACRO_SPACING)} {
                continue
            }
            if {$side eq "north"} {
                set edge [expr {max($left_ly, $right_ly)}]
                lappend mouths [list $left_ux $edge $right_lx [expr {$edge + $depth}]]
            } else {
                set edge [expr {min($left_uy, $right_uy)}]
                lappend mouths [list $left_ux [expr {$edge - $depth}] $right_lx $edge]
            }
        }
    }
    for {set i 0} {$i < [llength $north] - 1} {incr i} {
        lassign [lindex $north $i] left_lx left_ly left_ux left_uy
        lassign [lindex $north [expr {$i + 1}]] right_lx right_ly right_ux right_uy
        if {$right_lx - $left_ux <= 2 * $::env(MACRO_SPACING)} {
            continue
        }
        lassign [lindex $south $i] south_lx south_ly south_ux south_uy
        lassign [lindex $south [expr {$i + 1}]] south_next_lx south_next_ly south_next_ux south_next_uy
        lappend mouths [list [expr {$left_ux - $depth}] $south_uy $left_ux $left_ly]
        lappend mouths [list $right_lx $south_next_uy [expr {$right_lx + $depth}] $right_ly]
    }
    return $mouths
}
