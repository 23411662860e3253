r09 to r11: test-mode reset, port buffers and clock slews at sign-off
====================================================================

Sign-off's slack, clocks and electrical checks were run on each routed layout in turn. The first
(r09) gave::

    fail recovery/capture/ss_100C_1v60: -0.91741 ns, rst_n to u_sample_writer.ram_write_data[77]/RESET_B
    fail recovery/shift/ss_100C_1v60: -1.7764 ns; 102 of 1108 endpoints miss
    fail slew/func/tt_025C_1v80: 254.38 ps (at most 150), spare_175_flop/CLK; 54 of 5497 pins over
    fail port_buffers: 9 ports meet logic with no buffer or pad between: ring_rst_n, s_axis_tdata[20] ...
    fail slew/func/ss_100C_1v60: u_sample_ram_o0.u_sram/wmask0[0] 0.2055 ns (at most 0.04)

Cause
-----

- In test mode the core reset port drives every core register through the bypass mux of the reset
  synchronizer, bounded by one core period. Placement had put the synchronizer at the east end, near
  the test pins, so the reset crossed the die to the mux and back (7.2 ns before the mux).
- The clock tree aimed at 250 ps at the slow corner, which left some leaves over 150 ps at typical.
- Eighty-three data ports met logic or registers directly.
- The tied write masks and the energy RAMs' unused read address carry the views' 0.04 ns limit.

Fix
---

- The clock tree stage moves the synchronizer and its mux beside ``rst_n``, takes the old buffers off
  the reset nets and lets electrical repair buffer them again.
- Every data port gets a buffer beside its pin, and each clock port a root buffer.
- The tree aims at 150 ps at the slow corner.
- The tied SRAM pins join the macro pin list with the address pins.

The second run (r10) met slack but showed an SRAM clock buffer hung on a leaf 500 um away (341 ps at
typical) and the test mode net at 1.1 ns of slew, which case analysis had hidden from repair. SRAM
clock pins now join the leaf whose buffer is nearest, with a buffer of their own halfway where that is
over 40 um, and scan enable and test mode are left free during repair.

=====================  ==========  ==========  ==========
sign-off               r09         r10         r11
=====================  ==========  ==========  ==========
setup slack            -1.776 ns   +0.869 ns   +0.456 ns
hold slack             +0.084 ns   +0.104 ns   +0.141 ns
clock slew, typical    254 ps      341 ps      pass
slew violations        12          16          0
port buffers           9 missing   pass        pass
=====================  ==========  ==========  ==========

Only slack, clocks and electrical were run in these three runs.
