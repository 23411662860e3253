r34: B0's clock tree on the mended RTL, and A1's rerouted nets
==============================================================

Run r33 laid the three revisions out again from the mended RTL. A0 was signed off. B0 failed its clock
power, three clock pins, one data pin and the port-register bound, and A1 failed its goal of at most 200
nets rerouted. This run mends B0 and looks for the cause of A1's count.

B0
--

The power breakdown of the clean run of ``5734929`` (``scripts/power_breakdown.py``) put 5.38 of the
clock network's 9.19 mW in 481 leaf buffers. 51 of them were ``clkbuf_16``, which drew 10.8 uW each in
internal power against 4.3 uW for a ``clkbuf_8`` leaf; release 1.3's tree had 390 leaves. The slow clock
pins were registers of the sample writer's write ports, which the mended placement spread over 400 um on
one leaf, and the slow data pin sat on a 770 um wire from a ``bufinv_16``.

We judged tree variants at the tree stage, on the workload activity of the sign-off run
(``make b0-power-estimate``), which read the old tree at 9.24 mW against 9.31 at sign-off:

=============================================  ============  =====================  ====================
tree                                           clock, mW     ``clk`` skew, ss (ns)  port registers (ns)
=============================================  ============  =====================  ====================
as in r33                                      9.24          (routed: 0.499)        (routed: 0.310)
no port buffer (root reach 150 um)             9.21          0.633                  0.168
no ``clkbuf_16`` below the root                8.72          0.142                  0.028
=============================================  ============  =====================  ====================

Without a port buffer the SRAM clock pins stood 0.81 ns from the mean, so that variant was dropped.
B0 now builds its tree from ``clkbuf_1`` to ``clkbuf_8``, with ``clkbuf_16`` at the root only
(``39688ce``). The tree has 557 smaller leaves. In the routed layout no register of the write ports
stands more than 120 um from its leaf buffer, and the data pin that failed is driven from 35 um away.
The routed layout at sign-off:

====================================  ===============  ===================  ==========
figure                                r33 (5734929)    r34 (39688ce)        limit
====================================  ===============  ===================  ==========
setup / hold slack                    +0.114 / +0.097  +0.418 / +0.108      >= 0
``clock_power_mw``                    9.31             8.85                 9.0
``power_mw``                          82.94            82.00                88
clock pin slew at tt                  179 ps           pass                 150 ps
slew at ss                            0.539 ns         pass                 0.5 ns
port registers from the mean, ss      0.310 ns         0.114 ns             0.300 ns
``clk`` insertion at ss               4.60 to 5.26     4.43 to 4.93         
====================================  ===============  ===================  ==========

A1
--

Sign-off counts every net whose wires differ from A0's. We compared the DEFs of A0 and A1 net by net.
Of the 657 nets that differ, 182 carry the script's changes: 63 tie nets of the 49 clusters that it
takes from, about 60 nets of repeater chains (the slot mark runs 14 stages and the flag 12 to the
synchronizer, over up to 1,700 um), and the new gates' own nets. The other 475 were moved by the
router. 285 of these lie round one cluster, ``spare_94``, from which the script takes seven cells for
the held marks and their select gates. That cluster stands where the channel between the macro columns
crosses the channel between the macro rows: within 15 um of it A0's wires take 92% of the met4 tracks
and 62% of the met2 tracks, where the median cluster has 18% and 32%. Cluster ``spare_95``, with six
cells taken and 7% of met4, lost no neighbour.

The router does not keep to its first pass. Each time it ends a start with violations left it begins
again on moved tracks, and the first iteration of each new start goes from about 15 violations to 90
to 200; most of the moved neighbours come from these restarts.

Three more ways were tried on the A0 of ``1d2712a``, none of which is kept:

=============================================================================  =============
respin                                                                         nets rerouted
=============================================================================  =============
as it stands (``1d2712a``)                                                     657
clusters with a layer over 60% used count up to 300 um further away            767
A0's wires given back to every moved net that stays clean by the router's
check, repeated until the check is clean                                       568
routing repaired from that layout, five iterations a start                     549
=============================================================================  =============

The crowded clusters lie along the whole channel between the macro rows, so shunning them lengthened
the chains (209 nets changed by the script, 115 spares) and moved the select gates away from the held
marks, which cost 1.5 ns of setup. Giving A0's wires back recovered 89 of the 475 neighbours; the others
had given their tracks to the new wires. Even with no neighbour moved, the script's own 182 nets leave 18
to spare under the goal, which was set for release 1.0's respin of 134 nets. With r33's four routing
variants, seven attempts have missed the goal. It stands, and the miss is listed in ``signoff/pending``
with its figure and cause.

Sign-off
--------

The clean ``make signoff`` of ``a476dd1`` (a clone beside the lock, empty build folder and HOME) ended with
exit status 0 after 4,603 s. A0 and B0 rebuilt to the DEFs of the builds above, byte for byte, and every own
check of the three levels passed with its failing case (``runs/signoff_clean_a476dd1.txt``)::

    SIGNOFF PASS pte: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OPEN  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 659 (at most 200) [open: ...]
    SIGNOFF OPEN pte_a1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pte_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not done
--------

* A1 is not signed off with the mended RTL.
* A respin with stronger spare repeaters, which would shorten the chains, needs a new A0 and was not
  tried.
