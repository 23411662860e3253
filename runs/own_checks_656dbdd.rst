Own checks of the three revisions, clean make signoff of 656dbdd
================================================================

``make signoff`` from a clean clone of commit 656dbdd, placed beside the lock with an empty build folder
and an empty HOME, rebuilt A0 from synthesis to GDS and views (the final DEF equal, byte for byte, to
release 1.0's), A1 by the ECO script on it (its DEF equal to release 1.0's too), and B0 from its patched
RTL (its DEF equal to that of run r24's final run f20), then ran the project's own checks on each routed
revision before the sign-off command. Every check passed, and every failing case was caught. Lines from
its log, in order:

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
    check_floorplan: pass
    clock_report: clk slow insertion 4.305 to 4.424 ns, mean 4.361, skew 0.119, port registers (331) within 0.052 of the mean, SRAM pins within 0.347
    clock_report: clk fast insertion 1.568 to 1.619 ns, mean 1.593, skew 0.052, port registers (331) within 0.023 of the mean, SRAM pins within 0.141
    clock_report: pass
    scan_shift: PASS, 9 chains, lengths [669, 669, 669, 669, 669, 669, 669, 669, 146]
    four_state: PASS, every output known after reset          (patched RTL, then the A1 netlist)
    xor: pass, 32 layers below mcon are equal
    check-xor: PASS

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
    lanes 7 with tests/cases/lanes_unmasked.sed: FAIL: ERROR at 2100945.0 ns: frame 3: correction word fe07f21b, model fe1df21c
    check-lanes-case: PASS

B0's paths at the SRAM pins by mode and corner (``make b0-sram-paths``, estimates on the typical-only
SRAM views with a 10% derate), worst slack in ns::

    mode     corner kind     sram_ns  sram_start / sram_end                                          other_ns
    func     slow   setup      0.394  u_sample_ram_o1.u_sram/dout1[12] -> u_interp.capture_odd[12]      0.170
    func     slow   hold       0.403  u_sample_writer.ram_write_address[23] -> u_sample_ram_e1/addr0[5] 0.419
    func     fast   setup      3.005  u_sample_ram_o1.u_sram/dout1[12] -> u_interp.capture_odd[12]      3.346
    func     fast   hold       0.119  u_sample_writer.ram_write_address[23] -> u_sample_ram_e1/addr0[5] 0.121
    shift    slow   setup     14.494  (as func)                                                         1.142
    shift    fast   hold       0.119  (as func)                                                         0.123

The capture mode gives the func figures. The floorplan check counts the spares by name; B0 takes none.
