r01, r02: first synthesis
=========================

The first synthesis ran on the full RTL at 8 lanes, at 11.36 ns with the ss_100C_1v60 Liberty, the
two SRAM views and the technology LEF for wire load. Registers keep their names and polarity, and the
clock gates are kept.

====  =======  ==========  ===========================  ========================
run   cells    registers   standard-cell area (um2)     worst slack, estimate
====  =======  ==========  ===========================  ========================
r01   32,196   5,225       310,448                      -1.956 ns
r02   32,070   5,282       312,408                      -1.623 ns
====  =======  ==========  ===========================  ========================

The slack is by ideal clocks and fan-out wires before any repair. Synthesis' own layout estimate
reads the clock as met with 0.04 ns to spare, and placement bears that out (r04, r05).

The cell count is 16% under the 38,000 of the plan, which is not far enough to change the lane count,
so the design stays at 8 lanes. The macros add 1,901,004 um2.

Cells by unit
-------------

The flat netlist keeps no module borders, so the counts come from a second synthesis of the same RTL
(r02) that keeps the units apart. It has 33,028 cells against 32,070 flat. The macros are left out of
the wrapper areas. Identical modules are listed once in that report, so the synchronizers, reset
synchronizers and clock gates (a few dozen cells) and one sample RAM wrapper are missing below.

=============================  =======  ============
unit                           cells    area (um2)
=============================  =======  ============
``g_lane[*].u_lane`` (8)       21,216   192,358
``u_interp``                   3,977    42,165
``u_energy``                   2,488    23,045
``u_peak``                     1,962    17,158
``u_energy_ram_*`` wrappers    779      9,716
``u_sample_writer``            736      9,847
``u_plscrambler``              567      7,747
``u_block_ctrl``               455      4,762
``u_corr_out``                 321      4,295
``u_regs``                     187      2,535
``u_cdc``                      146      2,457
``u_ring_node``                71       1,076
top level                      79       459
``u_sample_ram_*`` wrappers    8        19
=============================  =======  ============

The lanes hold 64% of the cells, close to the 20,800 of the plan. The interpolator is 1,500
under its estimate and the peak search and output together about 700 under theirs.
