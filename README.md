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

<img src="runs/pictures/sfe_top_route.png" height="360" alt="sfe_top routed, run T4">

*The top level routed with its five partitions, north at the top (run T4).*

## Targets and results

The table compares the specification's targets with the latest measured
figures (runs S7, U8 and T4, `runs/physical_round5.rst` and
`runs/physical_round6.rst`). The slice and the update engine were taken
by make from their round-four routed databases through the repair stage
after routing, with the flow of commit d090b70; the top was rebuilt by
make from its tree stage with the flow of the commit that added
`runs/physical_round6.rst`. The RTL is that of commit f72bb03. Each level was
signed off whole by `signoff run --record`, the top after the
partitions' runs. The slice is signed off (SIGNOFF PASS); the top passes every check but
`levels`, which stays open while the update engine's own run is open on
its IR row.

| Target | Limit | sfe_slice | sfe_update | sfe_top | Runs |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, routed and extracted | WNS >= 0 | +8.1 ps | +28.0 ps | +40.1 ps (T3: +18.7 ps) | sign-off S7, U8, T4 |
| Hold at SS, TT and FF, routed and extracted | >= 0 | +6.3 ps | +10.9 ps | +8.1 ps at FF (T3: +0.4 ps) | sign-off S7, U8, T4 |
| Throughput | 32 samples a cycle | | | 32 | bench on the RTL of f72bb03 |
| Latency, port to port | at most 13 cycles | | | 10 | bench on the RTL of f72bb03 |
| Synthesized cells | estimate 24,000 / 18,000 / 11,000; at most 1.5 x 48,000 / 36,000 / 22,000 | 71,332 (TAPS 16) | 7,955 | 4,746 | R3, f72bb03 |
| Standard cells, routed | | 81,387 | 9,089 | 22,853 | S7, U8, T4 |
| Utilization, routed | 48% | 48.2% (46.6% placed) | 52.4% (48.9% placed) | 84.4% (partitions as macros) | utilization.tcl on S7, U8, T3 (T4: 84.4% in its final report) |
| SLVT share, routed | at most 35% | 17.2% | 4.7% | 5.5% | check_vt_share.tcl on S7, U8, T3 |
| Channels between partitions | at most 12 um | | | 8.64 um (7.56 to 9.72) | C3, 52b66f9 |
| Die | strip about 5:1 | 139.2 x 164.2 um | 139.2 x 25.9 um | 159.1 x 734.4 um (4.6:1) | C3 |
| Top port registers around their mean | 30 ps | | | 25.1 ps at SS, 17.4 ps at FF, flat (1,219 registers) | clock_skew.tcl on the S7, U8, T4 parasitics |
| Flat timing across the hierarchy | >= 0 at SS and FF | | | func: setup +8.1 / +187.3 ps, hold +27.0 / +4.0 ps at SS / FF; shift: setup +238.0 / +488.5 ps, hold +33.6 / +6.3 ps at SS / FF; 0 unannotated drivers with loads | flat_timing.tcl on the S7, U8, T4 parasitics |
| Clock skew, flat | 100 ps, edge registers 30 ps | | | 54.0 ps at SS, 57.4 ps at FF; edge registers up to 31.8 ps off at SS (10 of 1,723 over 30 ps) and 33.7 ps at FF (31 over); T3: 316 and 733 over | clock_skew.tcl on the S7, U8, T4 parasitics |
| Clock pin slew at TT | 60 ps | 57.9 ps | pass | pass | sign-off |
| Slew | 320 ps | 265.1 ps at FF | pass | pass | sign-off |
| Static IR drop | 1% partition, 2% top | 0.70% VDD, 0.61% VSS | 1.82% (0.61% at the specified bank power) | 1.38% VDD, 1.90% VSS | sign-off S7, U8, T4 |
| DRC and LVS | clean | pass | pass | pass | sign-off |
| Whole sign-off | SIGNOFF PASS | PASS: 27 checks pass | OPEN: 26 checks pass, IR open | OPEN: 28 checks pass; levels open on the update engine's OPEN run | sign-off S7, U8, T4 |
| ECO revision | 3% of instances, both revisions signed off | 0 changed | 0 changed | 1.43% changed; error bus +4.0 ps at SS (471 ps), hold -4.4 ps at FF on four paths; not signed off | X1, `runs/eco_round1.rst` |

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
- Every level routed by make with no router violation and a GDS:
  synthesis, scan-flop replacement, floorplan, power grid, placement
  with scan stitching, clock trees, routing, a repair stage after
  detailed routing (slew, clock pin slew and hold on extracted
  parasitics, with incremental routing of the touched nets), a threshold
  ECO stage and the final database.
- The slice is signed off: SIGNOFF PASS, 27 checks (run S7).
- Partition views: one corner a session, extracted with via resistances
  as sign-off extracts and read back, with the measured clock insertion
  beside each view; the top's trees are balanced to it.
- The top's supply mesh (M8 and M9 straps of 1.9 um, 4.6 um apart) and
  its bump feed points, regenerated from the grid; error-bus repeaters at
  most 80 um apart; one tie cell a constant pin.
- Scan: chains stitched by location within one clock domain and one
  partition, 42 chains in all, none ending on a synchronizer's first
  stage; a shift simulation pushes a pattern through every chain.
- Own checks, each seen to fail on a bad input: floorplan and scan
  targets with channel widths, SLVT share, utilization placed and routed,
  four-state simulation after reset, scan shift, flat timing and clock
  skew across the hierarchy, and the ECO count.
- The top's partition clock branches meet the top's mean at both
  corners, padded with a mix of two delay cells when the tree is drawn
  and again after routing. Flat timing passes at SS and FF in both
  modes, and flat skew fell from 81.0 to 54.0 ps at SS (run T4,
  `runs/physical_round6.rst`).
- A clean checkout rebuilds the partitions bit for bit: every stage's
  database of the slice and the update engine from `make signoff` in a
  fresh worktree at commit 1c02725 has the same sha256 as the working
  build's.

Open (each with its figure in `signoff/pending` or the run records):

- Top: SIGNOFF OPEN with 28 checks passed (run T4); only `levels` is
  open, on the update engine's run.
- Update engine: IR as before. Sign-off adds the memory views' clock
  energy to the locked macro power, so the update engine's banks draw
  3.39 mW where the specification gives 0.5 mW
  (`runs/update_signoff_r3.rst`); 1.82% VDD against 1%. The top's check
  `levels` stays open while this run says OPEN.
- Clock skew across the hierarchy: 10 of 1,723 partition edge registers
  at SS (worst 31.8 ps) and 31 at FF (worst 33.7 ps) lie more than 30 ps
  from the top registers they talk to. They are each slice's
  `in_data_q` registers on the leaf that also clocks a history memory,
  about 25 ps after the slice's mean. A leaf of their own for the
  memories' clock pins needs a new route of the slice and the top
  (`runs/physical_round6.rst`). Flat skew (54.0 and 57.4 ps) and the
  top's port registers pass.
- `make signoff` from a clean checkout ran end to end in a fresh
  worktree at commit 1c02725 (the flow of run T3) in 5 h 40 min: every
  level to GDS, the three sign-offs whole (slice SIGNOFF PASS, update
  engine and top SIGNOFF OPEN on their pending rows) and every own
  check, with 27 steps passed and 3 failed (flat timing at FF in both
  modes and clock skew, the misses that run T4's flow answers but for
  the edge registers). It has not yet been repeated on the flow of T4
  (`runs/physical_round6.rst`).
- The slice is about three times its cell estimate at the smallest
  allowed `TAPS` (`runs/sizing.rst`), so the die is larger than planned.
- The ECO revision (south error bus at 471 ps, east outputs at 489 ps)
  has a first pass (`eco/`, `make eco-all`, run X1): the error bus meets
  its budget by 4.0 ps at SS with 326 instances changed at the top
  (1.43%), but hold at FF misses by up to 4.4 ps on four paths whose
  clock leaf wires the incremental route moved. The revision has no
  sign-off run yet, and `make signoff` does not build it.
- Eight survivors of the mutation draws (two at the top, four in the
  update engine, two in the slice) change nothing at the ports within
  the specified timing, by reading of the RTL against the
  specification; `tb/README.rst` gives the reason for each. Three more
  are now caught by new checks in the testbench.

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
| `make sfe_update-final` | one level to GDS (stages synth, floorplan, pdn, place, cts, route, repair, final) |
| `make eco-all` | the ECO revision of every level from the base's routed databases, with its timing and instance counts (`eco/README.rst`) |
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
