set design_start $env(CLOCK_DB)
set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]
if {[info exists env(CLOCK_SPEF_SLOW)] && $env(CLOCK_SPEF_SLOW) ne ""} {
    read_spef -corner slow $env(CLOCK_SPEF_SLOW)
    read_spef -corner fast $env(CLOCK_SPEF_FAST)
} else {
    estimate_parasitics -placement
}

# Figures the check cannot read are faults, not passes.
set faults {}
proc fault {message} {
    lappend ::faults $message
    puts "clock_report: FAIL $message"
}

# Latency of a clock pin at one corner, midway between its early and late arrival of the rising edge.
proc pin_latency {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return ""
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc is_sram {cell} {
    string match *sky130_sram_* [get_property [get_lib_cells -of_objects $cell] name]
}

# PORT REGISTERS
# Registers that a budgeted port feeds or that feed one. Clocks, resets and the test pins carry no
# budget and are left out.
set unbudgeted {clk ring_clk rst_n ring_rst_n test_mode scan_en}
set budget_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $unbudgeted} {
        lappend budget_inputs $port
    }
}
set port_cells {}
foreach path [find_timing_paths -from $budget_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        continue
    }
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} {
        continue
    }
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

# FIGURES
set sram_early_limit 0.3
set report [open $env(STAGE_DIR)/clocks.rpt w]
puts $report [format "%-9s %-5s %8s %8s %8s %8s %9s %9s %9s %6s" clock corner regs min_ns mean_ns max_ns skew_ns port_ns limit_ns sram]
foreach clock_name {clk ring_clk} {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        fault "$clock_name is not defined"
        continue
    }
    if {![get_property $clock is_propagated]} {
        fault "$clock_name is not propagated"
        continue
    }
    set period [get_property $clock period]
    set port_limit [expr {min(0.03 * $period, 0.5)}]
    set registers {}
    foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![is_sram $cell] && ![regexp {lclkp} [get_property [get_lib_cells -of_objects $cell] name]]} {
            lappend registers $pin
        }
    }
    # A macro clock pin that is tied off has no clock to report.
    set srams {}
    if {$clock_name eq "clk"} {
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram*"] -filter "name =~ clk*"] {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {$driver ne "" && [get_property [get_cells -of_objects $driver] ref_name] eq $env(TIE_CELL)} {
                continue
            }
            lappend srams $pin
        }
    }
    if {[llength $registers] == 0} {
        fault "$clock_name reaches no register"
        continue
    }
    foreach corner {slow fast} {
                set latencies {}
        set port_latencies {}
        set unread 0
        foreach pin $registers {
            set latency [pin_latency $pin $clock_name $corner]
            if {$latency eq ""} {
                incr unread
                continue
            }
            lappend latencies $latency
            if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
                lappend port_latencies $latency
            }
        }
        if {$unread > 0} {
            fault "$clock_name $corner: no arrival at $unread register clock pins"
            continue
        }
        set least [tcl::mathfunc::min {*}$latencies]
        set most [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        if {$most <= 0.0} {
            fault "$clock_name $corner: no insertion delay, so the tree is missing"
            continue
        }
        set port_spread 0.0
        foreach latency $port_latencies {
            set port_spread [expr {max($port_spread, abs($latency - $mean))}]
        }
        # The SRAM views state no hold of the read data after a rising edge, so a macro clocked well
        # before the registers that capture its data could lose them to its next read.
        set sram_spread 0.0
        foreach pin $srams {
            set latency [pin_latency $pin $clock_name $corner]
            if {$latency eq ""} {
                fault "$clock_name $corner: no arrival at [get_full_name $pin]"
                continue
            }
            set sram_spread [expr {max($sram_spread, abs($latency - $mean))}]
            if {$mean - $latency > $sram_early_limit} {
                fault [format "%s %s: %s clocked %.3f ns before the mean, limit %.3f" $clock_name $corner \
                    [get_full_name $pin] [expr {$mean - $latency}] $sram_early_limit]
            }
        }
        puts $report [format "%-9s %-5s %8d %8.3f %8.3f %8.3f %9.3f %9.3f %9.3f %6.3f" $clock_name $corner \
            [llength $latencies] $least $mean $most [expr {$most - $least}] $port_spread $port_limit $sram_spread]
        puts [format "clock_report: %s %s insertion %.3f to %.3f ns, mean %.3f, skew %.3f, port registers (%d) within %.3f of the mean, SRAM pins within %.3f" \
            $clock_name $corner $least $most $mean [expr {$most - $least}] [llength $port_latencies] $port_spread $sram_spread]
        if {[llength $port_latencies] == 0 && $clock_name eq "clk"} {
            fault "$clock_name $corner: no port register found"
        }
        if {$port_spread > $port_limit} {
            fault [format "%s %s: port registers %.3f ns from the mean, limit %.3f" $clock_name $corner $port_spread $port_limit]
        }
    }
}
close $report

if {[llength $faults] > 0} {
    error "clock_report: [llength $faults] faults"
}
puts "clock_report: pass"
