.. ======================================================================
.. physical_round12.rst  Twelfth round: held clock tree in the ECO route
.. ======================================================================

==========================================================================
Run record: twelfth physical round, held clock tree in the ECO route
==========================================================================

The base closes again in a clean ``make signoff`` (runs S13, U17 and
T10, all SIGNOFF PASS, every own script of the base passing). For the
ECO revision's edge registers, 18 over 30 ps at SS in X7s, the ECO route
held clock nets and blocked the tracks beside them. Holding the tree's
inner nets (commit c041c6e, run X9) brought the edge registers within
30 ps and let the router rewire seven leaf clock nets. Holding every
clock net (commit 92fe223, run X9g) kept the clock nets too, but left
four corner-spacing faults against the held wires that fail sign-off.
Commit acc8bf3 turns the hold off by default, and the edge-register
row stays open after three attempts. The RTL is that of commit f72bb03.
Every run of this round ran on one machine, whose runs took about half
the time of earlier rounds (a whole ``make signoff`` 2 h 17 min,
against 4 h 27 min in round 11).

1 Clean make signoff of c041c6e
===============================

Commit c041c6e holds, for both routes of the ECO top, the tree's nets
between its buffers, the partitions and the clock port (``tree_nets``
in ``eco/clock_hold.tcl``). A net that reaches a register or a clock
gate is left out, because holding every clock net stopped the router
with DRT-1231 in an earlier round. Beside the held nets, two free tracks
each side of every run of 2 um or more on M4 to M7 are blocked for the
route. The clone was made at 18:02 and ``make signoff`` ran from 18:02
to 20:20 (2 h 17 min):

===============================  ========  ========  ==========================
Step                             Start     End       Result
===============================  ========  ========  ==========================
Update engine to its views       18:02     18:09     built
Update engine sign-off           18:09     18:22     SIGNOFF PASS, 28 checks
ECO update engine sign-off       18:22     18:34     SIGNOFF OPEN, ``frozen`` open (tool)
Slice to its views               18:02     19:07     built
Slice sign-off                   19:07     19:33     SIGNOFF PASS, 28 checks
ECO slice sign-off               19:33     20:19     SIGNOFF OPEN, ``frozen`` open (tool)
Top                              19:07     19:33     built
Top sign-off                     19:33     19:56     SIGNOFF PASS, 29 checks
Flat timing and skew, base       19:56     20:04     every check passes
ECO top                          19:33     19:48     failed: clock_nets
Whole run                        18:02     20:20     make: Error 1
===============================  ========  ========  ==========================

The base gives the figures of round 11 (S12, U16, T9) in every row:

==============================  ==================  ==================  ==================
Item                            sfe_slice S13       sfe_update U17      sfe_top T10
==============================  ==================  ==================  ==================
Verdict                         PASS, 28 checks     PASS, 28 checks     PASS, 29 checks
Setup, SS                       +9.2 ps             +24.8 ps            +30.4 ps
Hold, worst corner              +5.3 ps             +12.1 ps            +7.5 ps
Power                           49.4 mW             17.0 mW             226.3 mW
Die                             22,844 um2          3,607 um2           116,871 um2
==============================  ==================  ==================  ==================

Flat timing and skew of the base (``scripts/flat_timing.tcl``,
``scripts/clock_skew.tcl``):

.. code-block:: text

   PASS  flat_setup   func slow: WNS 9.2 ps       PASS  flat_hold  func fast: WNS 3.6 ps
   PASS  flat_setup   shift fast: WNS 519.0 ps    PASS  flat_hold  shift fast: WNS 3.6 ps
   PASS  flat_skew    clk slow: 56.7 ps           PASS  flat_skew  clk fast: 47.1 ps
   PASS  edge_registers  clk slow: worst 25.1 ps, 0 over 30 ps
   PASS  edge_registers  clk fast: worst 24.3 ps, 0 over 30 ps

The ECO top (X9) routed clean and then failed its count:

.. code-block:: text

   Clock nets held                               895     (eco_edits and eco_vt)
   Keep-outs beside clock wires                 1770     (1787 in the second route)
   Router markers                                  0
   PASS  eco_changed   sfe_top: 312 of 23127 instances changed (1.35%, limit 3%)
   clock   clk_leaf_e5_channel1_net wiring
   clock   clk_leaf_w12_channel4_net wiring
   clock   clk_leaf_w9_channel3_net wiring
   clock   clk_update wiring
   clock   ring_clk_leaf_w12_inner4_net wiring
   clock   ring_clk_leaf_w12_inner7_net wiring
   clock   ring_clk_leaf_w12_inner9_net wiring
   FAIL  clock_nets    sfe_top: 7 of 1071 clock nets differ from the base

None of the seven is held. Each change is local: a via at a register's
clock pin moved by 36 to 108 nm, a short M2 run replaced by an M4 jog,
or one added M4 patch. Since the count gated the rest, the ECO top's
sign-off, flat timing and skew did not run in ``make signoff``. Its
skew was then measured by hand, with sign-off's parasitics of X9
(``--only parasitics``) and the base partitions' parasitics, whose
layouts the ECO leaves as they are:

.. code-block:: text

   PASS  flat_skew       clk slow: 58.9 ps        PASS  flat_skew       clk fast: 45.6 ps
   PASS  port_registers  clk slow: worst 8.4 ps   PASS  port_registers  clk fast: worst 9.5 ps
   PASS  edge_registers  clk slow: 1723 edge registers, worst 25.8 ps
                         (u_slice3/out_data[137]_reg/CLK against out_data_n[617]_reg/CLK), 0 over 30 ps
   PASS  edge_registers  clk fast: worst 22.2 ps, 0 over 30 ps

So the held tree with keep-outs removes the coupling found in X7s (18
edge registers over 30 ps, worst 33.1 ps).

2 Scratch runs on the base of T10
=================================

Each scratch run repeated the ECO top's two routes, its final stage
and its count on a copy of T10, with the thread counts of the Makefile.
The table gives what each changed against c041c6e and the clock nets
that the count found changed.

======  ==============================================  ============  ====================================
Run     Change                                          Clock nets    Remark
======  ==============================================  ============  ====================================
X9      none (``make signoff`` of c041c6e)              7 of 1,071    above
X9a     keep-outs beside runs of 10 um or more only     5             1,020 keep-outs
X9b     no keep-outs                                    3             two near held pins, one M4 patch
X9c     held copy without M1 and V1                     7             as X9
X9d     held copy without M1, V1, M2 and V2             5             18 shorts on M2 in sign-off
X9e     as X9d, keep-outs a track further from          2             ``clk_leaf_e5_channel1_net``,
        unheld clock wires                                            ``ring_clk_leaf_w12_inner9_net``
X9f     whole held copy, keep-outs as X9e (43ffa4d)     4             see below
X9g     every clock net held, keep-outs beside all      0             0 markers, no DRT-1231
        (92fe223)
X9h     as X9g, router check in the stage's session     --            stopped, 10,000 markers
X9i     as X9g, nets in new clock faults rerouted       --            one fault left, stage stopped
X9j     no hold, no keep-outs (acc8bf3, as X7s)         0             359 instances changed
======  ==============================================  ============  ====================================

The runs separate three causes:

* Keep-outs next to the wires of a clock net that is not held.
  ``clk_update`` and the ring leaves ``inner4`` and ``inner7`` changed
  only with keep-outs, and no longer once the keep-outs stayed a track
  further from such wires (X9e against X9d).
* The held copy's M2 and V2 shapes. ``clk_leaf_w12_channel4_net`` and
  ``clk_leaf_w9_channel3_net``, at the west edge far from every edit,
  moved the via at a register's clock pin in X9b and X9c, and not in
  X9d. A fixed shape of another net there changes the router's access
  points. Leaving those shapes out of the copy is no fix: the rerouted
  nets then crossed the held wires, and sign-off's routing check of
  X9d found 18 shorts on M2, for example ``_0183_`` to
  ``ring_clk_leaf_w12_channel0_delay_route_8_net`` at (11.409,
  556.425) um.
* ``clk_leaf_e5_channel1_net`` in the east channel, where the moved
  error bus runs between the blocked tracks, and an added M4 patch on
  ``ring_clk_leaf_w12_inner9_net``, which every run with a held tree
  shows.

Commit 43ffa4d kept the whole held copy and the wider clearance (X9f:
``clk_leaf_e5_channel1_net``, ``clk_leaf_w12_channel4_net``,
``clk_leaf_w9_channel3_net`` and ``ring_clk_leaf_w12_inner9_net``), and
made the ECO top's count a task of its own in ``make signoff``, so that
its miss no longer stops the ECO top's sign-off and own checks. Its
clean ``make signoff`` was started at 20:55 and stopped at 21:22, in the
slice's placement, once X9g had shown the better route.

X9g held all 1,071 clock nets, the leaf nets too, with the keep-outs
beside every clock run (2,243 in the first route). In round 10 that
hold had stopped the router with DRT-1231 on a flop's ``SE`` pin; on
the base of T10 it routed clean:

.. code-block:: text

   Clock nets held                              1071     (both routes)
   Router markers                                  0
   PASS  eco_changed   sfe_top: 302 of 23127 instances changed (1.31%, limit 3%)
   PASS  clock_nets    sfe_top: 0 of 1071 clock nets differ from the base

Commit 92fe223 makes that the ECO route, and drops the tree-net filter
and the clearance, which no longer have a use.

Its sign-off (``signoff/sfe_top_eco.toml`` by hand, with the base
partitions' runs for ``levels``) then failed on four corner-spacing
faults between rerouted nets and held leaf clock wires, three of which
the DRC deck finds too:

.. code-block:: text

   SIGNOFF FAIL sfe_top_eco (not signed off): 28 passed; failed: routing, drc
   fail rules/Corner_Spacing/M3: 3: _1423_ and clk_leaf_w12_channel1_net at 1.287 553.439 um,
        _1456_ and clk_leaf_w12_channel0_net at 2.619 551.279 um,
        net1376 and ring_clk_leaf_w12_inner4_net at 34.011 556.315 um
   fail rules/Corner_Spacing/M4: 1: _0296_ and ring_clk_leaf_w12_inner9_net at 35.340 557.316 um
   fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm'

These are the nets that X9 rewired: with the leaf nets free, the router
cleared the same conflicts by moving the clock wires. It does not judge
corner spacing against a special net's wires, so with the leaf nets held
it left them. Every other check passed, and the skew and flat timing of
X9g, measured as for X9, pass:

.. code-block:: text

   PASS  flat_skew       clk slow: 59.0 ps          PASS  flat_skew       clk fast: 45.5 ps
   PASS  edge_registers  clk slow: worst 26.0 ps, 0 over 30 ps
   PASS  edge_registers  clk fast: worst 22.2 ps, 0 over 30 ps
   PASS  flat_setup      func slow: WNS 9.2 ps      PASS  flat_hold       func slow: WNS 23.8 ps
   PASS  flat_setup      func fast: WNS 167.4 ps    PASS  flat_hold       func fast: WNS 3.8 ps
   PASS  flat_setup      shift slow: WNS 271.4 ps   PASS  flat_hold       shift slow: WNS 23.8 ps
   PASS  flat_setup      shift fast: WNS 519.3 ps   PASS  flat_hold       shift fast: WNS 3.8 ps

2.1 Repair of the clock faults
------------------------------

The router's own check (``drt::check_drc``) finds the four faults once
the clock nets are released. On the base of T10 it also gives 31
markers that sign-off accepts, and X9g adds six between signal nets
alone that sign-off's routing check passed. So the repair compares the
check's markers with those of the block before the edits, and takes
only new markers that name a clock net and a signal net: each such
signal net loses its wire, an obstruction covers the marker, and the
net is routed again with the clock nets held, for at most three rounds.

Run X9h made the check in the ECO stage's own session. The router that
the check loaded then routed the edits against the block as it stood at
the check, and after nine passes still had 10,000 markers (X9g: 1,781,
42, 8, 0); the run was stopped. In X9i each check runs on a copy of the
block in a session of its own. Neither version is kept in the flow.

X9i repaired in three rounds after the first route, with the router's
passes as in X9g:

.. code-block:: text

   clock_hold: round 1, 6 new markers with a clock net
   clock_hold: round 2, 1 new markers with a clock net
   clock_hold: round 3, 1 new markers with a clock net
   Error: ... 1 new markers with a clock net left after 3 rounds

The marker that stays is ``_1456_`` against ``clk_leaf_w12_channel0_net``
at (2.61, 551.28) um on M3, one of sign-off's four. The rerouted net
comes back to the same corner round after round, which points at its
pin's access rather than its route; that was not examined further.
The repair is not kept in the flow.

Commit acc8bf3 therefore leaves the hold off by default
(``ECO_CLOCK_HOLD`` 0), which routes the ECO as X7s did, and keeps it
as a setting. On the base of T10 that route (X9j) changes no clock net,
and the coupling is back:

.. code-block:: text

   PASS  eco_changed     sfe_top: 359 of 23127 instances changed (1.55%, limit 3%)
   PASS  clock_nets      sfe_top: 0 of 1071 clock nets differ from the base
   PASS  routing         6 of 6 items passed      PASS  lvs   7 of 7 items passed
   PASS  flat_skew       clk slow: 57.1 ps        PASS  flat_skew  clk fast: 46.8 ps
   FAIL  edge_registers  clk slow: worst 32.9 ps (u_slice3/out_data[137]_reg/CLK
                         against out_data_n[617]_reg/CLK), 18 over 30 ps
   PASS  edge_registers  clk fast: worst 25.8 ps, 0 over 30 ps

X9j's whole sign-off (``signoff/sfe_top_eco.toml`` by hand, with the
base partitions' runs for ``levels``) reads SIGNOFF PASS with 30
checks: setup +15.2 ps at SS, hold +12.1 ps, 226.4 mW.

3 Clean make signoff of 92fe223
===============================

The clone of commit 92fe223 (every clock net held, and the ECO top's
count as a task of its own) was made at 21:24, and ``make signoff``
ran on an empty build folder from 21:24. The base signed off as in
run 1: SIGNOFF PASS for the slice (S14), the update engine (U18) and
the top (T11, 29 checks), with flat timing and skew of the base passing
again (functional hold at FF +3.6 ps, no edge register over 30 ps).
The ECO top (X10) reproduced X9g: its count passed and its sign-off
failed on the same four faults.

.. code-block:: text

   PASS  eco_changed   sfe_top: 302 of 23127 instances changed (1.31%, limit 3%)
   PASS  clock_nets    sfe_top: 0 of 1071 clock nets differ from the base
   FAIL  routing       5 of 7 items passed
         fail rules/Corner_Spacing/M3: 3 ... fail rules/Corner_Spacing/M4: 1
   FAIL  drc           3 of 4 items passed (rule M3.S.6, 3)
   SIGNOFF FAIL sfe_top_eco (not signed off): 28 passed; failed: routing, drc

With the ECO top's count as its own task, the hand-off ran too. The
ECO slice's sign-off was still running at this commit; the ECO top's
flat timing and skew, which wait for the ECO sign-offs to pass, did not
run.

4 What was not run
==================

The ECO slice and update engine's ``frozen`` check was tried again in
run 1 and is refused by sign-off 1.6d as before (``frozen.start is the
final layout itself``). The ECO revision's edge registers stay open
after three attempts (section 2), with the best figure of the default
route, 18 over 30 ps at SS (worst 32.9 ps, X9j). Not tried: a reroute
that moves the pin access of the one net left in X9i, and steering the
error bus away from the trunks in the global route instead of blocking
tracks for the detailed route. Commit acc8bf3 has not been through a
clean ``make signoff``; its ECO route is that of X9j and X7s, whose
sign-off passes.
