# SUPPLY NETS
# Macro supplies vccd1 and vssd1 join the core's VPWR and VGND.
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# The met5 straps run the full width and become the block's supply pins at the west and east edges.
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $env(STRAP4_WIDTH) -pitch $env(STRAP4_PITCH) -offset $env(STRAP4_OFFSET)
add_pdn_stripe -grid core -layer met5 -width $env(STRAP5_WIDTH) -pitch $env(STRAP5_PITCH) -offset $env(STRAP5_OFFSET) \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The SRAMs block met1 to met4, so only met5 crosses them and drops onto their met4 ring edges.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo [list $env(MACRO_HALO_X) $env(MACRO_HALO_Y)] \
    -starts_with POWER
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
