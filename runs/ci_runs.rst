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
==========  ===================  ==================================================================

The landing of release 1.2 was not run through ``.ci/run`` here before it landed. A run of ``ddad96e``
was begun beside the clean ``make signoff`` of ``b591762`` and stopped in its first step, to leave the
machine to the sign-off runs. Its new steps had run on their own before: ``make bench-extra`` at each
level passed on the bench of ``b591762``, and ``test=datapath`` of ``ddad96e`` passed on A0, A1 and B0.
The extra runs make the coverage and mutant steps of A0 and A1 longer, so the run may exceed the
20 minutes that CI aims at.
