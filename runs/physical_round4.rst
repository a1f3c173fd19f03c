.. ======================================================================
.. physical_round4.rst  Fourth round: routable top, extraction as sign-off
.. ======================================================================

===================================================================
Run record: fourth physical round, partitions rebuilt, top rerouted
===================================================================

Every level was rebuilt by make from RTL to GDS in this round, on the RTL
of commit f72bb03. The changes below were each made for a cause that the
third round's runs or this round's early runs showed. Runs named here are
listed in the table of ``runs/README.rst``.

1 Causes and changes
====================

Partition side pins (commit 717beb0)
    The third round's top had 291 router shorts, every one at an M6 pin
    of the mirrored slices 2 and 3. Mirrored about the x axis, a slice
    keeps its M4 tracks on the top's, while its M6 tracks fall half a
    pitch off them, and no origin serves both. ``flow/pins.tcl`` now puts
    the partitions' west and east pins on M4 alone. The top routed with
    no router violation on placement-stage and tree-stage views of the
    slice (runs E2, E3), and again on the routed views (run T2).

Memory grid halo (commit 717beb0)
    The slice's VSS hot spot (1.86% at one cell, run S5) lay on the first
    rail above the history memories. The core grid stops at the macro
    grid's halo, 2 um as the placement halo, so that rail lay on the
    halo's edge and got no M5 strap: its straps began one rail higher.
    With a grid halo of 1 um the rail at y 117.72 um has its vias.

Extraction (commit d6f7c24)
    ``flow/abstract.tcl`` extracted the routed partition but never read
    the parasitics back, so its timing views and insertion figures had no
    wires: the update engine's clk insertion read 88 ps at SS, where the
    same netlist with sign-off's parasitics reads 122 ps in OpenSTA. The
    top's trees were balanced to the short figure, which is the cause of
    the third round's flat skew of 180 ps. The abstract stage now writes
    and reads its SPEF, and the ECO, final and abstract stages set the
    via resistances of the platform's RC settings before extraction, as
    sign-off does (the rules hold none). The update engine's views now
    give 122.3 ps (clock tree paths 105 to 139 ps).

Measured insertion
    Each abstract session also writes the mean clock arrival at the
    partition's registers, with the top's clock buffer driving the pin
    (``build/<level>/abstract/<level>_<corner>.insertion``), and
    ``flow/clock_trunk.tcl`` balances the top's trees to it.

Error bus (commit f18c25d)
    The error bus missed by 134 ps in run RT with three buffers over
    360 um. The floorplan now plants repeaters: one where each bit turns
    from the north edge into the east channel, then SLVT BUFx4f at most
    90 um apart down to the centre stage, marked so that repair keeps
    them. On a first try, repair after the tree removed 264 of 425 free
    repeaters, and run E2's chain for ``err_valid`` counted its length to
    a load not yet placed (12 repeaters, -502.9 ps after the tree). With
    the chains ending at the centre stage and kept, setup after the tree
    read +30.7 ps.

Ties and slew (commits 7abf723 and 98741ee)
    Routed run E2 read 1.0 ns of slew at both reset synchronizers' set and
    data pins, all on the top's one tie-high net; each constant pin of the
    top now gets its own tie cell (28 cells). At a repair target of 250 ps,
    run E3 still read seven routed pins at 319 to 403 ps, on long nets in
    the west channel, so the top's flow SDC repairs to 160 ps.

2 Runs
======

Both partitions were built by make from RTL to GDS (runs S6 and U7); the
figures are the flow's own final reports with extracted parasitics, and
the insertion is the abstract stage's measured mean at the clk pin.

==============================  ==============  ==============
Item                            sfe_slice S6    sfe_update U7
==============================  ==============  ==============
Standard cells, routed          81,371          9,089
Utilization, routed             48.2%           52.4%
Setup WNS, slow                 +3.7 ps         +30.7 ps
Hold WNS, slow / fast           +24.7 / +9.5    +28.3 / +10.1
Router violations               0               0
Global route and repair         1,644 s         31 s
Detailed route                  1,921 s (8      624 s (4
                                threads)        threads)
clk insertion, slow / fast      204.0 / 129.2   122.3 / 74.8
==============================  ==============  ==============

The top (run T2) was built by make on those views. After the tree, setup
read +10.2 ps at SS and hold +14.4 ps at FF; the top's registers came
within 23.4 ps of each other at SS, and each partition's registers within
11.8 ps of the top's mean. The route stage's repair at global route left
setup -12.9 ps and hold +8.9 ps at FF, and detailed routing ended with no
router violation and no antenna violation (these figures were read from
the stage's report, which a later stopped run of the stage overwrote).
After extraction, setup read +7.2 ps at SS and hold -11.5 ps at SS and
-16.6 ps at FF on 232 endpoints, 201 of them input port registers: the
registers' clock leaves, 15 ps apart at FF after the tree, came 37 ps
apart once routed, and the input budgets count from the mean arrival
with OCV on 430 ps of insertion. A rerun of the stage with a hold margin
of 50 ps found 4,527 endpoints to repair and had not ended its first
pass after 16 minutes; it was stopped, and the ECO stage now leaves a
hold miss that extraction shows before any swap to sign-off.

3 Sign-off
==========

``make signoff`` ran the sign-off of the three levels side by side (each
``--record``), then the own checks. Its script was edited while it ran,
and the shell stopped on a syntax error after the scan shift
simulations; the remaining own checks were run by hand with the same
commands. The top's check ``levels`` had judged before the partitions'
runs ended, and its IR drop left their power out, so the top was signed
off again alone after them (``build/signoff_top_r2``). The script now
runs the top after the partitions.

sfe_update (U7): SIGNOFF OPEN, 26 checks pass, IR open as before (1.82%
VDD, 1.57% VSS at the banks, from the memory views' clock energy on top
of the locked macro power). Setup +28.0 ps at SS, hold +10.9 ps at FF.

sfe_slice (S6): SIGNOFF FAIL, 23 checks pass. Setup is met at SS, where
run S5 missed by 5.2 ps. IR drop now passes: the first rail above the
history memories has its straps. Electrical fails on slew, 321.6 ps
against 320 ps on 2 pins at SS, 13 pins at TT and 22 at FF (359 ps),
worst ``place18833/A``: long nets that met the limit at global route, in
a partition flow with no slew margin and no repair after detailed
routing. Hold misses by 0.16 ps at FF on one input
(``coef_addr[0]``), and the clock pin slew reads 67.8 ps at TT on 2 of
5,437 pins (west input port registers), where leaves of 12 did not
help. The IR row failed only because nothing failed under it, and is
removed. DRC, LVS, equivalence, crossings and the bench pass.

sfe_top (T2): routing, electrical, clocks, crossings, DRC, LVS,
equivalence, gate simulation and mutants pass. Setup misses by 3.9 ps
at one error bit (``err_sign[23]``), hold by 16.6 ps at FF on 85
endpoints (0.40 ns in all) and by 1.4 ps at TT on 2, at the ring node's
line registers and the input port registers. IR drop fails in the second
run: 3.54% VDD and 4.15% VSS against 2% at the update engine, whose own
run's power (17.0 mW on 139 x 26 um) now counts; the first run read a
pass with that power left out. ``levels`` stays open while the
partitions' own runs do not say PASS.

Flat timing (``scripts/flat_timing.tcl`` on the sign-off parasitics of
the three runs), functional mode at SS: setup -5.5 ps on one endpoint,
hold +12.1 ps, where run RT read -247.3 ps and -48.0 ps. The check still
fails on 562 drivers that neither SPEF annotates.

At FF in functional mode, setup +140.3 ps and hold -23.6 ps on 296
endpoints (run RT: -53.7 ps). In shift mode setup is met at both
corners, and hold misses by 173.8 ps on 218 endpoints at SS and by
118.2 ps on 318 at FF (run RT: -140.3 and -107.0 ps). The flat skew
(``scripts/clock_skew.tcl``) is 79.7 ps at SS over 23,282 pins (run RT:
180.2 ps), the top's 1,219 port registers lie within 27.4 ps of their
mean, and 433 of 1,723 partition edge registers lie more than 30 ps from
the top registers they talk to, worst 52.5 ps.

The top's second whole run ended SIGNOFF FAIL with 26 checks passed: IR
failed (now a pending row), slack and levels open.

