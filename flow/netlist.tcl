# Name of the clock port that reaches a register's clock pin through buffers, inverters and clock
# gates, with a trailing "~" for each inversion on the way.
proc clock_root {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        return ""
    }
    set net [$pin getNet]
    set inversions 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return "[[lindex $ports 0] getName][string repeat ~ [expr {$inversions % 2}]]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        set master_name [$master getName]
        if {[regexp {clkinv|__inv_|__bufinv_} $master_name]} {
            incr inversions
        }
        if {[regexp {lclkp} $master_name]} {
            set input CLK
        } elseif {[regexp {(buf|inv)} $master_name]} {
            set input A
        } else {
            return ""
        }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    return ""
}

proc is_scan_flop {inst} {
    expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc is_standard_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![$master isFiller]}
}
