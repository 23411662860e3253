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

Runs for the two gaps
---------------------

Both survivors that are not equivalent now have a run in the extra bench (run r27). ``test=bins``
puts the peak on every bin and delay index, with lane 1's bins at steps that carry through the adder,
and fails on mutant 27 (``tests/cases/bins_b0_lane1_carry.sed``, and the mutant check's own mutated
netlist). ``test=live_config`` commits sets while frames are live and fails on mutant 104
(``tests/cases/live_b0_record_load.sed``).

The release run of ``pte_b0`` on the clean build of commit b591762 (``runs/signoff_release_b591762.txt``)
drew the same mutants and counts the level's own bench alone, as every release run does, so its figure
and its four survivors are those above (96.7%, 29 of 30, and 85%, 17 of 20). The same run's mutated bench
holds the extra runs, since they are tests of the same bench file, and run by hand it fails on both::

    +test=bins +seed=13 +signoff_mutant=27
    ERROR at 580805.0 ns: frame 2: correction word 8004f000, model 8000f0e2 (delay index 8, bin 1)
    +test=live_config +seed=14 +signoff_mutant=104
    ERROR at 2083375.0 ns: frame 7: correction word f9a004ef, model f95b06fc (delay index 1, bin 23)

With no mutant on, both runs pass on that bench. A sign-off run that counts the extra runs, which
would give the default draw's figure with them, was stopped before its mutant check to leave the
machine to the release runs.

Further draws
-------------

As for A0 (``runs/mutants_a0.rst``, Further draws), we ran seeds 2, 3 and 4 on ``pte_b0``, first on the
bench of commit 015e5a3 and then with the extra runs from commit b591762, on the RTL of release 1.1
(with the read assertion of finding B0-4, which the mutant check does not read).

=====  =========================  =========================  ===================================
Seed   bench of 015e5a3             with the extra runs          by the own bench alone
=====  =========================  =========================  ===================================
2      27 of 30, 18 of 20         28 of 30, 18 of 20           90.0%, 90%
3      24 of 30, 17 of 20         26 of 30, 18 of 20           80.0%, 85%
4      29 of 30, 18 of 20         30 of 30, 19 of 20           96.7%, 90%
=====  =========================  =========================  ===================================

Each cell gives all modules, then control logic. Seed 2's second round ran on the bench of b591762, and
seeds 3 and 4 on that of c5bff87, which adds the three frames of ``test=datapath`` from commit ddad96e and
whose runs otherwise print the same lines (run r29). On the bench of 015e5a3 seed 3 missed the bar over all
modules (24 of 30, 26 needed). With the extra runs it catches 25 and 29 too, and in control logic 96.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Seed, no.
     - Place and change
     - Verdict
   * - 2, 2; 2, 103; 2, 112
     - lane 1's ``rotate_valid`` reset; ``axis_used``; lane 7's ``term_valid``
     - Equivalent, as A0's 2, 100 and 108 of seed 2. In B0 the accumulator is cleared on
       ``product_first``, one edge before a pass's first term, so the extra loads of no. 112 are
       overwritten too.
   * - 2, 4
     - ``pte_cdc.sv:142``, ``acknowledge`` loses its reset
     - Not equivalent, and no run can fail it, as A0's no. 4.
   * - 2, 8
     - ``pte_sample_writer.sv:92``, ``windows_done[2]`` inverted
     - Caught by ``test=control``, as A0's no. 28.
   * - 3, 10; 3, 13; 3, 28; 3, 32; 3, 103; 3, 109
     - bank 1's ``pin_write``; the energy gate; ``held_bank``; ``write_erased`` reset;
       ``search_set``; bank 0's ``chip_select_n``
     - Equivalent, as A0's 10, 13, 7, 101 and 105 of seed 3 and A1's 26 of seed 3.
   * - 3, 25
     - ``pte_lane.sv:116``, bit 20 of ``a & b`` stuck at 0 in a carry-save cell of lane 5's
       ``rotated_i_sum``
     - Caught by ``test=datapath``: ``frame 4: correction word fcedfd2d, model fcc0fd3a (delay index
       5, bin 13)``. A carry into bit 21 is lost, which moves the term by 4,096, and needs symbols of
       more than 1,024 in magnitude, which the run's pilots near full scale give.
   * - 3, 29
     - ``peak_data[1]`` inverted into ``bin_minus``
     - Caught by ``test=control``, as A0's no. 22.
   * - 3, 96
     - ``pte_sample_writer.sv:241``, the select of bit 2 of ``window_count`` stuck at 1
     - Caught by ``test=control``: ``1 correction words missing, the first for frame 9``. Each window
       stored in buffer 1 copies bit 2 of its count into buffer 0's, so a full frame in buffer 0 reads
       8 and stalls behind a short frame in the other buffer.
   * - 4, 29
     - ``pte_lane.sv:160``, a carry term ``group_propagate[k] & group_generate[k - span]`` stuck at 0
       in lane 1's ``bin_step``
     - Caught by ``test=datapath`` from commit ddad96e: ``frame 12: correction word 841304bd, model
       fbd6f8ff (delay index 4, bin 9)`` (the draw's mutated bench rebuilt with that bench, which
       passes with no mutant on). The mutated cell is the first level of the adder at bit 7
       (``group_generate[7]`` loses ``group_propagate[7] & group_generate[6]``), so a carry out of
       bit 6 across bit 7 is lost. A model of the digit rows and the adder, which gives the product for
       every step and offset and reproduces mutant 27's steps exactly, finds lane 1's bin step wrong
       only for bin 9 at steps 106, 142, 216 and 252 and bin 25 at steps 30, 58, 172 and 200, which no
       run of release 1.2's commit used. The run now has bin 9 at step 142 and bin 25 at step 58, and
       bin 1 at step 116 for the one other cell that no run needed; with ``test=bins`` it needs every
       one of the 16 cells that can change lane 1's step. The draw was not run again on that bench.
   * - 4, 91
     - ``pte_cdc.sv:59``, ``pending`` never cleared
     - Caught by ``test=control``, as A0's no. 92 of seed 4. The catch is narrow: whether the
       COMMIT meets the back-to-back transfers depends on where it falls, and one of the run's three
       trials fails at B0.
   * - 4, 105
     - ``pte_block_ctrl.sv:89``, ``next_window < 12`` stuck at 1
     - Equivalent, as A0's no. 107 of seed 4.

With the extra runs the survivors of seed 2 are 2, 4, 103 and 112, of seed 3 10, 13, 28, 32, 103 and
109, all equivalent, and of seed 4 only 105, since 29 now fails ``test=datapath`` (frames 12 and 13) in
the check itself. Coverage
with the extra runs is 100% of lines (1,214 of 1,214) and 99.76% of branches (424 of 425).

Release 1.3
-----------

The power changes of B0 (run r31) added clock gates and their enables to the RTL, so the default draw
now takes some of its mutants from them. On the layout of run r31 f10, with the extra runs, it caught
29 of 30 over all modules and 18 of 20 in control (93.3% and 85% by the own bench alone). The control
survivors are mutants 93 and 102, the reset mutants above. The new survivor is:

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Place and change
     - Verdict
   * - 11
     - ``pte_clock_gate.sv:9``, the test enable ``SCE`` stuck at 1 on the energy bank 1's read
       capture gate (``u_energy_ram_1.u_capture_gate``)
     - Equivalent at the ports. The read register then loads the macro's output in every cycle,
       not only in the cycle after a read. The energy unit reads it only in that cycle (the
       read-add-write's add, with ``captured_valid``, and the peak search's read, with
       ``peak_data_valid``), when both versions hold the word just read. The check did not prove it,
       and the locked bench cannot catch it. Release 1.2's draw caught 30 of 30, so release 1.3 is
       one mutant under it.

Further draws at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeds 2, 3 and 4 ran again on ``pte_b0`` at commit 676999a (RTL and bench of release 1.3, commit
de5a03d), each with its own output folder, ``signoff run signoff/pte_b0.toml --only mutants --seed N
-j 4``, with the extra runs. They took 738 s, 801 s and 432 s, side by side.

=====  ===========================  ===========================  =====================
Seed   release 1.2, extra runs      release 1.3, extra runs      by the own bench alone
=====  ===========================  ===========================  =====================
2      28 of 30, 18 of 20           27 of 30, 18 of 20           86.7%, 90%
3      26 of 30, 18 of 20           26 of 30, 18 of 20           80.0%, 85%
4      30 of 30, 19 of 20           30 of 30, 19 of 20           96.7%, 90%
=====  ===========================  ===========================  =====================

Seeds 3 and 4 give release 1.2's figures with the same survivors: seed 3's 10, 13, 28, 32, 103 and 109
and seed 4's 105, whose verdicts stand above (seed 3's no. 13 is the energy unit's gate enable stuck at
1, as before). Seed 2's survivors are 2 (lane 1's ``rotate_valid`` reset), 5 (``acknowledge`` without
its reset, release 1.2's no. 4), 103 (``axis_used``) and 111 (lane 7's ``term_valid``, release 1.2's
no. 112), with release 1.2's verdicts, and one new survivor from the power changes:

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Seed, no.
     - Place and change
     - Verdict
   * - 2, 4
     - ``pte_plscrambler.sv:97``, ``!load`` stuck at 1 in the enable of the collect gate
       (``collect = !load && phase == COLLECT``)
     - Equivalent at the ports, not proved by the check. In a load cycle with the generator
       collecting, the 36-value shift register ``next_values`` takes one more value, from the old
       sequence. A load sets ``next_ready`` low and restarts the count, and the generator then
       collects 36 values before ``next_ready`` rises again, so that value has left the register
       by then. ``current_values`` loads only with ``take``, which block control gives only while
       ``scrambler_ready`` is high and ``scrambler_load`` low, and ``next_ready`` is low in every
       cycle of the collect phase. Both versions therefore hand on the same 36 values. The locked
       bench cannot catch it, and seed 2 stands one mutant under release 1.2's 28 of 30.

Further draws on the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeds 2, 3 and 4 ran again on B0's patched copy of the mended RTL with the bench of commit ``4e5e29a``
(the extra runs included), ``signoff run signoff/pte_b0.toml --only mutants --seed N -j 4`` (697 s,
832 s and 552 s, run r35).

=====  ===========================  ===========================  =====================
Seed   release 1.3, extra runs      mended RTL, extra runs       by the own bench alone
=====  ===========================  ===========================  =====================
2      27 of 30, 18 of 20           27 of 30, 17 of 20           86.7%, 85%
3      26 of 30, 18 of 20           27 of 30, 18 of 20           90.0%, 85%
4      30 of 30, 19 of 20           30 of 30, 19 of 20           96.7%, 90%
=====  ===========================  ===========================  =====================

Every draw meets both bars. Seed 4's survivor, 106, is release 1.3's 105 (``next_window < 12``).
Seed 3's survivors are 10, 13, 28, 103 and 109, with the verdicts above; release 1.3's 32 was set aside
by the check this time and redrawn. Seed 2 drew the scrambler's collect-gate mutant (no. 4 above) again,
as no. 3, and the check set it aside this time and redrew it. Seed 2's survivors are 2 (lane 1's ``rotate_valid`` reset), 4 (``acknowledge`` without its
reset), 102 (``axis_used``) and 110 (lane 7's ``term_valid``), with the verdicts above, and two that
release 1.3's draw did not hold:

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Seed, no.
     - Place and change
     - Verdict
   * - 2, 31
     - ``pte_lane.sv:52``, ``sym_valid_in | sym_valid_out`` stuck at 1 in lane 0's ``lane_active``
     - Equivalent, as A0's no. 22 of seed 2 at the same place.
   * - 2, 106
     - ``pte_sample_writer.sv:203``, ``port_write_valid`` stuck at 1
     - Not shown equivalent; by reading the RTL, a gap of the bench (no run was made to show the
       difference). With the write valid held high, the
       RAM that ``port_write_ram`` names is written in every cycle, with the address and data
       registers of the port, which load in every cycle from the stream's current marks, address and
       data. A cycle without a transfer then writes the held sample again where the held marks
       point. After a sample with a frame mark that is word 0 of the buffer that the frame start has
       just left, which in B0 holds window 0's erased mark of a frame that may still be processed.
       The bench holds ``s_axis_tdata`` and ``s_axis_tuser`` after a transfer, and no run starts a
       frame with an erased mark that differs from the frame still being processed, so no run fails.
       The bench may change only for the two mends, so no run was added; the survivor is listed open.

Seed 2 therefore stands one control mutant under release 1.3's draw (17 of 20, bar 14).
