# Every flop becomes its scan twin under the same name, with the scan enable on the port net. Scan data
# stays open until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}
set swapped 0
foreach flop [$block getInsts] {
    set twin [scan_twin [$flop getMaster]]
    if {$twin eq "" || $twin eq "NULL"} {
        continue
    }
    set name [$flop getName]
    set connections {}
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    $flop rename ${name}_plain
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $flop
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
