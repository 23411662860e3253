set_thread_count $env(THREADS)
source $env(LAYOUT_HOOKS)

# LIBRARIES
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach macro_lef $env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_liberty $env(TYPICAL_LIB)
foreach macro_lib $env(LAYOUT_MACRO_LIBS) {
    read_liberty $macro_lib
}

# DESIGN
read_db $env(POWER_DB)
set ::clock_tree_built [expr {$env(POWER_CLOCKS) eq "propagated"}]
read_sdc $env(LAYOUT_SDC)
estimate_by_rules $env(RC_RULES_TYPICAL)
estimate_parasitics -placement

# ACTIVITY
# The workload's activity comes from a sign-off run of the same revision, by pin name, so that layouts of
# other trees and gates can be compared on it. Only its table of rates and duties is read, and only for
# pins outside the clock network, whose buffers and sinks differ between layouts.
namespace eval ::so {}
set activity_file [open $env(POWER_ACTIVITY)]
foreach line [split [read $activity_file] \n] {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
    }
}
close $activity_file
set clock_rate [lindex $::so::activity(clk) 0]

set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)] && [get_property $pin clocks] eq ""} {
        lassign $::so::activity($name) rate duty
        set_power_activity -pins $pin -density [expr {$rate / 1e9}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) rate duty
        set_power_activity -input_ports $port -density [expr {$rate / 1e9}] -duty $duty
    }
}
puts "power: $annotated pins annotated"

# A clock gate passes the clock in the share of cycles that its enable is high, and the tree below it
# follows.
set gates 0
foreach inst [get_cells -hierarchical *] {
    if {![regexp {__s?dlclkp_} [get_property $inst ref_name]]} {
        continue
    }
    set enable_duty [lindex [get_property [get_pins [get_full_name $inst]/GATE] activity] 1]
    set_power_activity -pins [get_pins [get_full_name $inst]/GCLK] -density [expr {$clock_rate * $enable_duty / 1e9}] \
        -duty [expr {$enable_duty / 2}]
    puts [format "power: %s enabled %.4f of cycles" [get_full_name $inst] $enable_duty]
    incr gates
}
puts "power: $gates clock gates"

# REPORT
report_power -digits 5

# Sign-off bounds the clock pins' slew at this corner, so each tree is judged by it too.
set worst_slew 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "power: register clock pin slew at most %.3f ns (%s)" $worst_slew $worst_pin]
