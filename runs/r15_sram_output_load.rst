r15: larger core, SRAM outputs over their load limit
====================================================

The routed block of r14 used 49.0% of the core less the macros, against the target of 46%. The realized
growth over the scan netlist was 1.22 (420,811 um2 of cells without taps over 345,559 um2), while the
floorplan allowed 1.14. With a growth allowance of 1.22 the core keeps its 351 rows, so the macro top
edges stay on the 6.9 um rule, and widens by 65.3 um. The routed block then used 45.9%.

The quick sign-off run (slack, electrical, clocks, placement, routing, antenna) failed on three SRAM
outputs::

    u_sample_ram_o1.u_sram/dout1[15]       27.559999   30.252213   -2.692213 (VIOLATED)
    u_sample_ram_e0.u_sram/dout1[9]        27.559999   29.928734   -2.368734 (VIOLATED)
    u_sample_ram_o1.u_sram/dout1[14]       27.559999   29.401787   -1.841788 (VIOLATED)

Cause
-----

- Timing-driven global placement put the first buffer of each net 96 to 144 um from the macro pin.
  In r14 electrical repair had placed a buffer about 11 um from the same pins.
- The flow's extraction gave the longest net 24.7 fF of wire, which with the buffer input stayed just
  under the limit. Sign-off extraction read 28.0 fF of wire on the same net, about 13% more.

Fix
---

On global routes, electrical repair runs once more with 20% of every capacitance limit in hand, the
same share as the slew margin. It found 7 nets over the reduced limits and placed a buffer 7 to 13 um
from each of the three pins (r16).

=======================  ================  ================
                         r14               r15
=======================  ================  ================
core (um)                2921.46 x 954.72  2986.78 x 954.72
die (um)                 2961.02 x 992.80  3026.34 x 992.80
cell area, with taps     434,764 um2       436,719 um2
utilization (own)        49.0%             45.9%
setup WNS, flow (ss)     +0.091 ns         +0.029 ns
hold WNS, flow (ff)      +0.069 ns         +0.084 ns
setup slack, sign-off    +0.221 ns         +0.155 ns
hold slack, sign-off     +0.064 ns         +0.082 ns
capacitance violations   0                 3
=======================  ================  ================

Only the six quick checks ran on this layout.
