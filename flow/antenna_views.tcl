# The SRAM views give their input pins no gate area, so the antenna rule would not see the long
# nets into them. Each input pin gets the gate area that the run-time LEF copies also carry.
foreach master_name $env(MACROS) {
    set master [[ord::get_db] findMaster $master_name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set model [$mterm getDefaultAntennaModel]
        if {$model eq "NULL"} {
            set model [$mterm createDefaultAntennaModel]
        }
        if {[llength [$model getGateArea]] == 0} {
            $model addGateAreaEntry $env(SRAM_GATE_AREA)
        }
    }
}

# The kit's cell LEF gives the antenna diode a gate area as well as its diffusion, so the router
# counts each diode as protection that the platform's LEF, which sign-off reads, does not give. The
# routed layout is checked against the platform's LEFs in a session of its own, and the nets that
# break a rule are returned.
proc platform_antenna_nets {stage} {
    set def $::env(STAGE_DIR)/antenna_$stage.def
    set list $::env(STAGE_DIR)/antenna_$stage.txt
    write_def $def
    exec env ANTENNA_DEF=$def ANTENNA_REPORT=$::env(STAGE_DIR)/antenna_$stage.rpt ANTENNA_NETS=$list \
        openroad -exit -no_init [file join [file dirname [info script]] antenna_check.tcl] \
        > $::env(STAGE_DIR)/antenna_$stage.log 2>@1
    set file [open $list]
    set nets [string trim [read $file]]
    close $file
    file delete $def
    return $nets
}
