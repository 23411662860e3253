r14: complete sign-off passes
=============================

The layout of commit 2620d2e, with the tie cell moved along with the reset synchronizer and a slew
margin of 20% at electrical repair, passed the whole sign-off run::

    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed
    PASS  antenna      1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS pte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The same layout was built again from a clean clone of the repository, from synthesis to the views,
and its routed DEF came out identical.

==========================  ============  ============
                            r13           r14
==========================  ============  ============
setup slack, sign-off       +0.138 ns     +0.221 ns
hold slack, sign-off        +0.109 ns     +0.064 ns
slew violations             4             0
power                       106.7 mW      106.2 mW
wire length                 1,861 mm      1,859 mm
utilization (own)           48.9%         49.0%
==========================  ============  ============

The floorplan check, which at first divided the spares by every instance, fill and taps included,
now passes on the routed block (utilization 49.0%, spares 2.50% of the standard cells). The chains were
traced end to end by that check (9 chains, 5,497 flops), but not shifted in simulation here.
