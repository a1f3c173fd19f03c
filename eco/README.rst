.. ======================================================================
.. README.rst  ECO revision with the error bus on the south edge
.. ======================================================================

====================================
Norfork-SFE ECO revision, error bus
====================================

In the ECO revision, carrier recovery sits at the south end of the strip
and the MIMO equalizer's input registers lie farther east. The error bus
and its strobe therefore leave the north edge for the south edge, and two
port budgets change, as listed below. The RTL is unchanged. The revision
is made by scripts on the routed databases of the base, which make builds
as before.

===========================  ====================  ====================
Ports                        Base                  ECO revision
===========================  ====================  ====================
``err_valid``, ``err_sign``  north edge, 424 ps    south edge, 471 ps
``out_valid``, ``out_data``  east edge, 376 ps     east edge, 489 ps
===========================  ====================  ====================

Top level
=========

The 65 pins take the easternmost slots of the span reserved on the south
edge, on M5 and 0.192 um apart, with ``err_valid`` nearest the east
channel. Each bit passes six repeaters on its way to the loads of its old
last repeater: a spare of room 2, two of its own old repeaters, a spare of
room 1 and its two other old repeaters. The spares stay where they stand.
The old repeaters, idle once the north pins are gone, move down the east
channel to the thirds of the spans between the spares and the loads. A
room holds 64 spares, so the bit with the nearest loads takes two spares
of room 0 instead. Each old north input buffer stays in place, its input
tied low by one added tie cell.

The touched nets are routed again incrementally, with every other cell
locked (``sfe_top.tcl``). On the extracted result, each LVT spare on an
error-bus path with less than 30 ps of setup slack at SS takes its SLVT
twin, and a flop that launches a hold miss at FF takes its RVT twin
(``sfe_top_vt.tcl``). The twins share their footprint, so the routing
stands. ``flow/final.tcl`` then writes the database, DEF, netlist and GDS.

The constraints of the revision are ``sfe_top.func.sdc`` and
``sfe_top.shift.sdc``, copies of the base's with the two budgets changed.
``sfe_top.flow.sdc`` adds the flow's own bounds, as in the base.

Partitions
==========

No partition pin, budget or cell changes. ``sfe_slice.tcl`` and
``sfe_update.tcl`` copy the base layout and views into the revision, where
the ECO top reads them.

Running
=======

The targets read the base databases from ``BUILD/LEVEL/6_final.odb`` and
never rebuild them::

    make eco-all BUILD=<build folder>

Each level's results lie in ``BUILD/eco/LEVEL``: ``6_final.odb``,
``6_final.def``, ``6_final.v``, ``6_final.gds`` and, under ``reports``,
``eco_count.txt`` (instances changed against the base, at most 3%). The top
adds ``eco_edits.txt``, ``eco_vt.txt`` and ``eco_timing.txt``, the slack of
the port paths with the ECO budgets, which fails on a miss. Sign-off reads
``signoff/LEVEL_eco.toml``.

Results
=======

The figures below are those of run X1 (``runs/eco_round1.rst``), made by
``make eco-all`` on the base databases of runs S7, U8 and T4.

=========================  ==========  ==========  ==========  ==========
Top, extracted             Setup SS    Hold SS     Setup FF    Hold FF
=========================  ==========  ==========  ==========  ==========
Error bus in (ps)          4.0         114.8       144.1       76.3
Samples out (ps)           285.9       49.4        351.5       16.4
Whole top (ps)             4.0         35.8        144.1       -4.4
=========================  ==========  ==========  ==========  ==========

The router ended with no marker. The four hold misses at FF run from slice
2 to ``out_data_n[450]`` to ``out_data_n[453]`` (-1.3 to -4.4 ps), whose
clock leaf wires were rerouted. They have no cell with an RVT view.

==========  =======  =====  =======  =======  ================
Level       Counted  Added  Moved    Resized  Changed
==========  =======  =====  =======  =======  ================
Top         22,858   1      262      63       326 (1.43%)
Slice       81,389   0      0        0        0
Update      9,093    0      0        0        0
==========  =======  =====  =======  =======  ================
