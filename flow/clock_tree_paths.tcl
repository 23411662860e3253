set design_start $env(CLOCK_DB)
set clock_tree_built 1
source [file join [file dirname [info script]] setup_corners.tcl]

# For each clock gate: the buffers from the clock port to its input, as x position and fanout, and
# the depth and span of the tree behind it. These show where the tree travels and where it branches.
set report [open $env(STAGE_DIR)/clock_paths.rpt w]
puts $report [format "%-40s %6s %6s %13s %6s  %s" gate x_um sinks span_x_um depth "path to the gate (x_um:fanout)"]
foreach inst [$block getInsts] {
    if {![regexp {lclkp} [[$inst getMaster] getName]]} {
        continue
    }
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr fanout
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            break
        }
        set path [linsert $path 0 "[expr {[lindex [$driver getLocation] 0] / 1000}]:$fanout"]
        set net [[$driver findITerm A] getNet]
    }

    # Tree behind the gate
    set depth 0
    set front [list [[$inst findITerm GCLK] getNet]]
    set sink_x {}
    while {[llength $front] > 0} {
        set next {}
        foreach front_net $front {
            foreach iterm [$front_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[regexp {clkbuf} [[$load getMaster] getName]]} {
                    lappend next [[$load findITerm X] getNet]
                } else {
                    lappend sink_x [expr {[lindex [$load getLocation] 0] / 1000}]
                }
            }
        }
        set front $next
        incr depth
    }
    set sink_x [lsort -integer $sink_x]
    puts $report [format "%-40s %6d %6d %6d..%-6d %6d  %s" [$inst getName] [expr {[lindex [$inst getLocation] 0] / 1000}] \
        [llength $sink_x] [lindex $sink_x 0] [lindex $sink_x end] [expr {$depth - 1}] $path]
}
close $report
