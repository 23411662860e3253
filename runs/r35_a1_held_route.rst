r35: A1 with stronger spare repeaters and a route that holds the untouched wires
===============================================================================

Run r34 left A1 with 659 nets rerouted against its goal of at most 200: the respin script changes 182
nets, and the router moves some 475 neighbouring wires to fit them. Two ways were still untried:
stronger spare repeaters in A0, which shorten the chains and so the script's own share, and a route
that does not move the neighbours. This run tried both,
first on the tree of ``2d168ce`` with changes that were not committed. Neither closes the goal with a
layout that meets the slew limit. The held route with the wires round the changed pins free is kept
(``ROUTE_RELEASE``): it meets every limit and brings A1 from 659 to 378 nets rerouted, still over the
goal. The stronger repeaters are not kept, so A0 stays the layout signed off at ``a476dd1``.

The counts below compare A0's and A1's DEFs net by net, as sign-off does: a net counts when its
routing differs or it is new. On the respin of ``a476dd1`` this count gives 653 where sign-off gave
659, so it reads about 6 under sign-off's figure.

The route with the untouched wires held
---------------------------------------

The router treats the wires of special nets as fixed. For the route of the respin, every net that
the script did not touch was marked special, and unmarked after the route. On A0 of ``a476dd1``:

==========================================================================  =============  ==========================
untouched nets held during the respin's route                               nets counted   over the 0.5 ns slew limit
==========================================================================  =============  ==========================
none (the respin as it stands)                                              653            none
none; the respin's nets routed first and giving way last                    652            none
all but those with wire over any cell on a changed net, 2 um round it       524            one net, 0.59 ns
all but those with wire over any cell on a changed net                      440            none
all but those with wire within 0.3 um of a pin of a changed net              384            none
all but those with wire over a pin of a changed net                          353            ``header[3]``, 0.50 ns
all but those with wire over an output pin of a taken spare                 284            ``header[3]``, 0.51 ns
all, then released where a pin had no way in or a violation was left        222            a repeater net, 0.76 ns
as above, and a 5 um corridor released round nets over 1.3 times their
pins' distance                                                              449            ``header[3]``, 0.51 ns
==========================================================================  =============  ==========================

With everything held, three spare outputs round ``spare_94`` had no way in at all; releasing the nets
within 1 um of those pins and of the violations of the next attempt closed the route in three attempts
with 40 neighbours moved. But the held wires made the respin's own nets go round them: the second
repeater of the mark of ``e0`` ran 426 um where the plain route ran it 183 um, and its load saw 0.76 ns
of slew. Releasing a corridor for such nets let the router move 230 more neighbours.

Stronger spare repeaters
------------------------

Each A0 cluster got a ``buf_8``, which drives about 400 um within 0.4 ns of slew at ss, and the chain
search counted what a chain changes: one new net a stage, and each tie net of a cluster that no change
had touched yet. A0 then held 1,989 spares in 221 clusters (3.93% of the cells) and met its flow timing
(worst setup slack 0.00 ns at the finish stage by the flow's own extraction). The script took 73 spares
and changed 130 nets, against 95 and 182: the slot mark runs in 6 stages instead of 14 and the flag in
4 instead of 12, and 28 clusters lose a tie pin instead of 49.

With the held route and release on demand, A1 on that A0 counted 205 nets, 75 of them moved
neighbours, with 17 pins over the slew limit on four nets:

=========================================  ============  ===========================================
net                                        slew (ns)     cause
=========================================  ============  ===========================================
last stage of the ``eco_a3`` chain         0.54          two loads 70 um apart, wire round held nets
a neighbour that the router moved          0.52          142 um longer than in A0
``u_interp.held_erased[1]``                0.52          the spare flop's output also drives the
                                                         scan chain 75 um away
``u_ring_node.header[3]``                  0.51          a new load on a register output that A0
                                                         already loads close to the limit
=========================================  ============  ===========================================

A slew check at the slow corner was then added to each attempt: a net with a pin over the target lost
its wires, and the untouched nets round its pins were released for the next attempt. With a target 10%
under the limit three nets never met it. At the limit itself, and with the spare flop chosen by the
length of its scan wire too, the route closed after six attempts with 759 nets released and 447
counted. Giving A0's wires back to each moved net where the router's check of its area stayed clean
returned 44 of 243, for 428. Placing the gate of ``header[3]`` at its driver, letting a chain's last
stage allow for the spread of its loads, and holding again any released net that the router had made
slow did not close: after eight attempts ``header[3]`` stayed at 0.501 to 0.522 ns and a repeater stage
into the crowded cluster at 0.51 to 0.82 ns, with 700 to 860 nets released, also with the buf_8 hops
held to 300 um. Keeping the wires of nets that only gained a pin, and adding the branch, left more
violations at the first release (140 against 52) and the same slow nets.

Result
------

The kept route holds every untouched net but those with wire within 0.3 um of a pin of a changed net
(1,587 of 46,649), and routes freely, as before, any net that the held route leaves with a violation or
over the slew limit. On A0 of ``a476dd1`` it needs no free route: the held route ends with no violation
and no pin over the limit. Sign-off of A1 in the build, with the layout that the clean run rebuilds::

    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        7 of 8 items passed
            fail nets_rerouted: 378 (at most 200)
    SIGNOFF OPEN pte_a1 (not signed off): 30 passed; open: goals

Setup slack is +0.158 ns and hold +0.114 ns (+0.159 and +0.115 with the free route), and the wire grows
by 290 um. The closest count, 205 by the DEF comparison (about 211 by sign-off), had four nets over the
slew limit, so it is no layout to sign off, and it is over 200 as well. Nine ways have now missed the
goal. It stands as it was set, and the miss stays listed in ``signoff/pending`` with the new figure.

What would be needed, and was not done: a gate for ``header[3]``'s test taken from a decode that A0
already builds, so that the register output gets no new load, and spare clusters kept out of the
channel crossing where ``spare_94`` stands, so that the held marks' gates find free tracks. Both change
A0 as well as the respin.

Sign-off
--------

The clean ``make signoff`` of ``4e5e29a`` (a clone beside the lock, empty build folder and HOME) ended
with exit status 0 after 5,242 s. A0's and B0's DEFs equal those of ``a476dd1`` byte for byte, and A1's
that of the build above. Every own check of the three levels passed with its failing case
(``runs/signoff_clean_4e5e29a.txt``)::

    SIGNOFF PASS pte: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OPEN  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 378 (at most 200) [open: ...]
    SIGNOFF OPEN pte_a1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pte_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Further mutant draws
--------------------

Seeds 2, 3 and 4 ran on the mended RTL at all three levels, one at a time with four jobs each, beside the
clean run. The figures and survivors are in ``runs/mutants_a0.rst``, ``runs/mutants_a1.rst`` and
``runs/mutants_b0.rst``. A0 and A1 give the figures of their earlier draws, with A1's seed 3 under the
bar as before. B0's seed 2 catches one control mutant fewer than at release 1.3: ``port_write_valid``
stuck at 1, which by reading is a gap of the bench.
