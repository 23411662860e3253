==================
Revision A1 respin
==================

Revision A1 is made from the routed A0 block by a metal-only ECO. The two
changes and their behaviour are given in the specification, section "Respin".
Their RTL is kept as patches against ``rtl/`` in ``eco/``, and ``make
a1-sources`` builds the patched copy. These notes give the gate-level plan that
the ECO script realizes in the A0 netlist with spare cells and metal.

ECO logic plan
==============

We tap only nets of the routed A0 netlist, and we change
only the D input of two existing registers. The new logic is built from the
spare mix (``nand2_2``, ``nor2_2``, ``inv_2``, ``mux2_1``, ``conb_1`` ties and
one ``sdfrtp_1`` per cluster). Every spare flop sits on an ungated branch of
``clk`` or on ``ring_clk``, so the RTL clocks its new flops by the ungated
clock and writes each hold as an explicit mux, which a spare ``mux2_1``
realizes.

Hierarchical names are escaped identifiers in the netlist. The tables give
them without the leading backslash and the trailing space, so
``u_energy.captured_valid`` stands for ``\u_energy.captured_valid``. Register
instances carry the suffix that synthesis gave them, such as
``u_energy.captured_valid$_DFF_PP0_``.

Common rules
------------

* A new flop keeps its own ``CLK``, ``SCD`` and ``SCE``, so it stays on its
  clock leaf and in its scan chain. Its ``D`` and ``RESET_B`` are reconnected,
  and its ``Q`` net (``spare_<n>_flop_scan_q``) keeps its scan load and gains
  the new loads.
* The core flops must be spare flops whose ``CLK`` is a ``clknet_leaf_*_clk``
  net. The synchronizer flops must be on a ``clknet_leaf_*_ring_clk`` net.
* ``RESET_B`` of a core flop joins the core reset tree, whose root is
  ``_01007_`` (output of ``_30222_``, the test-mode mux of
  ``u_core_reset_sync``). Any leaf net of that tree will do, for example
  ``net10780`` (the reset of ``u_interp.read_held_valid$_DFF_PP0_``) or
  ``net10717`` (that of ``u_energy.captured_valid$_DFF_PP0_``).
* ``RESET_B`` of a synchronizer flop joins the ring reset tree, whose root is
  ``_00883_`` (output of ``_30110_``, the test-mode mux of
  ``u_ring_reset_sync``), for example ``net1826`` and ``net1819`` (the resets
  of the ``u_cdc.u_sync_core_enabled`` flops).
* A constant comes from the ``spare_<n>_low`` or ``spare_<n>_high`` net of the
  cluster's tie cell.
* Gate outputs that the tables name ``eco_*`` are new nets.

Change A, erased windows
------------------------

The mark comes from the read port of the even sample RAMs. Their ``dout1[26]``
pins drive nets with no load in A0, and the ECO gives those nets their first
loads.

.. list-table:: Change A, nets tapped
   :header-rows: 1
   :widths: 34 30 36

   * - Net
     - Driver
     - Meaning
   * - ``_00123_``
     - ``u_sample_ram_e0.u_sram`` pin ``dout1[26]``
     - erased mark read from buffer 0
   * - ``_00059_``
     - ``u_sample_ram_e1.u_sram`` pin ``dout1[26]``
     - erased mark read from buffer 1
   * - ``u_interp.read_set``
     - ``u_interp.read_set$_DFF_PP0_``
     - buffer of the read in flight
   * - ``u_interp.read_held_valid``
     - ``u_interp.read_held_valid$_DFF_PP0_``
     - a held-pair read is in flight
   * - ``u_interp.read_held_index[0]``, ``[1]``
     - ``u_interp.read_held_index[0]$_DFF_PP0_``, ``[1]``
     - index of that held pair
   * - ``u_interp.read_held_bank``
     - ``u_interp.read_held_bank$_DFF_PP0_``
     - held bank of that read
   * - ``u_block_ctrl.slot_bank``
     - ``u_block_ctrl.slot_bank$_DFFE_PP0P_``
     - held bank of the block in the slot stage
   * - ``u_energy.input_valid``
     - ``u_energy.input_valid$_DFF_PP0_``
     - a sum is at the energy input
   * - ``u_energy.input_address[6]``
     - ``u_energy.input_address[6]$_DFF_P_``
     - bit 3 of that sum's delay index
   * - ``u_energy.sampled_valid``
     - ``u_energy.sampled_valid$_DFF_PP0_``
     - old D net of the write-stage valid

The ``u_interp`` registers are on the interpolator's gated clock. Their
valid bits are still exact cycle by cycle, because the gate is open whenever
one of them is set.

.. list-table:: Change A, register cut and rejoined
   :header-rows: 1
   :widths: 40 25 35

   * - Register
     - Old D net
     - New D net
   * - ``u_energy.captured_valid$_DFF_PP0_``
     - ``u_energy.sampled_valid``
     - ``eco_a11``

.. list-table:: Change A, new flops
   :header-rows: 1
   :widths: 10 22 22 18 28

   * - Flop
     - RTL register
     - D
     - Clock
     - Reset
   * - F1
     - ``u_interp.held_erased[0]``
     - ``eco_a5``
     - ``clk`` leaf
     - core reset tree
   * - F2
     - ``u_interp.held_erased[1]``
     - ``eco_a7``
     - ``clk`` leaf
     - core reset tree
   * - F3
     - ``u_energy.write_erased``
     - ``eco_a10``
     - ``clk`` leaf
     - core reset tree

.. list-table:: Change A, new gates
   :header-rows: 1
   :widths: 8 12 60 20

   * - Gate
     - Cell
     - Inputs
     - Output
   * - A1
     - ``mux2_1``
     - A0 ``_00123_``, A1 ``_00059_``, S ``u_interp.read_set``
     - ``eco_a1``
   * - A2
     - ``nor2_2``
     - A ``u_interp.read_held_index[0]``, B ``u_interp.read_held_index[1]``
     - ``eco_a2``
   * - A3
     - ``nand2_2``
     - A ``u_interp.read_held_valid``, B ``eco_a2``
     - ``eco_a3``
   * - A4
     - ``mux2_1``
     - A0 ``eco_a1``, A1 F1.Q, S ``u_interp.read_held_bank``
     - ``eco_a4``
   * - A5
     - ``mux2_1``
     - A0 ``eco_a4``, A1 F1.Q, S ``eco_a3``
     - ``eco_a5`` (F1.D)
   * - A6
     - ``mux2_1``
     - A0 F2.Q, A1 ``eco_a1``, S ``u_interp.read_held_bank``
     - ``eco_a6``
   * - A7
     - ``mux2_1``
     - A0 ``eco_a6``, A1 F2.Q, S ``eco_a3``
     - ``eco_a7`` (F2.D)
   * - A8
     - ``mux2_1``
     - A0 F1.Q, A1 F2.Q, S ``u_block_ctrl.slot_bank``
     - ``eco_a8``
   * - A9
     - ``mux2_1``
     - A0 F3.Q, A1 ``eco_a8``, S ``u_energy.input_valid``
     - ``eco_a9``
   * - A10
     - ``mux2_1``
     - A0 ``eco_a9``, A1 F3.Q, S ``u_energy.input_address[6]``
     - ``eco_a10`` (F3.D)
   * - A11
     - ``mux2_1``
     - A0 ``u_energy.sampled_valid``, A1 tie low, S F3.Q
     - ``eco_a11`` (new D of ``u_energy.captured_valid``)

That is 11 gates (nine ``mux2_1``, one ``nor2_2``, one ``nand2_2``), one tie
and three flops. A3 is low while held pair 0 is read, and A4 to A7 then load
the mark into the flop of the read's bank. A8 selects the mark of the block in
the slot stage, and A9 and A10 take it into F3 while a sum of delay index 0 to
7 is at the energy input. A11 clears the write-stage valid of every sum of a
marked block. Each cluster holds one ``mux2_1``. Where the muxes near the
interpolator run short, A4 to A7 can become two loads,
``nor2_2(eco_a3, u_interp.read_held_bank)`` for F1 and
``nor2_2(eco_a3, inv_2(u_interp.read_held_bank))`` for F2, each on the S input
of one ``mux2_1`` with A0 the flop's Q and A1 ``eco_a1``. That takes two
muxes fewer and one gate more.

F1, F2 and A1 to A7 belong near the interpolator's read registers (about
x = 970 to 1,070 um in the sample RAM channel). The ``dout1[26]`` pins lie on
the channel side of the north sample RAMs, at about x = 488 um (``e0``) and
x = 1,231 um (``e1``). F3, A9 to A11 belong near the energy input and write
stage (about x = 2,020 to 2,520 um). The net ``eco_a8`` therefore crosses the
lane zone, about 1 mm, and may need a repeater from a pair of spare
inverters. The path from ``dout1[26]`` to F1 and F2 starts after the
SRAM's falling-edge read, like the sample capture beside it, so it has about
half a cycle and three mux levels.

Change B, overflow flag
-----------------------

The carry out of the energy add, named ``sat_select`` in the RTL, lost its
name in the routed netlist. Its true polarity is ``_27766_``, the output of
``_54520_`` (``inv_4``), whose input ``_02006_`` (``o21a_2`` ``_31212_``) is
its complement. We read the flag of a STATUS read from the header register
and from the existing read-hit select of the node's output mux, because a
decode of the read hit from registers alone would take five more gates.

.. list-table:: Change B, nets tapped
   :header-rows: 1
   :widths: 30 34 36

   * - Net
     - Driver
     - Meaning
   * - ``_27766_``
     - ``_54520_`` (``inv_4``)
     - ``sat_select``, the carry out of old + e
   * - ``u_energy.captured_valid``
     - ``u_energy.captured_valid$_DFF_PP0_``
     - a read-add-write is at the write stage (after change A's cut, when
       both are built)
   * - ``u_ring_node.header[0]`` to ``[3]``
     - ``u_ring_node.header[0]$_DFFE_PP0P_`` to ``[3]``
     - register address of the packet
   * - ``_00863_``
     - ``_30090_`` (``or2_4``)
     - low for a read of this node in the data byte's cycle:
       ``header[7] | !(ring_in_valid & data_byte & header[6:4] == 3)``
   * - ``_00896_``
     - ``_30123_`` (``a22o_2``)
     - old D net of ``out_data[2]``

.. list-table:: Change B, register cut and rejoined
   :header-rows: 1
   :widths: 40 25 35

   * - Register
     - Old D net
     - New D net
   * - ``u_ring_node.out_data[2]$_DFF_PP0_``
     - ``_00896_``
     - ``eco_b8``

.. list-table:: Change B, new flops
   :header-rows: 1
   :widths: 10 32 18 18 22

   * - Flop
     - RTL register
     - D
     - Clock
     - Reset
   * - F4
     - ``u_energy.overflow``
     - ``eco_b2``
     - ``clk`` leaf
     - core reset tree
   * - F5
     - ``u_cdc.u_sync_overflow.stage1``
     - F4.Q
     - ``ring_clk`` leaf
     - ring reset tree
   * - F6
     - ``u_cdc.u_sync_overflow.stage2``
     - F5.Q
     - ``ring_clk`` leaf
     - ring reset tree

.. list-table:: Change B, new gates
   :header-rows: 1
   :widths: 8 12 60 20

   * - Gate
     - Cell
     - Inputs
     - Output
   * - B1
     - ``mux2_1``
     - A0 F4.Q, A1 ``_27766_``, S ``u_energy.captured_valid``
     - ``eco_b1``
   * - B2
     - ``mux2_1``
     - A0 ``eco_b1``, A1 F4.Q, S F4.Q
     - ``eco_b2`` (F4.D)
   * - B3
     - ``nand2_2``
     - A ``u_ring_node.header[0]``, B ``u_ring_node.header[1]``
     - ``eco_b3``
   * - B4
     - ``nand2_2``
     - A ``u_ring_node.header[2]``, B F6.Q
     - ``eco_b4``
   * - B5
     - ``nor2_2``
     - A ``eco_b3``, B ``eco_b4``
     - ``eco_b5``
   * - B6
     - ``nor2_2``
     - A ``u_ring_node.header[3]``, B ``_00863_``
     - ``eco_b6``
   * - B7
     - ``nand2_2``
     - A ``eco_b5``, B ``eco_b6``
     - ``eco_b7``
   * - B8
     - ``mux2_1``
     - A0 tie high, A1 ``_00896_``, S ``eco_b7``
     - ``eco_b8`` (new D of ``u_ring_node.out_data[2]``)

That is 8 gates (three ``mux2_1``, three ``nand2_2``, two ``nor2_2``), one
tie, one core flop and two synchronizer flops. B1 and B2 set F4 on a write
whose add carries out and hold it once set. B7 is low in the data byte's
cycle of a STATUS read of this node while the synchronized flag is 1, and B8
then forces bit 2 of the returned byte to 1. In every other cycle
``out_data[2]`` takes its old D net, which for a STATUS read is 0.

F4, B1 and B2 belong near the write stage (about x = 2,510 um), and F5, F6
and B3 to B8 near the ring node (about x = 2,370 to 2,640 um). F4.Q to F5.D
is the crossing. It takes the same ``set_max_delay 11.36`` as the other
crossings, and F5 must feed nothing but F6.

Both changes
------------

The plans touch different nets except ``u_energy.captured_valid``, which
change A drives anew and change B reads. With both, B1 therefore sees the
write-stage valid after the cut, and a dropped write cannot set the flag.
Either plan alone gives the same logic as its patch alone.

We checked the plan before the ECO script by applying it by hand to a copy of
the routed A0 netlist, with spares taken nearest to the places above, and by
proving that copy against the synthesized patched RTL with the project's
equivalence job (scan outputs off, ``scan_en`` held at 0). The copies with
change A alone, change B alone and both passed, and the unchanged A0 netlist
failed against the patched RTL.

Spares used
-----------

The ECO script chooses the spare cells and prints them. This table takes its
output.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - Gate
     - Spare instance
     - Distance (um)
     - Note
   * - A1 to A11, F1 to F3
     - (from the ECO script)
     -
     -
   * - B1 to B8, F4 to F6
     - (from the ECO script)
     -
     -
