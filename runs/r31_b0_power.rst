r31: B0's workload power
========================

B0 must draw at most 88 mW on the sign-off workload at tt, with the 5.7 mW that the power budget adds
for each macro (45.6 mW in all), and its clock network at most 9.0 mW. Release 1.2 drew 123.5 mW, so
the netlist's own 77.9 mW has to come down to 42.4 mW or less. We broke the release's power down from
its sign-off power report and workload activity, named the causes, and then changed the design at
each cause. ``scripts/power_breakdown.py`` writes the tables below from a sign-off output folder
(``power/instances.tsv``, ``activity/activity.tcl``) and the routed netlist, and with ``--before``
compares two runs.

Where the power went in release 1.2
-----------------------------------

From the release run of ``pte_b0`` on commit ``c5bff87`` (workload of 3,518,400 ns at 10.0 ns):

======================  ======  ==========  =============================================================
part                     cells   mW (tt)    note
======================  ======  ==========  =============================================================
SRAM macros                  8      37.567  every port clocked in every cycle
clock network of clk       608      11.828  597 tree buffers (462 ``clkbuf_16``) and 11 clock gates
ring_clk tree               21       0.124
flops                    5,929      15.874  mostly clock-pin internal power
combinational logic    127,006      12.534  8.9 mW of it in the lanes
netlist                              77.928  sign-off adds 45.6 mW: power_mw 123.5, clock_power_mw 11.95
======================  ======  ==========  =============================================================

SRAM ports. Each macro's Liberty view charges one energy for each edge at ``clk0`` and at ``clk1``
(13.8 pJ for the 512-word macro, 9.6 pJ for the 256-word one), whether the port is selected or not.
Every clock pin toggled in every cycle, so each sample RAM drew 5.55 mW and each energy bank 3.85 mW.

==================  ====  =========================================  ===========
macro               port  selected (share of cycles)                 mW, release
==================  ====  =========================================  ===========
sample RAM e0, o0   0     0.4%, write                                2.76 each
sample RAM e0, o0   1     22.6%, read                                2.76 each
sample RAM e1, o1   0     0.3%, write                                2.76 each
sample RAM e1, o1   1     15.1%, read                                2.76 each
energy bank 0 to 3  0     4.6%, 2.4% of cycles a write               1.92 each
energy bank 0 to 3  1     never (``csb1`` tied high)                 1.92 each
==================  ====  =========================================  ===========

Clock network. 440 leaf buffers drew 8.0 mW with 13.2 sinks each on average, 322 of them
``clkbuf_16``. The tree builder met its 0.15 ns slew target at ss with the largest cell, and the
leaf nets' own switching (flop clock pins and wire) is charged to the leaf buffers. Single-load
chain buffers, which pad the free registers to the depth of the gated branches (r17, r25), drew
only 0.8 mW: 49 of them.

======================  =====  ================  =======================
clock gate              flops  enabled (cycles)  tree below the gate, mW
======================  =====  ================  =======================
each lane (8)             324  39.5%             0.34 to 0.40
interpolator              916  39.5%             1.10
energy unit               329  39.7%             0.36
peak search               412  0.3%              0.003
======================  =====  ================  =======================

Flops. 3,632 flops sit behind the eleven gates. Of the 2,297 on the free clock, 1,250 have an output
that changes in less than 1% of cycles, yet their clock pins toggle in every cycle:

=========================  ==========  ==========  ===============================================
unit                       free flops  idle, mW    registers that load in few cycles
=========================  ==========  ==========  ===============================================
energy banks (4)                  300       1.140  pin address and data (a request), read capture
sample writer                     333       0.954  RAM pin address and data, frame records
spare flops                       224       1.057  on the clock for a later ECO
scrambler                         196       0.728  collected and current values of a block
correction port                   132       0.551  three data stages and the port word
block control                      89       0.357
peak search                        79       0.332  result registers on the free clock (r25)
=========================  ==========  ==========  ===============================================

Causes
------

1. The macros are clocked whether or not a port is selected, and the banks' port 1 is never used.
   That is 35 of the 37.6 mW, by the Liberty energies and the select shares above.
2. Registers that load only with a request, a write or a valid word run on the free clock.
3. The leaf buffers are larger than their loads need. The 0.15 ns target at ss is stricter than
   sign-off's bound of 0.15 ns at tt, which is about 0.22 ns at ss.
4. Review finding B0-2 (the interpolator's gate enable) bears on timing only: that gate is enabled
   in 39.5% of cycles, the same share as the lanes', and a flop ahead of it would not change it.
