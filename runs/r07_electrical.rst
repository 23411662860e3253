r07: slew violations left at placement
======================================

A look at the limits of the placed design (r06) showed slew violations that the placement repair had
left::

    spare_181_flop/SCD                      0.50    1.07   -0.57 (VIOLATED)
    spare_192_flop/Q                        0.50    1.07   -0.57 (VIOLATED)
    u_sample_ram_e1.u_sram/din0[7]          0.50    0.63   -0.13 (VIOLATED)
    u_sample_ram_o1.u_sram/din0[8]          0.50    0.59   -0.09 (VIOLATED)

Cause
-----

- The spares stand where the spare script puts them until detailed placement, which moved some of them
  far from their sites after repair had judged their wires. The chain links between spare flops were
  then too long for the sdfrtp_1 that drives them.
- Setup repair resizes cells after electrical repair, and some of the drivers of the sample RAMs'
  write data came out too weak for the long way round the macros to port 0, which faces the die edge.

Fix
---

The placement stage legalizes first, then repairs electrically, repairs setup, legalizes, repairs
electrically a second time and legalizes again. The limits report of the stage now lists no
violation of slew, load or fan-out.

=====================  ==========  ==========
                       r06         r07
=====================  ==========  ==========
slew violations        19          0
func setup WNS         +0.791 ns   +0.743 ns
shift setup WNS        +1.357 ns   +3.261 ns
trial global route     +0.67 ns    +0.63 ns
overflow (adjusted)    9,076       7,325
utilization, placed    46.3%       45.8%
=====================  ==========  ==========
