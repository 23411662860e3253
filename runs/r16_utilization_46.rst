r16: utilization at 46%, complete sign-off passes
=================================================

The layout of commit a6d99a7 sizes the core for a growth of 1.22 over the scan netlist and repairs
capacitance on global routes with 20% of each limit in hand (r15). The core keeps 351 rows and the
macro top edges at 973.76 um and 421.70 um or 435.58 um, within 0.08 um of the 6.9 um rule. It widens
from 2921.46 um to 2986.78 um, so the core is 3.13 to 1 and the die 3.05 to 1. The extra width falls in the lane zone
between the sample and energy RAMs, and the macro gaps, pin sides and orientations are unchanged.

The floorplan check on the routed block and the complete sign-off run gave::

    check_floorplan: utilization 46.0% now, 46.0% with growth 1.00, target 46% +-3
    check_floorplan: 1080 spares (2.52% of instances), farthest cell 60.7 um from a spare gate, 70.2 um from a spare flop
    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS pte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The placement checks now project the routed figure. Global placement read 42.4% and detailed placement
43.1%, against 46.0% routed, so the growth still to come after placement is taken as 1.07 (45.4% and
46.1% projected).

==========================  ================  ================
                            r14               r16
==========================  ================  ================
core (um)                   2921.46 x 954.72  2986.78 x 954.72
die (um)                    2961.02 x 992.80  3026.34 x 992.80
cell area, with taps        434,764 um2       437,485 um2
cells, without taps         42,928            42,853
utilization (own)           49.0%             46.0%
overflow (adjusted tracks)  3,106             3,122
setup WNS, flow (ss)        +0.091 ns         +0.032 ns
hold WNS, flow (ff)         +0.069 ns         +0.080 ns
setup slack, sign-off       +0.221 ns         +0.151 ns
hold slack, sign-off        +0.064 ns         +0.080 ns
clk insertion, ss           3.62 to 3.80 ns   4.30 to 4.42 ns
clk skew, ss                0.171 ns          0.121 ns
power                       106.2 mW          106.1 mW
IR drop                     0.40%             0.39%
wire length                 1,859 mm          1,851 mm
==========================  ================  ================

The IR drop check fed the grid at the supply points listed in the sign-off configuration, whose east
ends still lie at x = 2960 um, 65 um short of the new strap ends. A separate power and IR run with the
points written from this layout's DEF (east ends at x = 3025.3 um) also passed, at 0.40% (7.2 mV), but the
configuration itself still lists the old points. The scan shift, four-state and lane-count checks
were not run again on this layout, and the block was not rebuilt from a clean clone.
