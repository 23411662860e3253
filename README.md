# Didcot-PTE

Didcot-PTE is the pilot-aided timing estimator of a DVB-S2X very-low-SNR satellite demodulator. It stores the
first twelve pilot windows of every frame, correlates each window against 16 timing offsets and 32 frequency bins,
sums the 512 hypothesis energies over the frame and returns one 32-bit timing and frequency correction word per
frame to the front end's interpolator. It is a flat sky130hd block with eight SRAM macros, clocked at 88 MHz, with
control on the chip's 25 MHz register ring. Two revisions ship: A0 (`pte`) is the base, and A1 (`pte_a1`) is a
metal-only respin of A0 that skips pilot windows marked as erased and adds a sticky overflow flag in STATUS bit 2.

![Routed layout of revision A0](runs/pte_route.png)

## Release 1.0

Release 1.0 is commit `4f5a082`, revisions A0 (`pte`) and A1 (`pte_a1`).

- `make signoff` from a clean clone of that commit, with an empty build folder, rebuilt both revisions to
  GDS, passed every own check and ended **SIGNOFF PASS** for `pte` (29 checks) and `pte_a1` (30 checks)
  (`runs/signoff_clean_4f5a082.txt`, `runs/own_checks_4f5a082.rst`).
- The release runs, `signoff run signoff/pte.toml --release` and the same for `pte_a1`, passed with 30 and
  31 checks (`runs/signoff_release_88a2db6.txt`, on commit `88a2db6`, which differs from `4f5a082` in
  documents only).
- Open at the release: the items under "Open items" below. One fix followed it (`43d77bb`): each patched
  copy of A1 gets a design description of its own, so that change B alone runs its own bench.

The CI runs of each landing are listed in `runs/ci_runs.rst`.

## Targets and results

Both revisions' figures come from the clean `make signoff` of commit `4f5a082` (release 1.0); the A0 layout is
the one of r16 (commit `a6d99a7`), rebuilt byte for byte, and A1's is run r18. `runs/runs.csv` holds every run, `runs/signoff.csv` the recorded sign-off figures of both levels.

| target | limit | A0 (`pte`) | A1 (`pte_a1`) |
|---|---|---|---|
| core clock `clk` at ss, 1.60 V, 100 C, 5% OCV, 0.341 ns uncertainty | 88 MHz (11.36 ns), slack >= 0 | setup +0.151 ns (`func`, `capture`), TNS 0 | setup +0.151 ns, TNS 0 |
| hold at every corner, 50 ps uncertainty | slack >= 0 | +0.080 ns (ff_n40C_1v95) | +0.080 ns |
| ring clock and scan shift | 25 MHz | `shift` setup +2.394 ns | `shift` setup +2.390 ns |
| paths at SRAM pins (estimates: typical-only SRAM views, 10% derate) | slack >= 0 | setup +0.725 ns (ss), hold +0.130 ns (ff) | setup +0.336 ns (ss), hold +0.130 ns (ff) |
| port budgets from the mean clock arrival | in 4.5 ns, out 5.0 ns, ring 20 ns | port registers within 0.071 ns of the mean | same trees |
| clock tree | sign-off's skew and slew limits | skew 0.166 ns, clock-pin slew 102 ps at tt | skew 0.157 ns, clock-pin slew 102 ps at tt |
| `clk` insertion delay | report (run r17) | 4.30 to 4.42 ns at ss, 1.57 to 1.62 ns at ff | same trees |
| utilization, standard cells over the core less the macros | 46% | 46.0% (sign-off's own figure, which counts the macros: 82.0%) | 46.0% |
| outline and die area | about 3:1, die at most 3.02e6 um2 | core 2,986.8 x 954.7 um (3.13:1), die 3,026.3 x 992.8 um = 3.005e6 um2 | same |
| signal layers | met1 to met4, met5 for the grid | no signal wire on met5, DRC clean | same |
| static IR drop per rail, 5 mW per macro, fed at the met5 strap ends | 3% | 0.40% (7.2 mV) | 0.40% (7.2 mV) |
| spare cells | 2% of instances, every cell within 80 um of a spare gate and a spare flop | 2.52% (1,080 spares), farthest cell 60.7 um from a spare gate, 70.2 um from a spare flop | 60 gates and 6 flops taken: 1,014 of the 1,080 spares left, and all 216 spare diodes |
| size | about 38,000 cells, at most 76,000 | 32,062 synthesized at 8 lanes, 42,853 placed | 32,308 synthesized, 42,853 placed |
| block length at 8 lanes | at most 2,304 cycles | 2,304 | 2,304 |
| latency, last pilot sample to `corr_valid` | at most 2,600 cycles | 2,375 | 2,375 |
| coverage | 90% of lines and branches | 100% of lines, 99.75% of branches | 100% of lines, 99.76% of branches |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20); survivors in `runs/mutants_a0.rst` | 90% (27 of 30), 90% (18 of 20); survivors in `runs/mutants_a1.rst` |
| respin rule | no cell added, removed, moved or resized; layers through li1 unchanged | | 0, 0, 0, 0; layer XOR clean on 32 layers below mcon; 173 nets rerouted (goal at most 200) |
| equivalence | proved | synthesized and routed netlists equal to the RTL | routed netlist equal to the synthesized patched RTL (equivalence checker), and to A0's synthesis with the changed cones (sign-off) |
| DRC, LVS, antennas | clean | clean (SRAMs checked as black boxes) | clean |
| full scan | 8 core chains and 1 ring chain | 9 chains, 5,498 flops, shifted in simulation on the routed netlist | same chains, shifted on A1's netlist |
| power (workload run, tt) | estimate | 106.1 mW, 73.1 mW of it in the SRAMs | 106.1 mW |

## What is closed and what is open

Both revisions are signed off: one `make signoff` from a clean clone passed at both levels with every own check,
and both release runs passed. `signoff/pending` is empty.

Closed since the first sign-off of A0:

- The die-area goal of the locked limits (at most 3.02e6 um2) is met at 3.005e6 um2.
- The `clk` insertion delay is explained in `runs/r17_clock_insertion.rst`: the tree builder's top sits near
  x = 1,760 um and its west half turns back, one level more than r14. Two designed tops with own taps were tried
  and left gated branches unbalanced (3.18 to 5.53 ns, 3.92 to 4.90 ns), so the tree stays. `doc/integration.rst`
  gives the insertion at each corner for both clocks and how the port budgets refer to it.
- Every mutant survivor of both draws is listed with its reason; the one that was reachable (A0's configuration
  capture) is caught by the bench run `ring_edges`, written from the interface specification's new section on
  a ring reset's arrival in the core.
- Paths at the SRAM pins are reported apart by mode and corner (`make sram-paths`, `runs/sram_paths_a0.rst`).
- The size estimate is corrected in the specification (32,062 cells synthesized at 8 lanes, the most allowed;
  42,853 placed).
- Revision A1 is built by `flow/eco.tcl` on A0's final database, change A and change B as separate steps
  (`make eco ECO_CHANGES=b` builds B alone, which was proved equivalent once). The gate-level plan is in
  `doc/respin.rst`, its review in `doc/design_review.rst` (ECO-1 to ECO-4), and the runs in
  `runs/r18_eco_a1.rst`.

Open items:

- Revision B0, the 100 MHz speed grade (`pte_b0`), is in work and not signed off. Its trial at 10.0 ns
  on A0's outline (run r21, `runs/r21_b0_trial.rst`) meets after placement with the lanes worst at
  +0.72 ns; the RTL changes, layout and sign-off of B0 are still to come.

- Timing through the SRAMs rests on their typical-only views with a 10% derate, so those figures are estimates.
  A1's new read of the erased mark keeps +0.336 ns at ss against A0's worst SRAM path of +0.725 ns; a capture flop
  beside each SRAM pin (review finding ECO-2) would widen it and is not done.
- Change A takes 18 logic gates and 22 inverters for its long wires, against the requirements' estimate of about
  12 gates, and change B 9 logic gates and 11 inverters. The respin keeps no slew margin of its own (ECO-1): the
  nets it loads pass sign-off's electrical check with its own extraction.
- Sign-off's equivalence check compares A1 with A0's synthesis in which the cones of the eight changed registers
  come from the synthesized patched RTL, because against a whole new synthesis it leaves the 254 lane multiplier
  registers undecided. The equivalence checker proves the A1 netlist against the whole synthesized patched RTL
  (`make a1-equivalence`).
- Scan capture and test patterns are not covered: only chain integrity is simulated.


RTL freeze of A0 stands at commit `6b58735` (RTL unchanged since `bb92c0e`); A1's RTL is the two patches in `eco/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of revision A0, one module per file, top `pte` |
| `eco/` | revision A1: RTL and bench patches of change A and change B, and A1's design description |
| `model/` | bit-exact reference model (SystemVerilog package), each A1 change selected by a bit |
| `tb/` | self-checking top-level testbench, scored against the model |
| `tests/` | scan shift and four-state reset benches, and the bad inputs that each own check must fail on (`tests/cases/`) |
| `constraints/` | SDC of the modes `func`, `capture` and `shift` |
| `flow/` | the Tcl flow by stage: floorplan, power grid, pins, scan, spares, placement, clock tree, routing, finish, and the A1 ECO |
| `scripts/` | own checks (floorplan and scan targets, scan shift, four-state, layer XOR), the A1 cone merge and the landing script |
| `signoff/` | sign-off configurations of `pte` and `pte_a1` and their locked limits |
| `doc/` | specification, interface, design review, respin notes and integration notes (reStructuredText) |
| `runs/` | table of runs, run records, layout pictures and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both revisions (A1 on the
patched copy that `make a1-sources` writes under `build/a1`), the flow through global placement, the equivalence
of that netlist with the RTL, the early sign-off of the placed constraints and taps, the floorplan check, the scan
shift check and the four-state reset check, each with its failing case, and ends with one count line.

`make signoff` rebuilds both revisions from a clean checkout: A0 to GDS and views, then A1 by the ECO script on
A0's final database, with its synthesized patched RTL, GDS and views. It then runs the own checks on each routed
revision (floorplan and clock reports, scan shift, four-state, lane counts, the layer XOR through li1 and their
failing cases, and the A1 equivalence proof) and the sign-off command on `pte` and `pte_a1`. `make views` and
`make a1-views` write the hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF by corner and SDC by mode)
under `build/views/` and `build/a1/views/`.

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout, Magic and Netgen, and the sky130 PDK in
`$PDK_ROOT`. `build/` may be a link to a cache folder; every result is rebuilt from committed files.
