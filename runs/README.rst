.. ======================================================================
.. README.rst  Table of flow runs and their records
.. ======================================================================

===========
Flow runs
===========

Each run that decided something is listed below, with its stage and its
figures at the SS corner with 5% derates (hold at the FF corner). Runs
S1 to P2 used commits up to d02142c, runs S3 to R1 the RTL of commit
eb4a410 and the flow of commit 7b751bd, and runs P4 and P5 the top's
constraints of commit 397e99c, P5 with the pin plan of commit 2f36cdb.
Runs R3 to C3 used the RTL of commit f72bb03 (the update engine's R3 that
of 91060b7) and the flow of the commits named in their records. Runs
E2 to T2 used the RTL of commit f72bb03 and the flow of the commits named
in physical_round4.rst; E2 and E3 ran the top's stages by hand on
placement- and tree-stage views of the slice, and are no sign-off
figures. Runs S7, U8 and T3 used the same RTL and the flow of the
commits named in physical_round5.rst, and run T4 the flow of the commit
that added physical_round6.rst; S8t is a scratch run of the slice's tree
stage with a change that no commit holds yet. Runs X2 and X2b ran the
ECO scripts of commit 14b5a85 on the base of S7, U8 and T4. Runs S9, U9
to U11, T5 and T5r used the flow of commit ad81b23. Runs T6 and T7s used the flow of commit ad81b23 with the two-cut bank
vias of d8fc058, T7s the clock scripts of commit 20add49 run by hand.
Runs S10, U13, T7 and X4 are the clean ``make signoff`` of commit
91ec58c. Run U14 is the clean ``make signoff`` of commit 6f5ab86,
stopped after the update engine's runs; the ECO sign-off of X4 and runs
X5 and X6 (commits c97831a and 9e19b8c) were made by hand on the build of
91ec58c and a copy of it. Runs S11, U15, T8 and X7 are the clean ``make
signoff`` of commit 84c050d, release 1.0; T8s and X7s are scratch runs of
commit 866b331 on copies of the build of 91ec58c. Runs S12, U16, T9
and X8 are the clean ``make signoff`` of commit afe1016, runs S13, U17,
T10 and X9 that of commit c041c6e, runs S14, U18, T11 and X10 that of
commit 92fe223, and X9a to X9j scratch runs of the ECO top on copies of
T10. X11a and X11b are scratch runs of the ECO top on copies of T10,
and runs S15, U19, T12 and X12 the clean ``make signoff`` of commit
f7af72e. Runs S16, U20, T13 and X13 are the clean ``make signoff`` of
commit 3278c42. The record of each run is named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 10 9 12 8 6 20 19

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - sfe_slice
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 95,125 cells, TAPS 24
     - sizing.rst
   * - S2
     - sfe_slice
     - synthesis
     - +109 (ideal)
     - 0
     - --
     - --
     - --
     - 70,909 cells, 8,853 um2, TAPS 16
     - sizing.rst
   * - P1
     - sfe_slice
     - placement
     - -14.3
     - -41.9
     - --
     - --
     - --
     - core 31,143, 32.7%
     - first_placement.rst
   * - P2
     - sfe_slice
     - placement
     - -6.0
     - -12.4
     - --
     - --
     - --
     - core 22,194, 45.5%
     - first_placement.rst
   * - P2
     - sfe_update
     - placement
     - +104.6
     - 0
     - --
     - --
     - --
     - core 3,247, 48.1%
     - first_placement.rst
   * - P2
     - sfe_top
     - placement
     - +2.8
     - 0
     - --
     - --
     - --
     - die 159.1 x 753.3 um
     - first_placement.rst
   * - S3
     - all
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 71,332 / 7,873 / 5,345 cells
     - physical_round2.rst
   * - P3
     - sfe_slice
     - placement
     - -2.4
     - -6.4
     - --
     - --
     - --
     - core 22,194, 46.6%
     - physical_round2.rst
   * - P3
     - sfe_update
     - placement
     - +58.3
     - 0
     - --
     - --
     - --
     - core 3,255, 47.8%
     - physical_round2.rst
   * - P3
     - sfe_top
     - placement
     - -420.4
     - -5416.6
     - --
     - --
     - --
     - die 159.1 x 724.7 um
     - physical_round2.rst
   * - C1
     - sfe_slice
     - clock tree
     - -151.8
     - --
     - +12.9 (FF)
     - --
     - --
     - skew 38.4 ps
     - physical_round2.rst
   * - C1
     - sfe_update
     - clock tree
     - +31.1
     - 0
     - +12.2 (FF)
     - --
     - --
     - skew 23.7 ps
     - physical_round2.rst
   * - C1
     - sfe_top
     - clock tree
     - stopped
     - --
     - -145 (RSZ-0060)
     - --
     - --
     - --
     - physical_round2.rst
   * - G1
     - sfe_slice
     - global route
     - -135.8
     - -224.2
     - +7.4 (FF)
     - none
     - --
     - 82,118 cells, 48.1%
     - physical_round2.rst
   * - R1
     - sfe_update
     - final
     - +49.5
     - 0
     - +9.6 (FF)
     - none
     - 0
     - 9,672 cells, 52.2%
     - physical_round2.rst, update_signoff.rst
   * - P4
     - sfe_top
     - placement
     - -217.1
     - -441.6
     - --
     - --
     - --
     - scan constraints of 397e99c
     - physical_round2.rst
   * - P5
     - sfe_top
     - placement
     - +9.4
     - 0
     - --
     - --
     - --
     - die 159.1 x 724.7 um, 84.9%
     - physical_round2.rst
   * - D1
     - sfe_slice
     - detailed route
     - --
     - --
     - --
     - none
     - 0 (router)
     - 415,032 um of wire
     - physical_round2.rst
   * - R3
     - sfe_update
     - routed, sign-off
     - +64.7
     - 0
     - +8.3
     - none
     - 0
     - 9,697 cells, 52.6%
     - update_signoff_r3.rst
   * - R4
     - sfe_update
     - routed, HB hold cells
     - +38.7
     - 0
     - +8.7
     - none
     - 0
     - 9,056 cells, 51.7%
     - physical_round3.rst
   * - R3
     - sfe_slice
     - routed
     - -5.3
     - -7.1
     - +2.5
     - none
     - 0
     - 81,473 cells, 48.1%
     - physical_round3.rst
   * - E1
     - sfe_slice
     - threshold ECO
     - -5.2
     - -6.9
     - +2.5
     - --
     - --
     - 2 leaf buffers to SLVT
     - physical_round3.rst
   * - T1
     - sfe_top
     - drawn trees on P5
     - --
     - --
     - +13.9
     - --
     - --
     - clk within 22 ps, old abstracts
     - physical_round3.rst
   * - C3
     - sfe_top
     - tree, aligned column
     - +5.9
     - 0
     - +14.1
     - --
     - --
     - 20,274 cells, 539 tree buffers
     - physical_round3.rst
   * - RT
     - sfe_top
     - routed, 64 passes
     - -134
     - -591
     - -14.5
     - none
     - 291 shorts
     - 20,701 cells, die 159.1 x 734.4 um
     - physical_round3.rst
   * - U6
     - sfe_update
     - whole sign-off
     - +42.0
     - 0
     - +8.7
     - --
     - pass
     - 26 checks pass, IR open
     - update_signoff_r3.rst
   * - S5
     - sfe_slice
     - whole sign-off
     - -5.2
     - -10.5
     - +2.5
     - --
     - pass
     - 24 checks pass, 3 open
     - physical_round3.rst
   * - E2
     - sfe_top
     - routed, early views
     - -496
     - --
     - -4.9
     - none
     - 0
     - 1.0 ns of slew on the tie-high net
     - physical_round4.rst
   * - E3
     - sfe_top
     - routed, early views
     - +12.2
     - 0
     - +3.5
     - none
     - 0
     - 7 pins 319 to 403 ps of slew
     - physical_round4.rst
   * - S6
     - sfe_slice
     - whole sign-off
     - met
     - 0
     - -0.16
     - none
     - pass
     - 81,371 cells, 48.2%; slew, clock slew and hold open
     - physical_round4.rst
   * - U7
     - sfe_update
     - whole sign-off
     - +28.0
     - 0
     - +10.9
     - none
     - pass
     - 9,089 cells, 52.4%; 26 checks pass, IR open
     - physical_round4.rst
   * - T2
     - sfe_top
     - whole sign-off
     - -3.9
     - -3.9
     - -16.6
     - none
     - pass
     - 22,517 cells, 84.4%; 0 router violations; clocks pass, IR 4.15%
     - physical_round4.rst
   * - S7
     - sfe_slice
     - whole sign-off
     - +8.1
     - 0
     - +6.3
     - none
     - pass
     - 81,387 cells, 48.2%; SIGNOFF PASS
     - physical_round5.rst
   * - U8
     - sfe_update
     - whole sign-off
     - +28.0
     - 0
     - +10.9
     - none
     - pass
     - 9,089 cells, 52.4%; 26 checks pass, IR open
     - physical_round5.rst
   * - T3
     - sfe_top
     - whole sign-off
     - +18.7
     - 0
     - +0.4
     - none
     - pass
     - 22,991 cells, 84.4%; 28 checks pass, levels open; IR 1.89%
     - physical_round5.rst
   * - T4
     - sfe_top
     - whole sign-off
     - +40.1
     - 0
     - +8.1
     - none
     - pass
     - 22,853 cells, 84.4%; 28 checks pass, levels open; IR 1.90%
     - physical_round6.rst
   * - S8t
     - sfe_slice
     - tree (scratch)
     - -11.2
     - -57.1
     - +10.2
     - --
     - --
     - 80,917 cells, 47.9%; memories on leaves of their own, clk skew 32.9 ps
     - physical_round6.rst
   * - X1
     - sfe_top ECO
     - ECO routed (eco-all)
     - +4.0
     - 0
     - -4.4
     - --
     - 0 markers
     - 326 instances changed (1.43%); error bus on the south edge
     - eco_round1.rst
   * - X2
     - sfe_top ECO
     - ECO routed (eco-all)
     - +4.0
     - 0
     - +5.1
     - --
     - 0 markers
     - 383 instances changed (1.68%); 60 hold buffers on the data side; 0 of 583 clock nets differ
     - eco_round2.rst
   * - X2b
     - sfe_top ECO
     - ECO routed (eco-all)
     - +4.0
     - 0
     - +5.1
     - --
     - 0 markers
     - 384 instances changed (1.68%); shared routing steps of ad81b23
     - eco_round2.rst
   * - S9
     - sfe_slice
     - whole sign-off
     - +9.2
     - 0
     - +5.3
     - none
     - pass
     - 81,345 cells, 48.1%; SIGNOFF PASS; IR 0.56%; clk skew 34.9 ps
     - physical_round7.rst
   * - U9
     - sfe_update
     - whole sign-off
     - +26.1
     - 0
     - +12.6
     - none
     - pass
     - 9,043 cells, 52.2%; IR 1.01% on the old feed points, open
     - physical_round7.rst
   * - U10
     - sfe_update
     - sign-off, stopped
     - --
     - --
     - --
     - --
     - --
     - IR 0.76% VDD, 0.75% VSS on the regenerated feed points
     - physical_round7.rst
   * - U11
     - sfe_update
     - whole sign-off
     - +26.1
     - 0
     - +12.6
     - none
     - pass
     - 9,043 cells, 52.2%; SIGNOFF PASS; IR 0.76%
     - physical_round7.rst
   * - T5
     - sfe_top
     - whole sign-off
     - +31.1
     - 0
     - +10.6
     - none
     - 56 (M4.W.3)
     - 22,843 cells, 84.4%; SIGNOFF FAIL on DRC alone, 28 checks pass; IR 1.48%
     - physical_round7.rst
   * - T5r
     - sfe_top
     - routed (repeat)
     - +31.1
     - 0
     - +10.6
     - none
     - --
     - second build of T5's commit in another worktree; every database byte-identical to T5
     - physical_round7.rst
   * - U12
     - sfe_update
     - whole sign-off
     - +24.8
     - 0
     - +12.1
     - none
     - pass
     - 9,039 cells, 52.2%; SIGNOFF PASS; IR 0.80%; two cuts a bank via (flow of d8fc058)
     - physical_round7.rst
   * - T6
     - sfe_top
     - final (flow figures)
     - +31.9
     - 0
     - +12.0
     - none
     - 0 markers
     - 22,825 cells, 84.4%; built on U12's views; no sign-off run yet
     - physical_round7.rst
   * - X3
     - sfe_top ECO
     - ECO routed (eco-all)
     - +11.6
     - 0
     - +5.3
     - --
     - 0 markers
     - on the base of S9, U11, T5: 323 instances changed (1.41%); 0 of 585 clock nets differ; not signed off
     - eco_round2.rst
   * - T6
     - sfe_top
     - whole sign-off
     - +32.2
     - 0
     - +11.9
     - none
     - pass
     - 22,825 cells, 84.4%; SIGNOFF PASS, 29 checks; IR 1.48%; edge registers 2 over 30 ps at SS, 3 at FF
     - physical_round8.rst
   * - T7s
     - sfe_top
     - 6_clock to final (scratch)
     - +36.4
     - 0
     - +7.5
     - none
     - 0 markers
     - 22,838 cells, 84.5%; leaf spread 59.2 to 17.7 ps at SS; databases lost, no sign-off
     - physical_round8.rst
   * - S10
     - sfe_slice
     - whole sign-off (make signoff)
     - +9.2
     - 0
     - +5.3
     - none
     - pass
     - 81,345 cells, 48.1%; SIGNOFF PASS; IR 0.52% VDD, 0.56% VSS; as S9
     - physical_round8.rst
   * - U13
     - sfe_update
     - whole sign-off (make signoff)
     - +24.8
     - 0
     - +12.1
     - none
     - pass
     - 9,039 cells, 52.2%; SIGNOFF PASS; IR 0.80% VDD, 0.78% VSS; as U12
     - physical_round8.rst
   * - T7
     - sfe_top
     - whole sign-off (make signoff)
     - +36.4
     - 0
     - +7.5
     - none
     - pass
     - 22,838 cells, 84.5%; SIGNOFF PASS, 29 checks; IR 1.53%; leaf spread 17.7 ps at SS; edge registers 27 over 30 ps at SS, none at FF
     - physical_round8.rst
   * - X4
     - sfe_top ECO
     - ECO routed (make signoff)
     - +20.2
     - 0
     - +5.0
     - --
     - 0 markers
     - 292 instances changed (1.28%); 0 of 1,071 clock nets differ; partitions unchanged, their ECO sign-off open on frozen (tool)
     - physical_round8.rst
   * - U14
     - sfe_update
     - whole sign-off (make signoff of 6f5ab86, run stopped later)
     - +24.8
     - 0
     - +12.1
     - none
     - pass
     - 9,039 cells; SIGNOFF PASS; as U13; its ECO copy SIGNOFF OPEN (frozen, tool)
     - physical_round9.rst
   * - X4
     - ECO revision
     - whole sign-off of each level, by hand
     - +19.3
     - 0
     - +5.0
     - --
     - pass
     - top SIGNOFF PASS, 30 checks; slice and update engine SIGNOFF OPEN (frozen, tool); flat hold at FF -3.4 ps on 36 endpoints
     - physical_round9.rst
   * - X5
     - sfe_top ECO
     - ECO routed at 8 threads (make eco-sfe_top)
     - +20.2
     - 0
     - +5.0
     - --
     - 0 markers
     - databases equal X4's byte for byte (GDS dates aside); 44 min
     - physical_round9.rst
   * - X6
     - sfe_top ECO
     - ECO with 12 ps hold margin, whole sign-off by hand
     - +21.1
     - 0
     - +11.9
     - --
     - pass
     - 373 instances changed (1.63%); 0 of 1,071 clock nets differ; SIGNOFF PASS, 30 checks; flat timing passes (hold at FF +0.7 ps); edge registers 173 over 30 ps at SS
     - physical_round9.rst
   * - S11
     - sfe_slice
     - whole sign-off (make signoff, release 1.0)
     - +9.2
     - 0
     - +5.3
     - none
     - pass
     - 81,345 cells; SIGNOFF PASS, 28 checks; databases equal S10's
     - physical_round10.rst
   * - U15
     - sfe_update
     - whole sign-off (make signoff, release 1.0)
     - +24.8
     - 0
     - +12.1
     - none
     - pass
     - 9,039 cells; SIGNOFF PASS, 28 checks; databases equal U13's
     - physical_round10.rst
   * - T8
     - sfe_top
     - whole sign-off (make signoff, release 1.0)
     - +36.4
     - 0
     - +7.5
     - none
     - pass
     - 22,838 cells; SIGNOFF PASS, 29 checks; databases equal T7's; edge registers 27 over 30 ps at SS
     - physical_round10.rst
   * - X7
     - ECO revision
     - whole sign-off of each level (make signoff, release 1.0)
     - +21.1
     - 0
     - +11.9
     - --
     - pass
     - databases equal X6's; top SIGNOFF PASS, 30 checks; slice and update engine SIGNOFF OPEN (frozen, tool); edge registers 173 over 30 ps at SS
     - physical_round10.rst
   * - T8s
     - sfe_top
     - threshold and final stages of T7 with commit 866b331, scratch
     - +30.0 (flow)
     - 0
     - +7.5 (flow)
     - --
     - --
     - slice gates kept LVT; edge registers none over 30 ps (25.1 / 24.3 ps); flat hold at FF -0.1 ps on one path
     - physical_round10.rst
   * - X7s
     - sfe_top ECO
     - make eco-all on T8s, scratch
     - +21.5 (flow)
     - 0
     - --
     - --
     - --
     - 352 instances changed (1.54%); 0 of 1,071 clock nets differ; edge registers 18 over 30 ps at SS
     - physical_round10.rst
   * - T9s
     - sfe_top
     - repair, threshold and final stages of T8s with commit 32e202d, scratch
     - --
     - --
     - --
     - --
     - --
     - repair after routing 555 cells added; flat timing not read (machine stopped)
     - physical_round11.rst
   * - X8s
     - sfe_top ECO
     - ECO route with clock keep-outs (afe1016) on T8s, scratch
     - --
     - --
     - --
     - --
     - 0 markers
     - 2244 keep-outs; timing not read (machine stopped)
     - physical_round11.rst
   * - S12
     - sfe_slice
     - whole sign-off (make signoff of afe1016)
     - +9.2
     - 0
     - +5.3
     - none
     - pass
     - 81,345 cells; SIGNOFF PASS, 28 checks; ECO copy OPEN (frozen, tool)
     - physical_round11.rst
   * - U16
     - sfe_update
     - whole sign-off (make signoff of afe1016)
     - +24.8
     - 0
     - +12.1
     - none
     - pass
     - 9,039 cells; SIGNOFF PASS, 28 checks; ECO copy OPEN (frozen, tool)
     - physical_round11.rst
   * - T9
     - sfe_top
     - whole sign-off (make signoff of afe1016)
     - +30.4
     - 0
     - +7.5
     - none
     - pass
     - SIGNOFF PASS, 29 checks; flat hold at FF +3.6 ps; edge registers 0 over 30 ps (25.1 / 24.3 ps)
     - physical_round11.rst
   * - X8
     - sfe_top ECO
     - ECO stages with clock keep-outs (make signoff of afe1016)
     - --
     - --
     - --
     - --
     - 0 markers
     - failed eco_count: 234 of 1,071 clock nets differ; not signed off; keep-outs reverted in c469488
     - physical_round11.rst
   * - S13
     - sfe_slice
     - whole sign-off (make signoff of c041c6e)
     - +9.2
     - 0
     - +5.3
     - none
     - pass
     - 81,345 cells; SIGNOFF PASS, 28 checks; ECO copy OPEN (frozen, tool)
     - physical_round12.rst
   * - U17
     - sfe_update
     - whole sign-off (make signoff of c041c6e)
     - +24.8
     - 0
     - +12.1
     - none
     - pass
     - 9,039 cells; SIGNOFF PASS, 28 checks; ECO copy OPEN (frozen, tool)
     - physical_round12.rst
   * - T10
     - sfe_top
     - whole sign-off (make signoff of c041c6e)
     - +30.4
     - 0
     - +7.5
     - none
     - pass
     - SIGNOFF PASS, 29 checks; flat hold at FF +3.6 ps; edge registers 0 over 30 ps (25.1 / 24.3 ps)
     - physical_round12.rst
   * - X9
     - sfe_top ECO
     - ECO stages, tree nets held with keep-outs (make signoff of c041c6e)
     - --
     - --
     - --
     - --
     - 0 markers
     - failed eco_count: 7 of 1,071 clock nets differ; edge registers by hand 0 over 30 ps (25.8 / 22.2 ps); not signed off
     - physical_round12.rst
   * - X9a
     - sfe_top ECO
     - as X9, keep-outs beside runs of 10 um or more, scratch
     - --
     - --
     - --
     - --
     - 0 markers
     - 5 of 1,071 clock nets differ
     - physical_round12.rst
   * - X9b
     - sfe_top ECO
     - as X9 without keep-outs, scratch
     - --
     - --
     - --
     - --
     - 0 markers
     - 3 of 1,071 clock nets differ
     - physical_round12.rst
   * - X9c
     - sfe_top ECO
     - as X9, held copy without M1 and V1, scratch
     - --
     - --
     - --
     - --
     - 0 markers
     - 7 of 1,071 clock nets differ
     - physical_round12.rst
   * - X9d
     - sfe_top ECO
     - as X9, held copy without M1 to V2, scratch
     - --
     - --
     - --
     - --
     - 18 shorts
     - 5 of 1,071 clock nets differ; sign-off routing 18 shorts on M2
     - physical_round12.rst
   * - X9e
     - sfe_top ECO
     - as X9d, keep-outs a track further from unheld clock wires, scratch
     - --
     - --
     - --
     - --
     - 0 markers
     - 2 of 1,071 clock nets differ
     - physical_round12.rst
   * - X9f
     - sfe_top ECO
     - ECO stages of 43ffa4d, scratch
     - --
     - --
     - --
     - --
     - 0 markers
     - 4 of 1,071 clock nets differ
     - physical_round12.rst
   * - X9g
     - sfe_top ECO
     - every clock net held with keep-outs (92fe223), scratch
     - +9.2 (flat)
     - 0
     - +3.8 (flat)
     - --
     - 0 markers
     - 0 of 1,071 clock nets differ; edge registers 0 over 30 ps (26.0 / 22.2 ps); sign-off FAIL: routing and drc, 4 corner-spacing faults against held clock wires
     - physical_round12.rst
   * - X9h
     - sfe_top ECO
     - as X9g with the router check in the stage, scratch
     - --
     - --
     - --
     - --
     - 10,000 markers
     - stopped: the check's router routed against the block as it stood
     - physical_round12.rst
   * - X9i
     - sfe_top ECO
     - as X9g with a reroute of new clock-fault nets, scratch
     - --
     - --
     - --
     - --
     - 1 marker
     - one of six new clock markers left after three rounds; not kept
     - physical_round12.rst
   * - X9j
     - sfe_top ECO
     - default route (ECO_CLOCK_HOLD 0, acc8bf3), scratch
     - +15.2
     - 0
     - +12.1
     - --
     - routing pass
     - 0 of 1,071 clock nets differ; 359 of 23,127 instances changed; edge registers 18 over 30 ps at SS (32.9 ps), 0 at FF; SIGNOFF PASS, 30 checks (setup +15.2, hold +12.1 ps)
     - physical_round12.rst
   * - S14
     - sfe_slice
     - whole sign-off (make signoff of 92fe223)
     - +9.2
     - 0
     - +5.3
     - none
     - pass
     - SIGNOFF PASS, 28 checks
     - physical_round12.rst
   * - U18
     - sfe_update
     - whole sign-off (make signoff of 92fe223)
     - +24.8
     - 0
     - +12.1
     - none
     - pass
     - SIGNOFF PASS, 28 checks
     - physical_round12.rst
   * - T11
     - sfe_top
     - whole sign-off (make signoff of 92fe223)
     - +30.4
     - 0
     - +7.5
     - none
     - pass
     - SIGNOFF PASS, 29 checks; flat timing and skew of the base pass
     - physical_round12.rst
   * - X10
     - sfe_top ECO
     - every clock net held (make signoff of 92fe223)
     - --
     - --
     - --
     - --
     - 4 faults
     - 0 of 1,071 clock nets differ; SIGNOFF FAIL: routing and drc, corner spacing against held clock wires (as X9g)
     - physical_round12.rst
   * - X11a
     - sfe_top ECO
     - east trunks and taps held with keep-outs, scratch
     - --
     - --
     - --
     - --
     - 0 markers
     - 1 of 1,071 clock nets differ (a delay-buffer net's pin access); edge registers 25.8 ps at SS, 22.5 ps at FF
     - physical_round13.rst
   * - X11b
     - sfe_top ECO
     - every clock net of the east channel held with keep-outs (f7af72e), scratch
     - +10.7
     - 0
     - +12.3
     - --
     - routing pass
     - 0 of 1,071 clock nets differ; 308 of 23,127 instances changed; edge registers 25.8 ps at SS, 22.5 ps at FF, none over 30 ps; SIGNOFF PASS, 30 checks
     - physical_round13.rst
   * - S15
     - sfe_slice
     - whole sign-off (make signoff of f7af72e)
     - +9.2
     - 0
     - +5.3
     - none
     - pass
     - SIGNOFF PASS, 28 checks
     - physical_round13.rst
   * - U19
     - sfe_update
     - whole sign-off (make signoff of f7af72e)
     - +24.8
     - 0
     - +12.1
     - none
     - pass
     - SIGNOFF PASS, 28 checks
     - physical_round13.rst
   * - T12
     - sfe_top
     - whole sign-off (make signoff of f7af72e)
     - +30.4
     - 0
     - +7.5
     - none
     - pass
     - SIGNOFF PASS, 29 checks; flat timing and skew of the base pass
     - physical_round13.rst
   * - X12
     - sfe_top ECO
     - east channel's clock nets held (make signoff of f7af72e)
     - +10.7
     - 0
     - +12.3
     - --
     - pass
     - 0 of 1,071 clock nets differ; 308 of 23,127 instances changed; edge registers 25.8 ps at SS, 22.5 ps at FF, none over 30 ps; flat timing passes; SIGNOFF PASS, 30 checks
     - physical_round13.rst
   * - S16
     - sfe_slice
     - whole sign-off (make signoff of 3278c42)
     - +9.2
     - 0
     - +5.3
     - none
     - pass
     - SIGNOFF PASS, 28 checks; crossing check passes with the restated holding-register reason (also in the ECO slice, SIGNOFF OPEN on frozen only)
     - physical_round14.rst
   * - U20
     - sfe_update
     - whole sign-off (make signoff of 3278c42)
     - +24.8
     - 0
     - +12.1
     - none
     - pass
     - SIGNOFF PASS, 28 checks; crossing check passes with the restated holding-register reason (also in the ECO update engine, SIGNOFF OPEN on frozen only)
     - physical_round14.rst
   * - T13
     - sfe_top
     - whole sign-off (make signoff of 3278c42)
     - +30.4
     - 0
     - +7.5
     - none
     - pass
     - SIGNOFF PASS, 29 checks; crossing check passes with the restated holding-register reason; flat timing and skew of the base pass
     - physical_round14.rst
   * - X13
     - sfe_top ECO
     - whole sign-off (make signoff of 3278c42)
     - +10.7
     - 0
     - +12.3
     - --
     - pass
     - crossing check passes with the restated holding-register reason; 0 of 1,071 clock nets differ; 308 of 23,127 instances changed; edge registers 25.8 ps at SS, 22.5 ps at FF; flat timing passes; SIGNOFF PASS, 30 checks
     - physical_round14.rst
