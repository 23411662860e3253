r18: the A1 ECO on A0's final database
======================================

Revision A1 is built by ``flow/eco.tcl`` on the final database of A0 (the layout of r16, rebuilt bit
for bit by make). The first runs followed the hand-made plan of the respin notes and failed on timing
and slew at the flow's own extraction. We burned the faults down by class over 18 ECO runs of about
four minutes each, judged on the flow's extraction (max RC at ss, min RC at ff) before any sign-off.
The script of commit 6607b41 gives the layout below, and the last run repeats it exactly.

Faults and fixes
----------------

=====  ===========================================  ==========================================================
runs   fault, flow's extraction                     cause and fix
=====  ===========================================  ==========================================================
1      setup -0.14 ns into the held-mark flops      e0's mark crossed 780 um through a NAND, an inverter and
                                                    two muxes, 3.8 ns after the SRAM read. Chains of spare
                                                    inverters at most 150 um apart.
1      slew 1.91 ns on a core reset leaf            four new flops hung on the reset leaf of the write stage,
                                                    1.4 mm away. Each flop joins the reset leaf of the
                                                    register nearest to it.
1-3    slew up to 1.77 ns on spare flop outputs     an ``sdfrtp_1`` output drove a synchronizer stage 420 um
                                                    away. Flops and their gates are taken beside each other,
                                                    and long wires leave through inverters.
2      setup -1.99 ns                               NOR gates used as repeaters rise slowly. Only inverters,
                                                    and NAND gates with a tied input, repeat.
3      setup -0.06 ns                               two ``mux2_1`` after the repeaters took 1.05 ns each at
                                                    ss. The marks are selected by NAND gates.
4-13   slews of 0.52 to 1.59 ns                     spares near the interpolator ran out (one gate of each kind
                                                    per cluster), so gates landed 200 to 300 um from their
                                                    pins. The gates are taken first, each beside the register
                                                    that drives it, the repeaters last. A later pass that
                                                    moved gates towards their nets oscillated when it also
                                                    swapped used spares, and was dropped.
12     SRAM output ``dout1[26]`` of e1 at 0.06 pF   the first repeater stood 70 um from the pin, over the
                                                    pin's 0.03 pF limit. The first stage is the nearest
                                                    inverting spare of any kind.
15     none                                         the layout of commit 6607b41
16-17  slew 0.58 to 0.79 ns                         held-mark flops midway between the two RAM pins, which
                                                    the review proposed for margin (ECO-2), put the early
                                                    controls on 240 um wires. Reverted.
18     none                                         commit 6607b41 again, the same spares and result as run 15
=====  ===========================================  ==========================================================

Result
------

::

    eco: 66 spares used, 134 nets routed again
    eco: wiring faults 0, antenna faults 0, router markers 0
    worst slack max 0.03      (flow's timer, ss; A0's own path)
    worst slack min 0.08      (ff)
    electrical.rpt: no slew, capacitance or fanout violation

Change A takes 18 logic gates, 22 inverters in chains and three flops, and change B 9 logic gates, 11
inverters and three flops (doc/respin.rst). No antenna diode was needed. The spares taken, from
``eco.rpt``, by kind:

=======  ========  =====================================================
kind     count     purposes
=======  ========  =====================================================
flop     6         held marks (2), write-stage mark, flag, synchronizer (2)
inv_2    34        repeaters and polarity
nand2_2  14        mark selection, load enable, flag, STATUS decode, repeaters
nor2_2   6         load enables, index decode, STATUS decode
mux2_1   6         held marks, slot mark, write-stage mark, write valid, bit 2
=======  ========  =====================================================

The worst new path is the e0 mark: +0.336 ns at ss into ``spare_35_flop``, from the SRAM read after the
falling edge, on the typical SRAM view with the 10% derate (``make sram-paths`` on A1). A0's worst SRAM
path keeps +0.725 ns. Both are estimates.

A partial sign-off of this layout (lock, design, structure, placement, crossings, frozen, electrical,
slack, routing, constrained, clocks, exceptions, sdc) passed every one of those checks. The frozen check
found every placement, the base layers, pins, pin order, outline, ports and clock tree unchanged.

Equivalence
-----------

Sign-off's equivalence check against the synthesis of the whole patched RTL left 254 registers
undecided, all in the lane multipliers (``g_lane[*].u_lane.product_ic``)::

    ERROR equiv        5 of 6 items passed, 827 s
        error registers: 254 of 5288 registers' next states are undecided: g_lane[0].u_lane.product_ic[10], ...

The lane RTL is unchanged, but synthesis of the patched design builds the multipliers anew, and the
layout keeps A0's. The check now compares the A1 netlist with A0's synthesis in which the cones of the
eight registers that the changes add or alter come from the synthesized patched RTL
(``scripts/merge_cones.py``, 248 cells), and ``make a1-equivalence`` proves the A1 netlist against the
whole synthesized patched RTL with the equivalence checker.

What was not run here: the complete sign-off of A1, which ``make signoff`` runs.

Change B alone
--------------

``make eco a1-synth a1-cones ECO_CHANGES=b`` builds the variant with change B alone into ``build/a1_b``.
Sign-off's equivalence check (``-D a1=build/a1_b --only equiv``) passed it in 25 s against A0's synthesis
with the cones of change B's four registers, and the equivalence checker proved it against the whole
synthesized RTL with patch B alone (EQUIVALENT, exit 0). After the release, with its own design
description, its bench (the A0 runs and ``test=overflow``) passed 15 of 15 items.
