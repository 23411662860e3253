r05: setup repair at placement
==============================

After electrical repair the placement stage now repairs setup with a margin of 0.15 ns, since the
trial global route of r04 lost about 0.13 ns against the placement estimate. The repair resized
4,430 cells and added 5 buffers, for 0.2% of area::

    final |       0 |    4430 |        5 |      0 |    59 |    +0.2% |    0.770 |        0.0 |      0 | u_peak.partial\[31\]$_DFFE_PP_/D

=====================  ==========  ==========
                       r04         r05
=====================  ==========  ==========
func setup WNS         +0.104 ns   +0.756 ns
capture setup WNS      +0.104 ns   +0.756 ns
shift setup WNS        +2.112 ns   +1.335 ns
trial global route     -0.03 ns    +0.55 ns
overflow (adjusted)    8,788       9,240
utilization, placed    45.4%       46.0%
=====================  ==========  ==========

Worst endpoint of each unit in func after the repair::

    u_peak             0.756  u_peak.axis -> u_peak.partial[31]
    g_lane[*].u_lane   0.791  u_block_ctrl.frame_step[2] -> g_lane[6].u_lane.bin_step[11]
    u_interp           1.046  u_interp.taps[38] -> u_interp.product_q[35]
    u_energy           1.137  u_energy.input_i[1] -> u_energy.square_cross_i[18]
    u_energy_ram_0     1.894  u_energy.captured_bank[1] -> u_energy_ram_0.pin_data[19]

The worst path now is the restoring divider step of the peak search. The lane's worst endpoint is the
bin step, which is loaded from the frame parameters of the block control across the lane zone and is
stable for a whole frame.

Not checked here: clock tree, hold with real skew, routing, and the fast corner. Clocks are ideal and
the parasitics are estimates from placement, so the figures rest on the typical-only SRAM views and
are estimates.

Spare clusters (r06)
--------------------

The spare script placed the members of a cluster in a row up to 40 um from its site, so the reach of
80 um was not held by construction. Members now stack in two columns beside the site, and sites are
added wherever a cell lies more than 65 um from one. The floorplan check measures the result on the
placed design: 1,075 spare gates and flops (2.09% of the instances), every cell within 62.2 um of a
spare gate and 71.1 um of a spare flop. Timing moved with the placement:

=====================  ==========  ==========
                       r05         r06
=====================  ==========  ==========
func setup WNS         +0.756 ns   +0.791 ns
shift setup WNS        +1.335 ns   +1.357 ns
trial global route     +0.55 ns    +0.67 ns
overflow (adjusted)    9,240       9,076
utilization, placed    46.0%       46.3%
=====================  ==========  ==========
