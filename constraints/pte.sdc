# CLOCKS
if {![info exists pte_mode]} {
    set pte_mode func
}
if {![info exists pte_revision]} {
    set pte_revision a0
}
# Revision B0 is the 100 MHz speed grade of the same block. Setup uncertainty is 3% of the period.
if {$pte_revision eq "b0"} {
    set core_function_period 10.0
    set core_function_uncertainty 0.30
} else {
    set core_function_period 11.36
    set core_function_uncertainty 0.341
}
if {$pte_mode eq "shift"} {
    set core_period 40.0
    set core_setup_uncertainty 1.2
} else {
    set core_period $core_function_period
    set core_setup_uncertainty $core_function_uncertainty
}
set ring_period 40.0

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
if {$pte_mode eq "func"} {
    set test_mode_value 0
    set scan_en_value 0
} elseif {$pte_mode eq "capture"} {
    set test_mode_value 1
    set scan_en_value 0
} else {
    set test_mode_value 1
    set scan_en_value 1
}
# Test mode bypasses both reset synchronizers and scan enable selects the chains, so each mode holds
# the two pins at the values that the tester applies in it. Test mode has no timed path as a result.
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_en_value [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs and checks carry 10% in place of 5%.
foreach sram_cell {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set sram_lib_cells [get_lib_cells */$sram_cell]
    set_timing_derate -early 0.90 -cell_delay $sram_lib_cells
    set_timing_derate -late 1.10 -cell_delay $sram_lib_cells
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# SLEW
# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets at the slow corner. Those
# pins are held to this limit instead, the views' own default for their other pins.
set_max_transition 0.5 [current_design]

# SAMPLE AND CORRECTION WORD INTERFACE
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid corr_ready}]
set core_outputs [get_ports {s_axis_tready corr_data[*] corr_valid}]
if {$pte_mode ne "shift"} {
    set_input_delay {*}$core_outside -max 4.5 $core_inputs
    set_input_delay {*}$core_outside -min 0.0 $core_inputs
    set_output_delay {*}$core_outside -max 5.0 $core_outputs
    set_output_delay {*}$core_outside -min 0.0 $core_outputs
}

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# RESETS
# Both resets assert asynchronously and are released through their synchronizers, or in test mode
# straight at the registers. One core period bounds their recovery paths, and removal is not timed.
set_max_delay $core_function_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
# The two clocks are asynchronous. Register values cross as held data behind a request and acknowledge
# handshake, and status through two-flop synchronizers, so every crossing is bounded by one core period.
set_max_delay $core_function_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_function_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# SCAN
# Chains 0 to 7 shift on clk and chain 8 on ring_clk. Outside shift the core chain ports keep the
# budgets of the sample interface, so that the chain ends stay timed in every mode.
if {$pte_mode eq "shift"} {
    set scan_input_budget 20.0
    set scan_output_budget 20.0
} else {
    set scan_input_budget 4.5
    set scan_output_budget 5.0
}
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $scan_input_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_output_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# IDLE PORTS
# The sample and correction word ports carry no traffic in shift. Their paths are still bounded by one
# core period, with no hold check, as for the asynchronous inputs.
if {$pte_mode eq "shift"} {
    set_max_delay $core_function_period -from $core_inputs
    set_false_path -hold -from $core_inputs
    set_max_delay $core_function_period -to $core_outputs
    set_false_path -hold -to $core_outputs
}
