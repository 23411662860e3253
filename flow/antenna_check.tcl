read_lef $env(ANTENNA_TECH_LEF)
read_lef $env(ANTENNA_CELL_LEF)
foreach macro_lef $env(ANTENNA_MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $env(ANTENNA_DEF)

set violations [check_antennas -report_file $env(ANTENNA_REPORT)]
set report [open $env(ANTENNA_REPORT)]
set nets {}
foreach line [split [read $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
        set current $net
    } elseif {[string match *VIOLATED* $line] && [lsearch -exact $nets $current] < 0} {
        lappend nets $current
    }
}
close $report
set list [open $env(ANTENNA_NETS) w]
puts $list [join $nets \n]
close $list
puts "antenna_check: [llength $nets] nets break an antenna rule"
