r25: designed tops for B0's clock tree
======================================

Run r17 found A0's tree late because its top turns back west and because one gate drives a wide
group. We tried designed tops for B0 on one placement of the RTL of commit 3910735
(``make b0-cts THREADS=4``), each built by its own tree stage from the same placed database and
judged after the tree on placement estimates with the slow extraction rules. Insertion and skew come
from the clock report of ``make b0-check-clocks``, slack and hold from the tree stage's log. The
figures are therefore earlier than the extracted ones of a routed layout.

Where the delay goes
--------------------

On the builder's tree the peak search's gate sets the insertion. Its clock arrives at 1.71 ns at ss,
and its 297 registers span x = 106 to 2,856 um, because the quotient, the fine estimate and the
correction word (49 registers) sit beside the output port at the west edge. Its tree behind the gate
takes 2.4 ns, and every other group is padded to match it with 5 to 7 single-load buffers. The
slowest path, to a lane 6 register, builds up at ss as follows (stage delay, then arrival, in ns).

==============================================  ==========  =========
Stage                                           Delay       Arrival
==============================================  ==========  =========
port buffer at x = 34 um                        0.37        0.37
root ``clkbuf_0`` at x = 19 um                  0.38        0.75
branches at x = 874 and 1,650 um                0.96        1.71
branch at x = 1,772 um                          0.46        2.17
three padding buffers                           0.72        2.89
leaf buffer                                     0.30        3.19
lane gate ``sdlclkp_4``                         0.34        3.53
three levels behind the gate                    1.01        4.53
==============================================  ==========  =========

Variants
--------

===========================================  =====================  ========  ========  ==========  =======
Variant                                      ss min / mean / max    ss skew   ff skew   worst (ns)  TNS
===========================================  =====================  ========  ========  ==========  =======
builder's tree (baseline)                    4.42 / 4.49 / 4.53     0.109     0.062     -1.15       -9.86
trunk with repeaters at x = 700 and 1,400,   5.00 / 5.18 / 5.28     0.278     0.111     -1.27       -10.86
gate trees first, builder below the tap
gate trees first, builder from the pin       5.08 / 5.21 / 5.33     0.246     0.122     -1.19       -10.68
three repeaters on the builder's top nets    5.24 / 5.31 / 5.35     0.111     0.062     -1.23       -10.23
no port buffer, root beside the pin          4.21 / 4.28 / 4.32     0.105     0.062     -0.94       -9.11
builder's gate cloning                       4.43 / 4.47 / 4.51     0.074     0.068     -1.15       -9.57
copy of the peak gate for its west group     3.57 / 3.61 / 3.69     0.123     0.090     -1.06       -11.13
the same, one register moved to the east     4.12 / 4.19 / 4.28     0.155     0.100     -1.11       -13.72
===========================================  =====================  ========  ========  ==========  =======

A trunk is later in every form. A clkbuf_16 stage costs 0.2 to 0.3 ns at ss even with little wire,
so repeaters on the builder's 780 to 870 um top nets add about 0.27 ns each. Built below its own
tap, the tree does not balance the gated groups, as r17 found on A0. Only two changes helped. The
builder's root sits 15 um from the pin, where the port buffer is a redundant stage (0.21 ns). A copy
of the peak gate placed beside the west registers lowered the insertion by 0.88 ns, but the gain
rested on which registers joined the copy: with one register at x = 1,400 um moved to the east group
it fell to 0.30 ns, since the builder then fed the west copy from x = 1,540 um.

Decision
--------

We keep the builder's tree and remove its cause in the design. The peak search's result registers
(quotient, sign, axis flag, fine estimate and correction word) move to the free-running clock in
``b0/40_peak_clock.patch``, since they load only in states that also hold the peak gate open. The
peak gate then serves only the east, without a copy whose gain depends on a grouping rule. The clock
port gets no buffer when the root stands within 50 um of the pin (``CLOCK_ROOT_REACH``, B0 only).
The routed result is in the run that follows.

Not run: the variants were not routed, extracted or signed off; no equivalence, scan or timing check
ran on the gate copies; a top balanced by hand with delay chains was not built; clock power was not
compared.
