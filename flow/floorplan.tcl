source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] geometry.tcl]

# CORE SIZE
# The core is sized so that the standard cells of the finished block (scan flops, taps, spares,
# buffers and clock tree) fill CORE_UTILIZATION percent of the core less the macro footprints. Once the
# outline is fixed, CORE_ROWS and CORE_SITES give it and replace that size.
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set scan_master [scan_twin $master]
    if {$scan_master ne ""} {
        set master $scan_master
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tap_master [[ord::get_db] findMaster $env(TAP_CELL)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_share [expr {$tap_area / (2.0 * $env(TAP_DISTANCE) * $row_height)}]
set free_area [expr {$cell_area * $env(AREA_GROWTH) / ($env(CORE_UTILIZATION) / 100.0 - $tap_share)}]
set core_area [expr {$free_area + $macro_area}]
set core_height [expr {sqrt($core_area / $env(CORE_ASPECT))}]

# MACRO SHAPES
set sample_rams {}
set energy_rams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_sample_ram_([eo])([01])\W} $name -> parity buffer]} {
        lappend sample_rams [list $parity $buffer $inst]
    } elseif {[regexp {^u_energy_ram_([0-3])\W} $name -> bank]} {
        lappend energy_rams [list $bank $inst]
    }
}
if {[llength $sample_rams] != 4 || [llength $energy_rams] != 4} {
    error "floorplan: expected 4 sample and 4 energy RAMs, found [llength $sample_rams] and [llength $energy_rams]"
}
set sample_master [[lindex $sample_rams 0 2] getMaster]
set energy_master [[lindex $energy_rams 0 1] getMaster]
set sample_width [expr {[$sample_master getWidth] / double($dbu)}]
set sample_height [expr {[$sample_master getHeight] / double($dbu)}]
set energy_width [expr {[$energy_master getWidth] / double($dbu)}]
set energy_height [expr {[$energy_master getHeight] / double($dbu)}]
set spacing $env(MACRO_SPACING)
set least_width [expr {2 * $sample_width + 2 * $energy_width + 2 * $spacing + 200}]

# OUTLINE
# The core height is a whole number of rows whose top edge lies on the macro row rule, so that the
# north macros are flush with the core and on the rule together.
set margin_x [expr {round($env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($env(CORE_MARGIN) / $row_height) * $row_height}]
set target_rows [expr {round($core_height / $row_height)}]
set best_rows $target_rows
set best_error 1e9
for {set rows [expr {$target_rows - 12}]} {$rows <= $target_rows + 12} {incr rows} {
    set error [rule_error [expr {$margin_y + $rows * $row_height}]]
    if {abs($error) + 0.01 * abs($rows - $target_rows) < $best_error} {
        set best_error [expr {abs($error) + 0.01 * abs($rows - $target_rows)}]
        set best_rows $rows
    }
}
set sites [expr {round($core_area / ($best_rows * $row_height) / $site_width)}]
if {$sites * $site_width < $least_width} {
    set sites [expr {int(ceil($least_width / $site_width))}]
}
# The outline fixed at RTL freeze, given as rows and sites.
if {$env(CORE_ROWS) ne ""} {
    set best_rows $env(CORE_ROWS)
    set sites $env(CORE_SITES)
}
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $sites * $site_width}]
set core_uy [expr {$margin_y + $best_rows * $row_height}]
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] -core_area [list $core_lx $core_ly $core_ux $core_uy] -site unithd
make_tracks
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $die_ux $die_uy]

# MACROS
# Sample RAMs at the west and energy RAMs at the east, 60 um apart within a row. The north row is
# mirrored so that the read port of the sample RAMs and port 0 of the energy RAMs face the channel.
set ::slivers {}
set ::placed_rams {}
foreach entry $sample_rams {
    lassign $entry parity buffer inst
    set x [snap [expr {$core_lx + $buffer * ($sample_width + $spacing)}] $site_width]
    if {$parity eq "e"} {
        set y [north_macro_y $core_uy $sample_height]
        place_ram $inst $x $y MX
    } else {
        set y [south_macro_y $core_ly $sample_height]
        place_ram $inst $x $y R0
    }
}
foreach entry $energy_rams {
    lassign $entry bank inst
    set column [expr {$bank % 2}]
    set x [snap [expr {$core_ux - (2 - $column) * $energy_width - (1 - $column) * $spacing}] $site_width]
    if {$bank < 2} {
        set y [north_macro_y $core_uy $energy_height]
        place_ram $inst $x $y R0
    } else {
        set y [south_macro_y $core_ly $energy_height]
        place_ram $inst $x $y MX
    }
}

# ROWS AND TAPS
cut_rows -halo_width_x $env(MACRO_HALO_X) -halo_width_y $env(MACRO_HALO_Y)
foreach sliver $::slivers {
    remove_rows {*}$sliver
    hard_blockage {*}$sliver
}
tapcell -distance $env(TAP_DISTANCE) -tapcell_master $env(TAP_CELL) \
    -halo_width_x $env(MACRO_HALO_X) -halo_width_y $env(MACRO_HALO_Y)

# CHANNEL MOUTHS
# Soft blockages keep the first placement out of the ends of the gaps between macros and of the
# channels, where the global router otherwise overflows. Repair and legalization may still use them.
foreach mouth [channel_mouths $env(MOUTH_DEPTH)] {
    soft_blockage {*}$mouth
}

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# TIE CELLS
repair_tie_fanout -separation 5 $env(TIE_CELL)/LO
repair_tie_fanout -separation 5 $env(TIE_CELL)/HI

# POWER AND PINS
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]

write_db $env(STAGE_DIR)/$env(DESIGN_TOP).odb
write_def $env(STAGE_DIR)/$env(DESIGN_TOP).def
