SRAM paths of revision A0
=========================

The block holds eight SRAM macros, four sample RAMs (sky130_sram_2kbyte_1rw1r_32x512_8) and four
energy banks (sky130_sram_1kbyte_1rw1r_32x256_8). The kit gives them a typical Liberty view only, so
that view stands in at the slow and the fast corner. The constraints derate its cell arcs by 10%
(0.90 early, 1.10 late) in place of the 5% of the standard cells. Every slack below of a path that
starts at an SRAM output or ends at an SRAM input is therefore an estimate.

We timed the final database of the layout of commit 6b58735, as ``make signoff`` built it from a
clean clone, with the extracted parasitics of that build and its run-time copies of the SRAM views.
``make sram-paths`` ran with SRAM_PATHS_DB, SRAM_PATHS_SPEF_DIR and SRAM_PATHS_LIB_DIR pointing at that
build and 4 threads. Each mode and corner is timed in a session of its own, with only that corner's
libraries loaded. The timer is the layout tool's, as in the flow's final timing reports.

Results
-------

Worst slack in ns. The slow corner is ss_100C_1v60 and the fast corner ff_n40C_1v95 for the standard
cells, with the derated typical view for the SRAMs at both.

=======  ======  ==========  ===========  =========  ==========
mode     corner  setup SRAM  setup other  hold SRAM  hold other
=======  ======  ==========  ===========  =========  ==========
func     slow    +0.725      +0.032       +0.448     +0.372
func     fast    +3.518      +4.399       +0.130     +0.080
capture  slow    +0.725      +0.032       +0.448     +0.372
capture  fast    +3.518      +4.399       +0.130     +0.080
shift    slow    +14.186     +2.460       +0.448     +0.372
shift    fast    +16.979     +8.234       +0.130     +0.080
=======  ======  ==========  ===========  =========  ==========

The worst SRAM paths are the same in every mode and corner.

=====  ======================================  ======================================
check  start                                   end
=====  ======================================  ======================================
setup  u_sample_ram_e0.u_sram/dout1[14]        u_interp.capture_even[14]$_DFFE_PP_/D
hold   u_energy_ram_1.pin_data[5]$_DFFE_PP_/Q  u_energy_ram_1.u_sram/din0[5]
=====  ======================================  ======================================

A console line of the report for each kind::

    sram_paths: func slow setup SRAM paths 0.725 ns (u_sample_ram_e0.u_sram/dout1[14] to u_interp.capture_even[14]$_DFFE_PP_/D, 176 launched and 360 captured endpoints), others 0.032 ns
    sram_paths: func fast hold SRAM paths 0.130 ns (u_energy_ram_1.pin_data[5]$_DFFE_PP_/Q to u_energy_ram_1.u_sram/din0[5], 176 launched and 360 captured endpoints), others 0.080 ns

The SRAM paths are not the limiting paths of the block. They have more slack than the other paths
everywhere but in setup at the fast corner in func and capture, where they are the worst paths and
keep 3.5 ns. The slack of the other paths equals what the flow's final timing reported for r16
(setup +0.032 ns at slow, hold +0.080 ns at fast). The sign-off command read +0.151 ns setup and
+0.080 ns hold on the same layout.

The worst setup path is a read of port 1 of a sample RAM. The SRAM gives its read data after the
falling clock edge, so the path has half a period. Its read arc takes 0.446 ns at slow, which is the
typical value of 0.405 ns times 1.10. The slack of 0.725 ns would still hold if that arc took about
2.9 times its typical value. The worst hold path writes an energy bank, and at the fast corner the
hold check of din0 (-0.056 ns in the view) could rise by 0.130 ns before the path fails.

Of the 448 SRAM data inputs, 360 end a timed path. The other 88 have none: the write masks, the
second port of each energy bank, web0 and din0[31:28] of each sample RAM.

Checks of the report
--------------------

The report sorts every endpoint's worst path into SRAM paths and other paths, and fails where the two
sets miss one. A copy of the script that left the input ports out of the other paths failed as it
should, with 361 setup and 115 hold endpoints unmatched. The script fails on bad inputs too, and make
stops with an error. With a copy of the database from which the SRAM instances had been removed::

    sram_paths: FAIL func slow no SRAM instance in the design

and with an empty folder for the parasitics::

    sram_paths: FAIL func slow no parasitics in .../pte_slow.spef

A session with both corners loaded, as the final timing script has it, gave the same worst slacks in
func to within 1 ps.

Open
----

- The SRAM views are typical only, so every SRAM figure above is an estimate until slow and fast
  views exist.
- The derate covers the SRAM cell arcs only. The setup and hold checks of the SRAM pins (0.103 ns and
  -0.056 ns on din0 of the energy banks) come from the typical view without a derate.
- The sign-off command was not run for this record.
