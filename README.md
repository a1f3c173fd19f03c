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

<img src="runs/pictures/sfe_top_route.png" height="360" alt="sfe_top routed, run T7 (T8 equals it)">

*The top level routed with its five partitions, north at the top (run T7; the database of T8 in release 1.0 is the same).*

## Targets and results

The table compares the specification's targets with the figures of
release 1.0: one `make signoff` from a clean clone of commit 84c050d, on
an empty build folder, which rebuilt and signed off both revisions at
every level (runs S11, U15, T8 and X7, recorded in
`runs/physical_round10.rst`). The RTL is that of commit f72bb03. Every
database of that run equals the one of the clean run of 91ec58c (S10,
U13, T7) or of the ECO run X6 byte for byte, and the figures are the
same.

| Target | Limit | sfe_slice | sfe_update | sfe_top | Runs |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, routed and extracted | WNS >= 0 | +9.2 ps | +24.8 ps | +36.4 ps | sign-off S11, U15, T8 |
| Hold at SS, TT and FF, routed and extracted | >= 0 | +5.3 ps at FF | +12.1 ps at FF | +7.5 ps at FF | sign-off S11, U15, T8 |
| Throughput | 32 samples a cycle | | | 32 | bench in sign-off T8 |
| Latency, port to port | at most 13 cycles | | | 10 | bench in sign-off T8 |
| Synthesized cells | estimate 24,000 / 18,000 / 11,000; at most 1.5 x 48,000 / 36,000 / 22,000 | 71,332 (TAPS 16) | 7,955 | 4,746 | sign-off S11, U15, T8 |
| Standard cells, routed | | 81,345 | 9,039 | 22,838 | S11, U15, T8 |
| Utilization, placed before the tree (routed beside it) | 46% slice, 48% update engine | 46.6% (48.1% routed) | 48.9% (52.2% routed) | 83.9% (84.5% routed), partitions as macros | utilization.tcl on S11, U15, T8 |
| Outline | 23,150 / 3,670 / 118,300 um2 | 22,844 um2 (139.2 x 164.2 um) | 3,607 um2 (139.2 x 25.9 um) | 116,871 um2 (159.1 x 734.4 um, 4.6:1) | sign-off S11, U15, T8 |
| SLVT share, routed | at most 35% | 17.5% | 4.8% | 10.1% | check_vt_share.tcl on S11, U15, T8 |
| Channels between partitions | at most 12 um | | | 8.64 um (7.56 to 9.72) | C3, 52b66f9 |
| Top port registers around their mean | 30 ps | | | 8.6 ps at SS, 10.2 ps at FF, flat (1,219 registers) | clock_skew.tcl on S11, U15, T8 |
| Flat timing across the hierarchy | >= 0 at SS and FF | | | func: setup +9.2 / +184.1 ps, hold +16.2 / +0.9 ps at SS / FF; shift: setup +270.0 / +518.7 ps, hold +16.2 / +1.5 ps at SS / FF | flat_timing.tcl on S11, U15, T8 |
| Clock skew, flat | 100 ps; edge registers 30 ps | | | 56.7 ps at SS, 47.1 ps at FF; edge registers: 27 of 1,723 over 30 ps at SS (worst 33.3 ps), none at FF (worst 26.6 ps); commit 866b331 after the release: none over (scratch T8s) | clock_skew.tcl on S11, U15, T8 |
| Clock pin slew at TT | 60 ps | pass | pass | pass, 37.4 ps | sign-off |
| Slew | 320 ps | 268.1 ps at SS | 233.7 ps at SS | 243.5 ps at SS | sign-off |
| Static IR drop | 1% partition, 2% top, 3% together | 0.52% VDD, 0.56% VSS | 0.80% VDD, 0.78% VSS | 1.53% VDD, 1.45% VSS; with the update engine 2.33% and 2.23% | sign-off S11, U15, T8 |
| DRC and LVS | clean | pass | pass | pass (237 of 1,184 windows drawn) | sign-off |
| Whole sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 29 checks | sign-off S11, U15, T8 |
| ECO revision | 3% of instances, both revisions signed off | 0 of 81,347 changed, layout equals the base; SIGNOFF OPEN, 28 checks pass, `frozen` open (the tool refuses an unchanged layout, again in X7) | 0 of 9,043 changed, layout equals the base; SIGNOFF OPEN, 28 checks pass, `frozen` open (same) | X7: 373 of 22,843 changed (1.63%), 0 of 1,071 clock nets differ; SIGNOFF PASS, 30 checks; setup +21.1 ps (error bus at 471 ps), hold +11.9 ps at FF, IR 1.19% VDD / 1.45% VSS; flat timing passes (hold at FF +0.7 ps) | X7 (as X6), `eco/README.rst` |

## Status

RTL freeze is declared at commit f72bb03. Later RTL changes need a
reason from a report, a review or a failing test.

Release 1.0 is commit 84c050d (tag `release-1.0`). One `make signoff`
from a clean clone of it, on an empty build folder, ran from 01:33 to
06:29 on 22 December 2026 (4 h 56 min) and gave the figures above,
which were compared with this README before the release was declared.
It is not fully signed off:

- Sign-off: SIGNOFF PASS for the slice (S11), the update engine (U15),
  the top (T8) and the ECO top (X7). The ECO slice and update engine
  read SIGNOFF OPEN with 28 checks passing and only `frozen` open, which
  sign-off 1.6d refuses on a layout that equals its start (rows
  starting "tool:" in `signoff/pending`).
- Own scripts: every one passes but the edge-register rule of
  `clock_skew.tcl`, 27 of 1,723 over 30 ps at SS in the base and 173
  in the ECO revision, none at FF (`clock_skew` in `signoff/pending`).

Commits after the release: 866b331 leaves the partitions' clock pins
out of the threshold stage's clock-pin slew swaps, f412b81 makes the
floorplan stamps independent of the checkout's path, and 32e202d gives
the top's input-port paths 20 ps of hold margin in the repair after
routing. Clean `make signoff` runs of afe1016 (runs S12, U16, T9, X8,
`runs/physical_round11.rst`) and of c041c6e (runs S13, U17, T10, X9,
18:02 to 20:20 on 22 December 2026, `runs/physical_round12.rst`) have
all three:

- Base: SIGNOFF PASS for the slice (S13, figures as S11), the update
  engine (U17, as U15) and the top (T10: setup +30.4 ps, hold +7.5 ps
  at FF, 29 checks), and every own script of the base passes: flat
  timing in both modes at SS and FF (functional hold at FF +3.6 ps),
  flat skew 56.7 / 47.1 ps, and no partition edge register over 30 ps
  (worst 25.1 ps at SS, 24.3 ps at FF). The table above still gives
  release 1.0, and `runs/signoff.csv` the base figures of these runs,
  which are equal (ECO top: X7).
- ECO revision: three ways of keeping the moved error bus off the
  clock trunk were tried, and none gives both an untouched clock tree
  and a clean layout. Keep-outs beside the clock wires alone let the
  router rewire 234 of 1,071 clock nets (X8). With the tree's inner
  nets held as well, the edge registers came within 30 ps (25.8 ps at
  SS) and 7 leaf clock nets were rewired (X9). With every clock net
  held (commit 92fe223, scratch run X9g), no clock net changes and the
  edge registers pass (26.0 ps), but the router leaves four
  corner-spacing faults against the held wires, so the ECO top fails
  sign-off's routing and DRC checks. Commit acc8bf3 turns the
  hold off by default, which routes the ECO as in X7s. On the base of
  T10 (scratch run X9j) no clock net changes (359 of 23,127 instances
  changed, 1.55%), the ECO top reads SIGNOFF PASS with 30 checks (setup
  +15.2 ps, hold +12.1 ps), and 18 edge registers lie over 30 ps at SS
  (worst 32.9 ps, none at FF). The clean `make signoff` of 92fe223
  (runs S14, U18, T11, X10) signed off the base again and reproduced
  X9g's four faults in the ECO top. Commit acc8bf3 itself has not been
  through a clean `make signoff`.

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
- Every level of the base signed off whole from one clean build, four
  times: SIGNOFF PASS for the slice, the update engine and the top in
  the clean runs of 91ec58c (S10, U13, T7), 84c050d (S11, U15, T8,
  release 1.0), afe1016 (S12, U16, T9) and c041c6e (S13, U17, T10),
  with every own script of the base passing in the last two; the ECO
  top in X7 of release 1.0.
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
- Repeatability: the clean run of 84c050d gave the databases of the
  clean run of 91ec58c and of X6 byte for byte (GDS dates aside); S10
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
  In release 1.0 every one passed on both revisions but the
  edge-register rule of the skew script at SS (see Open).
- Hand-off views: `make handoff` writes each level's GDS, LEF, Liberty at
  SS, TT and FF, netlist, SPEF by corner, SDC by mode and routed
  database for both revisions, with a manifest of commands and checksums
  (in release 1.0: 45 and 48 files, every one present and matching its
  checksum, 5 min 23 s).

Open (each with its figure in `signoff/pending` or the run records):

- Clock skew across the hierarchy (`clock_skew` in `signoff/pending`),
  ECO revision only, after three attempts. The base has no partition
  edge register over 30 ps (T10). In the default ECO route the moved
  error bus couples onto the east trunk of `clk` (4 fF from
  `err_sign_42_south_3_net` on `clk_trunk_es_r3_net`) and the east taps
  come 9 to 11.7 ps later at SS: 18 edge registers over 30 ps in X9j
  (worst 32.9 ps), as in X7s (33.1 ps). Holding the clock nets with
  keep-outs beside them (`ECO_CLOCK_HOLD=1`) removes the coupling but
  leaves four corner-spacing faults (X9g, X10).
- ECO revision: the partitions are unchanged, their layouts equal the
  base's byte for byte, and sign-off 1.6d refuses their `frozen` check
  ("frozen.start is the final layout itself", again in release 1.0).
  The ECO slice and update engine read SIGNOFF OPEN with 28 checks
  passing; the rows `sfe_slice_eco:frozen` and `sfe_update_eco:frozen`
  stand in `signoff/pending` with reasons that start "tool:", and the
  stand-in is the ECO count with its clock-net comparison and a byte
  comparison of the GDS with the base's. The ECO top (X7) reads SIGNOFF
  PASS with 30 checks and its flat timing passes in both modes at both
  corners.
- The slice is about three times its cell estimate at the smallest
  allowed `TAPS` (`runs/sizing.rst`), so the die is larger than planned.
- CI takes 20 to 30 minutes against an aim of 20 (`.ci/run` with an
  empty HOME at commit afe1016: 14 passed, 0 failed, 26 min 53 s; the
  CI run of commit 1234f0d: 20 min 34 s). The slice's global
  placement alone takes about 16 minutes and does not speed up with
  more threads, and the placed slice is what the utilization and
  floorplan checks read, so no check could be moved out of that path.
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
