.. ======================================================================
.. README.rst  ECO revision with the error bus on the south edge
.. ======================================================================

====================================
Norfork-SFE ECO revision, error bus
====================================

In the ECO revision, carrier recovery sits at the south end of the strip
and the MIMO equalizer's input registers lie farther east. The error bus
and its strobe therefore leave the north edge for the south edge, and two
port budgets change. The RTL is unchanged. The revision is made by
scripts on the routed databases of the base, which make builds as
before.

1 Ports
=======

The table lists the ports that the revision changes.

===========================  ====================  ====================
Ports                        Base                  ECO revision
===========================  ====================  ====================
``err_valid``, ``err_sign``  north edge, 424 ps    south edge, 471 ps
``out_valid``, ``out_data``  east edge, 376 ps     east edge, 489 ps
===========================  ====================  ====================

The constraints of the revision are ``sfe_top.func.sdc`` and
``sfe_top.shift.sdc``, copies of the base's with the two budgets changed.
``sfe_top.flow.sdc`` adds the flow's own bounds, as in the base.

2 Top level
===========

2.1 Error bus
-------------

The 65 pins take the easternmost slots of the span reserved on the south
edge, on M5 and 0.192 um apart, with ``err_valid`` nearest the east
channel. Each bit passes six repeaters on its way to the loads of its old
last repeater: a spare of room 2, two of its own old repeaters, a spare of
room 1 and its two other old repeaters. The spares stay where they stand.
The old repeaters, idle once the north pins are gone, move down the east
channel to the thirds of the spans between the spares and the loads. A
room holds 64 spares, so the bit with the nearest loads takes two spares
of room 0 instead. Each old north input buffer stays in place, its input
tied low by one added tie cell (``sfe_top.tcl``).

2.2 Routing and the clock tree
------------------------------

The touched nets are routed again incrementally, with every other cell
locked, through the steps that the flow's repair stage uses
(``flow/incremental_route.tcl``). The clock tree must come out of the
route as in the base, and the count's clock comparison (section 4) fails
the revision on any clock net whose cells, places or routing differ.

The router rips up and reroutes any regular net in its windows, the
clock tree's too. Routed freely, the moved error bus runs beside
the east trunk of ``clk`` on M5, and the east partitions' clock comes up
to 11.7 ps later at SS than in the base, which leaves 18 partition edge
registers over 30 ps (scratch run X7s).

So ``clock_hold.tcl`` holds the clock nets of the east channel through
both detailed routes of the ECO (``ECO_CLOCK_HOLD`` east, the default):
every net of either clock whose cells all stand east of the partitions,
430 of 1,071 on the base of T10. Each held net becomes a special net
whose wiring, patches included, stands as special wires copied from a
DEF of the block (``def_wires.py``). Its own wire is detached whole,
and its cell pins and route guides are taken off. After the route the
copy is removed, and the wire, the pins and the guides go back. For the
same route, the free tracks beside the held nets' runs of 2 um or more
on M4 to M7, two on each side (``ECO_CLOCK_KEEPOUT``), are blocked by
obstructions that ``clock_keepout.py`` finds in a DEF of the block. A
keep-out stays a track further from the wires of a clock net that is
not held, since the router moves such a wire when a blockage stands on
the track next to it.

The held set is the smallest that served. The following routes were
tried on the base of T10:

========  ============================================  ============  ===================  ================
Setting   Held nets and keep-outs                       Clock nets    Edge registers, SS   Sign-off
                                                        changed
========  ============================================  ============  ===================  ================
0         none (X9j)                                    0             32.9 ps, 18 over     PASS
all       all 1,071, keep-outs beside all (X9g)         0             26.0 ps              routing, DRC
          66 trunk and tap nets of the east channel,    1             25.8 ps              not run
          keep-outs beside them (X11a)
east      430 nets of the east channel (X11b, X12)      0             25.8 ps              PASS
========  ============================================  ============  ===================  ================

With every clock net held, the router left four corner-spacing faults
between rerouted nets and leaf clock wires at the west edge, where the
base already has router markers that sign-off accepts. The router does
not judge corner spacing against special wires. Holding the trunks
alone let it move the pin access of one short net between delay
buffers in the east channel. ``ECO_CLOCK_HOLD`` 0 and all remain
settings.

2.3 Threshold swaps and hold
----------------------------

On the extracted result, each LVT spare on an error-bus path with less
than 30 ps of setup slack at SS takes its SLVT twin, which shares its
footprint, so its routing stands (``sfe_top_vt.tcl``). Hold is then
repaired on the data side only. Hold buffers (``HB*xp67``, freed for
this step) go in with a margin of 12 ps, as in the top's repair stage (5 ps up to run X5), take the names ``eco_hold_N``
and are legalised with every other cell locked. Their nets are routed
again as in section 2.2. No flop changes master, since a flop is a load
of a clock net. ``flow/final.tcl`` then writes the database, DEF,
netlist and GDS.

3 Partitions
============

No partition pin, budget or cell changes. ``sfe_slice.tcl`` and
``sfe_update.tcl`` copy the base layout and views into the revision, where
the ECO top reads them.

4 Running
=========

The targets read the base databases from ``BUILD/LEVEL/6_final.odb`` and
never rebuild them::

    make eco-all BUILD=<build folder>

Each level's results lie in ``BUILD/eco/LEVEL``: ``6_final.odb``,
``6_final.def``, ``6_final.v``, ``6_final.gds`` and, under ``reports``,
``eco_count.txt``. The top adds ``eco_edits.txt``, ``eco_vt.txt`` and
``eco_timing.txt``. Both routes of the top run at ``ECO_ROUTE_THREADS``
(8, pinned in the Makefile; runs X1 to X4 used 4).

The checks of the revision are listed below. Each fails its make target
on a miss.

=======================  ==================================================
Report                   Check
=======================  ==================================================
``eco_count.txt``        Instances added, moved, removed or resized
                         against the base, at most 3% of the level's
                         counted instances. Fill and decap are reported
                         apart and not counted.
``eco_count.txt``        Every clock net against the base: the cells on
                         its pins with their masters and places, its ports
                         and its routing in a DEF of the block. Any
                         difference fails.
``eco_timing.txt``       Slack of the port paths with the ECO budgets and
                         the whole top's setup and hold at SS and FF,
                         extracted with 5% derates.
=======================  ==================================================

``make eco-clock-bad`` runs ``scripts/eco_count_clock_bad.sh`` on a copy
of the update engine with one clock wire stripped, one clock buffer
swapped to SLVT and one flop moved by a site. The clock comparison must
fail and name the four nets touched, while the count passes. Sign-off
reads ``signoff/LEVEL_eco.toml``.

5 Results
=========

5.1 Timing
----------

The table gives the top's extracted slack in ps at SS and FF
(``eco_timing.txt``) for runs X1, X2 and X2b, made by ``make
eco-all`` on the base databases of runs S7, U8 and T4, run X3 on those
of S9, U11 and T5, and run X4, made by the clean ``make signoff`` of
commit 91ec58c on the base of S10, U13 and T7. Run X5 repeated X4 with
the routes at 8 threads (commit c97831a) and gave X4's databases byte
for byte; run X6 (commit 9e19b8c) repaired hold with a margin of 12 ps,
on the same base. Run X7, the ECO revision of release 1.0 (the clean
``make signoff`` of commit 84c050d, base S11, U15 and T8), gave X6's
databases byte for byte, so X6's rows stand for it. X2b ran the
scripts of X2 with the shared steps of commit ad81b23, which also route
again the nets of a changed cell's row neighbours. The records are "Run
record: first pass of the ECO revision (X1)" and "Run record: second
pass of the ECO revision (X2)", which also covers X3; X4 is recorded in
"Run record: eighth physical round, top signed off, routed clock
balance", and X5 and X6 in "Run record: ninth physical round, ECO
revision signed off, schedule", X7 in "Run record: tenth physical
round, release run, edge-register cause".

=========================  ==========  ==========  ==========  ==========
Top, extracted             Setup SS    Hold SS     Setup FF    Hold FF
=========================  ==========  ==========  ==========  ==========
Error bus in, X1           4.0         114.8       144.1       76.3
Error bus in, X2           4.0         115.1       144.1       76.6
Error bus in, X2b          4.0         113.8       144.1       75.5
Error bus in, X4           20.2        131.5       158.5       87.3
Error bus in, X6           21.5        131.5       158.4       87.3
Samples out, X1            285.9       49.4        351.5       16.4
Samples out, X2            285.9       49.4        351.5       16.4
Samples out, X2b           286.1       49.5        351.7       16.4
Samples out, X4            288.7       72.0        358.4       28.0
Samples out, X6            288.8       71.9        358.4       27.9
Whole top, X1              4.0         35.8        144.1       -4.4
Whole top, X2              4.0         36.5        144.1       5.1
Whole top, X2b             4.0         36.5        144.1       5.1
Whole top, X4              20.2        26.1        158.5       5.0
Whole top, X6              21.5        29.7        158.4       11.9
=========================  ==========  ==========  ==========  ==========

5.2 Instances changed
---------------------

The table gives the instances changed against the base and the clock
nets that differ from it (``eco_count.txt``). X1's clock figure comes
from the comparison run later on a repeat of X1 with X1's timing and
counts: the three flops that took their RVT twin changed two clock
nets' cells.

=======  ====  =======  =====  =====  =======  ==============  =============
Level    Run   Counted  Added  Moved  Resized  Changed         Clock nets
=======  ====  =======  =====  =====  =======  ==============  =============
Top      X1    22,858   1      262    63       326 (1.43%)     2 of 583
Top      X2    22,858   61     262    60       383 (1.68%)     0 of 583
Top      X2b   22,858   60     262    62       384 (1.68%)     0 of 583
Top      X4    22,843   4      262    26       292 (1.28%)     0 of 1,071
Top      X6    22,843   85     262    26       373 (1.63%)     0 of 1,071
Slice    X2    81,389   0      0      0        0               0 of 517
Update   X2    9,093    0      0      0        0               0 of 125
Slice    X4    81,347   0      0      0        0               0 of 519
Update   X4    9,043    0      0      0        0               0 of 129
=======  ====  =======  =====  =====  =======  ==============  =============

The slice and the update engine were unchanged in X1 as well (0 of
81,389 and 0 of 9,093). Their clock nets were not compared then. In X2
and X2b the router ended with no marker in both routes of the top, and
60 and 59 hold buffers took hold at FF from -13.0 and -12.9 ps to +5.1
ps before routing (``eco_vt.txt``). Both were routed with the clock hold
off.

5.3 Sign-off
------------

The timing group of sign-off passed on X2's top with
``signoff/sfe_top_eco.toml``: 8 checks, setup slack 4.1 ps and hold
slack 5.1 ps, verdict SIGNOFF PARTIAL.

``make signoff`` builds the revision after the base and signs off each
level whole with ``signoff/LEVEL_eco.toml`` and ``--record``. The ECO
partitions' layouts equal the base's byte for byte, and sign-off refuses
their ``frozen`` check ("frozen.start is the final layout itself", with
sign-off 1.6d too). The rows ``sfe_slice_eco:frozen`` and
``sfe_update_eco:frozen`` stand in ``signoff/pending`` with reasons
starting "tool:"; the stand-in is the count above with its clock-net
comparison and the byte comparison of each ECO partition's GDS with the
base's in ``make signoff``. The ECO top's ``levels`` check reads the base
partitions' runs, made on the same GDS bytes.

The three ECO runs were made by hand with the commands of ``make
signoff`` on the build of the clean run of 91ec58c (X4), and the top's
again on X6. In release 1.0 ``make signoff`` ran all three on X7 and
read X6's figures: the top SIGNOFF PASS with 30 checks, the partitions
SIGNOFF OPEN with ``frozen`` open, flat hold at FF +0.7 ps and 173 edge
registers over 30 ps at SS.

======================  ==========================================  ==========================================
Level                   X4                                          X6
======================  ==========================================  ==========================================
``sfe_slice_eco``       SIGNOFF OPEN, 28 checks pass, frozen open   (unchanged partition, X4's run stands)
``sfe_update_eco``      SIGNOFF OPEN, 28 checks pass, frozen open   (unchanged partition, X4's run stands)
``sfe_top_eco``         SIGNOFF PASS, 30 checks; setup +19.3 ps,    SIGNOFF PASS, 30 checks; setup +21.1 ps,
                        hold +5.0 ps at FF                          hold +11.9 ps at FF
Flat hold at FF         -3.4 ps, 36 endpoints (fails)               +0.7 ps func, +2.6 ps shift (passes)
Edge registers at SS    175 over 30 ps (fails)                      173 over 30 ps (fails)
======================  ==========================================  ==========================================

Which ``[[timing.port]]`` entry binds: the effective SDC of the ECO
top's run (``timing/func/SS/effective.sdc`` and likewise at TT and FF in
its sign-off folder) sets ``err_valid`` and ``err_sign`` at 0.471 ns of
input delay and ``out_valid`` and ``out_data`` at 0.489 ns of output
delay. The revision's own entries in ``signoff/sfe_top_eco.toml`` bind,
not the base's 0.424 and 0.376 ns that the limits file brings in, so
sign-off itself times the revision's budgets; ``eco_timing.txt`` gives
the same ports' slack at SS and FF (section 5.1). In the top's setup at
SS the worst path is ``err_valid`` to ``err_center_valid_reg/D``.

A frozen check of X4 run by hand earlier had failed on two items: two
scan outputs that stay in place on the north edge lost their error bus
neighbours in the pin order, and two exception names matched added
cells, which are no frozen change. ``signoff/sfe_top_eco.toml`` lists
the two scan outputs and drops the two names; ``frozen`` then passed 11
of 11 items in both whole runs above.

The flat hold misses of X4 lay on the top's ``out_data_n`` registers fed
by slices 2 and 3, where the top's own figure read +5.0 ps: flat timing
reads hold at FF 6 to 9 ps below it. X6 repairs hold with the top
repair stage's margin of 12 ps (84 hold buffers). The edge-register
misses come from the extracted load of the east clock leaves, which
changes by -36% to +62% beside the moved error bus while their wires
stay as in the base; they stand in the ``clock_skew`` row of
``signoff/pending``. The records are in "Run record: ninth physical
round, ECO revision signed off, schedule".
