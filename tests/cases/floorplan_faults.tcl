# Faults planted in a copy of the placed design, each of which the floorplan check must report.
set ::env(MAX_ROUTING_LAYER) met5

foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_sample_ram_e0\W} [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

set port [[ord::get_db_block] findBTerm corr_valid]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [[ord::get_db_block] getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 1000000 [expr {[$die yMax] - 400}] 1000300 [$die yMax]

foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

set chain_start [[[ord::get_db_block] findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$chain_start getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set first [$iterm getInst]
    }
}
foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
    }
}
