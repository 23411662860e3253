CI runs
=======

Each row is one run of ``.ci/run`` on a clean clone of the named commit, with an empty HOME.

==========  ===================  ==================================================================
Commit      Result               Note
==========  ===================  ==================================================================
f288695     12 passed, 0 failed  its later commits up to 88a2db6 change documents only
43d77bb     12 passed, 0 failed  after the fix of the patched copies' design descriptions; 16 minutes
                                 of steps beside other runs
64eaeab     12 passed, 0 failed  changes since 43d77bb are in documents only
cf084d9     12 passed, 0 failed  landing of release 1.0's records; 958 s
423d733     14 passed, 0 failed  B0's lock, design and bench checks added (function-b0, 148 s);
                                 594 s in all, beside a sign-off run of B0
656dbdd     14 passed, 0 failed  after B0's scan gating and the trace changes; 552 s, beside the
                                 clean make signoff; later commits change documents only
c5bff87     17 passed, 0 failed  bench tests in processes of their own and the steps in four
                                 groups side by side (run r29); 1,192 s, beside the clean make
                                 signoff of the same commit
0c7cad8     17 passed, 0 failed  the same code as c5bff87, with the records of release 1.2; 943 s,
                                 alone on the machine (A1's group the longest: function-a1 812 s,
                                 bench-extra-a1 131 s)
de5a03d     17 passed, 0 failed  release 1.3: B0's power changes and routed repair; 3,501 s under
                                 nice, beside the clean make signoff and three release runs
676999a     passed               landing of release 1.3's records: 1,104 s; the step count of that
                                 run was not kept
a355563     17 passed, 0 failed  records of run r32 on release 1.3's code; 533 s, alone on a new
                                 machine
af9457c     passed               landing of run r32's records: 552 s; the step count of that run
                                 was not kept
d248ac1     28 passed, 0 failed  the mended RTL and its tests, B0's coverage, mutants and flow
                                 steps and A1's early sign-off in five groups; 724 s, beside the
                                 clean make signoff of 5734929
7635199     28 passed, 0 failed  the records of run r33 and A1's shorter NAND hops; 608 s, alone
0f79129     28 passed, 0 failed  B0's tree without clkbuf_16 leaves, the pending row of A1's rerouted
                                 nets and the records of run r34; 557 s, alone
1566c2c     28 passed, 0 failed  A1's held route, the records of run r35, its clean make signoff and
                                 the further mutant draws; 746 s, alone
33ae1f2     28 passed, 0 failed  release 1.4's commit, A0 at the frozen outline; 712 s, beside the
                                 clean make signoff of the same commit
334a9ba     28 passed, 0 failed  release 1.4's documents, run records and pictures; 700 s, alone
==========  ===================  ==================================================================

The landing of release 1.2 (commit a3b9826) was not run through ``.ci/run`` here before it landed, and
its CI took 5,764 s. A run of a3b9826 here, stopped in its second step, took 1,049 s for A0's
function checks alone, most of it in bench builds and mutant runs (run r29).
