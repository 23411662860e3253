Own checks on the signed-off layout of 2620d2e
==============================================

These are the checks that the sign-off command does not make, run on the routed layout of commit 2620d2e
(RTL of bb92c0e).

Scan shift (``make check-scan CHECK_DEF=build/final/pte.def``) traced and shifted every chain of the
netlist written from the routed DEF::

    scan_tb: chain 0 pass, traced 668, shifted 668
    scan_tb: chain 7 pass, traced 669, shifted 669
    scan_tb: chain 8 pass, traced 147, shifted 147
    scan_tb: PASS, 9 chains shifted for 925 cycles

Four-state reset (``make check-xprop`` on the same netlist) found every output known after each reset::

    four_state: 1984 core samples, 576 ring samples
    four_state: PASS, every output known after reset

Lane counts (``make check-lanes``, RTL only) ran the workload against the model with LANES set to 6 and 7 in
copies of the top and the bench. Both matched the model in every word. The failing case removes the mask of bins
32 and up from the lane (``make check-lanes-case``) and fails as it must, on the frame whose tone sits near bin 32::

    lanes 7 with tests/cases/lanes_unmasked.sed: FAIL: ERROR at 2386185.0 ns: frame 3: correction word
        fe07f21b, model fe1df21c (delay index 6, bin 2)

======  =============  ==============  ==========
lanes   block cycles   latency cycles  words
======  =============  ==============  ==========
6       3,456          3,523           match
7       2,880          2,949           match
8       2,304          2,375           match
======  =============  ==============  ==========

Only the workload run is used at 6 and 7 lanes. The other bench runs space windows by the 8-lane block length, so
at 6 and 7 lanes their words come later than those runs wait for, and they fail for that reason alone. The latency
limit of 2,600 cycles applies at 8 lanes, so 8 lanes stays the lane count.
