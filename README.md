<!-- ====================================================================== -->
<!-- README.md  Norfork-SFE implementation repository                        -->
<!-- ====================================================================== -->

# Norfork-SFE

Norfork-SFE is the subcarrier filtering-penalty equalizer of a 100G
digital-subcarrier coherent DSP, on ASAP7 at 1.0625 GHz (941 ps). Every
cycle it takes two 8-bit I/Q samples of each of 16 subbands on a 512-bit
bus, filters each subband with a programmable segment of a pool of
quantized complex taps, applies a per-subband gain and returns 10-bit
samples on a 640-bit bus, ten cycles later. The taps adapt by sign-sign
correlation with the error signs from carrier recovery. The design has
three levels: four `sfe_slice` partitions, one `sfe_update` partition and
the `sfe_top`, with 12 memories.

<img src="runs/pictures/sfe_top_route.png" height="360" alt="sfe_top routed, run T2">

*The top level routed with its five partitions, north at the top (run T2).*

## Targets and results

The table compares the specification's targets with the latest measured
figures. Every level was rebuilt by make from RTL to GDS in this round
(runs S6, U7 and T2, `runs/physical_round4.rst`), on the RTL of commit
f72bb03 and the flow of commit d0c1cbc, and signed off whole: the
partitions by `make signoff`, the top by a second whole run after the
partitions' runs had ended (the first ran beside them). None of the
levels is signed off.

| Target | Limit | sfe_slice | sfe_update | sfe_top | Runs |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, routed and extracted | WNS >= 0 | met | +28.0 ps | -3.9 ps (1 endpoint, err_sign[23] to the centre stage) | sign-off S6, U7, T2 |
| Hold at SS, TT and FF, routed and extracted | >= 0 | -0.16 ps at FF (1 endpoint, coef_addr[0] input) | +10.9 ps | -16.6 ps at FF (85 endpoints), -1.4 ps at TT (2) | sign-off S6, U7, T2 |
| Throughput | 32 samples a cycle | | | 32 | bench on the RTL of f72bb03 |
| Latency, port to port | at most 13 cycles | | | 10 | bench on the RTL of f72bb03 |
| Synthesized cells | estimate 24,000 / 18,000 / 11,000; at most 1.5 x 48,000 / 36,000 / 22,000 | 71,332 (TAPS 16) | 7,955 | 4,746 | R3, f72bb03 |
| Standard cells, routed | | 81,371 | 9,089 | 22,517 | S6, U7, T2 |
| Utilization, routed | 48% | 48.2% | 52.4% | 84.4% (partitions as macros) | S6, U7, T2 |
| SLVT share, routed | at most 35% | 17.2% | 4.7% | 4.7% | check_vt_share.tcl in make signoff |
| Channels between partitions | at most 12 um | | | 8.64 um (7.56 to 9.72) | C3, 52b66f9 |
| Die | strip about 5:1 | 139.2 x 164.2 um | 139.2 x 25.9 um | 159.1 x 734.4 um (4.6:1) | C3 |
| Top port registers around their mean | 30 ps | | | 27.4 ps at SS, flat (1,219 registers) | clock_skew.tcl on the S6, U7, T2 parasitics |
| Flat timing across the hierarchy | >= 0 at SS and FF | | | func: setup -5.5 ps (1 endpoint) / +140.3 ps, hold +12.1 / -23.6 ps (296 endpoints) at SS / FF; shift: setup +231.7 / +484.8 ps, hold -173.8 ps (218 endpoints) / -118.2 ps (318) at SS / FF; 562 drivers unannotated | flat_timing.tcl on the S6, U7, T2 parasitics |
| Clock skew, flat | 100 ps, edge registers 30 ps | | | 79.7 ps flat (run RT: 180.2); edge registers up to 52.5 ps off, 433 of 1,723 over 30 ps | clock_skew.tcl on the S6, U7, T2 parasitics |
| Clock pin slew at TT | 60 ps | 67.8 ps on 2 of 5,437 pins | pass | pass | sign-off |
| Slew | 320 ps | 321.6 ps at SS on 2 pins, 13 pins at TT, 22 at FF (359 ps) | pass | pass | sign-off |
| Static IR drop | 1% partition, 2% top | pass (first rail above the memories now strapped) | 1.82% (0.61% at the specified bank power) | 3.54% VDD, 4.15% VSS at the update engine | sign-off |
| DRC and LVS | clean | pass | pass | pass | sign-off |
| Whole sign-off | SIGNOFF PASS | FAIL: 23 checks pass; electrical fails (slew); slack and clocks open; IR failed only on a pending row that nothing failed under (row removed) | OPEN: 26 checks pass, IR open | FAIL: 26 checks pass; IR fails (now a pending row); slack and levels open | make signoff |
| ECO revision | 3% of instances | not started | not started | not started | |

## Status

RTL freeze is declared at commit f72bb03. Later RTL changes need a
reason from a report, a review or a failing test.

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), design
  review table (`doc/design_review.rst`, R1 to R17) and integration notes.
- Bit-exact reference model (`model/`) with 94 tests, and impulse cases
  generated from it (`tests/cases/`).
- Full RTL of every level at `TAPS` = 16, and the self-checking testbench
  of 14 tests in 12 runs, written from the specification. It passes on
  RTL, with 90% line and branch coverage and the mutant bars met at every
  level.
- Every level routed by make with no router violation and a GDS
  (runs S6, U7, T2): synthesis, scan-flop replacement, floorplan, power
  grid, placement with scan stitching, clock trees, routing, a threshold
  ECO stage and the final database. The top's partitions keep their side
  pins on M4, so the mirrored slices route clean (291 shorts in run RT).
- Partition views: one corner a session, extracted with via resistances
  as sign-off extracts and read back, with the measured clock insertion
  beside each view; the top's trees are balanced to it.
- The top's error bus has planned repeaters from the north pins to the
  centre stage, each constant pin its own tie cell, and the top's repair
  targets 160 ps of slew: its routing, electrical and clocks groups
  pass.
- Scan: chains stitched by location within one clock domain and one
  partition, 42 chains in all, none ending on a synchronizer's first
  stage; a shift simulation pushes a pattern through every chain.
- Own checks, each seen to fail on a bad input: floorplan and scan
  targets with channel widths, SLVT share, utilization placed and routed,
  four-state simulation after reset, scan shift, flat timing and clock
  skew across the hierarchy, and the ECO count.
- `make signoff` (`scripts/signoff_all.sh`) ran end to end in one go
  as far as the own scan shift simulations: it rebuilt nothing that was
  up to date, ran the three levels' sign-off whole and the own checks,
  then stopped with a shell syntax error, because its script was edited
  while it ran. The steps after it (the scan shift check's bad input,
  flat timing in both modes at SS and FF, its bad input, clock skew and
  its bad input) were then run by hand with the same commands. The
  levels were built by make earlier in the same session, so this is not
  yet a run from a clean checkout.

Open (each with its figure in `signoff/pending` or the run records):

- Top IR: 3.54% VDD and 4.15% VSS against 2%, at the update engine,
  once its own run's power (17.0 mW on 139 x 26 um) counts. The top's
  grid and the assumed bump array need more feed over the update engine.
  The first top run read a pass only because the partitions' runs had not
  ended and their power was left out.
- Top: hold -16.6 ps at FF on 85 endpoints and -1.4 ps at TT on 2 (ring
  node and input port registers), setup -3.9 ps on one error bit. The
  clock leaves spread from 15 ps at FF after the tree to 37 ps once
  routed; a hold margin of 50 ps at global route did not converge, and
  no hold repair follows detailed routing yet.
- Slice: slew over 320 ps on 2 pins at SS (321.6 ps), 13 at TT and 22 at
  FF, hold -0.16 ps at FF on one input, and clock pin slew of 67.8 ps at
  TT on 2 west-edge port registers. A repair after detailed routing with
  incremental routing, or a slew margin in the partitions' repair, is
  still to be written.
- Flat timing, functional mode: setup -5.5 ps at SS on one endpoint,
  hold +12.1 ps at SS and -23.6 ps at FF on 296 endpoints, where run RT
  read -247.3, -48.0 and -53.7 ps; the check fails on 562 drivers that no
  SPEF annotates. Shift mode at SS meets setup (+231.7 ps) and misses
  hold by 173.8 ps on 218 endpoints (run RT: -140.3 ps), and at FF by
  118.2 ps on 318 (run RT: -107.0 ps). Flat skew is 79.7 ps at SS (run
  RT: 180.2 ps) and the top's port registers lie within 27.4 ps of their
  mean, but 433 of 1,723 partition edge registers are more than 30 ps
  from the top registers they talk to (worst 52.5 ps, update engine lane
  3 against slice 3).
- IR drop: sign-off adds the memory views' clock energy to the locked
  macro power, so the update engine's banks draw 3.39 mW where the
  specification gives 0.5 mW (`runs/update_signoff_r3.rst`). The slice's
  IR now passes.
- The slice is about three times its cell estimate at the smallest
  allowed `TAPS` (`runs/sizing.rst`), so the die is larger than planned.
- The ECO revision (south error bus, 489 ps east outputs) is not started.
  The base layout holds its provisions: the error-sign centre stage beside
  the update engine, 65 free south pin slots and 192 spare buffers with
  tied inputs in the east channel's south half.
- Two surviving mutants of the top's draw (the stop sequencer's busy bit,
  and a ring node grant that the clk side never takes) have no test at
  the ports (`runs/bench.rst`); one of the update engine's draw (a parked
  flag during a pair) survives too.

## Build and test

The project needs the installed `signoff` command (the project's sign-off;
only `SIGNOFF PASS` counts), Yosys with `read_slang`, OpenROAD,
Verilator, KLayout, ImageMagick and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, with Python 3 and
pytest for the model's tests.

| Command | What it does |
|---|---|
| `make test` | landing checks (the CI's test command), see `scripts/ci.sh` |
| `make bench` | the testbench on RTL with Verilator |
| `make place-all` | every level from RTL through placement, in `build/` |
| `make final-all` | every level to routed database and GDS |
| `make signoff` | every level from RTL to GDS, the whole sign-off of each and the own checks, outside CI |
| `make sfe_update-final` | one level to GDS (stages synth, floorplan, pdn, place, cts, route, final) |
| `python3 -m pytest model` | the reference model's tests |

Each flow stage writes a checkpoint in `build/<level>/` and reruns when the
content of its inputs changes. `build/` is not part of the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; `rtl/sim/` memory models |
| `tb/` | self-checking testbench |
| `model/` | Python reference model and its tests |
| `tests/cases/` | test inputs the project writes, with their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and final scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `scripts/` | project checks, CI steps and picture publishing |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | table of runs, run records and layout pictures |
