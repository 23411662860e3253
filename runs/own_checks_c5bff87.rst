Own checks of the three revisions, clean make signoff of c5bff87
================================================================

``make signoff`` from a clean clone of commit c5bff87, placed beside the lock with an empty build folder
and an empty HOME, rebuilt A0 from synthesis to GDS and views in 10 minutes, A1 by the ECO script on it,
and B0 from its patched RTL, all three by 23:03 after a start at 22:25. The final DEFs equal release 1.1's,
byte for byte (MD5 A0 ``29df5c7a...``, A1 ``8689e59d...``, B0 ``63f00bd6...``), and B0's synthesized netlist
is the same file as release 1.2's first build (``573a6daa...``). The make then ran every own check of the
three levels in order, from 23:04 to 23:44, and each passed. Lines from the log, in order:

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
    bench_runs: pass test=bins,seed=13 in 25.7 s: BENCH PASS
    bench_runs: pass test=live_config,seed=14 in 9.4 s: BENCH PASS
    bench_runs: pass test=abandon,seed=15 in 3.3 s: BENCH PASS
    bench_runs: pass test=datapath,seed=16 in 10.5 s: BENCH PASS
    bench_runs: pass test=control,seed=17 in 11.1 s: BENCH PASS
    bench_runs: 5 of 5 extra runs passed
    bench_runs: pass, test=bins,seed=13 failed with tests/cases/bins_a0_lane3_step.sed in 25.0 s: ERROR at 3612917.4 ns: frame 11: correction word fffcf9ff, model fffcf9fe (delay index 8, bin 10)
    bench_runs: pass, test=bins,seed=13 failed with tests/cases/bins_a0_lane6_step.sed in 22.0 s: ERROR at 1972510.6 ns: frame 6: correction word f800f4d2, model f800f4dd (delay index 0, bin 5)
    bench_runs: pass, test=live_config,seed=14 failed with tests/cases/live_a0_record_load.sed in 7.8 s: ERROR at 3340595.4 ns: frame 10: correction word fa5502f2, model f9cc0419 (delay index 2, bin 20)
    bench_runs: 3 of 3 planted faults failed their run

A1::

    a1-equivalence: equivalent, exit 0                        (A1 netlist against the whole synthesized patched RTL)
    check_floorplan: utilization 46.0% now, 46.0% with growth 1.00, target 46% +-3
    check_floorplan: 1080 spares (2.52% of instances), farthest cell 60.7 um from a spare gate, 70.2 um from a spare flop
    check_floorplan: pass
    clock_report: clk slow insertion 4.305 to 4.424 ns, mean 4.361, skew 0.119, port registers (331) within 0.052 of the mean, SRAM pins within 0.347
    clock_report: clk fast insertion 1.568 to 1.619 ns, mean 1.593, skew 0.052, port registers (331) within 0.023 of the mean, SRAM pins within 0.141
    clock_report: pass
    scan_shift: PASS, 9 chains, lengths [669, 669, 669, 669, 669, 669, 669, 669, 146]
    four_state: PASS, every output known after reset          (patched RTL, then the A1 netlist)
    xor: pass, 32 layers below mcon are equal
    check-xor: PASS
    bench_runs: pass test=bins,seed=13 in 29.5 s: BENCH PASS
    bench_runs: pass test=live_config,seed=14 in 8.7 s: BENCH PASS
    bench_runs: pass test=abandon,seed=15 in 4.1 s: BENCH PASS
    bench_runs: pass test=datapath,seed=16 in 10.5 s: BENCH PASS
    bench_runs: pass test=control,seed=17 in 10.1 s: BENCH PASS
    bench_runs: 5 of 5 extra runs passed
    bench_runs: pass, test=bins,seed=13 failed with tests/cases/bins_a0_lane6_step.sed in 29.4 s: ERROR at 1972510.6 ns: frame 6: correction word f800f4d2, model f800f4dd (delay index 0, bin 5)
    bench_runs: pass, test=live_config,seed=14 failed with tests/cases/live_a0_record_load.sed in 9.6 s: ERROR at 3340595.4 ns: frame 10: correction word fa5502f2, model f9cc0419 (delay index 2, bin 20)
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
    lanes 7: pass, 2 figures: FIGURE block_cycles 2880 FIGURE latency_cycles 2951
    check-lanes-case: PASS
    bench_runs: pass test=bins,seed=13 in 46.1 s: BENCH PASS
    bench_runs: pass test=live_config,seed=14 in 14.6 s: BENCH PASS
    bench_runs: pass test=abandon,seed=15 in 5.8 s: BENCH PASS
    bench_runs: pass test=datapath,seed=16 in 19.6 s: BENCH PASS
    bench_runs: pass test=control,seed=17 in 15.1 s: BENCH PASS
    bench_runs: 5 of 5 extra runs passed
    bench_runs: pass, test=bins,seed=13 failed with tests/cases/bins_b0_lane1_carry.sed in 47.6 s: ERROR at 580805.0 ns: frame 2: correction word 8004f000, model 8000f0e2 (delay index 8, bin 1)
    bench_runs: pass, test=abandon,seed=15 failed with tests/cases/abandon_b0_drained.sed in 5.1 s: ERROR at 465105.0 ns: 1 correction words missing, the first for frame 4
    bench_runs: pass, test=edges,seed=5 failed with tests/cases/reads_b0_symbol35.sed in 0.0 s: [5475000] %Error: pte_block_ctrl.sv:235: Assertion failed in pte_tb.dut.u_block_ctrl: sample read 01 feed...
    bench_runs: pass, test=edges,seed=5 failed with tests/cases/reads_b0_symbol0.sed in 0.0 s: [5125000] %Error: pte_block_ctrl.sv:235: Assertion failed in pte_tb.dut.u_block_ctrl: sample read 01 feeds...
    bench_runs: pass, test=live_config,seed=14 failed with tests/cases/live_b0_record_load.sed in 15.1 s: ERROR at 603805.0 ns: frame 2: correction word fb3e0c0a, model 83dd0c0f (delay index 12, bin 28)
    bench_runs: 5 of 5 planted faults failed their run

B0's SRAM path report by mode and corner (estimates, since the SRAM views are typical only)::

    mode     corner kind     sram_ns sram_start                                 sram_end                                      other_ns
    func     slow   setup      0.394 u_sample_ram_o1.u_sram/dout1[12]           u_interp.capture_odd[12]$_DFFE_PP_/D             0.170
    func     slow   hold       0.403 u_sample_writer.ram_write_address[23]$_DFF_PP0_/Q u_sample_ram_e1.u_sram/addr0[5]                  0.419
    func     fast   setup      3.005 u_sample_ram_o1.u_sram/dout1[12]           u_interp.capture_odd[12]$_DFFE_PP_/D             3.346
    func     fast   hold       0.119 u_sample_writer.ram_write_address[23]$_DFF_PP0_/Q u_sample_ram_e1.u_sram/addr0[5]                  0.121
    capture  slow   setup      0.394 u_sample_ram_o1.u_sram/dout1[12]           u_interp.capture_odd[12]$_DFFE_PP_/D             0.170
    capture  slow   hold       0.403 u_sample_writer.ram_write_address[23]$_DFF_PP0_/Q u_sample_ram_e1.u_sram/addr0[5]                  0.533
    capture  fast   setup      3.005 u_sample_ram_o1.u_sram/dout1[12]           u_interp.capture_odd[12]$_DFFE_PP_/D             3.346
    capture  fast   hold       0.119 u_sample_writer.ram_write_address[23]$_DFF_PP0_/Q u_sample_ram_e1.u_sram/addr0[5]                  0.123
