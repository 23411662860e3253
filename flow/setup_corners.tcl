set_thread_count $env(THREADS)
source $env(LAYOUT_HOOKS)

# LIBRARIES
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach macro_lef $env(MACRO_LEFS) {
    read_lef $macro_lef
}

# The SRAMs have a typical view only, so it stands in at both corners. The SDC derates it by 10%.
define_corners slow fast
read_liberty -corner slow $env(SLOW_LIB)
read_liberty -corner fast $env(FAST_LIB)
foreach macro_lib $env(LAYOUT_MACRO_LIBS) {
    read_liberty -corner slow $macro_lib
    read_liberty -corner fast $macro_lib
}

# DESIGN
read_db $design_start
if {[info exists clock_tree_built] && $clock_tree_built} {
    set ::clock_tree_built 1
}
read_sdc $env(LAYOUT_SDC)

# WIRES
# Estimates follow the maximum-RC extraction rules, which the slow corner is signed off with.
estimate_by_rules $env(RC_RULES_SLOW)
set_dont_use {*lpflow* *probe* *__einv* *__ebuf* *__dlx* *__dlrt* *__dlrb* *__edf* *__sedf*}
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) -clock $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# The tie cell and and2_0 break the nitride poly cut spacing (npc.2) beside some cells, so every
# legalization keeps a site free on each side of them.
set_placement_padding -masters $env(PADDED_CELLS) -left 1 -right 1

set block [ord::get_db_block]
set tech [ord::get_db_tech]
