Own checks on the final layout of 6b58735
=========================================

The checks that the sign-off command does not make, run in a clean clone of commit 6b58735 on the layout that
its ``make signoff`` rebuilt (the layout of r16, core 2,986.8 um wide).

Scan shift (``make check-scan CHECK_DEF=build/final/pte.def``) on the netlist written from the routed DEF::

    scan_tb: chain 0 pass, traced 669, shifted 669
    scan_tb: chain 7 pass, traced 669, shifted 669
    scan_tb: chain 8 pass, traced 146, shifted 146
    scan_tb: PASS, 9 chains shifted for 925 cycles

Four-state reset (``make check-xprop`` on the same netlist and on the RTL)::

    four_state: 1984 core samples, 576 ring samples
    four_state: PASS, every output known after reset

The floorplan and scan targets and the clock report ran inside ``make signoff``::

    check_floorplan: utilization 46.0% now, 46.0% with growth 1.00, target 46% +-3
    check_floorplan: 1080 spares (2.52% of instances), farthest cell 60.7 um from a spare gate, 70.2 um from a spare flop
    check_floorplan: pass
    clock_report: clk slow insertion 4.300 to 4.421 ns, mean 4.359, skew 0.121, port registers (331) within 0.052 of the mean
    clock_report: ring_clk slow insertion 1.452 to 1.475 ns, mean 1.462, skew 0.023, port registers (33) within 0.012 of the mean
    clock_report: pass

The lane-count check reads only the RTL, which is unchanged since bb92c0e, so its result in
``own_checks_2620d2e.rst`` stands. It was not run again.
