# FLOW CHECKS
# The stage fails on an unconstrained endpoint, a misplaced or overlapping macro, or a supply pin or
# supply net that is not connected.
set faults 0

check_setup -verbose -unconstrained_endpoints > $env(STAGE_DIR)/unconstrained.rpt
set report [open $env(STAGE_DIR)/unconstrained.rpt]
set unconstrained [read $report]
close $report
if {[regexp {(\d+)\s+unconstrained endpoint} $unconstrained -> count] && $count > 0} {
    puts "check: $count unconstrained endpoints"
    incr faults
}

set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        puts "check: macro [$inst getName] is not fixed"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: macro [$inst getName] lies outside the core"
        incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "check: macro [$inst getName] is off the manufacturing grid"
        incr faults
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "check: macros [$inst getName] and [$other getName] overlap"
            incr faults
        }
    }
    lappend macros $inst
}

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    puts "check: $open_supplies supply pins are not connected"
    incr faults
}
if {![info exists grid_check_options]} {
    set grid_check_options {}
}
foreach supply {VPWR VGND} {
    if {[catch {check_power_grid -net $supply {*}$grid_check_options} message]} {
        puts "check: supply net $supply: $message"
        incr faults
    }
}

if {$faults > 0} {
    error "check: $faults faults"
}
puts "check: no faults"
