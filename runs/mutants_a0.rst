Mutant survivors of revision A0
===============================

The mutant check of sign-off puts one fault at a time into the RTL of revision A0 and runs the nine
bench runs on each. At the default seed it draws 30 mutants over all modules and 20 in control
logic. The complete sign-off of commit 6b58735 left five survivors, and our own draw at commit
926469b, with the same RTL and bench, drew the same mutants and gave the same result::

    PASS  mutants      2 of 2 items passed, 510 s
    all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

We read each survivor against the RTL. Four change no output under any input sequence in functional
mode. The fifth can be seen at the ports, but only in a case whose outcome the specifications leave
open, so no specified check can catch it.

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
     - Stays. The core captures on every cycle of a high synchronized request instead of once.
       The ring side holds its set steady over that time, so only a ring reset can change it. A
       ring reset that falls after the core's capture but before the request drops loads the
       reset defaults (disabled) into the waiting set two edges before the synchronized ring-reset
       level forces the enable off.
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

A directed run outside the bench shows the difference. A COMMIT is sent while a frame of two windows
has a block running, and the ring reset falls inside the request's high phase, after the core has
captured the set. A frame start is accepted on the second ``clk`` edge after the ring reset falls. The set is enabled
again after the reset and a full frame follows while the abandoned frame's block still runs. The
design opens the early frame start for one cycle, so it holds a buffer until its clear and the full
frame is refused, with no word. With the mutant the early frame start is not opened and the full frame
gives its word.

The interface specification says that a ring reset reaches the core as a synchronized level and also
that frame starts are not opened while the reset lasts. Neither outcome is specified for a frame
start inside the synchronizer's latency, so we add no check. Note that by the second statement the
mutant's outcome would be the expected one. The design alone shows a related gap: with the set
enabled, a frame start accepted on either of the first two edges after the ring reset falls is
opened, and the buffer that it takes is not described in either specification. We leave this open.

Figures
-------

The bench was not changed. We ran the draw again at the default seed on the later commit 9fe70bc,
whose RTL and bench are those of 926469b, and it gave the same verdict on every mutant.

=========================  ========  ==========  ==========
run                        commit    all         control
=========================  ========  ==========  ==========
complete sign-off          6b58735   26 of 30    19 of 20
bench and mutants          926469b   26 of 30    19 of 20
bench and mutants, again   9fe70bc   26 of 30    19 of 20
=========================  ========  ==========  ==========

Every bench run passes in both draws (nine of nine), and coverage at 9fe70bc reaches 100% of lines
and 99.75% of branches.
