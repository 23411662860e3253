Own checks of the three revisions, clean make signoff of b591762
================================================================

``make signoff`` from a clean clone of commit b591762, placed beside the lock with an empty build folder,
rebuilt A0 from synthesis to GDS and views, A1 by the ECO script on it, and B0 from its patched RTL. The
final DEFs equal release 1.1's, byte for byte (A0 ``29df5c7a...``, A1 ``8689e59d...``, B0
``63f00bd6...``), and B0's synthesized netlist, with the read assertion in its RTL, is the same file
(``573a6daa...``). The make ran A0's and A1's own checks in order. To fit the time, B0's own checks and
the three sign-off runs were then started by hand on the same build, with the commands of the make's
recipe, side by side, and the make was stopped before its own sign-off runs. Lines from the logs, in order:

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
    check-lanes-case: PASS
    xor: FAIL 14 of 32 layers below mcon differ               (A0 against a copy with one spare moved by a site)
    check-xor-case: PASS
    bench_runs: pass test=bins,seed=13 in 26.4 s: BENCH PASS
    bench_runs: pass test=live_config,seed=14 in 7.9 s: BENCH PASS
    bench_runs: pass test=abandon,seed=15 in 3.9 s: BENCH PASS
    bench_runs: pass test=datapath,seed=16 in 10.1 s: BENCH PASS
    bench_runs: pass test=control,seed=17 in 9.2 s: BENCH PASS
    bench_runs: 5 of 5 extra runs passed
    bench_runs: pass, test=bins,seed=13 failed with tests/cases/bins_a0_lane3_step.sed in 28.1 s: ERROR at 3612917.4 ns: frame 11: correction word fffcf9ff, model fffcf9fe (delay index 8, bin 10)
    bench_runs: pass, test=bins,seed=13 failed with tests/cases/bins_a0_lane6_step.sed in 30.0 s: ERROR at 1972510.6 ns: frame 6: correction word f800f4d2, model f800f4dd (delay index 0, bin 5)
    bench_runs: pass, test=live_config,seed=14 failed with tests/cases/live_a0_record_load.sed in 9.8 s: ERROR at 3340595.4 ns: frame 10: correction word fa5502f2, model f9cc0419 (delay index 2, bin 20)
    bench_runs: 3 of 3 planted faults failed their run

A1::

    a1-equivalence: equivalent, exit 0                         (A1 netlist against the whole synthesized patched RTL)
    check_floorplan: pass
    clock_report: clk slow insertion 4.305 to 4.424 ns, mean 4.361, skew 0.119, port registers (331) within 0.052 of the mean, SRAM pins within 0.347
    clock_report: clk fast insertion 1.568 to 1.619 ns, mean 1.593, skew 0.052, port registers (331) within 0.023 of the mean, SRAM pins within 0.141
    clock_report: pass
    scan_shift: PASS, 9 chains, lengths [669, 669, 669, 669, 669, 669, 669, 669, 146]
    four_state: PASS, every output known after reset          (patched RTL, then the A1 netlist)
    xor: pass, 32 layers below mcon are equal
    check-xor: PASS
    bench_runs: pass test=bins,seed=13 in 22.7 s: BENCH PASS
    bench_runs: pass test=live_config,seed=14 in 6.9 s: BENCH PASS
    bench_runs: pass test=abandon,seed=15 in 3.5 s: BENCH PASS
    bench_runs: pass test=datapath,seed=16 in 6.8 s: BENCH PASS
    bench_runs: pass test=control,seed=17 in 11.1 s: BENCH PASS
    bench_runs: 5 of 5 extra runs passed
    bench_runs: pass, test=bins,seed=13 failed with tests/cases/bins_a0_lane6_step.sed in 31.7 s: ERROR at 1972510.6 ns: frame 6: correction word f800f4d2, model f800f4dd (delay index 0, bin 5)
    bench_runs: pass, test=live_config,seed=14 failed with tests/cases/live_a0_record_load.sed in 8.8 s: ERROR at 3340595.4 ns: frame 10: correction word fa5502f2, model f9cc0419 (delay index 2, bin 20)
    bench_runs: 2 of 2 planted faults failed their run

B0::

    check_floorplan: utilization 48.1% now, 48.1% with growth 1.00, target 46% +-3
    check_floorplan: 1150 spares (2.61% of instances), farthest cell 79.0 um from a spare gate, 77.1 um from a spare flop
    check_floorplan: pass
    clock_report: clk slow insertion 4.594 to 4.829 ns, mean 4.667, skew 0.235, port registers (153) within 0.084 of the mean, SRAM pins within 0.396
    clock_report: clk fast insertion 1.659 to 1.756 ns, mean 1.696, skew 0.098, port registers (153) within 0.036 of the mean, SRAM pins within 0.155
    clock_report: pass
    scan_shift: PASS, 9 chains, lengths [723, 723, 723, 723, 723, 723, 723, 723, 145]
    check-scan-case: PASS
    four_state: PASS, every output known after reset          (patched RTL, then the B0 netlist)
    check-xprop-case: PASS
    lanes 6: pass, 2 figures: FIGURE block_cycles 3456 FIGURE latency_cycles 3525
    bench_runs: pass test=bins,seed=13 in 60.6 s: BENCH PASS
    bench_runs: pass test=live_config,seed=14 in 17.0 s: BENCH PASS
    bench_runs: pass test=abandon,seed=15 in 6.2 s: BENCH PASS
    bench_runs: pass test=datapath,seed=16 in 17.8 s: BENCH PASS
    bench_runs: pass test=control,seed=17 in 21.2 s: BENCH PASS
    bench_runs: 5 of 5 extra runs passed

B0's 7-lane check with its failing case, its SRAM path report and the planted faults of its extra runs
(``make b0-bench-extra-case``) had not finished when this record was written. The planted faults of
B0's bins, abandon and read cases had passed with the same runner at commit 543708b, each run failing
on its fault::

    bench_runs: pass, test=bins,seed=13 failed with tests/cases/bins_b0_lane1_carry.sed in 44.2 s: ERROR at 580805.0 ns: frame 2: correction word 8004f000, model 8000f0e2 (delay index 8, bin 1)
    bench_runs: pass, test=abandon,seed=15 failed with tests/cases/abandon_b0_drained.sed in 5.2 s: ERROR at 465105.0 ns: 1 correction words missing, the first for frame 4
    bench_runs: pass, test=edges,seed=5 failed with tests/cases/reads_b0_symbol35.sed in 0.0 s: [5475000] %Error: pte_block_ctrl.sv:235: Assertion failed in pte_tb.dut.u_block_ctrl: sample read 01 feeds no tap window or held pair (symbol 0, delay 1, held 0)
    bench_runs: pass, test=edges,seed=5 failed with tests/cases/reads_b0_symbol0.sed in 0.0 s: [5125000] %Error: pte_block_ctrl.sv:235: Assertion failed in pte_tb.dut.u_block_ctrl: sample read 01 feeds no tap window or held pair (symbol 1, delay 0, held 0)
    bench_runs: 4 of 4 planted faults failed their run

B0's record fault
(``live_b0_record_load.sed``) was not run by the runner; it failed ``test=live_config`` with 4 errors
when the run was written (run r27).
