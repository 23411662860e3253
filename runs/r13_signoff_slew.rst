r13: second complete sign-off, four slews over the limit
========================================================

The layout with the antenna, npc.2 and utilization fixes passed every layout check, DRC and LVS, and
failed only electrical::

    fail slew/func/ss_100C_1v60: 4 pins over; worst load_slew11674/A 0.5763 ns (at most 0.5),
         load_slew11673/X 0.5761 ns (at most 0.5)

The mutant run was open on the testbench's own pending list.

Cause
-----

The net is a 170 um wire from a ``buf_2`` that buffers the tie of the core reset synchronizer's first
stage. The clock tree stage had moved the synchronizer beside ``rst_n`` at the west edge and left its
tie cell at the east end, and repair then buffered the 2.6 mm tie net. The flow's reports showed no
slew on it because the net is constant, while sign-off judges its slew.

Fix
---

- The tie cell moves with the synchronizer, so the net is a few microns long.
- Electrical repair keeps 20% of each slew limit in hand.

=====================  ==========  ==========
                       r13         r14
=====================  ==========  ==========
slew violations, ss    4           0
utilization (own)      48.9%       49.0%
setup WNS, flow        +0.014 ns   +0.091 ns
hold WNS, flow         +0.111 ns   +0.069 ns
=====================  ==========  ==========
