Own checks of both revisions, clean make signoff of 4f5a082
===========================================================

``make signoff`` from a clean clone of commit 4f5a082, with an empty build folder, rebuilt A0 from
synthesis to GDS and views (the final database equal, byte for byte, to r16's) and A1 by the ECO script
on it, then ran the project's own checks on each routed revision before the sign-off command. Every
check passed, and every failing case was caught. Lines from its log, in order:

A0::

    check_floorplan: utilization 46.0% now, 46.0% with growth 1.00, target 46% +-3
    check_floorplan: 1080 spares (2.52% of instances), farthest cell 60.7 um from a spare gate, 70.2 um from a spare flop
    check_floorplan: pass
    clock_report: clk slow insertion 4.300 to 4.421 ns, mean 4.359, skew 0.121, port registers (331) within 0.052 of the mean, SRAM pins within 0.348
    clock_report: clk fast insertion 1.567 to 1.619 ns, mean 1.592, skew 0.052, port registers (331) within 0.023 of the mean, SRAM pins within 0.141
    clock_report: pass
    scan_shift: PASS, 9 chains, lengths [669, 669, 669, 669, 669, 669, 669, 669, 146]
    check-scan-case: PASS
    four_state: PASS, every output known after reset          (RTL, then the routed netlist)
    check-xprop-case: PASS
    lanes 6: pass, 2 figures: FIGURE block_cycles 3456 FIGURE latency_cycles 3523
    lanes 7: pass, 2 figures: FIGURE block_cycles 2880 FIGURE latency_cycles 2949
    lanes 7 with tests/cases/lanes_unmasked.sed: FAIL: ERROR at 2386185.0 ns: frame 3: correction word fe07f21b, model fe1df21c
    check-lanes-case: PASS
    xor: FAIL 14 of 32 layers below mcon differ               (A0 against a copy with one spare moved by a site)
    check-xor-case: PASS

A1::

    a1-equivalence: equivalent, exit 0                         (A1 netlist against the whole synthesized patched RTL)
    check_floorplan: utilization 46.0% now, 46.0% with growth 1.00, target 46% +-3
    check_floorplan: pass
    clock_report: clk slow insertion 4.305 to 4.424 ns, mean 4.361, skew 0.119, port registers (331) within 0.052 of the mean, SRAM pins within 0.347
    clock_report: clk fast insertion 1.568 to 1.619 ns, mean 1.593, skew 0.052, port registers (331) within 0.023 of the mean, SRAM pins within 0.141
    clock_report: pass
    scan_shift: PASS, 9 chains, lengths [669, 669, 669, 669, 669, 669, 669, 669, 146]
    four_state: PASS, every output known after reset          (patched RTL, then the A1 netlist)
    xor: pass, 32 layers below mcon are equal
    check-xor: PASS

The floorplan check counts the spares by name, so on A1 it still reports all 1,080, of which the respin
took 66 (``runs/r18_eco_a1.rst``). The scan shift passes through the six spare flops that the respin
uses, which keep their places in the chains.
