r12: first complete sign-off of the routed block
================================================

The layout of r11, which met slack, clocks and electrical, went through the whole sign-off run. It
failed on the layout in two checks, and the project's floorplan check failed it on utilization::

    FAIL  antenna  fail nets: 14 nets break an antenna rule: net17749 on met4 at
                   u_sample_ram_o0.u_sram/csb0 (ratio 4202.40, at most 4199.48), net17755 on met4 at
                   u_energy_ram_1.u_sram/addr1[0] (ratio 11122.00, at most 2773.88) ...
    FAIL  drc      fail rule/npc.2: 6 of 'npc.2 : min. npc spacing' at (1670.18, 240.46) ...
    check_floorplan: utilization 52.7% now, 52.7% with growth 1.00, target 46% +-3

The testbench, coverage, mutant and gate-level runs failed on a core reset case of the testbench, on
the RTL as well as the netlists, and are not part of this record. LVS, routing, grid, IR drop, power,
equivalence and every timing check passed.

Cause
-----

- Antennas: the router reads the PDK's cell LEF, which gives the antenna diode a gate area of
  0.4347 um2 as well as its diffusion. The router's check therefore divided each protected net's
  metal by that extra gate area and passed it. Sign-off reads the platform's LEFs, where the diode has
  diffusion only. Eight of the fourteen nets feed SRAM pins on met4, where every micron of met4 on the
  net counts against a gate area of 0.06 um2.
- npc.2: every marker sits at the edge of an ``and2_0`` that abuts another cell.
- Utilization: the setup repair after the clock tree sized 10,365 cells together, most on paths that
  already met, and added 33,000 um2. Estimates from the extraction rules also showed 403 slew
  violations that the placement had not seen.

Fix
---

- Nets into SRAM inputs keep to met1 to met3 and reach the pin through a via.
- After detailed routing, the layout is checked with OpenROAD against the platform LEFs, and each net
  that breaks a rule is kept below met4 and routed again, up to three rounds. The finish stage fails on
  any net that still breaks a rule.
- ``and2_0`` gets the same one-site padding as the tie cell at every legalization.
- Setup repair after the tree and at global route changes only the cells of failing paths.
- The hold margin is 0.03 ns, since the flow's fast-corner hold came within 4 ps of sign-off's.
- Clock buffers that the tree put in the middle of the 60 um gaps move to their nearest register with
  spares in reach.

=====================  ==========  ==========
                       r12         r13
=====================  ==========  ==========
antenna nets           14          0
drc markers            6           0
utilization (own)      52.7%       48.9%
cell area, with taps   468,188     434,226
setup slack, sign-off  +0.456 ns   +0.138 ns
hold slack, sign-off   +0.141 ns   +0.109 ns
=====================  ==========  ==========
