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
