set design_start $env(FLOORPLAN_DB)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] netlist.tcl]

# GLOBAL PLACEMENT
set_placement_padding -masters $env(TIE_CELL) -left 1 -right 1
global_placement -timing_driven -routability_driven -density $env(PLACE_DENSITY)

# SPARES AND SCAN
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
foreach inst $spare_logic {
    $inst setDoNotTouch 1
}

write_db $env(STAGE_DIR)/$env(DESIGN_TOP)_global.odb
write_def $env(STAGE_DIR)/$env(DESIGN_TOP)_global.def
# Cells are not legal yet, so the grid is checked as at the floorplan.
set grid_check_options -floorplanning
source [file join [file dirname [info script]] checks.tcl]
