r24: closing B0 after the RTL changes
=====================================

With the lane, interpolator and control patches in (commit 2449cc4), every unit met 10.0 ns after
placement with at least +1.0 ns on ideal clocks, and the tree stage ended at +0.21 ns. We then ran
the whole flow and sign-off's slack, clock and electrical checks on each layout, each from a clean
B0 build folder at 8 threads, and fixed what each run showed at its cause. The runs below decided
something; intermediate trials that only confirmed a cause are left out.

Runs
----

=====  ===============================================  ==========  ==============================
Run    Change                                           Sign-off    What it showed
=====  ===============================================  ==========  ==============================
f4     all RTL patches of 2449cc4                       +0.036 ns   port paths worst
                                                                    (``s_axis_tvalid`` to
                                                                    ``ram_write_data``); a 1.1 mm
                                                                    net of ``accept`` at 1.06 ns
                                                                    of slew
f5     RAM write address and data taken every cycle;    (flow)      writer's registers placed
       routed repairs keep 0.1 ns                       -0.16 ns    up to 1.4 mm from the port,
                                                                    -1.64 ns after the tree
f6,    a placement region beside the west ports for     not         global routing overflowed in
f7     the writer's control (and the correction port)   routed      the channel between the sample
                                                                    RAMs (986 nets for 838 tracks)
altA   no region; peak results on the free clock        -1.257 ns   ``scan_in[0]`` to the first
                                                                    flop of the westmost chain,
                                                                    2.9 mm away
f8     RAM writes pipelined beside the port; chains     +0.181 ns   four pins 3 to 31 ps over the
       as loops that start and end at the east edge                 0.5 ns slew limit
f9     a last resizing stage on the routed database     +0.194 ns   one net 61 ps over the slew
                                                                    limit, routed again by the
                                                                    stage itself
f10    resizing in three rounds                         +0.19 ns    two nets 10 and 85 ps over:
                                                                    a larger cell loaded its own
                                                                    driver more
f11    rounds until no driver is left to grow (seven)   +0.195 ns   every check passes but the
                                                                    record
f12    block control's drained term as A1's (4d17e35)   +0.2 ns     a spare tie cell pushed
                                                                    830 um from its cluster,
                                                                    0.59 ns on the buffered tie net
f14    tie cells moved back, buffers off tie nets       +0.24 ns    ``din0[22]`` of RAM e0 at
                                                                    0.59 ns: a 1.1 mm net round
                                                                    the macro in the die margin,
                                                                    with a scan link on it
f16    such nets routed again on met3 and met4          +0.237 ns   SIGNOFF PASS with --record
                                                                    (commit bdba595); the clean
                                                                    run's own check found
                                                                    ``scan_out`` unknown after
                                                                    reset
f20    each loop's scan output gated by ``scan_en``     +0.168 ns   SIGNOFF PASS with --record
       (1cfc30e), with the ECO stage's stops                        (commit 1cfc30e), every own
                                                                    check passes
=====  ===============================================  ==========  ==============================

Causes and fixes
----------------

*Port paths.* With 4.5 ns outside, 0.30 ns of uncertainty and about 0.45 ns of clock variation on a
4.5 ns tree, an input path has about 4.3 ns inside the block. The placer put the writer's registers
beside their loads: the RAM write registers by the RAM pins in the channel at x = 740 um and the frame
state by block control at x = 1,380 um. A region that held the control beside the port crowded the
channel that every west port and RAM pin already crosses, and global routing failed twice, so we
dropped it. The writer now takes each write into registers beside the port and passes it to the
registers at the RAM pins a cycle later (``b0/05_writer.patch``), with the window count one cycle
later to match; latency rose to 2,377 cycles. The port paths then end at registers next to their
pins, and the long wires to the RAMs have a whole cycle.

*Scan ports.* Chains were strips along the block, so the westmost chain began and ended 2.9 mm from
the scan ports at the east edge. A0 met that at 11.36 ns; B0 missed by 1.26 ns. Chains are now loops
across the block (``SCAN_CHAIN_SHAPE = loops``, B0 only): west along the south half of a band and
back east along its north half.

*Spare tie cells.* In a crowded channel, legalization pushed three spare clusters' tie cells 800 um and
more from their clusters, and the repair buffered the constants. The routed stage now moves such ties
back to their loads and takes the buffers off tie nets.

*Nets round the macros.* The sample RAMs' write pins face the die edge, and the margin between a macro
and the die edge holds no rows. One write data net of RAM e0 ran 1.1 mm through that margin, with a
scan link to a spare flop on the same net, and neither a larger driver nor a buffer could help. Nets
that stay over the limit after resizing are routed again on met3 and met4, whose resistance is about a
third of met1's and met2's.

*Scan outputs.* A loop may end on a flop that stays unknown after a reset in functional mode, which the
four-state check found at ``scan_out[1]`` to ``scan_out[5]`` of f16 (A0's strips happened to end on
known flops). Ending each loop on a flop with a reset was not enough: such a flop can still load an
unknown value once its clock runs. Each loop's output now passes an AND gate with ``scan_en``, so it
reads 0 outside shift; the floorplan check and the scan shift trace follow a chain through that gate.

*Slew after routing.* The antenna rounds route some nets again after the routed repair, and sign-off's
extraction reads long nets up to 16% slower than the flow's. The new stage ``flow/eco_routed.tcl``
(``make b0-routed-eco``, B0 only) gives the driver of every net within 20% of the limit the next
larger cell of its kind, repairs setup and hold where they miss, and routes only the changed nets. A
first form that let the repair add buffers made things worse: legalization moved the buffers and the
nets routed again reached 0.65 ns. Resizing alone left one net over the limit, which the stage had
routed again itself, so it now repeats until no driver is left to grow.

The final run f20 is the flow of commit 1cfc30e. Its routed stage moved the far tie cells back, resized in
rounds until no driver could grow, and routed one net again on met3 and met4. Sign-off with
``--record``::

    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed
    PASS  clocks       24 of 24 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS pte_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ================  ================  ================
Figure (sign-off)                      r23               f16               f20
=====================================  ================  ================  ================
setup slack at ss                      +0.148 ns         +0.237 ns         +0.168 ns
hold slack at ff                       +0.062 ns         +0.092 ns         +0.118 ns
``clk`` mean arrival at ss             4.64 ns           4.20 ns           4.74 ns
clock skew / port skew                 0.116 / 0.073 ns  0.188 / 0.061 ns  0.267 / 0.093 ns
placed cells                           44,674            44,262            44,136
latency                                2,375 cycles      2,377 cycles      2,377 cycles
=====================================  ================  ================  ================

The setup margin no longer rests on repair of long arithmetic: after placement every unit met with at
least +1.0 ns on ideal clocks, and the worst paths at sign-off are port paths (``s_axis_tuser[0]`` to
``record_load``, +0.168 ns). The tree's insertion moved between 3.95 and 4.74 ns at ss over the
placements of nearly the same netlist (f11, f16, f20), with the builder's tree on each.

Not run on the intermediate layouts: the own checks, and sign-off's DRC and mutants on f8. The own
checks on the final layout run in ``make signoff``.
