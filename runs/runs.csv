run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization_pct,note
r01,19df775,synthesis,-1.956,-278.008,,,,310448,32196,,first full synthesis at 8 lanes; slack by ideal clocks and fan-out wires before repair
r02,bb92c0e,synthesis,-1.623,,,,,312408,32070,,RTL with registered interpolator taps; 5282 registers
r03,78700c6,global placement,0.215,0.000,,,,402476,39544,47.3,floorplan growth 1.10; utilization check failed at 49.0% projected
r04,9467e08,detailed placement,0.104,0.000,0.376,8788,,402990,39849,45.4,floorplan growth 1.14 and spares sized to 2%; trial global route -0.03 ns
r05,e65ec0f,detailed placement,0.756,0.000,0.376,9240,,408567,39838,46.0,setup repair with 0.15 ns margin; trial global route +0.55 ns
r06,4677920,detailed placement,0.791,0.000,0.376,9076,,411599,40233,46.3,compact spare clusters (1290 spares at global placement); trial global route +0.67 ns
r07,a70200f,detailed placement,0.743,0.000,0.269,7325,,406546,39990,45.8,spares legalized before repair and a second repair after setup repair; no slew or load violation; trial global route +0.63 ns
r08,,routed,-0.514,-9.911,0.048,859,0,,,,working copy before b2e36b8; first route; repair on one-layer wire estimates; extracted clock latency 3.7 ns against 2.4 estimated
r09,,sign-off slack,-1.776,-92.350,0.084,,,,,,working copy before b2e36b8; test-mode reset recovery from rst_n fails in capture and shift; clock slew 254 ps at typical; 9 ports without buffers
r10,,sign-off slack,0.869,0.000,0.104,,,,,,working copy before b2e36b8; reset synchronizer beside rst_n and port buffers; SRAM clock buffer on a far leaf 341 ps; test mode net 1.1 ns slew
r11,,sign-off slack,0.456,0.000,0.141,1469,0,468188,44518,52.7,working copy of b2e36b8; slack clocks and electrical pass
r12,,sign-off,0.456,0.000,0.141,1469,0,468188,44518,52.7,layout of r11; complete run fails antenna (14 nets) and drc npc.2 (6); own check fails utilization
r13,f0d46bd,sign-off,0.138,0.000,0.109,3295,0,434226,42789,48.9,complete run fails electrical only (4 slews on a tie net left behind by the reset synchronizer move)
r14,2620d2e,sign-off,0.221,0.000,0.064,3106,0,434764,42928,49.0,SIGNOFF PASS (29 checks); tie cell moves with the synchronizer; 20% slew margin at repair; own floorplan check fails only the spare share, which counts fill and taps
r15,,sign-off slack,0.155,0.000,0.082,3110,0,436719,42742,45.9,working copy of a6d99a7 without the capacitance margin; growth 1.22 widens the core to 2986.78 um; quick run fails electrical on three SRAM dout1 pins over 27.56 fF
r16,a6d99a7,sign-off,0.151,0.000,0.080,3122,0,437485,42853,46.0,SIGNOFF PASS (29 checks); growth 1.22 and 20% capacitance margin on global routes; core 2986.78 x 954.72 um
r17,926469b,clock tree trial,,,,,,,,,clk insertion analysis on the r14 and r16 layouts and two designed tree tops on the r16 placement: own taps leave gated branches unbalanced (3.18 to 5.53 ns and 3.92 to 4.90 ns at ss); tree kept
r18,6607b41,ECO routed,0.030,0.000,0.080,,0,437485,42853,46.0,A1 on A0's final database: 66 spares and 134 nets; flow's timer; partial sign-off passes layout checks; equivalence against the whole patched synthesis leaves 254 lane multiplier registers undecided
r19,4f5a082,sign-off,0.151,0.000,0.080,,0,437485,42853,46.0,make signoff from a clean clone: SIGNOFF PASS pte (29 checks) and pte_a1 (30 checks) and every own check; A1 figures equal A0's but for the respin's own (173 nets rerouted)
r20,88a2db6,release,0.151,0.000,0.080,,0,437485,42853,46.0,signoff --release of pte (30 checks) and pte_a1 (31 checks): SIGNOFF PASS on both; release 1.0 is 4f5a082
r21,1563e2d,detailed placement,0.719,0.000,0.301,,,418792,,,B0 trial: A1 RTL at 10.0 ns on A0 outline; synthesis estimate -1.510 ns before repair (lane and interpolator products); placed worst units lanes +0.719 peak +0.864 interp +0.920 energy +0.920 block control +0.949
r22,20d2b45,ECO routed,0.030,0.000,0.080,,0,,,,A1 with its six taps found from named pins and registers: DEF and netlist equal to the previous build byte for byte; GDS differs in dates only and XORs clean on all 51 layers; a1-equivalence EQUIVALENT
r23,d536d54,signoff,0.148,0.000,0.062,,0,432661,44674,,B0 with the writer and correction port fixes alone (make b0-gds THREADS=4): sign-off passed every check but record; clk arrival 4.64 ns ss 1.70 ns ff; skew 0.116 ns
r24,1cfc30e,signoff,0.168,0.000,0.118,,0,441704,44136,46.5,B0 closure: RAM writes pipelined beside the port; scan chains as loops with outputs gated by scan_en; routed ECO stage (resizing in rounds; spare ties moved back; nets still over the slew limit on met3 and met4); SIGNOFF PASS with --record; clk mean arrival 4.74 ns ss 1.74 ns ff; latency 2377 cycles
r25,3910735,clock tree,-1.06,-11.13,0.08,,,,,,B0 designed clock tops on one placement: trunks later in every form; peak gate copy 0.88 ns earlier but fragile; no port buffer 0.21 ns earlier; peak results moved to the free clock instead
r26,656dbdd,release,0.168,0.000,0.118,,0,441704,44136,48.1,release 1.1: clean make signoff beside the lock (2485 s) rebuilt A0 and A1 to release 1.0's DEF and B0 to f20's; every own check passed; SIGNOFF PASS for pte (30 checks) pte_a1 (31) and pte_b0 (30); --release runs passed on all three
r27,b591762,bench,,,,,,,,,bench runs for the gaps of B0 mutants 27 and 104 and review findings B0-3 and B0-4 (bins live_config abandon) and for the survivors of the further draws (datapath control) in each level extra bench; read assertion in B0 block control; every planted fault fails its run; DEFs unchanged
r28,b591762,release,0.168,0.000,0.118,,0,441704,44136,48.1,release 1.2 (test release): clean make signoff beside the lock rebuilt A0 A1 and B0 to release 1.1 DEF byte for byte; A0 and A1 own checks passed with the extra runs and planted faults; --release runs SIGNOFF PASS for pte (30 checks) and pte_b0 (30); pte_a1 release run and B0 last own checks not finished when recorded
r29,c5bff87,ci,,,,,,,,,bench build and CI time: each bench test in an initial process of its own (A0 bench compile about 360 s to 70 s; every run prints the same lines at A0 A1 and B0); CI steps in four groups side by side; .ci/run 1192 s beside a clean make signoff (5764 s at the landing of a3b9826)
r30,c5bff87,release,0.168,0.000,0.118,,0,441704,44136,48.1,release 1.2: clean make signoff beside the lock from an empty build folder (exit 0 in 10228 s) rebuilt A0 A1 and B0 to release 1.1 DEF byte for byte; every own check and failing case passed; SIGNOFF PASS for pte (30 checks) pte_a1 (31) and pte_b0 (30); --release runs SIGNOFF PASS on all three; B0 mutants with the extra runs 30 of 30 and 18 of 20
r31,206bf82,signoff,0.646,0.000,0.077,,0,440381,,48.0,B0 power f10 (SRAM clock gates; idle registers gated; tree slew 0.20 ns with clkbuf_1 and clkbuf_2; skew bound 0.30 ns): power 82.13 mW; clock network 8.73 mW; every check run passed but electrical (u_sample_ram_e0 din0[14] 0.514 ns); f9 before the small buffers 83.37 and 10.25 mW; f12 (nets near the limit on met3 and met4) the same
r31,6f90824,signoff,0.642,0.000,0.077,,0,440867,43182,48.0,B0 power f14: far loads of nets that cannot grow moved behind a buf_16 beside the driver (15 nets) and resizing again after; electrical 28 of 28; power 82.18 mW; clock network 8.73 mW; clk insertion ss mean 3.88 ns ff 1.41 ns
r32,676999a,rebuild,0.642,0.000,0.077,,,,,,B0 rebuilt on a new machine by make b0-gds from an empty build folder in 31 min: synthesized netlist 583aaa0f and DEF 481676a6 equal release 1.3; sign-off slack and corners on it 81 of 81 items passed; shift setup +7.708 ns and output setup +1.944 ns at ss
r32,676999a,mutants,,,,,,,,,B0 further draws on release 1.3 RTL and bench with the extra runs: seed 2 27 of 30 and 18 of 20 (new survivor 4: the scrambler collect gate enable with !load stuck at 1; equivalent and not proved); seed 3 26 and 18; seed 4 30 and 19 (release 1.2: 28 and 18; 26 and 18; 30 and 19)
r33,30e3d35,rtl,,,,,,,,,mended PL scrambling value (zQ without y[16]) and ring node framing across a ring reset; the new edges and ring_reset tests fail on af9457c at A0 A1 and B0 and pass after
r33,1f8fb01,eco,0.186,0.000,0.052,,0,,,,A1 script on the new A0: chain search over free spares with muxes; far inputs carried on chains; second inverter and NAND per A0 cluster; 93 spares and 176 nets changed; sign-off slack and electrical pass
r33,fe6e797,floorplan check,,,,,,,,,spare sites cover every point of the free core: farthest cell from a spare gate 99.5 um before (A0) and 61.5 um after
r33,5734929,signoff,0.160,0.000,0.115,,0,433909,,,clean make signoff in 5577 s exit 2: pte FAIL on the record only; pte_a1 FAIL goals (592 nets rerouted) electrical record; pte_b0 FAIL clocks (179 ps) electrical (0.539 ns) goals (clock_power_mw 9.31) record; B0 own clock report port registers 0.310 ns
r33,5734929,eco,,,,,,,,,A1 nets rerouted with other routing of the respin (each on the A0 of its time): 507 global routes keeping overflow; 503 other nets dont_touch; 646 spare clusters half free; 558 new nets first; none kept
r33,1d2712a,signoff,0.160,0.000,0.115,,0,433909,,,clean A0 and A1 steps of make signoff with --record in 2732 s: pte SIGNOFF PASS (29 checks); pte_a1 FAIL goals only (659 nets rerouted; 182 nets changed by the script; 95 spares); own checks of both pass
r34,39688ce,cts,,,,,,,,,B0 tree variants at the tree stage on the sign-off workload activity: as before 9.24 mW clock network; no port buffer 9.21 mW with SRAM pins 0.81 ns from the mean; no clkbuf_16 below the root 8.72 mW with skew 0.142 ns and port registers 0.028 ns at ss (kept)
r34,39688ce,signoff,0.418,0.000,0.108,,0,438230,31546,,B0 laid out from the kept tree and signed off in the build with --record: SIGNOFF PASS (29 checks); clock_power_mw 8.85 power_mw 82.00; own clock report port registers 0.114 ns; every B0 own check passed
r34,1d2712a,eco,,,,,,,,,A1 nets rerouted against A0's DEF: 657 as it stands (182 changed by the script and 475 moved; 285 of those round cluster spare_94 with met4 92% used); crowded clusters counted up to 300 um further 767 (209 by the script and setup -1.53 ns); A0's wires given back where clean 568; repair from that layout 549; none kept
r34,a476dd1,signoff,0.160,0.000,0.115,,0,433909,32074,,clean make signoff in 4603 s exit 0: pte SIGNOFF PASS (30 checks); pte_a1 SIGNOFF OPEN (30 passed; goals open: 659 nets rerouted; listed in signoff/pending); pte_b0 SIGNOFF PASS (30 checks; setup +0.418 hold +0.108 clock_power_mw 8.85 power_mw 82.00); every own check and failing case passed; A0 and B0 DEFs equal the builds of 1d2712a and 39688ce
r35,2d168ce,eco,,,,,,,,,A1 route with the untouched wires held (trial on A0 of a476dd1; nets counted by DEF comparison; sign-off reads about 6 more): none held 653; all but nets over changed cells 440; all but nets over pins of changed nets 353; all but nets over outputs of taken spares 284; all held and released on demand 222 with one pin at 0.76 ns slew; none kept
r35,2d168ce,eco,,,,,,,,,A0 with a buf_8 in each spare cluster (1989 spares in 221 clusters) and chains costed by the nets they change: script takes 73 spares and changes 130 nets (was 95 and 182); held route 205 nets with 17 pins over 0.5 ns slew; slew repair by release 428 to 447 nets and two nets still over the limit; none kept
r35,87343ab,signoff,0.158,0.000,0.114,,0,433909,32340,,A1 with the held route kept (untouched wires held but within 0.3 um of a changed pin): sign-off in the build SIGNOFF OPEN pte_a1 (30 passed; goals open: 378 nets rerouted against 659); figures recorded with --record
r35,4e5e29a,signoff,0.158,0.000,0.114,,0,433909,32340,,clean make signoff in 5242 s exit 0: pte SIGNOFF PASS (30 checks); pte_a1 SIGNOFF OPEN (30 passed; goals open: 378 nets rerouted; listed in signoff/pending); pte_b0 SIGNOFF PASS (30 checks); every own check and failing case passed; A0 and B0 DEFs equal those of a476dd1; A1 DEF equals the build of 87343ab
r35,4e5e29a,mutants,,,,,,,,,further draws on the mended RTL with the extra runs (all then control): A0 seeds 2 to 4 27/18 26/16 29/19; A1 27/18 24/17 (seed 3 misses the 26 bar as before) 29/19; B0 27/17 27/18 30/19; new B0 survivors 31 (equivalent) and 106 (port_write_valid stuck at 1; a bench gap by reading) in runs/mutants_b0.rst
r36,5686b67,eco,,,,,,,,,A0 with the core held at 351 rows of 6493 sites: routed repair stopped with two pins over 0.5 ns (0.91 ns at a midpoint buffer's input; the branch buffer's second wire into the sample RAMs' channel ran 2360 um round a RAM); not kept
r36,927fed8,signoff,0.183,0.000,0.106,,0,434505,32074,46.0,A0 at the frozen outline with a gate's loads that lie together wholly behind the branch buffer: 22 branches and 2 midpoint buffers; sign-off in the build with --record SIGNOFF PASS (29 checks); power_mw 107.29; utilization by the floorplan check's projection
r36,927fed8,signoff,0.167,0.000,0.105,,0,434505,32340,,A1 on that A0: 90 spares and 164 nets changed by the script; held route 44113 nets held and 1407 free; sign-off in the build with --record SIGNOFF OPEN (goals open: 413 nets rerouted; DEF comparison 407)
r36,927fed8,signoff,0.419,0.000,0.108,,0,438209,31546,,B0 with the same routed-repair rule (one net now wholly behind its branch buffer and no midpoint buffer): sign-off in the build with --record SIGNOFF PASS (29 checks); power_mw 82.00 clock_power_mw 8.85
r36,33ae1f2,signoff,0.183,0.000,0.106,,0,434505,32074,47.3,clean make signoff in 5692 s exit 0: pte SIGNOFF PASS (30 checks); pte_a1 SIGNOFF OPEN (30 passed; goals open: 413 nets rerouted; listed in signoff/pending); pte_b0 SIGNOFF PASS (30 checks; setup +0.419 hold +0.108 power_mw 82.00 clock_power_mw 8.85); every own check and failing case passed; all three DEFs equal the build of 927fed8; release runs pte PASS pte_a1 FAIL (goals) pte_b0 PASS; release 1.4
