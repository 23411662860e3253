r27: bench runs for the gaps of B0's mutants and review
======================================================

B0's sign-off draw left two mutants that the bench did not observe (no. 27, a carry of lane 1's
bin-step adder, and no. 104, the frame record's write condition), and review findings B0-3 and B0-4
had only a probe or nothing behind them. The further draws with seeds 2, 3 and 4 on all three levels,
run on the bench of commit 015e5a3, left more survivors (``runs/mutants_a0.rst``, ``mutants_a1.rst``,
``mutants_b0.rst``). We added five bench runs and one RTL assertion. The design is unchanged: A0, A1
and B0 rebuilt to release 1.1's DEF, B0 with the assertion in its RTL.

Sign-off takes at most twelve runs in a design's bench, and A1's and B0's benches hold twelve that
stay as they were. The new runs therefore stand in each level's extra bench, a second list of runs of
the same bench top in ``signoff/NAME.toml``. Sign-off's coverage and mutant checks count it, but its
bench check does not run it and a release run does not count it. ``make bench-extra`` (with
``a1-bench-extra`` and ``b0-bench-extra``) runs the list at each level and passes only when every run
ends with BENCH PASS. ``make bench-extra-case`` plants each fault of ``tests/cases/bench_faults.txt``
in a copy of the RTL and passes only when the named run fails on a check of its own.

New runs
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - What it does
     - What it answers
   * - ``test=bins``, seed 13
     - 32 frames, one for each bin, whose peaks fall on each of the 32 bins and each of the 16 delay
       indices. The run fails when a frame misses its bin or delay index, or when a bin or index is
       never hit. Bins 0 to 2, 8 to 10 and 24 to 26 run at steps 68, 145 and 114, where B0's adder of
       the bin step carries from bits 2 to 5 through bits 6 to 9.
     - mutant 27 of B0's default draw; a stuck bin-step bit of any lane
   * - ``test=live_config``, seed 14
     - Sets with a different seed, step and shift are committed while a frame is stored, while it is
       processed, 125 to 175 ns before frame starts, and after two frames stored back to back. Where
       the frame start meets the set in flight, the word of either set is accepted. The bench checks
       with the model that the words of the old set, the new set and every mix differ.
     - mutant 104 of B0's default draw, and the same gap in A0 and A1
   * - ``test=abandon``, seed 15
     - Frames abandoned 3 and 5 cycles after their last sample with the blocks idle, and one abandoned
       while a block runs, each followed by a frame start on the edge before the release (refused) and
       a whole frame on the edge after it (opened, word checked).
     - review finding B0-3, and the release cycle that the interface states
   * - ``test=datapath``, seed 16
     - Peaks at delay index 15 in the last bin group, whose sums drain with no block behind them,
       pilots near full scale on the bins of lane 5, and lane 1's bins at five steps that carry
       through most cells of B0's bin-step adder.
     - datapath survivors of the further draws
   * - ``test=control``, seed 17
     - Windows an odd number of cycles apart, a peak in the last pass of a block, faint peaks at
       shifts 8 to 12, a full frame stored ahead of its blocks beside a short frame in each buffer
       order, and sets committed with no transfer running that a frame start takes as soon as they
       must have arrived.
     - control survivors of the further draws

B0's block control gained an assertion that every sample read feeds the tap window or a held pair
(finding B0-4). It sits beside the read enables, which the interpolator does not see, and checks that
a read goes out with a held request, or with a slot request at a symbol whose window takes the
captured pair, on the buffer that the capture stage selects. Synthesis does not read it: B0's
synthesized netlist has the same checksum with and without it (``573a6daa...``), and B0's DEF equals
release 1.1's.

Two changes to the bench's expected configuration go with the runs. A set that a COMMIT sends with no
transfer running counts as taken once the interface's bound for that transfer has passed, where the
bench used to call a frame start in that span a schedule error. A set that has settled is taken into
the held set when a newer one is sent, so that a later frame start that meets the newer set compares
against the right old one. The runs of release 1.1 give the same logs on A0, A1 and B0 with the
changed bench, but for timing lines.

Failing cases
-------------

Each planted fault changes one line of a copy of the RTL (``tests/cases/*.sed``). The drained fault, the
two read faults without the assertion and A0's record fault pass every run of release 1.1's bench, and
mutants 27 and 104 survived its default draw. The sed form of mutant 104 fails ``test=random`` with seed 9
of that bench on B0 (frames 2 and 3), so it is not exactly the mutant check's change, and the stuck bits of
lanes 3 and 6 were not run on it.

.. list-table::
   :header-rows: 1
   :widths: 28 14 12 46

   * - Fault
     - Level
     - Run
     - Result
   * - ``bins_b0_lane1_carry.sed``: mutant 27, the carry term ``group_propagate[9] &
       group_generate[5]`` of lane 1's bin-step adder lost
     - B0
     - bins
     - fails: ``frame 2: correction word 8004f000, model 8000f0e2 (delay index 8, bin 1)``, also
       bins 9 and 25; the mutant check's own mutated netlist gives the same six errors
   * - ``bins_a0_lane3_step.sed``: bit 5 of lane 3's bin step stuck at 0
     - A0
     - bins
     - fails: 9 errors, e.g. ``frame 11: correction word fffcf9ff, model fffcf9fe (delay index 8,
       bin 10)``
   * - ``bins_a0_lane6_step.sed``: bit 4 of lane 6's bin step stuck at 1
     - A0, A1
     - bins
     - fails: e.g. ``frame 6: correction word f800f4d2, model f800f4dd (delay index 0, bin 5)``
   * - ``live_b0_record_load.sed``: mutant 104, ``record_load`` inverted
     - B0
     - live_config
     - fails: 4 errors, e.g. ``frame 2: correction word fb3e0c0a, model 83dd0c0f``
   * - ``live_a0_record_load.sed``: the frame records loaded in every cycle
     - A0, A1
     - live_config
     - fails: ``frame 10: correction word fa5502f2, model f9cc0419``, the word of the old seed with
       the new step and shift
   * - ``abandon_b0_drained.sed``: ``drained`` without the copies of the previous cycle's slot and
       held-pair valids
     - B0
     - abandon
     - fails: ``1 correction words missing, the first for frame 4``; the refused frame start is
       opened because the buffer is released three cycles early
   * - ``reads_b0_symbol35.sed``: a sample read also at symbol 35
     - B0
     - every run (edges in the case list)
     - fails the read assertion: ``sample read 01 feeds no tap window or held pair (symbol 0, delay
       1, held 0)``
   * - ``reads_b0_symbol0.sed``: a read also at symbol 0 of delay indices 0 to 7
     - B0
     - every run
     - fails the read assertion: ``(symbol 1, delay 0, held 0)``

The third change of finding B0-4 (``reads_b0_fraction.sed``: ``window_fraction`` reset to 0 and the
erased mark captured on held reads only) passes every run and is equivalent, as the design review
records. The equivalence checker proved its erased half on the interpolator alone and gave no answer
on its reset half within 900 s.

Notes on the runs
-----------------

- Mutant 27 changes lane 1's bin step only at a few steps (bin 1 at 68, 136 and 204, bin 9 at 143 to
  146, bin 25 at 114 and 228) and never bin 17, so the steps of ``test=bins`` are chosen for it. A
  different single carry of that adder is caught only where one of the run's steps needs it.
- Mutant 104 and the A0 fault leave the open frame's own record alone: every record write goes to the
  other buffer. They show only while the older frame is still processed (B0 reads its record in every
  cycle) or waits for its first block (A0 and A1 read it at the first block). No one-line change of
  A0's writer makes the open frame's own record follow the waiting set, so that half of the run's
  check has no planted fault, nor has the rule that no frame takes a mix of two sets.
- In ``test=abandon`` the release with a block running is checked as a bound (refused at 2,304
  cycles after the last sample, opened at 2,400), since the exact cycle is two cycles later in B0,
  whose writer counts a window one cycle later. A release up to about 35 cycles early there would
  pass.
- ``test=bins`` needs about 0.9 million cycles, since each of its 32 words takes twelve blocks; it is
  the longest of the new runs.
