r36: A0 at the outline fixed at RTL freeze, and release 1.4
=============================================================

The layouts of the mended RTL left two targets missed. A0 and A1 were three sites (1.38 um) wider than
the outline fixed at RTL freeze, 351 rows of 6,493 sites, because the floorplan sized A0's core from
the cell area and the mends add a few cells. A1 missed its goal of at most 200 rerouted nets. This
run holds every revision at the frozen outline, lays A0 out once more with A1's respin on it, and
makes release 1.4 from these layouts, with A1's miss listed.

Outline
-------

``CORE_ROWS`` and ``CORE_SITES`` (351 and 6,493) now hold for every revision, not only for B0, so all
three have a 2,986.8 x 954.7 um core and a 3,026.3 x 992.8 um die (3.0046e6 um2, at most 3.02e6).
The floorplan check projects 46.0% utilization at the end of the flow (43.0% after global placement,
with growth 1.07), within its 46% +- 3 bound.

The routed repair
-----------------

The first layout at the frozen outline (the tree of ``5686b67`` with the new outline) stopped in the
stage on the routed database with two pins over the 0.5 ns slew limit, as the trial of run r33 had:
0.91 ns at the input of a midpoint buffer and 0.61 ns at the output of a branch buffer. A copy of the
stage that printed each net it halved and wrote its database showed the cause:

* ``_53790_``, an ``and2_4`` that cannot grow, stands at (845.9, 504.5) um in the channel between the two
  rows of sample RAMs and drives two loads at (742.2, 730.7) and (742.6, 719.8), 11 um apart, inside the
  60 um channel between ``u_sample_ram_e0`` and ``u_sample_ram_e1``.
* The branch step kept the worst load on the driver and moved the other behind a ``buf_16`` beside
  it. That gave a second wire, beside the first, through the channel's south mouth to the same place.
  Both nets stayed within 10% of the limit, so both got a midpoint buffer.
* The midpoint of the branch net, (797.0, 614.8), lies over ``u_sample_ram_e1``. Legalization put the
  buffer in the channel at (746.1, 614.7). The incremental global route found the mouth full, so the
  branch buffer's net ran 2,360 um round the RAM by its north side, with its bounding box reaching
  x = 1,495 um and y = 980.9 um.

The branch step exists for a driver whose loads lie in different directions, such as a scan link that
the stitching placed far away. Where every other load lies within 50 um of the worst one, there is no
branch. The step now moves the whole load behind the buffer there too, as it already did for a
register driver, so the gate drives only the buffer beside it and one wire goes to the loads.

With that, A0's stage closed with 22 branches and two midpoint buffers, against nine in the failed
attempt. The flow read setup +0.04 ns and hold +0.11 ns at its end.

The rule applies to every revision. On B0 it takes one net, the ``and2_4`` ``_30037_``, which no longer
needs the midpoint buffer that it had. B0's DEF changes there alone: the cell area falls by 21 um2,
and setup, hold and power at sign-off move by under 1 ps and 0.01 mW.

A1 on the new A0
----------------

The respin script took 90 spares on the new A0: six flops, 57 inverters, 13 NAND gates, six NOR gates
and eight muxes, 57 of them repeaters. It changed 164 nets, against 182 on the A0 of ``a476dd1``. The
held route kept 44,113 untouched nets and freed 1,407 with wire within 0.3 um of a changed pin, and
left no violation and no net over the slew limit, so no free route followed. A comparison of the two
DEFs, net by net, counts 407 nets; sign-off counts 413, about 249 of them neighbours that the router
moved. That is 35 more than on the wider A0 (378). No new way of routing the respin was tried: nine
ways missed the goal in runs r33 to r35, and the goal stays as set, listed in ``signoff/pending``.

Sign-off in the build
---------------------

Each level ran whole with ``--record`` on the build of these layouts (commit ``927fed8``, the pending
row and the comments of ``33ae1f2`` aside):

==========  ======================  ======================  ======================
figure      ``pte``                 ``pte_a1``              ``pte_b0``
==========  ======================  ======================  ======================
verdict     SIGNOFF PASS            SIGNOFF OPEN (goals)    SIGNOFF PASS
setup       +0.183 ns               +0.167 ns               +0.419 ns
hold        +0.106 ns               +0.105 ns               +0.108 ns
power       107.29 mW               107.31 mW               82.00 mW (clock 8.85)
IR drop     0.41% (7.38 mV)         0.41% (7.38 mV)         0.34% (6.04 mV)
clock skew  0.251 ns                0.284 ns                0.506 ns
port skew   0.169 ns at ss          0.197 ns at ss          0.114 ns at ss
wire        2.005e6 um              2.013e6 um              1.945e6 um
die         3,026.3 x 992.8 um      3,026.3 x 992.8 um      3,026.3 x 992.8 um
==========  ======================  ======================  ======================

A0 before, on the wider outline (``a476dd1``): setup +0.160 ns, hold +0.115 ns, 106.86 mW.

Reports of the released layouts
-------------------------------

The own checks of the clean ``make signoff`` below read these figures on the routed blocks:

==========================================  =====================  =====================  =====================
report                                      A0                     A1                     B0
==========================================  =====================  =====================  =====================
utilization, routed floorplan check         47.3%                  47.3%                  47.7%
spares (share of instances)                 1,575 (3.56%)          1,485 left             1,235 (2.83%)
farthest cell from a spare gate, flop       60.4 um, 74.3 um       taken ones counted     60.1 um, 71.1 um
``clk`` insertion at ss, mean (skew)        4.98 ns (0.218)        4.99 ns (0.255)        4.59 ns (0.496)
``clk`` insertion at ff, mean (skew)        1.80 ns (0.102)        1.80 ns (0.114)        1.63 ns (0.142)
``ring_clk`` insertion at ss, mean          2.75 ns                2.76 ns                1.88 ns
scan chains shifted, flops                  9, 5,508               9, 5,508               9, 5,947
==========================================  =====================  =====================  =====================

The utilization is the cells' own area over the core less the macros, on the routed block. At the
frozen outline it is 1.3 points over the 46% that the floorplan aimed at, within the check's 3.

Paths at SRAM pins, worst slack in ns, by ``make sram-paths`` on A0 and A1 of the build above (the same
DEFs, byte for byte, as the clean run's) and by ``make b0-sram-paths`` in the clean run. The SRAM views are
typical only and derated by 10%, so these are estimates.

========  ======  ===========  ==========  ===========  ==========
revision  mode    setup, ss    hold, ff    setup other  hold other
========  ======  ===========  ==========  ===========  ==========
A0        func    +1.157       +0.180      +0.036       +0.109
A0        shift   +14.618      +0.180      +2.016       +0.109
A1        func    +1.168       +0.180      +0.033       +0.110
A1        shift   +14.629      +0.180      +2.003       +0.110
B0        func    +1.214       +0.195      +0.221       +0.113
B0        shift   +15.314      +0.195      +3.458       +0.113
========  ======  ===========  ==========  ===========  ==========

``capture`` gives ``func``'s figures. The worst SRAM path in setup is the read of
``u_sample_ram_e1`` into the interpolator's even capture register in A0 and A1
(``dout1[11]``), and of ``u_sample_ram_o1`` into the odd one in B0.

The LEF views
-------------

A0's and A1's LEF views are the same file. B0's has the same outline, pins, edges and pin layers, and
its west pins span the same window, 442.19 to 550.99 um, but a comparison of the pin rectangles finds
72 of the 74 west pins and 39 of the 42 east pins in other places, in another order. The flow's pin
placer orders each edge's pins by the placement of their logic, so every layout gets its own order.
B0's target of the same pin edges and orders as A0 is therefore missed. No new layout was made for it
in this run.

Sign-off of release 1.4
-----------------------

The clean ``make signoff`` of ``33ae1f2`` ran in a clone beside the lock, with an empty build folder and an
empty HOME, and ended with exit status 0 after 5,692 s. All three DEFs equal those of the build above, byte
for byte, and every own check passed with its failing case (``runs/signoff_clean_33ae1f2.txt``)::

    SIGNOFF PASS pte: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OPEN  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 413 (at most 200) [open: ...]
    SIGNOFF OPEN pte_a1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pte_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs on its build, with three cores each and their own output folders, beside the clean run's own
sign-off runs (``runs/signoff_release_33ae1f2.txt``)::

    SIGNOFF PASS pte: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL pte_a1 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pte_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release run allows no open item, so A1's listed miss fails it there. CI passed on a clean clone of
``33ae1f2`` (28 of 28 steps in 712 s) beside the clean run.
