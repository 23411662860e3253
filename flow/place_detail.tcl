set design_start $env(GLOBAL_DB)
source [file join [file dirname [info script]] setup.tcl]
set_placement_padding -masters $env(TIE_CELL) -left 1 -right 1

# SPARE LEGALIZATION
# The spares stand where the spare script put them, so they are made legal before repair sees their
# wires.
detailed_placement

# ELECTRICAL REPAIR
# Scan enable and the test mode pin are under case analysis, so their nets are buffered explicitly.
estimate_parasitics -placement
repair_design -case_ports

# SETUP REPAIR
# Wires at global routing cost about 0.15 ns against the placement estimate, so the repair keeps that
# much in hand before the clock tree.
repair_timing -setup -setup_margin $env(PLACE_SETUP_MARGIN)

# LEGALIZATION
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

write_db $env(STAGE_DIR)/$env(DESIGN_TOP)_placed.odb
write_def $env(STAGE_DIR)/$env(DESIGN_TOP)_placed.def
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(STAGE_DIR)/electrical.rpt
source [file join [file dirname [info script]] checks.tcl]
