# West pins open into the channel between the sample RAM rows and east pins into the channel between
# the energy RAM rows. The long north and south edges carry no pins.
proc channel_span {names} {
    set north_bottom 1e9
    set south_top -1e9
    set core [[ord::get_db_block] getCoreArea]
    set middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
    foreach ram $::placed_rams {
        lassign $ram name lx ly ux uy
        if {![regexp $names $name]} {
            continue
        }
        if {($ly + $uy) / 2.0 > $middle} {
            set north_bottom [expr {min($north_bottom, $ly)}]
        } else {
            set south_top [expr {max($south_top, $uy)}]
        }
    }
    set inset [expr {$::env(MACRO_HALO_Y) + 2}]
    return [format "%.2f-%.2f" [expr {$south_top + $inset}] [expr {$north_bottom - $inset}]]
}

set west_ports [get_ports $env(WEST_PORTS)]
set east_ports [get_ports $env(EAST_PORTS)]
set_io_pin_constraint -pin_names $west_ports -region left:[channel_span {^u_sample_ram}]
set_io_pin_constraint -pin_names $east_ports -region right:[channel_span {^u_energy_ram}]
place_pins -hor_layers $env(PIN_LAYER_H) -ver_layers $env(PIN_LAYER_V) -exclude top:* -exclude bottom:*
