set mode $env(TIMING_MODE)
set corner $env(TIMING_CORNER)
set mode_corner "$mode $corner"
set_thread_count $env(THREADS)

# Figures the report cannot read are faults, not passes.
set faults {}
proc fault {message} {
    lappend ::faults $message
    puts "sram_paths: FAIL $::mode_corner $message"
}

proc stop {message} {
    fault $message
    error "sram_paths: [llength $::faults] faults"
}

# LIBRARIES
# One corner is loaded in each session. With both loaded, a clock latency can mix the two corners.
if {$corner eq "slow"} {
    set cell_lib $env(SLOW_LIB)
} elseif {$corner eq "fast"} {
    set cell_lib $env(FAST_LIB)
} else {
    stop "unknown corner"
}
define_corners $corner
read_liberty -corner $corner $cell_lib
foreach macro_lib $env(LAYOUT_MACRO_LIBS) {
    read_liberty -corner $corner $macro_lib
}

# DESIGN
read_db $env(FINAL_DB)
set clock_tree_built 1
read_sdc $env(LAYOUT_SDC)

set spef $env(SPEF_DIR)/$env(DESIGN_TOP)_$corner.spef
if {![file readable $spef]} {
    stop "no parasitics in $spef"
}
read_spef -corner $corner $spef

# SRAM PINS
set srams [get_cells -quiet -filter "ref_name =~ sky130_sram_*"]
if {[llength $srams] == 0} {
    stop "no SRAM instance in the design"
}
foreach sram $srams {
    if {[get_lib_cells -quiet -of_objects $sram] eq ""} {
        stop "[get_full_name $sram] has no Liberty view"
    }
}
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && is_register_clock == 0"]
if {[llength $sram_outputs] == 0 || [llength $sram_inputs] == 0} {
    stop "[llength $sram_outputs] SRAM outputs and [llength $sram_inputs] data inputs found"
}
puts "sram_paths: $mode_corner [llength $srams] SRAMs, [llength $sram_outputs] outputs, [llength $sram_inputs] data inputs"

# Every other path starts at an input port or at the clock pin of another register.
set other_starts [all_inputs]
foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact $srams [get_cells -of_objects $pin]] < 0} {
        lappend other_starts $pin
    }
}

# WORST PATHS
# Worst slack by endpoint, with the path that sets it.
proc worst_by_endpoint {paths} {
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fault "unreadable slack '$slack' at [get_full_name [get_property $path endpoint]]"
            continue
        }
        set endpoint [get_full_name [get_property $path endpoint]]
        if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
            dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
        }
    }
    return $worst
}

proc least {figures} {
    set result {}
    foreach figure $figures {
        if {$result eq "" || [lindex $figure 0] < [lindex $result 0]} {
            set result $figure
        }
    }
    return $result
}

set sram_endpoints {}
foreach pin $sram_inputs {
    dict set sram_endpoints [get_full_name $pin] 1
}

set report [open $env(STAGE_DIR)/sram_paths_${mode}_$corner.rpt w]
puts $report [format "%-8s %-6s %-6s %9s %-42s %-44s %9s" mode corner kind sram_ns sram_start sram_end other_ns]
foreach {kind delay} {setup max hold min} {
    set search [list -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    set launched [worst_by_endpoint [find_timing_paths -through $sram_outputs {*}$search]]
    set captured [worst_by_endpoint [find_timing_paths -to $sram_inputs {*}$search]]
    set from_others [worst_by_endpoint [find_timing_paths -from $other_starts {*}$search]]
    set all [worst_by_endpoint [find_timing_paths {*}$search]]
    if {[dict size $all] == 0} {
        fault "$kind: no timed path"
        continue
    }

    # The split must account for the worst path of every endpoint, or a start of some other kind
    # has been missed.
    set others {}
    dict for {endpoint figure} $from_others {
        if {![dict exists $sram_endpoints $endpoint]} {
            dict set others $endpoint $figure
        }
    }
    set unmatched 0
    dict for {endpoint figure} $all {
        set parts {}
        foreach part [list $launched $captured $others] {
            if {[dict exists $part $endpoint]} {
                lappend parts [dict get $part $endpoint]
            }
        }
        set split [least $parts]
        if {$split eq "" || abs([lindex $split 0] - [lindex $figure 0]) > 1e-4} {
            incr unmatched
        }
    }
    if {$unmatched > 0} {
        fault "$kind: $unmatched endpoints whose worst path is neither an SRAM path nor another path"
    }

    set sram_worst [least [concat [dict values $launched] [dict values $captured]]]
    set other_worst [least [dict values $others]]
    if {$sram_worst eq ""} {
        fault "$kind: no path starts or ends at an SRAM pin"
        continue
    }
    if {$other_worst eq ""} {
        fault "$kind: no path apart from the SRAM paths"
        continue
    }
    lassign $sram_worst sram_slack sram_start sram_end
    set other_slack [lindex $other_worst 0]
    puts $report [format "%-8s %-6s %-6s %9.3f %-42s %-44s %9.3f" $mode $corner $kind $sram_slack $sram_start $sram_end $other_slack]
    puts [format "sram_paths: %s %s SRAM paths %.3f ns (%s to %s, %d launched and %d captured endpoints), others %.3f ns" \
        $mode_corner $kind $sram_slack $sram_start $sram_end [dict size $launched] [dict size $captured] $other_slack]
}
close $report

if {[llength $faults] > 0} {
    error "sram_paths: [llength $faults] faults"
}
puts "sram_paths: $mode_corner pass"
