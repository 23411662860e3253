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
