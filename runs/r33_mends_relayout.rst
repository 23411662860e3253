r33: the mended scrambler and ring node, laid out again
=====================================================

Two function bugs sat in ``rtl/`` and so in every revision. The scrambler's zQ carried an extra tap,
``y[16]``, so about half of the Q bits of the PL scrambling values differed from ETSI EN 302 307-1,
section 5.5.4 (19 of the 36 values of block 0 for Gold code 0), and the estimator returned words from
random peaks on a standard signal. The ring node's framing flop was reset with the node, so the data
byte of a packet whose header came in the last edges of a ring reset was taken as a header after it
and forwarded. The bench missed both: it built its stimulus and its expected word from the same model
as the RTL, and it accepted any of three outcomes for the first packet after a ring reset.

Commit ``30e3d35`` mends both in the RTL, the model and the specification. The framing flop has no
reset and follows every valid byte, and a flag set by the first header after reset drops the data
byte of a packet whose header came before. Commit ``1f20544`` adds the tests: the ``edges`` run
scrambles a frame of pilots for Gold codes 0 and 3,070 by stepping the standard's sequences bit by
bit, and the word must give the pilots' delay index and bin; the ``ring_reset`` run sends traffic from
each of the first five edges after a ring reset. On ``af9457c`` both runs fail at A0, A1 and B0, each
for its own bug::

    ERROR at 4435392.7 ns: Gold code 0: word fa4e08cb misses the pilots at delay index 10 and bin 21
    ERROR at 887.3 ns: read of ID from edge 2: byte b2 of a dropped packet forwarded after edge 3

The three revisions were laid out again from the mended RTL.

A0
--

A new run from synthesis. Its first layout met setup (+0.135 ns) and slew at sign-off, but the
floorplan check found a repair buffer in a channel between macros 99.5 um from a spare gate (limit
80 um): the spare stage had covered the cells placed at the time, and the channel held none. The spare
stage now covers every point of the free core too (``fe6e797``). The layout after that ended 3 ps over
the slew limit on one net at sign-off, and A0 now runs the last repair on its routed database as B0
does (``a79fa8a``). The clock report then found the read clock of ``u_sample_ram_o0`` 1.64 ns before
the mean at ss (limit 0.30 ns): the tree script had hung it on the nearest leaf, which fed the lane
clock gates and was clocked early. Every SRAM clock pin now takes a leaf of registers alone
(``5734929``)::

    before: clock_report: FAIL clk slow: u_sample_ram_o0.u_sram/clk1 clocked 1.639 ns before the mean, limit 0.300
    after:  clock_report: clk slow insertion 4.398 to 4.658 ns, mean 4.465, skew 0.260, port registers (332)
            within 0.164 of the mean, SRAM pins within 0.447

The four-state check's case without a core reset failed on A0's netlist once a core chain ended on a
core register, because it took any unknown ``scan_out`` for a failure of the ring; the bench now
notes the core chains' outputs and the ring chain's apart (``b052c4c``).

A1
--

A1's script failed on the new A0 in three places, each because the new placement spreads the
interpolator's read registers and the synthesis of the ring node's select changed:

* a chain of repeaters turned back where the spares near it were used up and never arrived;
* the ring node's output select is an ``or2b`` now, where the script looked for an ``or2``;
* the add's carry out was sought by structure, where the routed netlist now keeps its name.

With those mended, the first complete respin failed sign-off: setup -0.231 ns on the e0 mark (the
chain ran 600 um east to the select gates and back), and 51 pins over the slew limit where new gates
and tapped registers drove long wires. The fixes (``1f8fb01``): each A0 cluster holds a second
inverter and NAND gate, chains are the cheapest path over the free spares, muxes serve as
non-inverting repeaters, every new input further than 150 um from its driver is carried on a chain,
and the read buffer's select gates sit beside the held marks. A1 then met setup and slew.

A1's nets rerouted
------------------

Sign-off counts every net whose wires differ from A0's. Its goal is at most 200, set for release 1.0's
respin of 134 changed nets. On the new A0 the script changes 182 nets, and the router moves some
480 neighbours to fit them, nearly all within 10 um of a spare that the script took: in the first
iteration of the detailed route the new wires meet about 340 rule violations beside the spares' pins,
and the router clears them by moving the neighbouring wires. Release 1.3's respin moved 39. We tried
these ways of routing the respin, each on the A0 of its time (the A0 layouts differ a little between
the rows), and none brought the count near the goal:

==============================================================  ==================
respin routing                                                  nets rerouted
==============================================================  ==================
as in release 1.3                                               473 to 659
global routes that may keep their overflow                      507
every other net held dont_touch while the new nets are routed   503
met1 and met2 over the spare clusters half free in A0's routes  646
the new nets routed first                                       558
==============================================================  ==================

None of these is kept. The script's own cells meet the respin rule (no cell added, removed, moved or
resized, the layer XOR clean through li1). The goal stands, and A1 with the mended RTL is not signed
off.

B0
--

B0 was laid out from its patches on the mended RTL. Its routed repair stage met new cases on the new
placement, each mended at its cause in ``a79fa8a``: a net that went to met3 and met4 broke an antenna
rule, a register that kept a far cell pin and gained the branch buffer's input was read at 0.525 ns,
and a net that no step mended stayed near the limit. The clean ``make signoff`` of ``5734929`` still
fails three of its checks:

==================================  ===================  ===================  =========
figure                              release 1.3          mended RTL           limit
==================================  ===================  ===================  =========
setup / hold slack                  +0.642 / +0.077 ns   +0.114 / +0.097 ns               >= 0
``clock_power_mw``                  8.73                 9.31             9.0
``power_mw``                        82.18                82.94            88
clock pin slew at tt                132 ps               179 ps (3 pins)      150 ps
slew at ss                          pass                 0.539 ns (1 pin)     0.5 ns
port registers from the mean, ss    0.224 ns             0.310 ns             0.300 ns
``clk`` insertion at ss             3.78 to 4.16 ns      4.60 to 5.26 ns
leaf buffers / padding buffers      405 / 25             501 / 116
==================================  ===================  ===================  =========

The tree builder balanced this placement's tree to 117 ps at the tree stage, kept back 342 ps for skew
on purpose against the 0.30 ns bound, and padded the free registers with 116 single-load buffers; its
root stands 138 um from the ``clk`` pin, so the pin got a port buffer, where release 1.3's root stood
within the 50 um reach. A bound of 0.43 ns, which the builder named as leaving room, gave the same tree,
because skew on purpose would move registers that keep their time. The data pin's slew comes from a
branch buffer that drives two of the sample writer's far data registers. These were not mended.

A0's outline
------------

A0's floorplan sizes the core from the synthesized cell area, and the mended RTL gives 351 rows of
6,496 sites, three sites (1.38 um) wider than release 1.3's 6,493, which B0 keeps as a fixed outline.
A layout with the core held at 6,493 sites ended its routed repair stage with two pins over the slew
limit, one at 0.91 ns behind a midpoint buffer, so A0 keeps the derived size: its die is 3,027.7 x
992.8 um (3.006e6 um2, at most 3.02e6).

Sign-off
--------

The clean ``make signoff`` of ``5734929`` (5,577 s, exit 2) and the clean run of ``1d2712a`` for A0 and
A1 (2,732 s, the steps of ``make signoff`` for the two levels, with ``--record``), both in clones beside
the lock with an empty build folder and an empty HOME:

==========  =====================================================  =====================================
level       5734929                                                1d2712a
==========  =====================================================  =====================================
``pte``     FAIL: record only (release 1.3's figures)              **PASS**, 29 checks, record written
``pte_a1``  FAIL: goals (592 nets rerouted), electrical (2 pins),  FAIL: goals (659 nets rerouted)
            record
``pte_b0``  FAIL: clocks, electrical, goals, record                not run; inputs unchanged since
==========  =====================================================  =====================================

A0 rebuilt to the same DEF in both runs. Every own check of A0 and A1 passed with its failing case in
both; B0's clock report failed on the port registers (0.310 ns, limit 0.300). Excerpts:
``runs/signoff_clean_5734929.txt`` and ``runs/signoff_clean_1d2712a.txt``. CI passed on a clean clone
of ``d248ac1`` in 724 s.

Open
----

* A1 misses its nets-rerouted goal, and B0 its clock power, clock pin slew, one data pin's slew and
  the port-register bound. Neither is signed off with the mended RTL.
* A0 and A1 are 1.38 um wider than release 1.3 and B0.
* The midpoint buffer of the routed stage made one net worse in the trial with the held outline.
* The further mutant draws (seeds 2 to 4) were not run on the mended RTL.
