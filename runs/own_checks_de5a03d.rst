Own checks of the three revisions, clean make signoff of de5a03d
================================================================

``make signoff`` from a clean clone of commit de5a03d, placed beside the lock with an empty build folder
and an empty HOME, started at 09:53, rebuilt A0 to GDS and views by 10:00, A1 by the ECO script on it by
10:05, and B0 from its patched RTL by 10:33. The final DEFs of A0 and A1 equal release 1.2's, byte for
byte (MD5 A0 ``29df5c7a...``, A1 ``8689e59d...``); B0's equals layout f14 of run r31 on the working
build (``481676a6...``), and its synthesized netlist is the same file (``583aaa0f...``). The make then ran
every own check of the three levels in order, and each passed, its failing cases among them. Lines from
the log (A0 and A1 as in release 1.2; B0 in full):

A0::

    check_floorplan: 1080 spares (2.52% of instances), farthest cell 60.7 um from a spare gate, 70.2 um from a spare flop
    clock_report: clk slow insertion 4.300 to 4.421 ns, mean 4.359, skew 0.121, port registers (331) within 0.052 of the mean, SRAM pins within 0.348
    clock_report: FAIL clk slow: u_energy_ram_0.u_sram/clk0 clocked 4.679 ns before the mean, limit 0.300   (the failing case)
    check-clocks-case: PASS
    scan_shift: PASS, 9 chains, lengths [669, 669, 669, 669, 669, 669, 669, 669, 146]
    check-scan-case: PASS
    four_state: PASS, every output known after reset          (RTL, then the routed netlist)
    check-xprop-case: PASS
    check-lanes-case: PASS
    check-xor-case: PASS
    bench_runs: 5 of 5 extra runs passed
    bench_runs: 3 of 3 planted faults failed their run

A1::

    a1-equivalence: Verdict: EQUIVALENT (exit 0)              (A1 netlist against the whole synthesized patched RTL)
    scan_shift: PASS, 9 chains, lengths [669, 669, 669, 669, 669, 669, 669, 669, 146]
    four_state: PASS, every output known after reset          (patched RTL, then the A1 netlist)
    xor: pass, 32 layers below mcon are equal
    check-xor: PASS
    bench_runs: 5 of 5 extra runs passed
    bench_runs: 2 of 2 planted faults failed their run

B0::

    check_floorplan: utilization 48.0% now, 48.0% with growth 1.00, target 46% +-3
    check_floorplan: 1140 spares (2.64% of instances), farthest cell 61.6 um from a spare gate, 71.2 um from a spare flop
    check_floorplan: pass
    clock_report: clk slow insertion 3.784 to 4.160 ns, mean 3.879, skew 0.375, port registers (121) within 0.224 of the mean, SRAM pins within 0.655
    clock_report: clk fast insertion 1.349 to 1.489 ns, mean 1.409, skew 0.141, port registers (121) within 0.059 of the mean, SRAM pins within 0.226
    clock_report: pass
    clock_report: FAIL clk slow: u_energy_ram_0.u_sram/clk0 clocked 3.340 ns before the mean, limit 0.300   (the failing case)
    check-clocks-case: PASS
    scan_shift: PASS, 9 chains, lengths [722, 723, 722, 723, 722, 723, 722, 723, 147]
    check-scan-case: PASS
    four_state: PASS, every output known after reset          (patched RTL, then the B0 netlist)
    check-xprop-case: PASS
    lanes 6: pass, 2 figures: FIGURE block_cycles 3456 FIGURE latency_cycles 3525
    lanes 7: pass, 2 figures: FIGURE block_cycles 2880 FIGURE latency_cycles 2951
    check-lanes-case: PASS
    bench_runs: 5 of 5 extra runs passed
    bench_runs: 5 of 5 planted faults failed their run

B0's SRAM path report by mode and corner (estimates, since the SRAM views are typical only)::

    mode     corner kind     sram_ns sram_start                                 sram_end                                      other_ns
    func     slow   setup      1.178 u_sample_ram_o1.u_sram/dout1[1]            u_interp.capture_odd[1]$_DFFE_PP_/D              0.542
    func     slow   hold       0.403 u_sample_writer.g_ram_write[2].address[8]$_DFF_PP0_/Q u_sample_ram_e1.u_sram/addr0[8]  0.343
    func     fast   setup      3.240 u_sample_ram_e1.u_sram/dout1[1]            u_interp.capture_even[1]$_DFFE_PP_/D             3.311
    func     fast   hold       0.136 u_sample_writer.g_ram_write[0].address[7]$_DFF_PP0_/Q u_sample_ram_e0.u_sram/addr0[7]  0.078
    capture  (the same figures as func)
    shift    slow   setup     15.278 u_sample_ram_o1.u_sram/dout1[1]            u_interp.capture_odd[1]$_DFFE_PP_/D              1.935
    shift    slow   hold       0.403 u_sample_writer.g_ram_write[2].address[8]$_DFF_PP0_/Q u_sample_ram_e1.u_sram/addr0[8]  0.343
    shift    fast   setup     17.340 u_sample_ram_e1.u_sram/dout1[1]            u_interp.capture_even[1]$_DFFE_PP_/D             7.224
    shift    fast   hold       0.136 u_sample_writer.g_ram_write[0].address[7]$_DFF_PP0_/Q u_sample_ram_e0.u_sram/addr0[7]  0.078
