Mutant survivors of revision A1
===============================

The complete sign-off of ``pte_a1`` at commit 4f5a082 (the run recorded in ``runs/signoff.csv``) drew
its mutants from the patched RTL under ``build/a1`` with the default seed and ran the A1 bench, the
A0 runs and the runs ``erased`` and ``overflow``, on each::

    PASS  coverage     3 of 3 items passed          (100% of lines, 99.76% of branches)
    PASS  mutants      2 of 2 items passed
    all: 90% (27 of 30), control: 90% (18 of 20)

Five mutants survived. Four are the survivors of A0 that ``mutants_a0.rst`` shows equivalent, at the
line numbers of the patched files. The fifth is new to this draw.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Place and change
     - Verdict
   * - 1
     - ``pte_peak.sv:106``, ``state[1]`` stuck at 0 in the READ match that loads ``peak_read``
     - Equivalent, as in A0: ``read_count`` is 5 in every DIVIDE cycle, so ``peak_read`` is loaded
       with the 0 it holds.
   * - 9
     - ``pte_block_ctrl.sv:150``, ``held_valid`` loses its reset
     - Equivalent in functional mode, as in A0: the reset synchronizer holds the core in reset over
       a ``clk`` edge at which ``held_load`` is 0.
   * - 11
     - ``pte_sample_ram.sv:14``, ``csb0`` of ``u_sample_ram_e1`` stuck at 0
     - Equivalent, as in A0: every extra write repeats the last one, and after a core reset writes 0
       into word 0, which the frame start rewrites before any window of buffer 1 is stored. Bit 26 of
       that word, the erased mark of window 0, is rewritten with it.
   * - 92
     - ``pte_interp.sv:370``, ``sym_valid`` loses its reset
     - Equivalent in functional mode, as in A0.
   * - 100
     - ``pte_block_ctrl.sv:150``, ``next_bank`` loses its reset
     - Equivalent. ``next_bank`` only selects which of the two held-pair banks the next block uses:
       its held pairs are loaded into ``held_bank = next_bank``, the block runs on
       ``slot_bank = next_bank``, and it toggles at every block start. The two banks, their held pairs
       and, with change A, their erased marks are alike, so a block that starts on bank 1 instead of
       bank 0 gives the same sums and the same correction word.

No survivor is left that a test of the specified behaviour could catch, so no check was added for this
draw.

Further draws
-------------

As for A0 (``runs/mutants_a0.rst``, Further draws), we ran seeds 2, 3 and 4 on ``pte_a1``, first on the
bench of commit 015e5a3 and then with the extra runs from commit b591762, on the RTL of release 1.1.
The default draw above stays the sign-off figure.

=====  =========================  =========================  ===================================
Seed   bench of 015e5a3             with the extra runs          by the own bench alone
=====  =========================  =========================  ===================================
2      26 of 30, 18 of 20         27 of 30, 18 of 20           86.7%, 90%
3      23 of 30, 17 of 20         24 of 30, 17 of 20           76.7%, 85%
4      29 of 30, 18 of 20         29 of 30, 19 of 20           96.7%, 90%
=====  =========================  =========================  ===================================

Each cell gives all modules, then control logic. Seed 2's second round ran on the bench of b591762, and
seeds 3 and 4 on that of c5bff87, which adds the three frames of ``test=datapath`` from commit ddad96e and
whose runs otherwise print the same lines (run r29). Seed 3 misses the bar over all modules (24 of 30, 26
needed) in both rounds. Its six survivors with the extra runs (4, 7, 10, 13, 17 and 26) are all equivalent,
with the reasons below, but the check did not prove them, so they count against the bench. Seed 4's
survivors are 30 and 108, both equivalent.

Most survivors sit at the same places as A0's and have the same verdicts there. The table gives A1's
numbers and the verdicts of its own.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Seed, no.
     - Place and change
     - Verdict
   * - 2, 2; 2, 22; 2, 100; 2, 109
     - lane 1's ``rotate_valid`` reset; lane 0's ``lane_active``; ``axis_used``; lane 7's
       ``term_valid``
     - Equivalent, as A0's 2, 22, 100 and 108 of seed 2.
   * - 2, 4
     - ``pte_cdc.sv:142``, ``acknowledge`` loses its reset
     - Not equivalent, and no run can fail it, as A0's no. 4: the resent set may arrive a
       ``ring_clk`` cycle later, which the interface leaves free.
   * - 2, 28
     - ``pte_sample_writer.sv:87``, ``windows_done[2]`` inverted
     - Caught by ``test=control``, as A0's.
   * - 3, 4
     - ``pte_sample_writer.sv:159``, ``!ring_in_reset && accept && frame_mark`` stuck at 1 for
       ``record_seed``
     - Equivalent. ``open_new`` needs the other buffer free of a live frame, so only a record that
       no live frame uses is written, and at a frame start it takes the same value. The seed is read
       only at the scrambler load, from a live buffer.
   * - 3, 7; 3, 10; 3, 13; 3, 17; 3, 102; 3, 103; 3, 107
     - ``held_bank``; bank 1's ``pin_write``; the energy gate; ``sum_q[7]``; ``search_set``;
       ``negative``; bank 0's ``chip_select_n``
     - Equivalent, as A0's 7, 10, 13, 17, 101, 102 and 105 of seed 3.
   * - 3, 22
     - ``peak_data[1]`` inverted into ``bin_minus``
     - Caught by ``test=control``, as A0's.
   * - 3, 26
     - ``pte_energy.sv:128``, ``write_erased`` loses its reset
     - Equivalent. It is read only in the next state of ``captured_valid``, which matters only with
       ``sampled_valid`` high. The first sums after any reset belong to delay index 0 of a new block,
       and the first of them loads ``write_erased`` from ``slot_erased`` two edges before it reaches
       the sampled stage.
   * - 4, 30; 4, 108
     - ``read_group`` reset; ``next_window < 12``
     - Equivalent, as A0's 29 and 107 of seed 4.
   * - 4, 92
     - ``pte_cdc.sv:59``, ``pending`` never cleared
     - Caught by ``test=control``, as A0's.

With the extra runs the survivors of seed 2 are 2, 4, 22, 100 and 109, the equivalent ones above and
no. 4. Coverage with the extra runs is 100% of lines (1,053 of 1,053) and 99.76% of branches (420 of
421).

Further draws on the mended RTL
-------------------------------

Seeds 2, 3 and 4 ran again on A1's patched copy of the mended RTL with the bench of commit ``4e5e29a``
(the extra runs included), ``signoff run signoff/pte_a1.toml --only mutants --seed N -j 4`` (580 s,
667 s and 424 s, run r35).

=====  =========================  =========================  ===================================
Seed   release 1.1, extra runs      mended RTL, extra runs       mended RTL, by the own bench alone
=====  =========================  =========================  ===================================
2      27 of 30, 18 of 20         27 of 30, 18 of 20           86.7%, 85%
3      24 of 30, 17 of 20         24 of 30, 17 of 20           76.7%, 80%
4      29 of 30, 19 of 20         29 of 30, 19 of 20           96.7%, 90%
=====  =========================  =========================  ===================================

Seed 3 still misses the bar over all modules (24 of 30, 26 needed), and its check fails, with the same
six survivors (4, 7, 10, 13, 17 and 26), all equivalent by the reasons above and not proved by the
check. Seed 2's survivors are 2, 3 (``acknowledge``, formerly 4), 22, 99 (``axis_used``, formerly 100)
and 108 (lane 7's ``term_valid``, formerly 109), and seed 4's 30 and 109 (``next_window < 12``,
formerly 108), with the verdicts above. By the own bench alone seeds 2 and 3 count one control mutant
fewer than the earlier figures (85% and 80%, against 90% and 85%); with the extra runs the figures are
unchanged. The default draw, the sign-off figure, passes.
