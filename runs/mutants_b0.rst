Mutant survivors of revision B0
===============================

The sign-off of ``pte_b0`` recorded in ``runs/signoff.csv`` (run r24, final layout) drew its mutants
from the patched RTL under ``build/b0`` with the default seed and ran A1's whole bench on each::

    PASS  coverage     3 of 3 items passed          (100% of lines, 99.76% of branches)
    PASS  mutants      2 of 2 items passed
    all: 96.7% (29 of 30), control: 85% (17 of 20)

Four mutants survived. Two are reset mutants that A0 and A1 also showed equivalent. The other two
change B0's new logic and are not equivalent: the locked bench does not observe them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Place and change
     - Verdict
   * - 27
     - ``pte_lane.sv:160``, the carry term ``group_propagate[k] & group_generate[k - span]`` stuck at
       0 in the prefix adder of lane 1's ``bin_step``
     - Not equivalent. Without that term the adder passes no carry beyond one bit, so lane 1 would
       rotate bins 1, 9, 17 and 25 with a wrong phase step. The bench compares correction words,
       which come from the strongest hypothesis and its neighbours, and since the mutant passes
       every run, these bins decide the word in none of them. A bench run with a frequency offset that puts the peak on one of them
       would catch it. The bench is locked for B0, so no run was added.
   * - 93
     - ``pte_interp.sv:464``, ``sym_valid`` loses its reset
     - Equivalent in functional mode, as in A0 and A1: a stale ``sym_valid`` holds ``interp_busy``
       high, so the clock gate passes the first edge inside the reset, and ``sym_valid`` takes
       ``sum_valid``, which is in reset.
   * - 101
     - ``pte_block_ctrl.sv:166``, ``next_bank`` loses its reset
     - Equivalent, as in A1: ``next_bank`` only picks which of the two alike held-pair banks the next
       block uses.
   * - 104
     - ``pte_sample_writer.sv:177``, ``record_load`` inverted as the condition of the record write
     - Not equivalent. The record would then follow the waiting configuration in every cycle but
       the one after a frame start, instead of holding the values of the start. A configuration
       committed on the ring while a frame is stored or processed would then change that frame's
       step, shift or seed. Since the mutant passes every run, no run commits a different
       configuration while a frame is live. A1's record has the same gap in its bench.

The two survivors that are not equivalent are gaps of the bench, not faults of the RTL; the design
review of B0 (finding B0-4) lists two more changes of block control that no run observes.
