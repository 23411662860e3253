r17: clock insertion delay of the A0 tree
=========================================

The ``clk`` insertion delay at ss rose from 3.62 to 3.80 ns at r14 to 4.30 to 4.42 ns at r16, while
the core grew 65 um wider. At ff it is 1.57 to 1.62 ns. We read both trees on their final databases
with extracted parasitics, looked for the cause and tried two designed tops. Both were worse than the
tree builder's own top, so the A0 tree stays as it is. The figures below are from the final layouts of
r14 (commit 2620d2e) and r16 (commit 6b58735, rebuilt bit for bit by make from 926469b), and from two
clock tree runs on the r16 placement.

Where the delay goes
--------------------

The clock enters at the middle of the west edge. Of about 5,350 ``clk`` registers, only 1,414 hang
on the ungated tree. The rest sit behind 11 clock gates: one per lane, the interpolator, the energy
unit and the peak search. The tree therefore balances every ungated register against the deepest
gated branch, and pads the others with chains of single-load buffers (four on the path to the
energy banks, 0.95 ns at ss).

On the slowest branch at ss the delay builds up as follows (r16, rising edge, interpolator
register ``u_interp.capture_delay[0]``).

=========================================================  ==========  ===========
Stage                                                      Output (ns) Share
=========================================================  ==========  ===========
pin and port buffer (x = 24 um)                            0.40
tree root (x = 122 um), one load                           0.83
branch at x = 921 um, buffers at x = 1745 and 1783 um      1.38
second branch at x = 1745 um, back west to x = 1017 um     1.91        top: 1.91 ns
three buffer levels to the interpolator's gate             2.79
clock gate ``sdlclkp_4``                                   3.11
four levels behind the gate (848 registers, 1,055 um wide) 4.55        below: 2.64 ns
=========================================================  ==========  ===========

``make clock-paths`` (``flow/clock_tree_paths.tcl``) lists for each gate the buffers from the port
(x in um and fanout) and the tree behind it. At r16 the lanes' gates at x = 1,513 to 1,896 um are
reached through x = 921, 1,745, 1,014, 1,197 and 1,538 um (lanes 0 to 3), or 921, 1,782, 2,423 and
1,800 um (lanes 4 to 7). The clock runs east past the lanes, back west and east again, about 2.9 mm
of path for a gate that lies 1.5 mm from the pin.

Why r16 is later than r14
-------------------------

==============================  ==========================  ==========================
                                r14                         r16
==============================  ==========================  ==========================
tree root                       x = 324 um                  x = 122 um
first branch                    x = 1,160 um (two buffers)  x = 921 um
second level                    x = 1,090 and 1,950 um      x = 1,745 and 1,783 um
third level                     (leaf clusters)             x = 1,015, 2,424, 2,580 um
top of tree, output (ss)        1.53 to 1.80 ns             1.82 to 1.84 ns
levels, builder's count         11 (path depth 8 to 11)     12 (path depth 10 to 12)
builder's latency estimate      3.43 to 3.48 ns             4.00 to 4.05 ns
clk insertion, extracted, ss    3.62 to 3.80 ns             4.30 to 4.42 ns
clk insertion, extracted, ff    1.32 to 1.39 ns             1.57 to 1.62 ns
clk skew, ss / ff               0.171 / 0.071 ns            0.121 / 0.052 ns
==============================  ==========================  ==========================

The builder joins cells that lie far apart in twos to fours (its message CTS-0995). On the wider core
it put both second-level buffers near x = 1,760 um, the middle of its leaf clusters, and the west half
of the tree turns back from there. That adds one level and about 0.55 ns at ss to the slowest branch.
Nothing else in the tree changed: the gates, their registers and the leaf buffer types (mostly
``clkbuf_16``) are the same.

Designed tops that were tried
-----------------------------

Both runs start from the r16 placement with the flow's tree settings (``-max_slew 0.15``,
``-max_skew 0.15``) and end after the tree, timed on placement estimates at ss.

1. Own trunk: a tap buffer at the centre of the west sinks (x = 869 um) and one at the centre of the
   east sinks (x = 2,161 um), fed from the port, and a tree on each tap and behind each gate
   (``-clk_nets``). Each tree was short (3 to 5 levels, 1.2 to 1.9 ns), but the builder does not
   balance a gate's tree against the tap it hangs on when the nets are given to it. Register
   arrivals spread from 3.18 to 5.53 ns.
2. The trees behind the gates first, then the two tap trees, so that each tap tree balances the
   time behind its gates. The west tap's tree ended at 2.47 to 2.51 ns and the east tap's at 3.09 to
   3.22 ns (lanes, energy unit and peak search), and the two taps are not balanced against each
   other. Register arrivals spread from 3.92 to 4.90 ns.

The east half sets the delay in both. Its gated branches need about 3.2 ns below a tap at x = 2,161
um, so even with the west tap padded to match, the best designed top would end near 4.0 ns at ss,
about 0.35 ns earlier than the builder's tree. That gain would need a hand-built delay chain on the
west tap and a second balancing pass that the builder does not offer, and it would move every
register's clock by a different amount and reopen hold at ff. We keep the builder's tree.

Effect at the chip level
------------------------

Port budgets count from the mean clock arrival at the port registers, and the Liberty views carry the
insertion delay of each corner, so the chip's tree balances the block's ``clk`` pin to 4.36 ns at ss
and 1.59 ns at ff. The 2.8 ns difference between the corners follows from the cell delays, which
are about 2.7 times slower at ss than at ff throughout the tree. A tree 0.35 ns shorter would lower
it by about 0.2 ns.

What was not run: the designed tops were not routed, repaired or signed off, and clock power was not
compared between them.
