r21: B0 trial at 10.0 ns on A0's floorplan
==========================================

We synthesized A1's patched RTL (both changes, no B0 change yet) with the B0 constraints, 10.0 ns and
0.30 ns of setup uncertainty, placed it on A0's outline (351 rows of 6,493 sites, the same macro
places) with scan flops, spares and clock gates, and timed it at ss with 5% OCV on placement
estimates and ideal clocks. The run is ``make b0-place`` at commit 1563e2d.

Synthesis gave 33,771 cells and 5,288 registers, against 32,308 for A1 at 88 MHz. Its own estimate,
on ideal clocks and fan-out wires before any repair, misses by 1.51 ns (TNS -335 ns). The worst
paths are the lanes' one-cycle complex multiply (``rotate_i`` and ``cosine`` to ``product_ic``,
-1.51 ns) and the interpolator's tap products (``taps`` to ``product_i``, -1.37 ns).

After the placement's setup repair, which keeps 0.15 ns in hand, every unit meets 10.0 ns. The
standard-cell area grew by 2.3% over A0's placement (418,792 against 409,223 um2).

=====================  ==========  ===================================================================
Unit                   Worst (ns)  Worst path
=====================  ==========  ===================================================================
lanes                  +0.719      ``rotate_i[2]`` to ``product_is[21]`` (complex multiply)
peak search            +0.864      ``axis`` to ``estimate`` (divider step)
interpolator           +0.920      ``product_i[38]`` to ``sum_i[12]`` (four-tap sum)
energy unit            +0.920      ``input_q[2]`` to ``square_low_q[17]`` (square)
block control          +0.949      ``process_buffer`` to ``ram_read_address[16]`` (sample read address)
sample writer          +1.251      ``s_axis_tuser[1]`` to ``record_seed[1]``
correction word out    +1.781      ``corr_ready`` to ``corr_data[23]``
energy RAM write data  +1.751      ``captured_bank[0]`` to ``u_energy_ram_0.pin_data[2]``
scrambler              +3.702      ``count[4]`` to ``count[10]``
sample RAM address     +7.711      ``ram_read_address[8]`` to ``addr1[8]`` of ``u_sample_ram_o0``
ring crossing          +5.680      ``u_ring_reset_sync.stage2`` to ``u_cdc.u_sync_ring_ready.stage1``
=====================  ==========  ===================================================================

Hold at placement is +0.30 ns (``func``) and +0.44 ns (``capture``) on ideal clocks.

A0 lost 0.6 ns between placement (+0.74 ns at r07) and sign-off (+0.15 ns at r16) to the clock tree,
the routed wires and the SRAM clock pins. A loss of that size would leave B0 near zero, so we fix the
five groups under 1 ns in the RTL at their cause before the clock tree is built.

Not run: the clock tree, routing and sign-off on this trial, and the sample and energy RAM read paths
by mode and corner.
