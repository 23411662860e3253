r04: first placed timing
========================

Floorplan, power grid, pins, scan swap, global placement, spares, scan stitch, electrical repair and
detailed placement ran through, and the floorplan check passed (utilization 45.4% placed, 8 chains of
663 or 664 flops on clk and one of 146 on ring_clk).

Timing at ss_100C_1v60 with 5% derates (10% on the SRAMs), the setup uncertainty of each clock and
placement parasitics, clocks ideal:

=======  ==========  ==========  =========
mode     setup WNS   setup TNS   hold WNS
=======  ==========  ==========  =========
func     +0.104 ns   0           +0.376 ns
capture  +0.104 ns   0           +0.376 ns
shift    +2.112 ns   0           +0.376 ns
=======  ==========  ==========  =========

Worst endpoint of each unit in func::

    g_lane[*].u_lane   0.104  g_lane[3].u_lane.rotate_q[0] -> g_lane[3].u_lane.product_qc[21]
    u_energy           0.207  u_energy.input_i[1] -> u_energy.square_low_i[17]
    u_interp           0.318  u_interp.product_i[57] -> u_interp.sum_i[12]
    u_peak             0.879  u_peak.axis -> u_peak.partial[31]
    u_sample_writer    0.905  s_axis_tuser[0] -> u_sample_writer.ram_write_data[43]

A trial global route of this placement (not part of the flow; adjustments of 0.5, 0.4, 0.3 and 0.3
on met1 to met4) read -0.03 ns in func. It went over the adjusted capacity by 8,788 tracks on 5,585
gcell edges, all within the raw capacity, with 2.0% of the die above 100%. The worst gcells lie along
the channel edges of the sample RAMs, where the halo and the macro leave part gcells and the read data
pins come out.

The lane multiply and the energy squares were within 0.2 ns of the period at placement, and the trial
route showed that routed wires take more than that, so the next run repairs setup with a margin.
