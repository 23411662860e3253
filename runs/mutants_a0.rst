Mutant survivors of revision A0
===============================

The mutant check of sign-off puts one fault at a time into the RTL of revision A0 and runs the
bench runs on each (nine at first, ten since the ring_edges run was added). At the default seed it draws 30 mutants over all modules and 20 in control
logic. The complete sign-off of commit 6b58735 left five survivors, and our own draw at commit
926469b, with the same RTL and bench, drew the same mutants and gave the same result::

    PASS  mutants      2 of 2 items passed, 510 s
    all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

We read each survivor against the RTL. Four change no output under any input sequence in functional
mode. The fifth can be seen at the ports after a ring reset, in a case that the specifications first
left open. The interface specification now gives that case (section Resets, "Ring reset in the
core"), and the bench run built from it catches the mutant, so four survivors remain.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Place and change
     - Verdict
   * - 0
     - ``pte_cdc.sv:130``, ``!acknowledge`` stuck at 1 in ``capture``
     - Caught by ``test=ring_edges,seed=10``. The core captures on every cycle of a high
       synchronized request instead of once. The ring side holds its set steady over that time,
       so only a ring reset can change it. A ring reset that falls after the core's capture but
       before the request drops loads the reset defaults (disabled) into the waiting set two edges
       before the synchronized ring-reset level forces the enable off, so a frame start on the
       second edge is not opened although the core had taken an enabled set.
   * - 1
     - ``pte_peak.sv:106``, ``state[1]`` stuck at 0 in the READ match that loads ``peak_read``
     - Equivalent. The match now also takes DIVIDE. ``read_count`` is cleared only at a peak
       start, and READ ends only after five returns, which need five reads, so ``read_count`` is 5
       in every DIVIDE cycle. ``peak_read`` is then loaded with 0, which it already holds.
   * - 9
     - ``pte_block_ctrl.sv:150``, ``held_valid`` loses its reset
     - Equivalent. The reset synchronizer keeps the core in reset over at least the first ``clk``
       edge after ``rst_n`` rises. At that edge ``held_load`` is 0, because ``buffer_live`` and
       ``record_enable`` are in reset, so the flop is cleared.
   * - 11
     - ``pte_sample_ram.sv:14``, ``csb0`` of ``u_sample_ram_e1`` stuck at 0
     - Equivalent. Port 0 of the buffer 1 even RAM then writes in every cycle. Its address and data
       registers load only together with a real write, so every extra write repeats the last one.
       After a core reset the registers are 0, and the extra writes put 0 into word 0, which is
       sample 0 of window 0. That sample is never a tap, and the frame start rewrites it before any
       window of buffer 1 is stored.
   * - 92
     - ``pte_interp.sv:345``, ``sym_valid`` loses its reset
     - Equivalent. A stale ``sym_valid`` holds ``interp_busy`` high, so the interpolator's clock
       gate passes the first edge inside the reset, and ``sym_valid`` takes ``sum_valid``, which is
       in reset.

For 9 and 92 the argument needs one ``clk`` edge inside the reset. With ``test_mode`` at 1 the
synchronizer is bypassed, and a reset pulse that holds no edge leaves the bit set for one cycle. A
stale ``held_valid`` then writes one held pair that the block's own held loads overwrite before the
first block starts. A stale ``sym_valid`` sends one symbol that is neither first nor last, so it
changes no stored sum.

For 11 we also logged every write that changes a word of the RAM model, over all nine runs, with and
without the mutant. The two logs differ only in the zero writes to word 0 after each core reset,
which the next frame start overwrites.

Survivor 0
----------

A directed run first showed the difference. A COMMIT is sent while a frame of two windows has a
block running, and the ring reset falls inside the request's high phase, after the core has
captured the set. A frame start is accepted on the second ``clk`` edge after the ring reset falls.
The set is enabled again after the reset and a full frame follows while the abandoned frame's block
still runs. The design opens the early frame start, so it takes the free buffer, the full frame
needs the buffer that the block still holds, and it is refused with no word. With the mutant the
early frame start is not opened and the full frame gives its word.

The interface specification said that a ring reset reaches the core as a synchronized level and
also that frame starts are not opened while the reset lasts, which the design does not meet on the
first two edges. Its section Resets now states the design's behaviour:

* the core acts on the ring reset from the third ``clk`` edge after ``ring_rst_n`` falls
* a frame start on the first or second edge is opened and abandoned at the third, with no word
* an abandoned frame holds its buffer until its clear starts, and both buffers are free at most
  2,500 cycles after the fall (8 lanes)
* a set that the core took before the fall stays in the waiting set, and with no transfer running
  the core takes a committed set at most 5 ``ring_clk`` cycles after the COMMIT data byte

The bound comes from a block that starts on the third edge (2,304 cycles), about 35 cycles until
its last write lands, and the 128-cycle clear of its set. In directed runs the last buffer was free
2,470 to 2,472 cycles after the fall, with the block of the abandoned frame starting on the first to
third edge.

The bench now follows a ring reset in its frame tracker from the third edge, and keeps a set taken
before the fall. The new run ``test=ring_edges,seed=10`` checks three cases from the ports and the
correction words alone:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Checked outcome
   * - COMMIT of the enabled set, ring reset 216 ns after its data byte, frame start on edge 2
     - The frame after the re-enable, 336 cycles after the fall, is refused and gives no word.
   * - Frame start on edge 1 while the last window's block starts
     - A frame start 2,500 cycles after the fall and its restart 40 cycles later are both
       opened, and the restarted frame gives its word.
   * - Frame start on edge 3
     - Not opened, so the frame after the re-enable takes the free buffer and gives its word.

With the mutant the first case fails::

    ERROR at 378952.6 ns: unexpected correction word f9f5073a
    BENCH FAIL: 1 errors in test ring_edges

Figures
-------

We ran the draw again at the default seed on the later commit 9fe70bc, whose RTL and bench are
those of 926469b, and it gave the same verdict on every mutant. After the ring_edges run was added
we ran bench and mutants once more, from a working tree whose RTL, bench and ``design.json`` are
those of commit 27c2683::

    PASS  bench        14 of 14 items passed, 346 s
    PASS  mutants      2 of 2 items passed, 673 s
    all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The draw took the same mutants, and every verdict but that of survivor 0 is unchanged.

=========================  ========  ==========  ==========
run                        commit    all         control
=========================  ========  ==========  ==========
complete sign-off          6b58735   26 of 30    19 of 20
bench and mutants          926469b   26 of 30    19 of 20
bench and mutants, again   9fe70bc   26 of 30    19 of 20
bench and mutants          27c2683   27 of 30    19 of 20
=========================  ========  ==========  ==========

Every bench run passes in each draw (nine of nine, then ten of ten). Coverage reaches 100% of lines
and 99.75% of branches at 9fe70bc and again at 27c2683 (402 of 403, all but the test-mode arm of
``pte_reset_sync``). The run time of all ten bench runs together is 29.6 s of the 40 s allowed.
Survivors 1, 9, 11 and 92 stay, as argued above. The specification says in its section Crossings
that the held set is stable from the rise of the request to the rise of the acknowledge. This does
not hold across a ring reset, which resets the ring side's copy under a running transfer. The
interface specification now gives the outcome at the ports, but that sentence was not changed.

Further draws
-------------

We ran the mutant check with seeds 2, 3 and 4, each with its own output folder, first on the bench of
commit 015e5a3 and then with the extra runs of run r27 (``test=bins``, ``live_config``, ``abandon``,
``datapath`` and ``control``) from commit b591762. The RTL is that of release 1.1 throughout. The
default draw above stays the sign-off figure. Sign-off also reports each figure by the design's own
bench alone, since a release run does not count the extra runs.

=====  =========================  =========================  ===================================
Seed   bench of 015e5a3             with the extra runs          by the own bench alone
=====  =========================  =========================  ===================================
2      26 of 30, 17 of 20         27 of 30, 18 of 20           86.7%, 85%
3      24 of 30, 14 of 20         26 of 30, 16 of 20           80.0%, 70%
4      29 of 30, 18 of 20         29 of 30, 19 of 20           96.7%, 90%
=====  =========================  =========================  ===================================

Each cell gives all modules, then control logic. On the bench of 015e5a3 seed 3 missed the bar over all
modules (24 of 30, 26 needed). With the extra runs every draw meets both bars, and every run passes with
no mutant on. The extra runs and these draws count the same mutants, so a survivor of the second round
is always one of the first.

We read each survivor of the first round against the RTL. Every one that can change an output got a
run in the extra bench, and the run was seen to fail on that mutant (the mutant check's mutated bench,
rebuilt with the new bench) and to pass on the design. One changes an output only in a way that the
interface leaves free.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Seed, no.
     - Place and change
     - Verdict
   * - 2, 2
     - ``pte_lane.sv:70``, lane 1's ``rotate_valid`` loses its reset
     - Equivalent. It only follows ``sym_valid_out``, which the reset clears, and the reset
       synchronizer holds the core in reset over at least one ``clk`` edge. The stale bit can open
       lane 1's clock gate for that one edge, which loads only data registers that are reloaded
       before a valid symbol reads them: ``phase`` on the first symbol of a pass, the accumulator on
       a valid term, the pass tag on ``sym_last_out``.
   * - 2, 4
     - ``pte_cdc.sv:132``, ``acknowledge`` loses its reset
     - Not equivalent, and no run can fail it. ``acknowledge`` then clears at the first ``clk`` edge
       inside a core reset instead of when ``rst_n`` falls. If the reset falls while it is 1 and a
       ``ring_clk`` edge comes before the next ``clk`` edge, the ring side sees the acknowledge one
       ``ring_clk`` cycle longer, so the set that it sends again after the reset arrives a cycle
       later. The interface gives no bound on when that set arrives, so no run can call either
       outcome wrong.
   * - 2, 22
     - ``pte_lane.sv:52``, ``sym_valid_in | sym_valid_out`` stuck at 1 in lane 0's ``lane_active``
     - Equivalent. The lane's gate stays open. Block control issues the slots of a pass and the
       passes of a block in consecutive cycles and the interpolator has a fixed latency, so every
       stage that holds a valid symbol or sum is clocked in both designs, and the extra edges fall on
       stages whose valid flag is low.
   * - 2, 28
     - ``pte_sample_writer.sv:87``, ``windows_done[2]`` inverted at the register output
     - Caught by ``test=control``: ``2 correction words missing, the first for frame 1``. The inverted
       output also feeds the hold path, so bit 2 toggles in every cycle that does not load the
       count. Windows an even number of cycles apart still reach 11 at the twelfth window, and with
       one idle cycle after each window the frame closes after eight.
   * - 2, 100
     - ``pte_peak.sv:256``, ``state == SETUP`` inverted in the logic of ``axis_used``
     - Equivalent. ``axis_used`` is read only at the SETUP edge of the second axis and at the EMIT
       edge, and each directly follows the last DIVIDE edge, where the mutant loads the value that
       the design loaded at that axis's SETUP, since ``axis`` and the centre do not change between
       them. A zero maximum goes from IDLE to EMIT with an estimate of 0 either way.
   * - 2, 101
     - ``pte_energy.sv:53``, ``datapath_busy`` not held during the countdown
     - Caught by ``test=datapath``: ``frame 1: correction word 859c0836, model 8700083b (delay index
       15, bin 24)``. The energy unit's gate closes a cycle after the last symbol, so the sums of a
       block's last pass are lost when no block follows at once.
   * - 2, 108
     - ``pte_lane.sv:70``, lane 7's ``term_valid`` stuck at 1
     - Equivalent. The gate stays open as for no. 22, and the accumulator also loads between passes,
       but each pass starts from zero on ``term_first``. ``sum_load`` needs ``term_last``, which comes
       only from a valid last symbol.
   * - 3, 7
     - ``pte_block_ctrl.sv:175``, the hold path of ``held_bank`` stuck at 0
     - Equivalent. ``held_bank`` then takes ``next_bank`` on a held load and 0 otherwise, and
       ``held_valid`` loads from the same condition on the same edge, so ``held_bank`` is right
       whenever ``held_valid`` is 1. The interpolator reads the bank only behind the held valids.
   * - 3, 10
     - ``pte_energy_ram.sv:42``, ``!chip_select_n`` stuck at 1 in ``pin_write`` of bank 1
     - Equivalent. Every write is also a request, and both pin registers reset to 1, so a low write
       enable always comes with a low chip select.
   * - 3, 13
     - ``pte_clock_gate.sv:9``, the energy unit's gate enable stuck at 1
     - Equivalent. The enable is high from a symbol until 24 cycles after the last one, which covers
       every sum up to its write, so the extra edges move only data and tag registers beside valid
       flags that are low.
   * - 3, 17
     - ``pte_interp.sv:318``, ``sum_q[7]`` inverted in the hold path
     - Equivalent. The toggled bit appears only on edges with ``product_valid`` low, where
       ``sum_valid`` clears, and ``sum_q`` feeds only ``sym_q``, which the lanes take with
       ``sym_valid``.
   * - 3, 22
     - ``pte_peak.sv:208``, ``peak_data[1]`` inverted into ``bin_minus``
     - Caught by ``test=control``: ``frame 3: correction word fd8cf640, model fd8cf63e (delay index
       6, bin 6)``, on faint peaks at shifts 8 to 12, where the low bits of the neighbour energies
       reach the fine estimate.
   * - 3, 24
     - ``pte_lane.sv:52``, lane 6's ``sum_valid_out`` inverted in lane 7's ``lane_active``
     - Caught by ``test=datapath``: ``frame 1: correction word 859c0836, model 8700083b (delay index
       15, bin 24)``. In the last pass of a block lane 7's gate stays shut while lane 6 shifts sums
       east.
   * - 3, 96
     - ``pte_block_ctrl.sv:96``, ``slot_symbol == 6'd35`` stuck at 1 in ``last_slot``
     - Caught by ``test=control``: ``frame 2: correction word 859b0b52, model 87000b57 (delay index
       15, bin 27)``. The block ends at symbol 0 of its last pass.
   * - 3, 101
     - ``pte_peak.sv:96``, ``clear_start`` stuck at 1 for ``search_set``
     - Equivalent. ``search_set`` differs only in IDLE, and it reaches only the peak read address,
       which drives a RAM only in READ, and the clear address in EMIT, both after the edge that
       leaves IDLE, where both versions load ``peak_set``.
   * - 3, 102
     - ``pte_peak.sv:256``, ``state == SETUP`` stuck at 1 for ``negative``
     - Equivalent in A0. ``difference`` comes from ``axis`` and neighbour registers that are fixed
       after READ, so the value loaded at the last DIVIDE edge of an axis equals the one loaded at
       its SETUP, and ``negative`` is read only at the next SETUP and at EMIT.
   * - 3, 105
     - ``pte_energy_ram.sv:27``, ``!request`` stuck at 0 in bank 0's ``chip_select_n``
     - Equivalent. Bank 0 then reads in every cycle without a write. Writes and contents are
       unchanged, and the read data are used only three cycles after a read request, when both
       versions hold the same read of the same address, because port 0 never takes two requests in
       a cycle (the bank port-0 assertion).
   * - 3, 107
     - ``pte_energy.sv:49``, ``datapath_busy`` inverted
     - Caught by ``test=datapath``, with the same loss as no. 101 of seed 2.
   * - 3, 109
     - ``pte_sample_writer.sv:72``, ``frame_mark`` stuck at 0 in ``write_valid``
     - Equivalent in A0. It only decides whether the frame-start sample is written into word 0 of
       the new buffer, and that sample is never a tap. In A1 and B0 the same word carries window 0's
       erased mark, so the change would not be equivalent there; no draw took it on those levels.
   * - 4, 29
     - ``pte_interp.sv:117``, ``read_group`` loses its reset
     - Equivalent. The interpolator's gate is closed in reset, and its first edge after the reset
       loads ``slot_group``. The stale value moves only beside ``read_valid``, which the reset clears.
   * - 4, 92
     - ``pte_cdc.sv:57``, ``pending`` never cleared
     - Caught by ``test=control``: ``frame 12: correction word fc0ff76a, model 84250828 (delay index
       12, bin 24)``. Transfers then run back to back, and a COMMIT can miss the interface's bound of
       five ``ring_clk`` cycles with no transfer running.
   * - 4, 107
     - ``pte_block_ctrl.sv:86``, ``next_window < 12`` stuck at 1
     - Equivalent. A buffer's window count never exceeds 12 and ``next_window`` never exceeds it
       either, so at 12 the other term is already false.

With the extra runs the survivors are 2, 4, 22, 100 and 108 of seed 2, 7, 10, 13, 17, 101, 102, 105
and 109 of seed 3, and 29 and 107 of seed 4: the equivalent ones above and no. 4 of seed 2. Coverage
with the extra runs is 100% of lines (1,033 of 1,033) and 99.75% of branches (402 of 403), as by the own
bench alone.

Further draws on the mended RTL
-------------------------------

Seeds 2, 3 and 4 ran again on the mended RTL with the bench of commit ``4e5e29a`` (the extra runs
included), each with its own output folder, ``signoff run signoff/pte.toml --only mutants --seed N
-j 4`` (563 s, 638 s and 416 s, run r35).

=====  =========================  =========================  ===================================
Seed   release 1.1, extra runs      mended RTL, extra runs       mended RTL, by the own bench alone
=====  =========================  =========================  ===================================
2      27 of 30, 18 of 20         27 of 30, 18 of 20           86.7%, 85%
3      26 of 30, 16 of 20         26 of 30, 16 of 20           83.3%, 70%
4      29 of 30, 19 of 20         29 of 30, 19 of 20           96.7%, 90%
=====  =========================  =========================  ===================================

The survivors stand at the same places, with the verdicts above. The mends added mutation points, so
some numbers moved: seed 2's survivors are 2, 3 (``acknowledge``, formerly 4), 22, 99 (``axis_used``,
formerly 100) and 107 (lane 7's ``term_valid``, formerly 108); seed 3's are 7, 10, 13, 17, 101, 102,
105 and 109; seed 4's are 29 and 108 (``next_window < 12``, formerly 107).
