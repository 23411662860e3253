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

Changes
-------

Each change went in at its cause and was judged after the tree stage with ``make b0-power-estimate``
(``flow/report_power.tcl``). That session reads the tree database with placement estimates at tt and
sets the workload's activity from a sign-off run of the same revision on every pin outside the clock
network, and each clock gate's output from the share of cycles its enable is high. On the tree
database of f9 it gave 10.24 mW for the clock network, where sign-off read 10.25 mW on the routed f9.
It reads combinational power only where the synthesized cell names match, so that column is left to
the sign-off runs.

1. SRAM clocks (``b0/50_sram_clocks.patch``). Every SRAM clock pin has a ``pte_clock_gate`` of its own
   in its wrapper, enabled by the port's select, and the banks' port 1 has its clock tied low. In
   shift the gates pass the clock and ``scan_en`` holds every ``csb`` high. The tree script moves each
   gate beside its macro pin and hangs it on a leaf of the free tree that drives registers only, one
   level above the leaf buffer (``flow/cts.tcl``).
2. Registers that load in few cycles (``b0/60_idle_registers.patch``): the banks' address and data pin
   registers and read registers, the writer's RAM pin registers, the scrambler's two value registers
   and the correction port's data stages, 736 flops in 17 groups behind a gate each. A gate on the
   writer's port registers missed setup by 0.59 ns at the tree stage, since its enable comes from the
   sample port, and was taken out. The frame records keep their enable.
3. Tree slew: the builder aims at 0.20 ns at ss (``CTS_MAX_SLEW``, B0 only).
4. Padding: the new gates on small groups were padded to the deep branches by single-load buffers
   (122 of them in f9). With ``clkbuf_1`` and ``clkbuf_2`` among the tree's cells and a skew bound of
   0.30 ns, f10 has 25.

Tree stage estimates on the workload activity of f9, then the routed layouts at sign-off (mW, tt):

==================================  =======  ========  =======  ===============  ==========
layout                              clock    flops     macros   combinational    power_mw
==================================  =======  ========  =======  ===============  ==========
release 1.2 (sign-off)              11.95    15.87     37.57    12.53            123.5
1: SRAM clocks (tree estimate)      12.27    15.99     2.61
2: + idle registers (estimate)      10.89    12.99     2.61
3: + slew 0.20 ns (estimate)        10.24    12.99     2.61
3: f9 routed (sign-off)             10.25    12.95     2.61     11.96            83.4
4: + small buffers, skew (estimate)  8.67    12.99     2.61
4: f10 routed (sign-off)             8.73    13.00     2.61     12.20            82.1
==================================  =======  ========  =======  ===============  ==========

Clock is sign-off's ``clock_power_mw`` (the ``clk`` tree, its gates and the ``ring_clk`` tree);
power_mw adds 45.6 mW for the macros. The other tree variants that were tried on the placement of the
final RTL, all at the estimate: leaf clusters of ``clkbuf_8`` (24 sinks within 60 um: 13.9 mW before
the register gates; 32 sinks: 12.2), a tree without ``clkbuf_16`` (9.63), without it but with the
small buffers (10.01), the small buffers alone (9.58), slews of 0.22 and 0.25 ns (the latter put a
register pin at 0.159 ns at tt, over sign-off's bound), and the final settings with a slew of 0.22 ns
(8.86 mW, setup -0.35 ns at the tree stage).

Where the power goes in f10
---------------------------

=========================  ==========  ========  ==================================================
part                       release     f10       cause of the change
=========================  ==========  ========  ==================================================
SRAM macros                37.57       2.61      ports clocked only when selected, port 1 tied
clock network of clk       11.83       8.60      390 leaf buffers (5.23 mW), 25 chain buffers
flops                      15.87       13.00     736 flops behind new gates
combinational logic        12.53       12.20
netlist                    77.93       36.53
=========================  ==========  ========  ==================================================

The macros now draw what their selects ask: 0.63 mW for each read port of e0 and o0 (22.6% of
cycles), 0.42 for e1 and o1 (15.1%), 0.09 for each bank (4.6%). Of the free-running flops, the 220
spare flops (1.04 mW) stay on the clock, because they are links of the scan chains and an ECO takes
them as they stand. The lanes, the interpolator and the energy unit sit behind gates that are enabled
in 39.5% of cycles, while blocks run.

Timing and clocks
-----------------

``make b0-check-clocks-routed`` and ``make b0-sram-paths`` on the routed layouts:

==========================================  ==============  ==============  ==============
figure                                      release 1.2     f9              f10
==========================================  ==============  ==============  ==============
``clk`` insertion, ss (min / mean / max)    4.59/4.67/4.83  3.82/3.91/4.15  3.79/3.88/4.16
``clk`` insertion, ff (min / mean / max)    1.66/1.70/1.76  1.38/1.41/1.50  1.35/1.41/1.49
skew ss / ff                                0.235 / 0.098   0.334 / 0.118   0.376 / 0.141
port registers from the mean, ss            0.084           0.141           0.226
SRAM read path setup, ss                    +0.394          +0.669          +1.163
SRAM input hold, ff                         +0.119          +0.153          +0.137
==========================================  ==============  ==============  ==============

The tree is shorter by 0.8 ns at ss, since fewer and smaller leaves ask for fewer levels. Skew rose
with the looser bound, and the port registers now stand 0.226 ns from the mean, within the 0.300 ns
that the clock report and sign-off allow. The SRAM paths gained because each macro is now clocked a
gate's delay after the registers beside it.

The last slow net: f12 and f14
------------------------------

Sign-off of f10 failed one item of its electrical check: ``u_sample_ram_e0.u_sram/din0[14]`` at
0.514 ns against the 0.5 ns limit, where the flow's own extraction read under 0.45 ns. Its net came
from a ``buf_16`` that the repair had placed at (54.8, 542) um; it ran to the SRAM pin at the die
side and on to a scan link, the ``SCD`` pin of a spare flop at (713, 972) um that the stitching had
put on the same net. The driver had no larger cell to take.

- f12 (commit ``206bf82``): every net within 10% of the limit after resizing goes to met3 and met4.
  This net was already there, and sign-off read it at 0.514 ns again.
- f14 (commit ``6f90824``): a net still over the 0.4 ns target of the stage with a driver that cannot
  grow keeps only its worst pin; its other loads move behind a ``buf_16`` placed beside the driver.
  Fifteen nets took such a buffer. The moved cells and rerouted nets put new drivers over the target,
  so the resizing rounds run again after the step (four more rounds, 18 cells resized). The first try
  of the step without them stopped the stage on ``_50775_/B`` at 0.5004 ns.

Sign-off on f14 (``signoff run signoff/pte_b0.toml --record --only`` with the bench, power, timing,
electrical, clock and parasitic checks, on the working build of ``6f90824``): all twelve checks pass,
the electrical one with 28 of 28 items. ``power_mw`` 82.18, ``clock_power_mw`` 8.73, flops 13.00,
combinational 12.24, setup +0.642 ns, hold +0.077 ns, clock skew 0.417 ns, port skew 0.261 ns, clock
slew 132 ps. The clock tree is f10's: ``make b0-check-clocks-routed`` gives insertion at ss 3.784 to
4.160 ns (mean 3.879, skew 0.375), at ff 1.349 to 1.489 ns (mean 1.409, skew 0.141), port registers
within 0.224 ns of the mean; ``make b0-sram-paths`` gives SRAM setup +1.178 ns at ss and hold
+0.136 ns at ff in ``func`` and ``capture``.
