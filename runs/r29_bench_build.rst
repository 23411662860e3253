r29: bench build time and CI
============================

CI of the landing of release 1.2 passed, but took 5,764 s against the 20 minutes that it aims at. A run of
``.ci/run`` on a clean clone of commit a3b9826, alone on this machine, showed where the time went. Its
first step, the sign-off command's function checks on A0, took 1,049 s, and the bench check alone took
419 s of it, for 42 s of runs.

Cause
-----

Every bench build spent about six minutes in the C++ compiler on one function. The simulator inlines the
bench's tasks into the process that calls them, and every test was called from the one initial process,
so that process became a single function of about 90,000 lines (A0's bench, 6.4 MB of C++ in one file).
The compile time of such a function grows faster than its size, and A1's and B0's benches are larger. CI
builds the bench several times at each level: for the bench check, the two coverage runs, the mutated
bench and its extra runs, and the own extra-run step.

Fix
---

Each test now runs in an initial process of its own, which waits for the start-up to end (commit
e23da58). The main process keeps the start-up, the test name check, the drain and the closing report,
as before. A1's bench patches were regenerated for the new section, and still apply with no fuzz for
change A alone, change B alone and both.

The runs are unchanged. We built the old and new bench of each level with the sign-off command's options
and ran every run of the level, the extra runs included (15 at A0, 17 at A1 and B0). Every log was the
same line for line, apart from the simulator's closing lines (source path and wall time).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Measure
     - Before
     - After
   * - A0 bench, largest C++ function
     - 90,524 lines
     - one function for each test
   * - A0 bench, compile with 4 jobs
     - about 360 s (CI run of a3b9826)
     - 70 s (alone)
   * - A1 bench, build and 17 runs, 4 at a time
     - 715 s
     - 128 s
   * - B0 bench, build and 17 runs, 4 at a time
     - 757 s
     - 186 s

CI
--

CI also ran its steps one after another, while most of them use few cores. ``scripts/ci.sh`` now runs four
groups side by side: A0's function checks and extra runs, A1's, B0's, and the flow through global
placement with the equivalence, early sign-off, floorplan, scan and four-state checks. Each sign-off run
has its own output folder and five cores, and a group that ends before its last step fails.

A clean clone of commit c5bff87 passed ``.ci/run`` in 1,192 s (17 passed, 0 failed), beside a clean
``make signoff`` that was rebuilding the three layouts on the same machine.

.. list-table::
   :header-rows: 1
   :widths: 20 65 15

   * - Group
     - Steps and times (s)
     - Total (s)
   * - A0 function
     - function 879, bench-extra 125
     - 1,004
   * - A1
     - a1-sources 0, function-a1 1,046, bench-extra-a1 146
     - 1,192
   * - B0
     - b0-sources 0, function-b0 243, bench-extra-b0 219
     - 462
   * - flow
     - flow 71, equivalence 47, early 142, floorplan, scan and four-state checks with their cases 53
     - 313

A1's mutant check is now the longest step. Most of its time goes into the runs of mutants that survive or
are set aside, since each of them runs the whole bench with the extra runs. A clean clone of 0c7cad8, with
the same code and the records of release 1.2, passed in 943 s alone on the machine: function 660 s and
bench-extra 105 s for A0, function-a1 812 s and bench-extra-a1 131 s for A1.
