=================
Integration notes
=================

Didcot-PTE is delivered as one flat hard block, ``pte``, for the strip between
the equalizer and the LDPC decoder. It takes the front end's samples and
returns a correction word at its west edge, and it hangs on the chip's
register ring at its east edge. Port timing, packets and registers are given
in the interface specification, and the design in the specification.

Outline and pins
================

The outline is fixed at RTL freeze, and all three revisions keep it: a core of
351 rows of 6,493 sites (2,986.8 x 954.7 um) with a routing margin of about
20 um on every side, which gives a die of 3,026.3 x 992.8 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - west
     - ``clk``, ``rst_n``, ``s_axis_*``, ``corr_*``
     - 74
   * - east
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 40
   * - north, south
     - none
     - 0

The pins sit near the middle of each short edge, where the channel between
the macro rows meets the edge. Every signal inside the block stays on met1 to
met4 and met5 carries the block's grid, so the chip routes nothing over the
block.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Supply
   * - ``clk``
     - 88 MHz (11.36 ns) in function and capture for A0 and A1, 100 MHz
       (10.0 ns) for B0, and 25 MHz in scan shift
   * - ``ring_clk``
     - 25 MHz, the ring's clock, asynchronous to ``clk``
   * - ``rst_n``
     - active low, any source, asserted asynchronously
   * - ``ring_rst_n``
     - active low, any source, asserted asynchronously

Both resets are released through a synchronizer inside the block, so they
need no timing at the chip level in functional mode. Each resets only its own
domain, and the interface specification gives what each reset alone does at
the ports.

The block's trees add the insertion delays below between each clock pin and
the registers. The figures are from the extracted final layout of A0 at
release 1.4 (``make check-clocks-routed`` in the clean ``make signoff`` of
run r36), rising edge, the mean of early and late arrival. Revision A1 keeps
the same trees.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Insertion (ns)
     - Skew (ns)
   * - ``clk``
     - ss_100C_1v60
     - 5,365
     - 4.92 to 5.13, mean 4.98
     - 0.218
   * - ``clk``
     - ff_n40C_1v95
     - 5,365
     - 1.76 to 1.86, mean 1.80
     - 0.102
   * - ``ring_clk``
     - ss_100C_1v60
     - 143
     - 2.74 to 2.79, mean 2.75
     - 0.054
   * - ``ring_clk``
     - ff_n40C_1v95
     - 143
     - 1.00 to 1.02, mean 1.01
     - 0.020

Most ``clk`` registers sit behind the clock gates of the lanes, the
interpolator, the energy unit and the peak search, and the tree is balanced to
the deepest of these branches. The run record r17 gives where the delay
builds up. The difference of about 3.2 ns between the corners follows the cell
delays of the tree.

B0's trees are its own. The figures below are from the extracted final
layout of B0 at release 1.4 (``make b0-check-clocks-routed`` in the same
run), on the same terms. The peak search's result
registers run on the free clock in B0, so no gated branch reaches across the
block. The builder's tree varies with placement, so each layout has its own
figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Insertion (ns)
     - Skew (ns)
   * - ``clk``
     - ss_100C_1v60
     - 5,802
     - 4.43 to 4.92, mean 4.59
     - 0.496
   * - ``clk``
     - ff_n40C_1v95
     - 5,802
     - 1.58 to 1.73, mean 1.63
     - 0.142
   * - ``ring_clk``
     - ss_100C_1v60
     - 145
     - 1.87 to 1.91, mean 1.88
     - 0.037
   * - ``ring_clk``
     - ff_n40C_1v95
     - 145
     - 0.67 to 0.68, mean 0.67
     - 0.013

Port budgets count from the mean clock arrival at the block's port registers,
so the input and output delays of the interface specification are relative to
a clock edge at those registers, not at the pin. The Liberty view of each
corner carries the insertion delay of that corner in its arcs, and it is the
reference for balancing. The chip's clock tree should balance each clock pin
with the insertion delay of the same corner, for example 4.98 ns at ss and
1.80 ns at ff for ``clk`` of A0 and A1, and 4.59 ns and 1.63 ns for B0 at
release 1.4.

Register ring
=============

``ring_in_data`` and ``ring_in_valid`` connect to the previous node's outputs
and ``ring_out_data`` and ``ring_out_valid`` to the next node's inputs. The
node address is 3 and the node adds one ``ring_clk`` cycle to the ring. While
the block's ring reset is asserted its ring outputs are 0 and the ring is
broken at this node, so the ring is best reset as a whole.

After either reset the estimator is disabled. To start it, software writes
SHIFT, STEP and SEED0 to SEED2 as needed, writes 1 to CTRL and then writes
COMMIT. The ID register reads 0xD7, and STATUS bit 0 shows that the core is
out of reset.

Scan
====

The block has nine scan chains, shifted at 25 MHz on the functional clock
pins.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
   * - 0 to 7 (core)
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
   * - 8 (ring)
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``

``test_mode`` is held at 1 in capture and shift and at 0 in function.
``scan_en`` is 1 during shift only, and it also opens every clock gate. With
``test_mode`` at 1 the reset pins drive the flops directly, so the tester
controls both resets. Capture runs at speed on ``clk``. A core chain is
estimated at about 590 flops.

Power
=====

The block's supply pins are its horizontal met5 straps, which run the full
length of the block. The chip grid must join them at both ends, on the west
and east edges. The static IR limit of 3% per rail (54 mV at 1.8 V) is the
block's own, measured from those strap ends, and the chip's drop up to them
is not part of it. Each rail carries up to about 50 mA, with 5 mW assumed per
SRAM macro. This current is an estimate. B0 keeps the same grid and feed
points, with 5.7 mW assumed per macro at 100 MHz. At release 1.4 its static
drop is 0.34% (6.0 mV) and its power in the workload run at tt is 82.00 mW, of
which 48.2 mW is in the SRAMs (45.6 mW assumed and 2.61 mW by their Liberty
views) and 8.85 mW in the clock network, against 107.3 mW for A0 at 88 MHz and
a static drop of 0.41% (7.4 mV) for A0 and A1 (run r36).

Hand-off views
==============

The Makefile builds these views from the routed database of each revision:
``make views`` for A0 into ``build/views/``, ``make a1-views`` for A1 into
``build/a1/views/`` and ``make b0-views`` for B0 into ``build/b0/views/``.
Each corner's Liberty and SPEF come from a session of their own, with that
corner's library alone.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the merged layout
   * - LEF
     - outline, pins and obstructions
   * - Liberty
     - one per corner: ``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``
   * - netlist
     - the final gate-level netlist with the macros as instances
   * - SPEF
     - extracted parasitics, one per corner
   * - SDC
     - one per mode: ``func``, ``capture``, ``shift``

The SRAM macros have typical views only, so every Liberty arc through a macro
is an estimate at the slow and fast corners. Inside the block the
constraints derate those views by 10%. The worst slack of the paths that
start or end at an SRAM pin, on the extracted A0 layout of release 1.4
(``make sram-paths``, run r36), is as follows. These figures are estimates.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, SRAM paths (ns)
     - Setup, other paths (ns)
     - Hold, SRAM paths (ns)
     - Hold, other paths (ns)
   * - func, capture
     - ss
     - +1.157
     - +0.036
     - +0.521
     - +0.430
   * - func, capture
     - ff
     - +3.668
     - +4.014
     - +0.180
     - +0.109
   * - shift
     - ss
     - +14.618
     - +2.016
     - +0.521
     - +0.430
   * - shift
     - ff
     - +17.129
     - +8.110
     - +0.180
     - +0.109

The other paths are timed by the flow's own timer on the same layout. The
sign-off command, which reads the same layout, gave +0.183 ns setup and
+0.106 ns hold for all paths together.

Revisions
=========

Three revisions ship, with the same outline and power grid. A0 and A1 have
the same pins and LEF abstract. B0's pins lie on the same edges and in the
same windows, in an order of their own (see Revision B0).

* A0 (``pte``) is the base revision.
* A1 (``pte_a1``) is a metal-only respin of A0, made by a script on A0's
  final routed database. Every cell keeps its master, place and orientation,
  fill included, so every layer through li1 is the same, and only mcon, met1
  to met5 and the vias change. A layer XOR of the two GDS files through li1
  finds no difference. The masks to remake are therefore mcon, met1, via,
  met2, via2, met3, via3, met4, via4 and met5 (met5 itself keeps the same
  grid).

A1 carries two changes, and both are on by default.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Behaviour
     - A0
     - A1
   * - Window marked erased (TUSER bit 2 of its first sample)
     - ignored
     - its block makes no energy write (change A)
   * - ``STATUS[2]``
     - reads 0
     - sticky overflow flag, set when an energy accumulate carries out of 32
       bits and cleared only by a core reset (change B)

The interface specification gives both in full, with what each reset does
to the flag and what a STATUS read returns around each reset. Software that
does not use them sees A1 as A0: a stream without erased marks gives the same
correction words, and bit 2 of STATUS may be ignored.

The respin took 84 spare gates and 6 spare flops, and no antenna diode. The
spares left for a later change are below. The respin notes give the
gate-level change and the run record r36 the cells taken by kind.

.. list-table::
   :header-rows: 1

   * - Spare
     - In A0
     - Left after A1
   * - ``sdfrtp`` flops
     - 225
     - 219
   * - ``inv_2``
     - 450
     - 393
   * - ``nand2_2``
     - 450
     - 437
   * - ``nor2_2``
     - 225
     - 219
   * - ``mux2_1``
     - 225
     - 217
   * - ``diode_2``
     - 225
     - 225

Near the interpolator's read registers and the ring node most inverters and
NAND gates are taken, so a later change there will find its spares further
away.

A1 keeps A0's clock trees, so the insertion delays above hold for both
revisions. Its supply feed points, pins and IR drop limit are A0's. The
SRAM-view caveat holds for A1 too. Its worst SRAM paths keep +1.168 ns of
setup at ss and +0.180 ns of hold at ff on the derated typical views (run
r36), estimates.

Revision B0
-----------

B0 (``pte_b0``) is the 100 MHz speed grade, a new base stepping with every
mask new. It carries A1's function with both changes on, and the same ports,
registers, outline, supply pins and pin edges, with each edge's pins in the
same window between the macro rows, so it takes A1's slot. The order and
place of the pins within each window are B0's own, because the flow places
the pins of each layout by its placement, so the chip's wires to B0 differ
from those to A1 (release 1.4 has 72 of 74 west pins and 39 of 42 east pins
in other places). It differs from A1 in these points.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - A1
     - B0
   * - ``clk`` in function and capture
     - 88 MHz (11.36 ns)
     - 100 MHz (10.0 ns)
   * - latency, last pilot sample to ``corr_valid``
     - 2,375 cycles
     - 2,377 cycles (a block still takes 2,304)
   * - ``clk`` insertion, mean at ss and ff
     - 4.98 and 1.80 ns
     - 4.59 and 1.63 ns
   * - setup and hold slack at sign-off
     - +0.167 and +0.105 ns
     - +0.419 and +0.108 ns (clean ``make signoff`` of release 1.4)
   * - power, workload run at tt
     - 107.3 mW
     - 82.00 mW (clean ``make signoff`` of release 1.4)
   * - standard-cell utilization (own definition)
     - 47.3%
     - 47.7%
   * - spare cells
     - 1,485 left after the respin
     - 1,235, none taken (run r36)

The ring register map, the ID register and the reset behaviour are A1's.
Software sees B0 as A1 at a higher clock; only the correction word's latency
in ``clk`` cycles grows by two. Scan keeps nine chains on the same ports, but
their order of flops differs from A1's, so test patterns must be made for B0
anew. Each core chain's ``scan_out`` is gated by ``scan_en`` and reads 0
outside shift, where A0's and A1's show the last flop of the chain.

Status
======

These notes describe release 1.4, in which all three revisions are routed
from the RTL that mends release 1.3's two function faults (the PL scrambling
value's Q bit and the ring node's framing across a ring reset), in the outline
fixed at RTL freeze. ``make views``, ``make a1-views`` and ``make b0-views``
write every view listed above for each. A0 and B0 pass the complete
sign-off. A1 is not signed off: it passes every check but its own goal of at
most 200 rerouted nets, which it misses at 413, so its metal change is larger
than planned, though every cell and every layer through li1 stays A0's.
Timing through the SRAMs rests on their typical-only views, so those figures
are estimates.
