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

<img src="runs/pictures/sfe_top_route.png" height="360" alt="sfe_top routed, run T5">

*The top level routed with its five partitions, north at the top (run T5).*

## Targets and results

The table compares the specification's targets with the latest measured
figures: runs S9 (slice) and T5 (top), built by make with the flow of
commit ad81b23, and run U12 (update engine), rebuilt from its grid stage
with the flow of commit d8fc058, which limits the vias onto its banks to
two cuts. The RTL is that of commit f72bb03, and the runs are recorded in
`runs/physical_round7.rst`. Each level was signed off whole by
`signoff run --record`, the top after the partitions' runs. The slice
and the update engine are signed off. The top is not: run T5, built on
the update engine of run U11, failed DRC on the via shape that U12
corrects, and the top rebuilt on U12 (run T6) has not yet been signed
off. A second build of the top from the same commit (run T5r) gave the
same database at every stage.

| Target | Limit | sfe_slice | sfe_update | sfe_top | Runs |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, routed and extracted | WNS >= 0 | +9.2 ps | +24.8 ps | +31.1 ps | sign-off S9, U12, T5 |
| Hold at SS, TT and FF, routed and extracted | >= 0 | +5.3 ps at FF | +12.1 ps at FF | +10.6 ps at FF | sign-off S9, U12, T5 |
| Throughput | 32 samples a cycle | | | 32 | bench on the RTL of f72bb03 |
| Latency, port to port | at most 13 cycles | | | 10 | bench on the RTL of f72bb03 |
| Synthesized cells | estimate 24,000 / 18,000 / 11,000; at most 1.5 x 48,000 / 36,000 / 22,000 | 71,332 (TAPS 16) | 7,955 | 4,746 | R3, f72bb03 |
| Standard cells, routed | | 81,345 | 9,039 | 22,843 | S9, U12, T5 |
| Utilization, placed before the tree (routed beside it) | 46% slice, 48% update engine | 46.6% (48.1% routed) | 48.9% (52.2% routed) | 83.9% (84.4% routed), partitions as macros | utilization.tcl on S9, U12, T5 |
| Outline | 23,150 / 3,670 / 118,300 um2 | 22,844 um2 (139.2 x 164.2 um) | 3,607 um2 (139.2 x 25.9 um) | 116,871 um2 (159.1 x 734.4 um, 4.6:1) | sign-off S9, U12, T5 |
| SLVT share, routed | at most 35% | 17.5% | 4.8% | 6.6% | check_vt_share.tcl on S9, U12, T5 |
| Channels between partitions | at most 12 um | | | 8.64 um (7.56 to 9.72) | C3, 52b66f9 |
| Top port registers around their mean | 30 ps | | | 27.1 ps at SS, 19.3 ps at FF, flat (1,219 registers) | clock_skew.tcl on the S9, U11, T5 parasitics |
| Flat timing across the hierarchy | >= 0 at SS and FF | | | func: setup +9.2 / +177.1 ps, hold +27.7 / +3.1 ps at SS / FF; shift: setup +226.4 / +481.0 ps, hold +34.5 / +4.0 ps at SS / FF | flat_timing.tcl on the S9, U11, T5 parasitics |
| Clock skew, flat | 100 ps; edge registers 30 ps | | | 66.0 ps at SS, 49.5 ps at FF; edge registers: 2 of 1,723 over 30 ps at SS (worst 34.3 ps), none at FF (worst 29.8 ps); T4: 10 and 31 over | clock_skew.tcl on the S9, U11, T5 parasitics |
| Clock pin slew at TT | 60 ps | pass | pass | pass | sign-off |
| Slew | 320 ps | 268.1 ps at SS | 222.5 ps at SS (U11) | 230.9 ps at SS | sign-off |
| Static IR drop | 1% partition, 2% top, 3% together | 0.52% VDD, 0.56% VSS | 0.80% VDD, 0.78% VSS (U8: 1.82%) | 1.48% VDD, 1.44% VSS; with the update engine 2.28% and 2.22% | sign-off S9, U12, T5 |
| DRC and LVS | clean | pass | pass | DRC fails: 56 markers of M4.W.3 at the update engine's bank vias; LVS passes | sign-off |
| Whole sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | FAIL: 28 checks pass, DRC fails (see Open) | sign-off S9, U12, T5 |
| ECO revision | 3% of instances, both revisions signed off | 0 changed | 0 changed | X2 on the base of S7, U8, T4: 384 instances changed (1.68%), error bus +4.0 ps at SS (471 ps), hold +5.1 ps at FF, 0 of 583 clock nets differ, sign-off timing group PASS; no whole sign-off yet | X2, `runs/eco_round2.rst` |

## Status

RTL freeze is declared at commit f72bb03. Later RTL changes need a
reason from a report, a review or a failing test.

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), design
  review table (`doc/design_review.rst`, R1 to R17) and integration notes
  (`doc/integration.rst`).
- Bit-exact reference model (`model/`) with 94 tests, and impulse cases
  generated from it (`tests/cases/`).
- Full RTL of every level at `TAPS` = 16, and the self-checking testbench
  of 14 tests in 12 runs, written from the specification. It passes on
  RTL, with 90% line and branch coverage and the mutant bars met at every
  level.
- Every level routed by make with no router violation and a GDS:
  synthesis, scan-flop replacement, floorplan, power grid, placement
  with scan stitching, clock trees, routing, a repair stage after
  detailed routing (slew, clock pin slew and hold on extracted
  parasitics, with incremental routing of the touched nets and their
  neighbours), a threshold ECO stage and the final database.
- The slice (run S9) and the update engine (runs U11 and U12) are
  signed off: SIGNOFF PASS, 28 checks each.
- The update engine's static IR drop: 0.80% VDD and 0.78% VSS against
  1% (run U12; 1.82% and 1.57% in run U8), from a denser M6 grid
  (2.7 um pitch) and wider, twice as dense M5 straps over the banks. Sign-off draws
  3.39 mW a bank, the specification's 0.5 mW plus the bank view's clock
  energy, and the grid is sized for that.
- Each memory's clock pins hang on a leaf buffer of their own. The
  slice's skew at the tree stage fell from 48.7 to 33.0 ps at SS, and
  the partition edge registers over 30 ps from 10 to 2 at SS and from
  31 to 0 at FF.
- The top repeats: a second build from the same commit in another
  worktree (run T5r) gave byte-identical databases at every stage, from
  synthesis to the final database. The earlier difference between two
  builds came from `optimize_mirroring` after the tree, which flipped a
  different cell or two from run to run, and is no longer run there.
  Thread counts and the placement density are pinned in the Makefile.
- Partition views: one corner a session, extracted with via resistances
  as sign-off extracts and read back, with the measured clock insertion
  beside each view; the top's trees are balanced to it.
- Scan: chains stitched by location within one clock domain and one
  partition, 42 chains in all, none ending on a synchronizer's first
  stage; a shift simulation pushes a pattern through every chain.
- Own checks, each seen to fail on a bad input: floorplan and scan
  targets with channel widths, SLVT share, utilization placed and routed,
  four-state simulation after reset, scan shift, flat timing and clock
  skew across the hierarchy, the ECO count with its clock-net
  comparison, and the hand-off manifest.
- Hand-off views: `make handoff` writes each level's GDS, LEF, Liberty at
  SS, TT and FF, netlist, SPEF by corner, SDC by mode and routed
  database for both revisions, with a manifest of commands and checksums.

Open (each with its figure in `signoff/pending` or the run records):

- Top: SIGNOFF FAIL in run T5 on DRC alone (28 checks pass). The
  rule M4.W.3 (no vertical M4 edge of an even multiple of the minimum
  width) marks 56 edges at the update engine's banks. The wider M5
  straps over the banks made pdngen draw 1 x 5 via arrays whose M4
  patch is 0.312 x 0.096 um; the banks are black boxes without a GDS,
  so the patch stands alone in the top's GDS and its 96 nm ends break
  the rule. The update engine's own run sampled 36 of its 45 windows and
  saw none. `flow/pdn.tcl` now limits those vias to two cuts, the 1 x 2
  via that the slice's memories use (M4 patch 0.104 x 0.024 um). Run U12
  rebuilt the update engine on it (SIGNOFF PASS, IR 0.80% VDD and 0.78%
  VSS). The top rebuilt on U12 (run T6) reads setup +31.9 ps and hold
  +12.0 ps at FF by the flow's extraction, with no router marker, and
  has no sign-off run yet.
- Clock skew across the hierarchy: 2 of 1,723 partition edge registers
  at SS lie more than 30 ps from the top registers they talk to (worst
  34.3 ps), none at FF (29.8 ps). They are the slices' reset input
  registers against the top's reset registers, which sit mid-channel on
  an inner leaf about 14 ps after the top's mean; the top's own leaves
  spread over 59 ps at SS (`runs/physical_round7.rst`). Flat skew
  (66.0 and 49.5 ps) and the top's port registers pass.
- `make signoff` from a clean checkout has not been run on this flow;
  the last one ran at commit 1c02725 (the flow of run T3).
- The ECO revision has not been rebuilt on the new base nor signed off
  whole; `make signoff` now builds and signs it off after the base.
  Holding the clock nets as special wires during its route
  (`eco/clock_hold.tcl`) stops the top's route with DRT-1231 and is off;
  the clock nets came out identical to the base's without it.
- The slice is about three times its cell estimate at the smallest
  allowed `TAPS` (`runs/sizing.rst`), so the die is larger than planned.
- CI takes about 30 minutes against an aim of 20. The slice's global
  placement alone takes about 16 minutes and does not speed up with
  more threads; the other steps now run beside it.
- Eight survivors of the mutation draws (two at the top, four in the
  update engine, two in the slice) change nothing at the ports within
  the specified timing, by reading of the RTL against the
  specification; `tb/README.rst` gives the reason for each.

## Build and test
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
| `make signoff` | every level from RTL to GDS, the whole sign-off of each and the own checks, then the ECO revision, its sign-off and checks, and the hand-off views, outside CI |
| `make sfe_update-final` | one level to GDS (stages synth, floorplan, pdn, place, cts, route, repair, final) |
| `make eco-all` | the ECO revision of every level from the base's routed databases, with its timing and instance counts (`eco/README.rst`) |
| `make handoff` | the hand-off views of both revisions and their manifests in `build/handoff/`, from the routed databases, abstracts and ECO outputs as they stand (integration notes, section 7) |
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
| `eco/` | ECO revision: scripts on the routed databases and its SDC |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and final scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `scripts/` | project checks, CI steps and picture publishing |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | table of runs, run records and layout pictures |
