# LIBRARIES
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach macro_lef $env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_liberty $env(SLOW_LIB)
foreach macro_lib $env(LAYOUT_MACRO_LIBS) {
    read_liberty $macro_lib
}

# DESIGN
if {[info exists design_start]} {
    read_db $design_start
} else {
    read_verilog $env(SYNTH_NETLIST)
    link_design $env(DESIGN_TOP)
}
read_sdc $env(LAYOUT_SDC)

# WIRES
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_dont_use {*lpflow* *probe* *__einv* *__ebuf* *__dlx* *__dlrt* *__dlrb* *__edf* *__sedf*}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[llength [$block getTrackGrids]] > 0} {
    set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
}
