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
