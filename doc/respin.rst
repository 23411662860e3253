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
spare mix (two ``inv_2``, two ``nand2_2``, one ``nor2_2`` and one ``mux2_1``,
a ``conb_1`` tie and one ``sdfrtp_1`` per cluster). Every spare flop sits on an ungated branch of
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
  and its ``Q`` net keeps its scan load and gains the new loads. The script
  renames that net after the register of the patched RTL
  (``u_energy.overflow``, for example), so that reports and the sign-off
  configuration can name it.
* The core flops are spare flops whose ``CLK`` the ``clk`` port reaches through
  buffers alone, and the synchronizer flops are spare flops on ``ring_clk``.
* ``RESET_B`` of a new flop joins the leaf of the core or ring reset tree that
  serves the nearest register of that tree, so no reset wire grows long. The
  roots are found from the reset pins of ``u_energy.captured_valid`` and
  ``u_cdc.u_sync_core_enabled.stage1``.
* A constant comes from the ``spare_<n>_low`` or ``spare_<n>_high`` net of the
  cluster's tie cell. An input that the plan leaves open stays on its tie,
  which is low.
* Gate outputs that the tables name ``eco_*`` are new nets.

Spares are scarce where the logic gathers. A cluster stands about every
100 um, while the new logic of change A gathers beside the interpolator's read
registers. The script therefore takes the gates first, each beside the flop
or register that drives it, and the repeaters of long wires last from the
spares that remain. The weak outputs of a spare NOR gate, a spare mux and of
every ``sdfrtp_1`` (the tapped registers and the new flops) then drive only
short wires. A long wire gets a chain of spares, each stage within 150 um
(``REPEATER_SPACING``) of the last. The chain is the cheapest path over the
free spares, so it finds its way round macros and round clusters that the
gates have taken. Inverters serve first, then NAND gates with the second
input tied high, which drive 90% of the distance, muxes on ``A0``, which keep
the polarity and drive under half of it, and last NOR gates, whose slow rise
lets them drive only half of it. Where the spares taken leave a gap, an inverter may drive up to
1.35 times the spacing. After each change, every new input further than the
spacing from its driver is carried on such a chain, with the other far
inputs of the same net. An SRAM output drives only the spare beside its pin,
since its capacitance limit is about 27.6 fF. Repeaters and polarity
restorers are counted apart from the logic below.

Change A, erased windows
------------------------

The mark comes from the read port of the even sample RAMs. Their ``dout1[26]``
pins drive nets with no load in A0, and the ECO gives those nets their first
loads. The script takes each net from its RAM's pin and checks that it has
no load before it starts.

.. list-table:: Change A, nets tapped
   :header-rows: 1
   :widths: 34 30 36

   * - Net
     - Driver
     - Meaning
   * - mark of e0
     - ``u_sample_ram_e0.u_sram`` pin ``dout1[26]``
     - erased mark read from buffer 0
   * - mark of e1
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
     - ``eco_a12``

.. list-table:: Change A, new flops
   :header-rows: 1
   :widths: 10 30 20 18 22

   * - Flop
     - Register of the patched RTL
     - D
     - Clock
     - Reset
   * - F1
     - ``u_interp.held_erased[0]``
     - ``eco_a7``
     - ``clk`` leaf
     - core reset leaf
   * - F2
     - ``u_interp.held_erased[1]``
     - ``eco_a8``
     - ``clk`` leaf
     - core reset leaf
   * - F3
     - ``u_energy.write_erased``
     - ``eco_a11_d``
     - ``clk`` leaf
     - core reset leaf

.. list-table:: Change A, new gates
   :header-rows: 1
   :widths: 8 12 56 24

   * - Gate
     - Cell
     - Inputs
     - Output
   * - A1
     - ``inv_2``, ``inv_2``
     - ``u_interp.read_set``, then its complement
     - ``eco_a_set_n``, ``eco_a_set``
   * - A1
     - ``nand2_2``
     - A mark of e0 after its repeaters, B ``eco_a_set_n``
     - ``eco_a1_e0``
   * - A1
     - ``nand2_2``
     - A mark of e1 after its repeaters, B ``eco_a_set``
     - ``eco_a1_e1``
   * - A1
     - ``nand2_2``
     - A ``eco_a1_e0``, B ``eco_a1_e1``
     - ``eco_a1``, the mark of the read's buffer
   * - A2
     - ``nor2_2``
     - A ``u_interp.read_held_index[0]``, B ``u_interp.read_held_index[1]``
     - ``eco_a2``
   * - A3
     - ``nand2_2``
     - A ``u_interp.read_held_valid``, B ``eco_a2``
     - ``eco_a3``, low while held pair 0 is read
   * - A4
     - ``inv_2``
     - ``u_interp.read_held_bank``
     - ``eco_a4``
   * - A5
     - ``nor2_2``
     - A ``eco_a3``, B ``u_interp.read_held_bank``
     - ``eco_a5``, load F1
   * - A6
     - ``nor2_2``
     - A ``eco_a3``, B ``eco_a4``
     - ``eco_a6``, load F2
   * - A7
     - ``mux2_1``
     - A0 F1.Q, A1 ``eco_a1``, S ``eco_a5``
     - ``eco_a7`` (F1.D)
   * - A8
     - ``mux2_1``
     - A0 F2.Q, A1 ``eco_a1``, S ``eco_a6``
     - ``eco_a8`` (F2.D)
   * - A9
     - ``inv_2`` or ``nand2_2``
     - ``u_block_ctrl.slot_bank``
     - ``eco_a9_bank_n``
   * - A9
     - ``mux2_1``
     - A0 F2.Q, A1 F1.Q, S ``eco_a9_bank_n``
     - ``eco_a9``, the mark of the slot's block
   * - A10
     - ``inv_2``
     - ``u_energy.input_valid``
     - ``eco_a10``
   * - A11
     - ``nor2_2``
     - A ``eco_a10``, B ``u_energy.input_address[6]``
     - ``eco_a11``, a sum of delay index 0 to 7 at the input
   * - A11
     - ``mux2_1``
     - A0 F3.Q, A1 ``eco_a9`` after its repeaters, S ``eco_a11``
     - ``eco_a11_d`` (F3.D)
   * - A12
     - ``mux2_1``
     - A0 ``u_energy.sampled_valid``, A1 tie low, S F3.Q after its repeaters
     - ``eco_a12`` (new D of ``u_energy.captured_valid``)

That is 18 logic gates and three flops, against the requirements' estimate of
about 12 gates. The two SRAM marks arrive half a cycle after the falling clock
edge, so they are selected by NAND gates, which are faster than a mux at ss.
That costs four inverters for the select, its complement and the bank
polarities (two in A1, A4 and A9). On the layout of release 1.4 the long
wires take 24 repeaters in chains: the e0 mark to the held marks (four
stages), the e1 mark (four), the slot mark across the lane zone to the energy
input (12) and F3's mark to the write stage (four). Another 19 carry new inputs
that lie further than 150 um from their drivers: both held marks to the slot
mux, the load enable to the held marks, and the read buffer's select and its
complement to the select gates. Change A thus takes 61 spare gates and three
spare flops. The run record r36 gives the cells taken by kind.

Change B, overflow flag
-----------------------

The carry out of the energy add is the kept net ``sat_select`` of the RTL.
The script takes it by the name ``u_energy.sat_select`` where the routed
netlist keeps it. Where the layout's repair took out the inverter pair that
drove it, the net lost its name, and the script reaches it from
``u_energy.energy_value[31]$_DFF_P_``. Bit 31's generate is the one ``nand2``
on that register's output. It enters ``B1`` of the ``o21a`` that forms the
carry's complement, and the one inverter on that complement gives the carry
in its true polarity. Each step must find exactly one such cell, or the
script stops.

We read the flag of a STATUS read from the header register and from the
existing read-hit select of the node's output mux, an internal gate net,
because a decode of the read hit from registers alone would take five more
gates. The old D of ``u_ring_node.out_data[2]$_DFF_PP0_`` comes from an
``a22o`` of that mux, and the select is its ``B1``. The script checks that
the mux is an ``a22o`` and that the select comes from an ``or2``, or an
``or2b`` that takes the decode's complement on ``B_N``, with
``u_ring_node.header[7]`` on ``A``.

.. list-table:: Change B, nets tapped
   :header-rows: 1
   :widths: 30 34 36

   * - Net
     - Driver
     - Meaning
   * - carry
     - inverter of the ``o21a`` that takes bit 31's generate on ``B1``
     - ``sat_select``, the carry out of old + e
   * - ``u_energy.captured_valid``
     - ``u_energy.captured_valid$_DFF_PP0_``
     - a read-add-write is at the write stage (after change A's cut, when
       both are built)
   * - ``u_ring_node.header[0]`` to ``[3]``
     - ``u_ring_node.header[0]$_DFFE_PP0P_`` to ``[3]``
     - register address of the packet
   * - read-hit select
     - ``or2`` or ``or2b`` of ``u_ring_node.header[7]``, on ``B1`` of the old
       D's ``a22o``
     - low for a read of this node in the data byte's cycle:
       ``header[7] | !(ring_in_valid & data_byte & live & header[6:4] == 3)``
   * - old D of ``out_data[2]``
     - ``a22o`` of the node's output mux
     - bit 2 of the forwarded or returned byte

.. list-table:: Change B, register cut and rejoined
   :header-rows: 1
   :widths: 40 25 35

   * - Register
     - Old D net
     - New D net
   * - ``u_ring_node.out_data[2]$_DFF_PP0_``
     - old D, from the ``a22o``
     - ``eco_b8``

.. list-table:: Change B, new flops
   :header-rows: 1
   :widths: 10 32 18 18 22

   * - Flop
     - Register of the patched RTL
     - D
     - Clock
     - Reset
   * - F4
     - ``u_energy.overflow``
     - ``eco_b2``
     - ``clk`` leaf
     - core reset leaf
   * - F5
     - ``u_cdc.u_sync_overflow.stage1``
     - F4.Q through repeaters
     - ``ring_clk`` leaf
     - ring reset leaf
   * - F6
     - ``u_cdc.u_sync_overflow.stage2``
     - F5.Q
     - ``ring_clk`` leaf
     - ring reset leaf

.. list-table:: Change B, new gates
   :header-rows: 1
   :widths: 8 12 56 24

   * - Gate
     - Cell
     - Inputs
     - Output
   * - B1
     - ``nand2_2``
     - A the carry, B ``u_energy.captured_valid``
     - ``eco_b1``, low on a write that carries out
   * - B2
     - ``inv_2`` or ``nand2_2``
     - F4.Q
     - ``eco_b2_n``
   * - B2
     - ``nand2_2``
     - A ``eco_b2_n``, B ``eco_b1``
     - ``eco_b2`` (F4.D), the flag set or held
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
     - A ``u_ring_node.header[3]``, B the read-hit select
     - ``eco_b6``
   * - B7
     - ``nand2_2``
     - A ``eco_b5``, B ``eco_b6``
     - ``eco_b7``, low to force bit 2
   * - B8
     - ``mux2_1``
     - A0 tie high, A1 the old D of ``out_data[2]``, S ``eco_b7`` after its repeaters
     - ``eco_b8`` (new D of ``u_ring_node.out_data[2]``)

That is 9 logic gates, against the requirements' estimate of under 10, one
core flop and two synchronizer flops, and on the layout of release 1.4 14
repeaters in the chains of F4.Q (12) and B7 (two). B1 and B2 give F4.D = F4 | (valid & carry) with one
load on F4's weak output. B7 is low in the data byte's cycle of a STATUS read
of this node while the synchronized flag is 1, and B8 then forces bit 2 of
the returned byte to 1. In every other cycle ``out_data[2]`` takes its old D
net, which for a STATUS read is 0. F4.Q reaches F5 through a chain round the
energy banks, and B7 reaches B8 through a chain, since the header register
and the output register stand about 280 um apart.

The crossing is F4.Q to F5.D. It takes the same ``set_max_delay 11.36`` as the
other crossings, and F5 feeds nothing but F6 and its scan successor, which
case analysis holds off in function.

Both changes
------------

The plans touch different nets except ``u_energy.captured_valid``, which
change A drives anew and change B reads. With both, B1 therefore sees the
write-stage valid after the cut, and a dropped write cannot set the flag.
Either plan alone gives the same logic as its patch alone. ``make eco
ECO_CHANGES=b`` builds change B alone.

Before the script existed, the first form of this plan was applied by hand to
a copy of the routed A0 netlist and proved against the synthesized patched
RTL with the equivalence job (scan outputs off, ``scan_en`` held at 0). The
copies with change A alone, change B alone and both passed, and the unchanged
A0 netlist failed against the patched RTL.

The netlist that the script writes is proved twice. ``make a1-equivalence``
proves it against the whole synthesized patched RTL with the equivalence
checker. Sign-off's equivalence check compares it with A0's synthesized
netlist in which the fan-in cones of the registers that each change adds or
alters come from the synthesized patched RTL (``scripts/merge_cones.py``).
Against the whole synthesis, that check left 254 registers of the lane
multipliers undecided, because synthesis of the patched RTL builds those
multipliers anew although their RTL is unchanged. Sign-off's ``rtl`` check
compares the A1 netlist with the patched RTL itself.

Spares used
-----------

The ECO script writes the spares it takes, with their places and purposes,
to ``eco.rpt`` in its stage folder, after the choice and before routing. The
run record r36 keeps the counts for the layout of release 1.4, and r18 the
list for release 1.3's.

Routing
-------

Only the nets whose pins the script changes lose their wires. While the
router lays them, every other net counts as a special net, whose wires the
router holds where they are, except the nets with wire within 0.3 um of a pin
of a changed net (``ROUTE_RELEASE``), which may make way where the new wires
reach their pins. After that route, each net with a pin over the slew limit
at the slow corner loses its wires, and if any did, or a violation is left, or
a pin was shut in so that the held route stopped, a last route with every
wire free mends them. The script stops with an error if a net is still over
the slew limit then.

Holding the other wires keeps the respin's metal change small. On release
1.4's A0 the script changes 164 nets and the held route moves about 249
neighbouring wires, for 413 nets rerouted (run r36), against the goal of at
most 200. On the wider A0 of the mended RTL's first layout, the router moved
some 475 neighbouring wires with every wire free (659 nets rerouted, run r34)
and about 196 with the held route (378, run r35).
