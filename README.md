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

<img src="runs/pictures/sfe_top_route.png" height="360" alt="sfe_top routed, run T12">

*The top level routed with its five partitions, north at the top (run T12).*

## Targets and results

The table compares the specification's targets with the figures of one
`make signoff` from a clean clone of commit 3278c42, on an empty build
folder, which rebuilt and signed off both revisions at every level
(runs S16, U20, T13 and X13, recorded in `runs/physical_round14.rst`).
The RTL is that of commit f72bb03. Every sign-off figure of that run
equals the one of the clean run of f7af72e (S15, U19, T12, X12), whose
routed databases equal those of the clean run of c041c6e (S13, U17,
T10) and of the scratch ECO run X11b byte for byte; 3278c42 changed only
the reasons of the crossing entries of the ring nodes' holding
registers. Later commits change only records and documents.

| Target | Limit | sfe_slice | sfe_update | sfe_top | Runs |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, routed and extracted | WNS >= 0 | +9.2 ps | +24.8 ps | +30.4 ps | sign-off S16, U20, T13 |
| Hold at SS, TT and FF, routed and extracted | >= 0 | +5.3 ps at FF | +12.1 ps at FF | +7.5 ps at FF | sign-off S16, U20, T13 |
| Throughput | 32 samples a cycle | | | 32 | bench in sign-off T13 |
| Latency, port to port | at most 13 cycles | | | 10 | bench in sign-off T13 |
| Synthesized cells | estimate 24,000 / 18,000 / 11,000; at most 1.5 x 48,000 / 36,000 / 22,000 | 71,332 (TAPS 16) | 7,955 | 4,746 | sign-off S16, U20, T13 |
| Standard cells, routed | | 81,345 | 9,039 | 23,122 | utilization.tcl on S16, U20, T13 |
| Utilization, placed before the tree (routed beside it) | 46% slice, 48% update engine | 46.6% (48.1% routed) | 48.9% (52.2% routed) | 83.9% (84.5% routed), partitions as macros | utilization.tcl on S16, U20, T13 |
| Outline | 23,150 / 3,670 / 118,300 um2 | 22,844 um2 (139.2 x 164.2 um) | 3,607 um2 (139.2 x 25.9 um) | 116,871 um2 (159.1 x 734.4 um, 4.6:1) | sign-off S16, U20, T13 |
| SLVT share, routed | at most 35% | 17.5% | 4.8% | 9.8% | check_vt_share.tcl on S16, U20, T13 |
| Channels between partitions | at most 12 um | | | 8.64 um (7.56 to 9.72) | C3, 52b66f9 |
| Top port registers around their mean | 30 ps | | | 8.5 ps at SS, 10.2 ps at FF, flat (1,219 registers); ECO revision 8.2 and 9.8 ps | clock_skew.tcl on S16, U20, T13, X13 |
| Flat timing across the hierarchy | >= 0 at SS and FF | | | func: setup +9.2 / +179.2 ps, hold +23.9 / +3.6 ps at SS / FF; shift: setup +270.8 / +519.0 ps, hold +23.9 / +3.6 ps at SS / FF; ECO revision: setup +9.2 / +164.9 ps, hold +25.1 / +3.7 ps (func), shift setup +270.0 / +518.8 ps, hold +25.1 / +3.7 ps | flat_timing.tcl on S16, U20, T13, X13 |
| Clock skew, flat | 100 ps; edge registers 30 ps | | | 56.7 ps at SS, 47.1 ps at FF; edge registers: none of 1,723 over 30 ps (worst 25.1 ps at SS, 24.3 ps at FF); ECO revision: 57.1 / 46.8 ps, edge registers none over 30 ps (worst 25.8 ps at SS, 22.5 ps at FF) | clock_skew.tcl on S16, U20, T13, X13 |
| Clock pin slew at TT | 60 ps | pass | pass | pass, 37.4 ps | sign-off |
| Slew | 320 ps | 268.1 ps at SS | 233.7 ps at SS | 243.5 ps at SS | sign-off |
| Static IR drop | 1% partition, 2% top, 3% together | 0.52% VDD, 0.56% VSS | 0.80% VDD, 0.78% VSS | 1.53% VDD, 1.45% VSS; with the update engine 2.33% and 2.23% | sign-off S16, U20, T13 |
| DRC and LVS | clean | pass | pass | pass (237 of 1,184 windows drawn) | sign-off |
| Whole sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 29 checks | sign-off S16, U20, T13 |
| ECO revision | 3% of instances, both revisions signed off | 0 of 81,347 changed, layout equals the base; SIGNOFF OPEN, 28 checks pass, `frozen` open (the tool refuses an unchanged layout, again in X13) | 0 of 9,043 changed, layout equals the base; SIGNOFF OPEN, 28 checks pass, `frozen` open (same) | 308 of 23,127 changed (1.33%), 0 of 1,071 clock nets differ; SIGNOFF PASS, 30 checks; setup +10.7 ps (error bus at 471 ps), hold +12.3 ps at FF, IR 1.19% VDD / 1.45% VSS; flat timing passes (hold at FF +3.7 ps) | X13, `eco/README.rst` |

## Status

RTL freeze is declared at commit f72bb03. Later RTL changes need a
reason from a report, a review or a failing test.

Release 1.0 is commit 84c050d (tag `release-1.0`, runs S11, U15, T8
and X7, `runs/physical_round10.rst`). It was not fully signed off: 27
partition edge registers lay over 30 ps at SS in the base and 173 in
the ECO revision.

The figures above come from one `make signoff` from a clean clone of
commit 3278c42, on an empty build folder, from 19:11 to 21:54 on 23
December 2026 (2 h 42 min), and its 53 tasks passed. Every own script
passes on both revisions:

- Sign-off: SIGNOFF PASS for the slice (S16), the update engine (U20),
  the top (T13, setup +30.4 ps, hold +7.5 ps at FF) and the ECO top
  (X13, 30 checks, setup +10.7 ps with the error bus at 471 ps, hold
  +12.3 ps). The ECO slice and update engine read SIGNOFF OPEN with 28
  checks passing and only `frozen` open, which sign-off 1.6d refuses on
  a layout that equals its start (rows starting "tool:" in
  `signoff/pending`, tried again in the run of 3278c42). These two are the
  only items not signed off, so the design is not signed off in full.
- Base: flat timing in both modes at SS and FF (functional hold at FF
  +3.6 ps), flat skew 56.7 / 47.1 ps, and no partition edge register
  over 30 ps (worst 25.1 ps at SS, 24.3 ps at FF).
- ECO revision: 308 of 23,127 top instances changed (1.33%), 0 of
  1,071 clock nets differ from the base, and the partitions are
  unchanged. Flat timing passes in both modes at SS and FF (functional
  hold at FF +3.7 ps), flat skew 57.1 / 46.8 ps, and no partition edge
  register lies over 30 ps (worst 25.8 ps at SS, 22.5 ps at FF).

The edge registers of the ECO revision took four attempts: keep-outs
beside the clock wires alone (X8, 234 of 1,071 clock nets rewired), with the tree's inner nets held (X9, 7 leaf clock
nets rewired), every clock net held (X9g and X10, four corner-spacing
faults at the west edge fail sign-off's routing and DRC), and, in
commit f7af72e, only the clock nets of the east channel, where the
moved error bus runs, held with keep-outs beside them (X11b and X12).
The default route without any hold (X9j) left 18 edge registers over
30 ps at SS.

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), design
  review table (`doc/design_review.rst`, R1 to R17) and integration notes
  (`doc/integration.rst`). The specification gives the lane's sweep
  time, the send of a ring-written word and the bounds of the clock stop
  as the RTL has them, and the minimum `clk` for ring accesses: four
  times the frequency of `ring_clk`.
- Clock-domain crossings: sign-off's crossing check passes in all six
  configurations (S16, U20, T13, X13), with the ring nodes' holding
  registers waived on the condition that makes them safe (the `clk`
  side takes them within four `clk` cycles of the request, before the
  next frame can reload them). The check reads structure only; the
  bench runs at the rated clocks and has no case with a slower `clk`.
- Bit-exact reference model (`model/`) with 94 tests, and impulse cases
  generated from it (`tests/cases/`).
- Full RTL of every level at `TAPS` = 16, and the self-checking testbench
  of 14 tests in 12 runs, written from the specification. It passes on
  RTL, with 90% line and branch coverage and the mutant bars met at every
  level.
- Every level of the base signed off whole from one clean build, six
  times: SIGNOFF PASS for the slice, the update engine and the top in
  the clean runs of 91ec58c (S10, U13, T7), 84c050d (S11, U15, T8,
  release 1.0), afe1016 (S12, U16, T9), c041c6e (S13, U17, T10),
  92fe223 (S14, U18, T11), f7af72e (S15, U19, T12) and 3278c42 (S16,
  U20, T13), with every own script of the base passing in the last
  five; the ECO top in X7 of release 1.0, in X12 and in X13, with every
  own script of the ECO revision passing in X12 and X13.
- ECO revision's clock tree: the ECO route holds the clock nets of the
  east channel with keep-outs beside them, so that no clock net changes
  and the moved error bus keeps off the trunk (edge registers 25.8 ps
  at SS in X12 and X13, against 32.9 ps routed freely).
- Every level routed by make with no router violation and a GDS:
  synthesis, scan-flop replacement, floorplan, power grid, placement
  with scan stitching, clock trees, routing, at the top a clock balance
  on the routed wires, a repair stage after detailed routing (slew,
  clock pin slew and hold on extracted parasitics, with incremental
  routing of the touched nets and their neighbours), a threshold ECO
  stage and the final database.
- The update engine's static IR drop: 0.80% VDD and 0.78% VSS against
  1% (U13; 1.82% and 1.57% in run U8), from a denser M6 grid (2.7 um
  pitch) and wider, twice as dense M5 straps over the banks, with two
  cuts a bank via. Sign-off draws 3.39 mW a bank, the specification's
  0.5 mW plus the bank view's clock energy, and the grid is sized for
  that.
- The top's clock leaves: its trunk offsets are measured with
  propagated clocks, its leaves are balanced at the tree stage, and a
  routed stage (`6_clock`) pads leaves and partition branches on the
  extracted wires. The top's leaf spread at SS fell from 59.2 to
  17.7 ps in T7.
- Repeatability: the clean run of f7af72e gave the routed databases of
  T10 and of the scratch ECO run X11b byte for byte, and the clean run
  of 84c050d those of the clean run of 91ec58c and of X6 (GDS dates
  aside); S10
  and U13 rebuilt from an empty folder gave the sign-off figures of S9
  and U12, and T7 the flow figures of the scratch run T7s;
  two builds of the top from one commit (T5, T5r) gave byte-identical
  databases at every stage. Thread counts and the placement density
  are pinned in the Makefile.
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
  In X13 every one passed on both revisions.
- CI: `.ci/run` with an empty HOME at commit d1d2ede took 17 min 52 s
  (14 passed, 0 failed) beside a `make signoff`, against an aim of
  20 minutes.
- Hand-off views: `make handoff` writes each level's GDS, LEF, Liberty at
  SS, TT and FF, netlist, SPEF by corner, SDC by mode and routed
  database for both revisions, with a manifest of commands and checksums
  (in the run of 3278c42: 45 and 48 files, every one present and
  matching its checksum, 158 s).

Open (each with its figure in `signoff/pending` or the run records):

- ECO revision: the partitions are unchanged, their layouts equal the
  base's byte for byte, and sign-off 1.6d refuses their `frozen` check
  ("frozen.start is the final layout itself", again in the run of 3278c42).
  The ECO slice and update engine read SIGNOFF OPEN with 28 checks
  passing; the rows `sfe_slice_eco:frozen` and `sfe_update_eco:frozen`
  stand in `signoff/pending` with reasons that start "tool:", and the
  stand-in is the ECO count with its clock-net comparison and a byte
  comparison of the GDS with the base's, both of which pass in the
  clean run of 3278c42.
- The slice is about three times its cell estimate at the smallest
  allowed `TAPS` (`runs/sizing.rst`), so the die is larger than planned.
- Eight survivors of the mutation draws (two at the top, four in the
  update engine, two in the slice) change nothing at the ports within
  the specified timing, by reading of the RTL against the
  specification; `tb/README.rst` gives the reason for each.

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
