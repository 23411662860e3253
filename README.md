# Didcot-PTE

Didcot-PTE is the pilot-aided timing estimator of a DVB-S2X very-low-SNR satellite demodulator. It stores the
first twelve pilot windows of every frame, correlates each window against 16 timing offsets and 32 frequency bins,
sums the 512 hypothesis energies over the frame and returns one 32-bit timing and frequency correction word per
frame to the front end's interpolator. It is a flat sky130hd block with eight SRAM macros, with control on the
chip's 25 MHz register ring. Three revisions ship. A0 (`pte`) is the base, at 88 MHz. A1 (`pte_a1`) is a
metal-only respin of A0 that skips pilot windows marked as erased and adds a sticky overflow flag in STATUS bit 2.
B0 (`pte_b0`) is the 100 MHz speed grade: a new base stepping with A1's function and interface in A0's outline.

![Routed layout of revision B0](runs/pte_b0_route.png)

The routed layout of A0 is in `runs/pte_route.png`. Both pictures show the layouts of release 1.4 (commit `33ae1f2`).

## Release 1.4

Release 1.4 is commit `33ae1f2`, revisions A0 (`pte`), A1 (`pte_a1`) and B0 (`pte_b0`), all three laid out from the
mended RTL in the outline fixed at RTL freeze. **A1 is not signed off**: it misses its own goal of at most 200
rerouted nets, at 413, and is released with that miss listed. A0 and B0 are signed off.

What changed since release 1.3:

- Two function faults of release 1.3 are mended in the RTL, the model and the specification (commit `30e3d35`).
  The Q bit of each PL scrambling value had an extra term, `y[16]`, so 19 of the 36 values of a pilot block
  differed from ETSI EN 302 307-1, section 5.5.4, and the estimator did not find the pilots of a standard signal.
  The ring node took the data byte of a packet whose header came during its ring reset as a header after it, and
  forwarded it. The testbench's `edges` run scrambles a frame of pilots for Gold codes 0 and 3,070 by stepping the
  standard's sequences, and the `ring_reset` run sends traffic from each of the first five edges after a ring
  reset; both fail on release 1.3's RTL (commit `1f20544`).
- All three revisions have 351 rows of 6,493 sites: a 2,986.8 x 954.7 um core and a 3,026.3 x 992.8 um die.
  A0's floorplan no longer sizes the core from the cell area, which had made the mended A0 three sites wider.
  At this outline A0's utilization is 47.3% by the routed floorplan check, against the 46% that sized it.
  The routed repair now puts a gate's loads wholly behind its branch buffer where they lie together, which A0
  needed at this outline (run r36, `runs/r36_frozen_outline_release.rst`). B0 keeps its layout but for one net
  that the same rule changes.

Sign-off of release 1.4:

- `make signoff` from a clean clone of `33ae1f2`, beside the lock, with an empty build folder and an empty HOME,
  rebuilt all three revisions to GDS and views and ended with exit status 0 after 5,692 s. Every own check of
  the three levels passed with its failing case (`runs/signoff_clean_33ae1f2.txt`). The sign-off command gave
  **SIGNOFF PASS** for `pte` and `pte_b0` (30 checks each, the record among them) and SIGNOFF OPEN for `pte_a1`,
  whose only open item is `nets_rerouted`, listed in `signoff/pending`.
- The release runs on the same build, `signoff run signoff/NAME.toml --release`, each with its own output folder,
  gave **SIGNOFF PASS** for `pte` and `pte_b0`, and SIGNOFF FAIL for `pte_a1`, whose one failed check is the
  goal of rerouted nets, since a release run allows no open item (`runs/signoff_release_33ae1f2.txt`).
- A0 (`pte`): **SIGNOFF PASS**, setup +0.183 ns, hold +0.106 ns, 107.29 mW on the workload at tt, static drop
  0.41% (7.38 mV), 32,074 synthesized cells and 44,298 placed.
- A1 (`pte_a1`): SIGNOFF OPEN, **not signed off**. 30 checks pass, setup +0.167 ns and hold +0.105 ns among them,
  and so do the respin rule (no cell added, removed, moved or resized), the layer XOR through li1, the
  equivalence proof and every own check. The goal of at most 200 nets rerouted is missed at 413. The script
  takes 90 spares and changes 164 nets, and the router moves about 249 neighbouring wires to fit them, although
  the respin's route holds every other wire but those within 0.3 um of a changed pin. Nine ways of routing the
  respin and of choosing its spares missed the goal in runs r33 to r35; those that came closer left nets over the
  slew limit. The goal is kept as it was set.
- B0 (`pte_b0`): **SIGNOFF PASS**, setup +0.419 ns, hold +0.108 ns, `power_mw` 82.00 (at most 88) and
  `clock_power_mw` 8.85 (at most 9.0), static drop 0.34% (6.0 mV).
- Coverage and the default mutant draw by sign-off in the same run: A0 100% of lines, 99.75% of branches, 27 of
  30 and 19 of 20 mutants; A1 100% and 99.76%, 27 of 30 and 18 of 20; B0 100% and 99.76%, 29 of 30 and 18 of 20
  (28 of 30 and 17 of 20 by its own bench alone).
- Further draws, seeds 2, 3 and 4 with the extra runs, on the mended RTL and bench, which release 1.4 keeps
  (run r35): A0 27 and 18, 26 and 16, 29 and 19; A1 27 and 18, 24 and 17, 29 and 19, so seed 3 misses the bar of
  26 over all modules with six survivors that are equivalent by reading but not proved; B0 27 and 17, 27 and 18,
  30 and 19, with a survivor that is not equivalent by reading, `port_write_valid` stuck at 1 in the sample
  writer, which no run observes (`runs/mutants_b0.rst`).
- CI (`.ci/run` on a clean clone of `33ae1f2`, with an empty HOME) passed 28 of 28 steps in 712 s, beside the clean
  `make signoff` (`runs/ci_runs.rst`). The commits after it change documents, run records and pictures only.

## Release 1.3

Release 1.3 is commit `de5a03d`, revisions A0 (`pte`), A1 (`pte_a1`) and B0 (`pte_b0`), and carries the two function
faults that release 1.4 mends. It recovers B0's power:
B0 has not taped out, and its limits gained a workload power of at most 88 mW and a clock network of at most
9.0 mW at 100 MHz. A0 and A1 rebuild to release 1.2's DEF, byte for byte.

- `make signoff` from a clean clone of `de5a03d`, beside the lock, with an empty build folder and an empty HOME,
  rebuilt all three revisions to GDS and views and ended with exit status 0 after 9,744 s, with the three release
  runs beside it. A0 and A1 rebuilt to release 1.2's DEF, byte for byte; B0 to layout f14 of run r31. Every own
  check of the three levels passed with its failing case (`runs/own_checks_de5a03d.rst`). The sign-off command
  gave **SIGNOFF PASS** for `pte` (30 checks), `pte_a1` (31) and `pte_b0` (30), B0's power goals among them
  (`runs/signoff_clean_de5a03d.txt`).
- The release runs on the same build, `signoff run signoff/NAME.toml --release`, each with its own output folder,
  gave **SIGNOFF PASS** for `pte`, `pte_a1` and `pte_b0` (`runs/signoff_release_de5a03d.txt`).
- Coverage stands at every level (B0: 100% of lines, 99.76% of branches). B0's mutants, default draw: 28 of 30 and
  17 of 20 by its own bench (release run; release 1.2: 29 and 17), 29 of 30 and 18 of 20 with the extra runs
  (release 1.2: 30 and 18). The new survivor 11, `scan_en` stuck at 1 at the test enable of one energy bank's
  capture gate, is equivalent in function (the gate then passes every edge), but the check did not prove it: a
  listed miss against release 1.2's 30 of 30 (`runs/mutants_b0.rst`).
- The further draws ran again on release 1.3's RTL and bench, with the extra runs (run r32): seed 3 catches 26 of
  30 and 18 of 20 and seed 4 30 of 30 and 19 of 20, as in release 1.2; seed 2 catches 27 of 30 and 18 of 20,
  against 28 and 18. Its new survivor, the collect gate's enable in the scrambler with `!load` stuck at 1, is
  equivalent at the ports (the extra value leaves the 36-value register before it is handed on), but the check
  did not prove it: a listed miss (`runs/mutants_b0.rst`, Further draws at release 1.3).
- On a new machine, `make b0-gds` from an empty build folder at commit `676999a` rebuilt B0's synthesized netlist
  and DEF byte for byte (run r32), and sign-off's slack and corner checks on it read the figures above.
- CI passed on a clean clone of `de5a03d` in 3,501 s, beside the clean `make signoff` (`runs/ci_runs.rst`).

B0's power on the sign-off workload at tt (run r31, `runs/r31_b0_power.rst`), before and after:

| figure (mW) | limit | release 1.2 | release 1.3 | change at its cause |
|---|---|---|---|---|
| `power_mw`, with 5.7 mW for each macro | 88 | 123.5 | 82.18 | |
| `clock_power_mw`, tree buffers and clock gates | 9.0 | 11.95 | 8.73 | leaf buffers sized for their load (0.20 ns aim at ss), small buffers for padding, 736 more flops behind gates |
| SRAM macros (Liberty) | | 37.57 | 2.61 | each port clocked only in the cycles that select it; the banks' port 1 tied off |
| flops | | 15.87 | 13.00 | registers that load in few cycles behind 17 new gates |
| combinational logic | | 12.53 | 12.24 | |
| `clk` insertion at ss, mean (clock report) | | 4.67 ns | 3.88 (3.78 to 4.16) ns | |
| `clk` insertion at ff, mean | | 1.70 ns | 1.41 (1.35 to 1.49) ns | |
| `clk` skew at ss / ff | | 0.235 / 0.098 ns | 0.375 / 0.141 ns | |

Release 1.2 (commit `c5bff87`) stands for A0 and A1: its runs are in `runs/signoff_clean_c5bff87.txt`,
`runs/signoff_release_c5bff87.txt` and `runs/own_checks_c5bff87.rst`, release 1.1's and 1.0's beside them. The CI
runs of each landing are listed in `runs/ci_runs.rst`.

## Targets and results

The table gives release 1.4. Its figures come from the clean `make signoff` of `33ae1f2` and from the sign-off runs
of the same layouts in the build that recorded them in `runs/signoff.csv` (run r36); the SRAM paths of A0 and A1
from `make sram-paths` on those layouts (run r36), the further draws from run r35 on the same RTL and bench.
`runs/runs.csv` holds every run.

| target | limit | A0 (`pte`) | A1 (`pte_a1`) | B0 (`pte_b0`) |
|---|---|---|---|---|
| core clock `clk` at ss, 1.60 V, 100 C, 5% OCV, 3% setup uncertainty | A0, A1: 88 MHz (11.36 ns); B0: 100 MHz (10.0 ns); slack >= 0 | setup +0.183 ns (`func`, `capture`), TNS 0 | setup +0.167 ns, TNS 0 | setup +0.419 ns, TNS 0 |
| hold at every corner, 50 ps uncertainty | slack >= 0 | +0.106 ns (ff_n40C_1v95) | +0.105 ns | +0.108 ns |
| ring clock and scan shift | 25 MHz | `shift` setup +6.893 ns, output setup +2.016 ns at ss | +6.396 ns, +2.003 ns | +7.732 ns, +3.465 ns |
| paths at SRAM pins (estimates: typical-only SRAM views, 10% derate) | slack >= 0 | setup +1.157 ns (ss), hold +0.180 ns (ff) | setup +1.168 ns (ss), hold +0.180 ns (ff) | setup +1.214 ns (ss), hold +0.195 ns (ff) |
| port budgets from the mean clock arrival | in 4.5 ns, out 5.0 ns, ring 20 ns | port registers within 0.169 ns of the mean at ss | 0.197 ns | 0.114 ns |
| clock tree | sign-off's skew and slew limits | skew 0.251 ns, clock-pin slew 97 ps at tt | skew 0.284 ns, 98 ps | skew 0.506 ns, 127 ps |
| `clk` insertion delay | report | 4.92 to 5.13 ns at ss (mean 4.98), 1.76 to 1.86 ns at ff (mean 1.80) | same trees | 4.43 to 4.92 ns at ss (mean 4.59), 1.58 to 1.73 ns at ff (mean 1.63) |
| utilization, standard cells over the core less the macros | 46% for A0; B0: what the same outline gives | 47.3% by the routed floorplan check (46% +- 3); sign-off's own figure, which counts the macros, 82.4% | the same cells | 47.7% by the routed floorplan check |
| outline and die area | about 3:1, die at most 3.02e6 um2; fixed at RTL freeze | core 2,986.8 x 954.7 um (3.13:1), die 3,026.3 x 992.8 um = 3.005e6 um2 | same | same |
| signal layers | met1 to met4, met5 for the grid | no signal wire on met5, DRC clean | same | same |
| static IR drop per rail, fed at the met5 strap ends | 3%, with 5 mW per macro (5.7 mW for B0) | 0.41% (7.4 mV) | 0.41% (7.4 mV) | 0.34% (6.0 mV) |
| spare cells | 2% of instances, every cell within 80 um of a spare gate and a spare flop | 1,575 spares in 225 clusters (3.56% of instances), farthest cell 60.4 um from a spare gate, 74.3 um from a spare flop | 84 gates and 6 flops taken: 1,485 left, and all 225 spare diodes | 1,235 spares (2.83% of instances), farthest cell 60.1 um from a spare gate, 71.1 um from a spare flop |
| size | about 38,000 cells, at most 76,000 | 32,074 synthesized at 8 lanes, 44,298 placed | 32,340 synthesized, 44,298 placed | 31,546 synthesized, 43,566 placed |
| block length at 8 lanes | at most 2,304 cycles | 2,304 | 2,304 | 2,304 |
| latency, last pilot sample to `corr_valid` | at most 2,600 cycles | 2,375 | 2,375 | 2,377 |
| coverage | 90% of lines and branches | 100% of lines, 99.75% of branches, by the own bench and with the extra runs | 100% of lines, 99.76% of branches | 100% of lines, 99.76% of branches |
| mutants (default draw, the sign-off figure; then seeds 2, 3 and 4 with the extra runs) | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20); seeds 2 to 4: 27 of 30 and 18 of 20, 26 and 16, 29 and 19; survivors in `runs/mutants_a0.rst` | 90% (27 of 30), 90% (18 of 20); seeds 2 to 4: 27 and 18, 24 and 17 (under the bar), 29 and 19; survivors in `runs/mutants_a1.rst` | 96.7% (29 of 30), 90% (18 of 20) with the extra runs, 28 of 30 and 17 of 20 by its own bench; seeds 2 to 4: 27 and 17, 27 and 18, 30 and 19; survivors in `runs/mutants_b0.rst` |
| respin rule | no cell added, removed, moved or resized; layers through li1 unchanged | | 0, 0, 0, 0; layer XOR clean through li1; **413 nets rerouted against a goal of at most 200: missed, not signed off** | not a respin: every mask is new |
| equivalence | proved | synthesized and routed netlists equal to the RTL | routed netlist equal to the synthesized patched RTL (equivalence checker), and to A0's synthesis with the changed cones (sign-off) | synthesized and routed netlists equal to B0's patched RTL (sign-off) |
| DRC, LVS, antennas | clean | clean (SRAMs checked as black boxes) | clean | clean |
| full scan | 8 core chains and 1 ring chain | 9 chains, 5,508 flops, shifted in simulation on the routed netlist | same chains, shifted on A1's netlist | 9 chains, 5,947 flops, the core chains as loops with outputs gated by `scan_en`, shifted in simulation on the routed netlist |
| power (workload run, tt) | estimate | 107.3 mW, 73.1 mW of it in the SRAMs | 107.3 mW | 82.00 mW (goal at most 88), clock network 8.85 mW (goal at most 9.0) |

## What is closed and what is open

Release 1.4 (commit `33ae1f2`): A0 and B0 are signed off by the clean `make signoff` and the release runs on its
build; **A1 is not signed off**, since it misses its goal of rerouted nets (see Release 1.4). `tb/pending` holds
no row; `signoff/pending` holds one, A1's rerouted nets, which is not a `tool:` row.

Release 1.4 (runs r33 to r36):

- Closed: both function faults of release 1.3 are mended in the RTL, the model and the specification, and the
  testbench's `edges` and `ring_reset` runs fail on each of them at A0, A1 and B0. Every revision has the outline
  fixed at RTL freeze, 3,026.3 x 992.8 um, so B0 again has A0's and A1's outline. CI runs B0's
  coverage and mutants, B0's flow through global placement with its equivalence, early sign-off and floorplan,
  scan and four-state checks, each with its failing case, and A1's early sign-off on its synthesized patched
  netlist.
- Open: A1 misses its goal of at most 200 nets rerouted, at 413, so it is not signed off; the row in
  `signoff/pending` gives the cause. Nine ways of routing the respin and of choosing its spares were tried in runs
  r33 to r35. The closest, with a `buf_8` in each spare cluster of A0, came to about 211 nets but left four nets
  over the slew limit, and was not kept. Two ways were not tried, also not on release 1.4's new A0: a test of
  `header[3]` taken from a decode that A0 already builds, so that the register output gets no new load, and spare
  clusters kept out of the channel crossing where the respin's gates gather.
- Open, found in release 1.4's LEF views: B0's pins lie on A1's edges and in the same window of each edge, but in
  another order and other places (72 of 74 west pins and 39 of 42 east pins), since the flow places each
  layout's pins by its own placement. B0's target of the same pin edges and orders as A0 is therefore missed,
  and the chip's wires to B0 differ from those to A1. One fixed order needs new layouts and was not made here;
  earlier releases were not checked for it.
- Open, found while the tests were written and not changed: the framing flop has no reset and clears only at a
  `ring_clk` edge with `ring_in_valid` at 0, so a ring that sends valid bytes with no gap from power-up leaves the
  framing unknown until the first gap; the benches raise `ring_rst_n` well before a `ring_clk` edge, so a
  synchronizer that takes the rise one edge late is not simulated.
- Open, from the further mutant draws on the mended RTL (run r35): A1's seed 3 misses the bar over all modules
  (24 of 30, 26 needed), as it did before, and B0's seed 2 holds `port_write_valid` stuck at 1, which by reading
  can rewrite a live frame's erased mark of window 0 and which no run observes. The bench may change only for the
  two mends, so no run was added for it.

Earlier releases, in the state in which each was signed off:

Release 1.3 (run record r31, `doc/design_review.rst` rows B0-7 to B0-13):

- B0's power goals are met: `power_mw` 82.18 (at most 88) and `clock_power_mw` 8.73 (at most 9.0). Every SRAM
  port is clocked through a gate of its own only in the cycles that select it, the energy banks' unused port 1
  is tied off and deselected, and `scan_en` holds every macro deselected in shift; 736 registers that load in
  few cycles sit behind 17 new gates; the tree aims at 0.20 ns with small buffers for padding.
- B0's other figures at sign-off (clean run of `de5a03d`): setup +0.642 ns, hold +0.077 ns, clock skew 0.417 ns,
  port skew 0.261 ns (limit 0.3), clock slew 132 ps; SRAM paths setup +1.178 ns at ss, hold +0.136 ns at ff.
- Open: the default mutant draw with the extra runs catches 29 of 30 against release 1.2's 30 of 30, and the
  further draw with seed 2 27 of 30 against 28 (in each, one equivalent survivor from the power changes that the
  check did not prove, and that the locked bench cannot catch); the port registers stand 0.224 ns from the mean `clk`
  arrival at ss, against 0.084 ns in release 1.2 and a bound of 0.300 ns; the 220 spare flops stay on the free
  clock as scan links; review finding B0-2 stands as in release 1.2. The gated and free branches still meet
  with padding: 25 single-load buffers pad the shallow branches in f10, whose tree f14 keeps, against 49 in
  release 1.2 (`runs/r31_b0_power.rst`), so the aim of branches that meet without padding is not reached; the
  designed tops of r25 (trunks, copies of the gates) did not beat the tree builder's tree robustly.

Release 1.2 (run records r27 and r29, `runs/mutants_a0.rst`, `mutants_a1.rst`, `mutants_b0.rst`):

- Five bench runs stand in every level's extra bench and pass on A0, A1 and B0: `test=bins` (peaks on each of the
  32 bins and 16 delay indices), `test=live_config` (sets committed while frames are live, either set accepted
  where the order is free), `test=abandon` (the release cycle of an abandoned frame, which the interface now
  states), `test=datapath` and `test=control` (the survivors of the further draws).
- Each gap has a run that fails on it: B0's mutant 27 and stuck bin-step bits of lanes 3 and 6 (`test=bins`),
  B0's mutant 104 and A0's records loaded in every cycle (`test=live_config`), B0's earlier drained term of
  finding B0-3 (`test=abandon`), and the two extra reads of finding B0-4, which B0's new read assertion stops in
  every run; the third change of B0-4 is equivalent (`doc/design_review.rst`). `make bench-extra-case` repeats
  every one of these.
- The further draws with seeds 2, 3 and 4 ran on all three levels, first on release 1.1's bench and then with the
  extra runs. Every survivor has a verdict: an equivalent one its reason, the others the run that catches them,
  but for one that the interface leaves free (below). With the extra runs, B0's default draw catches 30 of 30,
  mutants 27 and 104 among them.
- Each bench test runs in an initial process of its own, so the simulator compiles the tests apart. A0's bench
  now builds in about a minute, against six, and every run prints the same lines as before (run r29). CI runs
  its steps in four groups side by side.
- The design is unchanged: A0, A1 and B0 rebuild to release 1.1's DEF, byte for byte, B0 with the read assertion
  in its RTL, which synthesis does not read.

Revision B0 (run records r21 to r25, `doc/specification.rst` section "Revision B0", `doc/integration.rst`):

- The trial of A1's RTL at 10.0 ns (r21) missed by 1.51 ns in synthesis, in the lanes' multiply and the
  interpolator's products. B0's patches in `b0/` change the sample writer, correction port, lanes, interpolator,
  block control, peak search and energy unit at the cause of each long path, with the erased mark's capture flop
  of review finding ECO-2. After placement every unit meets with at least +1.0 ns before the clock tree.
- B0 runs A1's whole bench: its twelve runs, a block in 2,304 cycles, latency 2,377 cycles (A1: 2,375), and the
  extra runs of release 1.2. The interface, pins and outline are A1's.
- Port paths, scan chain ends and slew after routing were closed at their cause (r24): the sample writer takes its
  writes beside the port, chains are loops that end at the scan ports, and a scripted stage on the routed database
  resizes drivers near the slew limit, moves stray spare tie cells back and reroutes the last long nets on met3
  and met4 (`make b0-routed-eco`).
- The clock tree is the tree builder's. Trunks and copies of clock gates were tried and recorded (r25); the peak
  search's result registers run on the free clock instead, so no gated branch spans the block. Each scan loop's
  output is gated by `scan_en`, so it reads 0 outside shift.
- B0's RTL and clock changes were reviewed by reviewers with no part in them (`doc/design_review.rst`, B0-1 to
  B0-6, in two readings). B0-3, a release in a lagging cycle, is fixed to A1's cycle and run by `test=abandon`,
  B0-4 is covered by the read assertion, and B0-5 and B0-6, on the routed ECO stage, are fixed.
- A0's RTL, constraint values and scripts rebuild A0's database byte for byte, and A1 still comes from
  `flow/eco.tcl` on it; the flow's B0 settings apply only with `REVISION=b0`.

Closed in release 1.0 and standing: the die-area goal, the `clk` insertion analysis (r17), every mutant survivor
listed with its reason, SRAM paths by mode and corner, the size estimate, and A1 by the ECO script with its six taps
found from named objects (r22).

Open items that stand at release 1.4:

- A1's further draw with seed 3 catches 24 of 30 over all modules, under the 85% bar, also with the extra runs.
  Its six survivors are equivalent, with the reasons in `runs/mutants_a1.rst`, but the check did not prove them.
  The default draw, which is the sign-off figure, passes.
- Timing through the SRAMs rests on their typical-only views with a 10% derate, so those figures are estimates.
- Sign-off takes at most twelve runs in a design's bench, and A1's and B0's hold twelve, so the five runs of
  release 1.2 stand in each level's extra bench. Sign-off's coverage and mutant checks count them, but its bench
  check does not run them and a release run does not count them: `make bench-extra` runs them at each level and
  `make bench-extra-case` plants the faults that each must fail on (`tests/cases/bench_faults.txt`). Sign-off
  prints each coverage and mutant figure also by the level's own bench alone, which is what a release run binds.
- The further mutant draws (seeds 2, 3 and 4) leave one survivor that is not equivalent and that no run can fail:
  `acknowledge` without its reset delays the set resent after a core reset by a `ring_clk` cycle, which the
  interface leaves free.
- The run `test=bins` takes about 0.9 million cycles (each of its 32 words needs twelve blocks). The sign-off
  bench check notes its own runs against a 40 s guide: in the clean run of `33ae1f2` A0's stayed within it, and A1's and
  B0's took 45 s each.
- B0's worst path at sign-off is a port path, `s_axis_tvalid` into the sample writer (+0.419 ns at release 1.4,
  +0.642 ns at release 1.3); the fraction flops of review finding B0-1 were not copied. B0's `clk` insertion at
  ss is 4.43 to 4.92 ns (mean 4.59) at release 1.4, by the clock report, against a mean of 3.88 ns at release 1.3 and 4.67 ns at
  release 1.2; it varied between 3.95 and 4.74 ns by sign-off's figure over three placements of nearly the same
  netlist (r24).
- Change A of A1 takes 18 logic gates, against an estimate of about 12, and on release 1.4's layout 43
  repeaters for its long wires; change B takes 9 logic gates and 14 repeaters (`doc/respin.rst`). The respin
  keeps no slew margin of its own (ECO-1).
- Sign-off's equivalence check compares A1 with A0's synthesis in which the cones of the eight changed registers
  come from the synthesized patched RTL; the equivalence checker proves the A1 netlist against the whole
  synthesized patched RTL (`make a1-equivalence`).
- Scan capture and test patterns are not covered: only chain integrity is simulated.

A0's RTL changed after its freeze (commit `6b58735`) only by the two mends of commit `30e3d35`; A1's RTL is the two
patches in `eco/`, and B0's is A1's with the patches in `b0/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of revision A0, one module per file, top `pte` |
| `eco/` | revision A1: RTL and bench patches of change A and change B, and A1's design description |
| `b0/` | revision B0: RTL patches on A1's RTL, and B0's design description |
| `model/` | bit-exact reference model (SystemVerilog package), each A1 change selected by a bit |
| `tb/` | self-checking top-level testbench, scored against the model |
| `tests/` | scan shift and four-state reset benches, and the bad inputs that each own check must fail on (`tests/cases/`) |
| `constraints/` | SDC of the modes `func`, `capture` and `shift`, and B0's at 10.0 ns |
| `flow/` | the Tcl flow by stage: floorplan, power grid, pins, scan, spares, placement, clock tree, routing, the repair stage on the routed database, finish, and the A1 ECO |
| `scripts/` | own checks (floorplan and scan targets, scan shift, four-state, layer XOR), the A1 cone merge and the landing script |
| `signoff/` | sign-off configurations of `pte`, `pte_a1` and `pte_b0` and their locked limits |
| `doc/` | specification, interface, design review, respin notes and integration notes (reStructuredText) |
| `runs/` | table of runs, run records, layout pictures and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the landing checks in five groups side by side, each with its log under `build/ci/`, and ends
with one count line. For each of A0, A1 and B0 it runs the sign-off command's lock, design, bench, coverage
and mutant checks and the level's extra bench runs (`make bench-extra`, `a1-bench-extra`, `b0-bench-extra`).
A1 and B0 are checked on the patched copies that `make a1-sources` and `make b0-sources` write under
`build/a1` and `build/b0`. A0 and B0 are each taken through global placement with their own settings
(`make ci-flow`, `make b0-ci-flow`), and the placed netlist is proved equal to the level's RTL. The
floorplan, scan shift and four-state reset checks then run on it, each with its failing case. The early
sign-off holds every level's constraints to its limits: A0 and B0 on the placed DEF with its taps, and A1
on its synthesized patched netlist (`make a1-synth`). CI's runs of each landing are listed in
`runs/ci_runs.rst`.

`make signoff` rebuilds the three revisions from a clean checkout: A0 to GDS and views, A1 by the ECO script on
A0's final database, with its synthesized patched RTL, GDS and views, and B0 from its patched RTL to GDS and views.
It then runs the own checks on each routed revision (floorplan and clock reports, scan shift, four-state, lane
counts, SRAM paths by mode and corner, the layer XOR through li1, the extra bench runs and their failing cases,
and the A1 equivalence proof) and the sign-off command on `pte`, `pte_a1` and `pte_b0`. Every stage of the flow runs for B0 as
`make b0-STAGE` (for example `make b0-place`). `make views`, `make a1-views` and `make b0-views` write the hand-off
views (GDS, LEF, Liberty by corner, netlist, SPEF by corner and SDC by mode) under `build/views/`,
`build/a1/views/` and `build/b0/views/`.

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout, Magic and Netgen, and the sky130 PDK in
`$PDK_ROOT`. `build/` may be a link to a cache folder; every result is rebuilt from committed files.
