# Didcot-PTE

Didcot-PTE is the pilot-aided timing estimator of a DVB-S2X very-low-SNR satellite demodulator. It stores the
first twelve pilot windows of every frame, correlates each window against 16 timing offsets and 32 frequency bins,
sums the 512 hypothesis energies over the frame and returns one 32-bit timing and frequency correction word per
frame to the front end's interpolator. It is a flat sky130hd block with eight SRAM macros, clocked at 88 MHz, with
control on the chip's 25 MHz register ring. Revision A0 is the base; revision A1 is a metal-only respin that is not
built yet.

![Routed layout of revision A0](runs/pte_route.png)

## Targets and results

Figures come from the complete sign-off run r16 of the layout of commit `a6d99a7` (RTL unchanged since `bb92c0e`),
repeated by `make signoff` from a clean clone of commit `6b58735` (`runs/signoff_clean_6b58735.txt`).
`runs/runs.csv` holds every run.

| target | limit | measured | run |
|---|---|---|---|
| core clock `clk` at ss, 1.60 V, 100 C with 5% OCV and 0.341 ns uncertainty | 88 MHz (11.36 ns), slack >= 0 | setup +0.151 ns (`func`, `capture`), TNS 0 | sign-off r16 |
| hold at every corner, 50 ps uncertainty | slack >= 0 | +0.080 ns (ff_n40C_1v95) | sign-off r16 |
| ring clock and scan shift | 25 MHz | `shift` setup +2.394 ns | sign-off r16 |
| port budgets from the mean clock arrival | in 4.5 ns, out 5.0 ns, ring 20 ns | held in the SDC (sdc check), port registers within 0.071 ns of the mean | sign-off r16 |
| clock tree | sign-off's skew and slew limits | skew 0.166 ns, clock-pin slew 102 ps at tt, insertion 4.42 ns at ss | sign-off r16 |
| utilization, standard cells over the core less the macros | 46% | 46.0% (sign-off's own figure, which counts the macros: 82.0%) | r16, floorplan check |
| outline | about 3:1 | core 2,986.8 x 954.7 um (3.13:1), die 3,026.3 x 992.8 um | sign-off r16 |
| signal layers | met1 to met4, met5 for the grid | no signal wire on met5, router violations 0 | sign-off r16 |
| static IR drop per rail, 5 mW per macro, fed at the met5 strap ends | 3% | 0.40% (7.2 mV) | clean `make signoff` of 6b58735 |
| spare cells | 2% of instances, every cell within 80 um of a spare gate and a spare flop | 2.52% (1,080 spares), farthest cell 60.7 um from a spare gate and 70.2 um from a spare flop | r16, floorplan check |
| size | about 38,000 cells, at most 76,000 | 32,062 synthesized at 8 lanes, 42,853 placed with tree, repair and spares | sign-off r16 |
| block length at 8 lanes | at most 2,304 cycles | 2,304 | bench, workload run |
| latency, last pilot sample to `corr_valid` | at most 2,600 cycles | 2,375 | bench, workload run |
| coverage | 90% of lines and branches | 100% of lines, 99.75% of branches | sign-off r16 |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 95% | sign-off r16 |
| DRC, LVS, antennas | clean | clean (SRAMs checked as black boxes) | sign-off r16 |
| full scan | 8 core chains and 1 ring chain | 9 chains, 5,497 flops, traced and shifted in simulation on the routed netlist | `runs/own_checks_6b58735.rst` |
| power (workload run, tt) | estimate | 106.1 mW, 73.1 mW of it in the SRAMs | sign-off r16 |

## What is closed and what is open

Revision A0 is signed off. The complete `signoff run signoff/pte.toml --record` of r16 ended **SIGNOFF PASS**, with
every check passing (frozen, rebuilt, levels, faults and record have nothing to judge), and `make signoff` from a
clean clone of commit `6b58735` with an empty build folder rebuilt the layout and passed again, the record
check included. `runs/r16_utilization_46.rst` records the run, and `runs/r14_signoff_pass.rst` the first passing
layout, whose core was 65 um narrower and 49.0% full. The project's own checks pass on the final layout: the
floorplan and scan check of the routed block, the clock skew and insertion report, the scan shift simulation
through all nine chains, the four-state reset simulation, and the bench against the model at 6 and 7 lanes
(`make check-lanes`). `signoff/pending` is empty and has been removed.

RTL freeze is declared at commit `6b58735`, whose RTL has not changed since commit `bb92c0e`. From here an RTL change
needs a reason from a report, a review or a failing test, and is recorded in runs/.

Open items:

- Timing through the SRAMs rests on their typical-only views (10% derate), so those paths are estimates.
- Revision A1, the metal-only respin with changes A and B, is not built yet. The spare cells and the erasure mark
  in every sample word are in place for it.
- Scan capture and test patterns are not covered: only chain integrity is simulated.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `pte` |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | self-checking top-level testbench, scored against the model |
| `tests/` | scan shift and four-state reset benches, and the bad inputs that each own check must fail on (`tests/cases/`) |
| `constraints/` | SDC of the modes `func`, `capture` and `shift` |
| `flow/` | the Tcl flow by stage: floorplan, power grid, pins, scan, spares, placement, clock tree, routing, finish |
| `scripts/` | own checks (floorplan and scan targets, clock skew, scan shift, four-state) and the landing script |
| `signoff/` | sign-off configuration, locked limits and the list of open items (`signoff/pending`) |
| `doc/` | specification, interface, design review table and integration notes (reStructuredText) |
| `runs/` | table of runs, run records, layout pictures and report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow through global placement, the
equivalence of that netlist with the RTL, the early sign-off of the placed constraints and taps, the floorplan
check, the scan shift check and the four-state reset check, each with its failing case, and ends with one count
line. `make signoff` rebuilds every stage from a clean checkout to GDS and runs the whole sign-off and the own
checks. `make views` writes the hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF and SDC by mode) under
`build/views/`.

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD, Yosys, Verilator, KLayout, Magic and Netgen, and the sky130 PDK in
`$PDK_ROOT`. `build/` may be a link to a cache folder; every result is rebuilt from committed files.
