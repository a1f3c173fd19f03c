.. ======================================================================
.. physical_round5.rst  Fifth round: repair after routing, top mesh
.. ======================================================================

==================================================================
Run record: fifth physical round, repair after routing, top mesh
==================================================================

The partitions were taken again from their routed databases of round
four (runs S6 and U7), through a new repair stage, and the top was
rebuilt from its floorplan. The RTL is that of commit f72bb03. Each
change below answers a miss of round four. Runs named here are listed
in the table of ``runs/README.rst``.

1 Causes and changes
====================

Repair after detailed routing (commit d5abd53)
    The slice missed slew at sign-off on two nets that had met the limit
    at global route (22 pins at FF, up to 359 ps), hold by 0.16 ps at one
    input and clock pin slew at two port registers, and no stage after
    detailed routing could repair them. The new stage
    (``flow/eco_repair.tcl``, between ``6_route`` and ``6_eco``) extracts
    the routed database in a session of its own, repairs slew and
    capacitance, upsizes clock leaves whose sinks miss the slew target,
    repairs hold with a margin of 5 ps, legalises the new and changed
    cells with every other cell locked, removes the wires of each net
    whose pins changed or moved, and routes them again incrementally.
    With nothing to repair, the routing stands.

Slew at the fast corner
    Repair judges slew at the slow corner only. The fast corner's input
    pins hold up to 40% more capacitance, so on a long net the slew there
    reads about 12% above the slow one (``place18833/A``: 321.6 ps at SS,
    359.0 ps at FF, limit 320 ps). The partitions are repaired to 270 ps
    at the slow corner in this stage.

Port delays after extraction (commit d5abd53)
    The port delays count from the register nearest the clock's mean
    arrival, which the SDC chooses when it is read. The stages after
    routing read it before the parasitics, so a different register was
    chosen than at sign-off, and the slice's ``coef_addr[0]`` hold read
    +9.5 ps in the flow against -0.16 ps at sign-off. The repair, ECO and
    final stages now read the SPEF first; the flow then reads -0.2 ps.

Clock pin slew target
    At 75 ps at SS the slice's west port registers still read 61.8 ps at
    TT against 60 ps. Their leaf also drives a memory's two clock pins
    (50 of its 58 fF). The target is now 70 ps, and the repair stage
    steps a leaf up (BUFx12f, BUFx16f, BUFx24) until its worst sink meets
    it.

Top supply mesh
    The top's drop over the update engine, 17 mW on 139 x 26 um, read
    3.54% VDD and 4.15% VSS in run T2 against 2%. The drop is in the
    sideways spread from the bumps over M8 and M9: scratch analyses by
    the sign-off command on run T2's layout with its grid rebuilt gave

    ================================  =========  =========
    M8 and M9 straps                  VDD        VSS
    ================================  =========  =========
    1.6 um, 10.8 um apart (T2)        3.73%      4.20%
    1.6 um, 5.4 um apart              1.93%      2.37%
    1.9 um, 5.4 um apart              1.82%      1.99%
    1.6 um, 4.0 um apart              1.83%      2.06%
    1.9 um, 4.6 um apart              1.81%      1.89%
    1.9 um, 4.6 um, M7 5.4 um apart   1.79%      --
    ================================  =========  =========

    (T2's own figures, 3.54% and 4.15%, counted slivers of strap under a
    pad's edge as feeds; the table's rows do not.) The top now has 1.9 um
    straps 4.6 um apart on M8 and M9; the deck allows M8 and M9 under
    2 um wide. ``scripts/power_sources.tcl`` counts a strap as a feed
    only where a pad covers its whole width.

Error bus stages
    ``err_sign[23]`` missed setup by 3.9 ps in run T2: its last stage ran
    97 um from the last repeater to a centre register below the channel's
    end, with 122 ps of slew. The repeaters now stand at most 80 um apart,
    one more a bit, and stages of about 72 um.

Shift-mode crossings at the top
    Flat timing in shift mode missed hold by 173.8 ps at SS on the
    partitions' ring node holding registers. In test mode every partition
    register is clocked by a gate clock that the top's shift SDC creates
    on each partition clock gate, and the crossing exceptions between clk
    and ring_clk named clk alone. They now name the gate clocks too.

Flat timing's parasitics check (commit 37efcad)
    The 562 drivers that no SPEF annotated in round four are all drivers
    whose net has no other pin: 348 unread slice outputs (87 a slice), the
    192 spare buffers and 22 unused ring_clk trunk taps. They have no
    wire and time nothing. The check now counts them apart and fails on
    any unannotated driver that has a load.

2 Runs
======

The slice (run S7) and the update engine (run U8) were taken by make from
their round-four routed databases through the new repair stage, the ECO
stage and the final stage, with the flow of commit d090b70. The update
engine needed no repair and no swap, so its routing and GDS are those of
round four. The top (run T3) was rebuilt by make from its floorplan on
the new views, with the flow of commit aed263d.

The table gives the flow's own figures from its extraction, with 5%
derates.

==============================  ==============  ==============
Item                            sfe_slice S7    sfe_update U8
==============================  ==============  ==============
Cells added by repair           16              0
Clock leaves upsized            2 (BUFx16f,     0
                                BUFx24)
Nets routed again               36              0
Router markers after repair     0               --
Repair stage                    1,525 s         57 s
SLVT swaps in the ECO stage     19, 2 leaves    0
Standard cells, routed          81,387          9,089
Setup WNS, slow                 +8.1 ps         +28.3 ps
Hold WNS, slow / fast           +26.7 / +6.1    +30.0 / +10.9
Pins over the slew limit        0               0
==============================  ==============  ==============

A first pass of the slice's repair (clock target 75 ps) and its sign-off
left the west port registers at 61.8 ps of clock slew at TT; everything
else passed. The pass above, with the 70 ps target and the 65 ps swap,
replaced it.

3 Sign-off
==========

sfe_slice (S7): SIGNOFF PASS, 27 checks pass. Setup +8.1 ps at SS and
hold +6.3 ps (22,500 endpoints). The worst slew is 265.1 ps at FF
(``place18833/A``, 359.0 ps in run S6), the worst clock pin slew 57.9 ps
at TT (``in_data_q[40]_reg/CLK``, 67.8 ps in run S6), the port registers
lie within 28.8 ps at SS, and the IR drop is 0.70% VDD and 0.61% VSS.
DRC, LVS, equivalence, crossings, the bench, coverage and the gate
simulation pass.

sfe_update (U8): SIGNOFF OPEN, 26 checks pass, IR open on its pending
row as in round four (1.82% VDD, 1.57% VSS). Setup +28.0 ps at SS, hold
+10.9 ps.

The top (run T3) was rebuilt by make on the slice's new views. After
the tree, setup read +27.2 ps at SS and hold +14.0 ps at FF; the error
bus now has 325 repeaters (65 bits, five each). The route stage's repair
at global route left setup +3.8 ps and hold +6.4 ps at FF, and detailed
routing ended with no router violation. Extracted, the routed top read
setup +28.9 ps and hold -11.3 ps at FF on 209 endpoints; the repair
stage buffered 43 nets over the flow's 160 ps slew target (50 buffers),
added 189 hold buffers and routed 470 nets again with no router marker
(1,038 s). The four partition clock gates, which drive the partitions'
clk pins at 73.9 ps of slew at SS, have no stronger size and were left;
the ECO stage gave them and four swaps their SLVT twins. The flow's final
figures are setup +18.7 ps at SS and hold +0.4 ps at FF, on 22,991
cells.

sfe_top (T3): SIGNOFF OPEN, 28 checks pass, and only ``levels`` is open, because the update engine's own run says OPEN. DRC passes with the new mesh. Setup +18.7 ps at SS (functional), hold
+0.4 ps at FF and +13.8 ps at TT; shift mode setup +233.3 ps and the
same hold. IR drop 1.38% VDD and 1.89% VSS against 2%, with the
partitions' own power counted. Electrical, clocks, routing, LVS,
equivalence, crossings, gate simulation and mutants pass.

Flat timing (``scripts/flat_timing.tcl``, on the sign-off parasitics of
runs S7, U8 and T3) passes at SS in both modes: functional setup +8.1 ps
and hold +16.6 ps, shift setup +233.3 ps and hold +16.6 ps (round four:
-173.8 ps in shift mode). At FF setup passes (+183.4 ps functional,
+486.2 ps shift), and hold misses by 18.9 ps at the top's input port
registers, on 125 endpoints in functional mode and 12 in shift mode.
The top's own sign-off meets hold on the same paths. In the flat session
the top's SDC takes the port reference from the register nearest the
mean arrival of every register, the partitions' included: for
``ring_in_data[1]`` that is a slice ring node register at 314.7 ps,
against 368.3 ps at the port register. No driver with a load is left
without parasitics; 561 drivers without loads are counted apart.

Clock skew (``scripts/clock_skew.tcl``): flat skew 81.0 ps at SS over
23,282 pins, the top's 1,219 port registers within 25.5 ps of their
mean, and 316 of 1,723 partition edge registers more than 30 ps from the
top registers they talk to (worst 52.2 ps; 433 in round four).

4 Not run or not settled
========================

* The clean-checkout ``make signoff`` (a fresh worktree at commit
  741f0b5) rebuilt the slice bit for bit up to its routed database, but
  its first attempt lost the update engine's routing when a stop aimed at
  this round's own top run also ended the worktree's router. The second
  attempt, reusing the slice, rebuilt the update engine and the top, ran
  the three sign-offs whole (slice OPEN on slack, clocks and electrical,
  update engine OPEN on IR, top OPEN on IR, slack and levels, each under
  that commit's pending rows) and the own checks through the scan shift
  simulations, and had not ended its flat timing steps when this record
  was written.
* The top's port reference in flat timing (section 3) is not settled.
* The scan shift simulations (``scripts/scan_shift_sim.sh``) ran again
  on the routed netlists of S7, U8 and T3 and pass: 8 chains of the
  slice, 6 of the update engine and 42 of the top. The four-state
  simulation after reset passes as well.
