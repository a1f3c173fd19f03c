.. ======================================================================
.. physical_round13.rst  Thirteenth round: east channel held in the ECO
.. ======================================================================

==========================================================================
Run record: thirteenth physical round, east channel held in the ECO
==========================================================================

The ECO revision's edge registers close. Commit f7af72e holds, for the
ECO top's two detailed routes, the clock nets of the east channel only,
with the tracks beside them blocked. On the base of T10 that route
(scratch run X11b) changed no clock net, kept every partition edge
register within 30 ps at SS and FF, and its ECO top signed off. The
clean ``make signoff`` of f7af72e (runs S15, U19, T12 and X12) gives
the figures of section 3. The RTL is that of commit f72bb03.

1 Cause
=======

In the default ECO route (X9j, as X7s) the moved error bus ran up the
east channel on the M5 tracks next to the trunk of ``clk``. Sign-off's
parasitics at SS gave these couplings onto the trunk:

================================  ========================  ========  ========
Error-bus net                     Trunk net                 X9j       X11b
================================  ========================  ========  ========
``err_sign_42_south_3_net``       ``clk_trunk_es_r3_net``   4.29 fF   0.95 fF
``err_sign_9_south_4_net``        ``clk_trunk_es_r1_net``   2.87 fF   0.79 fF
``err_sign_20_south_5_net``       ``clk_trunk_es_r1_net``   0.90 fF   --
``err_sign_38_south_3_net``       ``clk_trunk_esns_net``    0.89 fF   --
================================  ========================  ========  ========

(-- is below 0.5 fF.) In X9j the east taps came up to 11.7 ps later at
SS than in the base, and 18 edge registers lay over 30 ps. Every clock
net held with keep-outs (X9g) removed the coupling but left four
corner-spacing faults against held leaf clock wires at the west edge
(x below 36 um, y 551 to 557 um). On the base of T10 the router's own
check finds 31 markers that sign-off accepts, 23 of them in the channel
at y 556 to 558 um between x 18 and 90 um, so the incremental route
works there whatever the edits are, and in X9g it met the held wires.
Those faults lie far from the error bus, which couples only in the east
channel, so the hold is needed only there.

2 Scratch runs on the base of T10
=================================

Both runs repeated the ECO top's two routes, its final stage and its
count on a copy of T10 with the thread counts of the Makefile, and
measured skew with ``scripts/clock_skew.tcl`` on sign-off's parasitics
(``--only parasitics`` for X11a, the whole sign-off for X11b) and the
base partitions' parasitics, whose layouts the ECO leaves as they are.

======  ================================================  ==========  ============  ===============
Run     Held nets                                         Keep-outs   Clock nets    Edge registers
                                                                      changed       SS / FF
======  ================================================  ==========  ============  ===============
X11a    66 trunk and tap nets in the east channel whose   375, 384    1 of 1,071    25.8 / 22.5 ps
        cells lie 10 um or more apart
X11b    430: every clock net whose cells all stand east   376, 386    0 of 1,071    25.8 / 22.5 ps
        of the partitions (commit f7af72e)
======  ================================================  ==========  ============  ===============

In X11a the router moved the pin access of one short net between delay
buffers, at (154.9, 200.7) um, from a via stack to a jog on M2 and M3:

.. code-block:: text

   clock   clk_leaf_e4_channel1_delay_route_116_net wiring
   FAIL  clock_nets    sfe_top: 1 of 1071 clock nets differ from the base

X11b holds every clock net of the channel, leaves and delay buffers
too, and keeps a blocked track clear of the wires of clock nets that are
not held. Both routes ended with no router marker (detailed routes of
273 and 263 s). Its count and skew:

.. code-block:: text

   PASS  eco_changed     sfe_top: 308 of 23127 instances changed (1.33%, limit 3%), 274 of them added or moved
   PASS  clock_nets      sfe_top: 0 of 1071 clock nets differ from the base
   PASS  flat_skew       clk slow: 57.1 ps        PASS  flat_skew       clk fast: 46.8 ps
   PASS  port_registers  clk slow: worst 8.2 ps   PASS  port_registers  clk fast: worst 9.8 ps
   PASS  edge_registers  clk slow: worst 25.8 ps (u_slice3/out_data[137]_reg/CLK
                         against out_data_n[617]_reg/CLK), 0 over 30 ps
   PASS  edge_registers  clk fast: worst 22.5 ps, 0 over 30 ps

Its whole sign-off (``signoff/sfe_top_eco.toml`` by hand, with the base
partitions' runs for ``levels``) passed routing and DRC, where X9g had
failed:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 42 s
   PASS  routing      6 of 6 items passed, 369 s
   PASS  drc          3 of 3 items passed, 2376 s
           note: the deck ran on 237 of the die's 1184 windows; --seed draws others
   figures: ... power_mw=226.41 ... setup_slack_ns=0.010723 hold_slack_ns=0.012318
   SIGNOFF PASS sfe_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check reads not applicable in a scratch copy outside the
checkout. Setup at SS is +10.7 ps against +15.2 ps in X9j; the error
bus has 79.7 ps of setup at global route (``eco_edits.txt``).

3 Clean make signoff of f7af72e
===============================

The clone of commit f7af72e was made at 01:41, and ``make signoff`` ran
on an empty build folder from 01:41 to 04:05 (2 h 24 min). All 53 tasks
passed:

===============================  ========  ========  ==========================
Step                             Start     End       Result
===============================  ========  ========  ==========================
Update engine to its views       01:41     01:49     built
Update engine sign-off           01:49     02:01     SIGNOFF PASS, 28 checks
ECO update engine sign-off       02:01     02:12     SIGNOFF OPEN, ``frozen`` open (tool)
Slice to its views               01:41     02:44     built
Slice sign-off                   02:44     03:06     SIGNOFF PASS, 28 checks
ECO slice sign-off               03:06     03:56     SIGNOFF OPEN, ``frozen`` open (tool)
Top                              02:44     03:06     built
Top sign-off                     03:06     03:31     SIGNOFF PASS, 29 checks
ECO top and its count            03:06     03:20     built, count passes
ECO top sign-off                 03:20     03:41     SIGNOFF PASS, 30 checks
Flat timing and skew, ECO        03:56     04:05     every check passes
Whole run                        01:41     04:05     53 passed, 0 failed
===============================  ========  ========  ==========================

Every routed database equals T10's (base) and X11b's (ECO top) byte for
byte, so the figures are theirs:

==============================  ==============  ==============  ==============  ==============
Item                            sfe_slice S15   sfe_update U19  sfe_top T12     ECO top X12
==============================  ==============  ==============  ==============  ==============
Verdict                         PASS, 28        PASS, 28        PASS, 29        PASS, 30
Setup, SS                       +9.2 ps         +24.8 ps        +30.4 ps        +10.7 ps
Hold, worst corner              +5.3 ps         +12.1 ps        +7.5 ps         +12.3 ps
Power                           49.4 mW         17.0 mW         226.3 mW        226.4 mW
IR drop, VDD and VSS            0.52, 0.56%     0.80, 0.78%     1.53, 1.45%     1.19, 1.45%
==============================  ==============  ==============  ==============  ==============

The own checks of both revisions:

.. code-block:: text

   Base                                              ECO revision
   PASS  flat_setup  func slow: WNS 9.2 ps           PASS  flat_setup  func slow: WNS 9.2 ps
   PASS  flat_hold   func fast: WNS 3.6 ps           PASS  flat_hold   func fast: WNS 3.7 ps
   PASS  flat_setup  shift slow: WNS 270.8 ps        PASS  flat_setup  shift slow: WNS 270.0 ps
   PASS  flat_hold   shift fast: WNS 3.6 ps          PASS  flat_hold   shift fast: WNS 3.7 ps
   PASS  flat_skew   clk slow: 56.7 ps               PASS  flat_skew   clk slow: 57.1 ps
   PASS  flat_skew   clk fast: 47.1 ps               PASS  flat_skew   clk fast: 46.8 ps
   PASS  edge_registers  clk slow: worst 25.1 ps     PASS  edge_registers  clk slow: worst 25.8 ps
   PASS  edge_registers  clk fast: worst 24.3 ps     PASS  edge_registers  clk fast: worst 22.5 ps
   PASS  eco_changed  sfe_top: 308 of 23127 instances changed (1.33%, limit 3%)
   PASS  clock_nets   sfe_top: 0 of 1071 clock nets differ from the base
   PASS  handoff_sha256  45 present files match their sha256 (base), 48 (ECO revision)

The ``clock_skew`` row leaves ``signoff/pending``. The rows
``sfe_slice_eco:frozen`` and ``sfe_update_eco:frozen`` stay (section 4).
``runs/signoff.csv`` was written again by this run's sign-off; only
the ECO top's rows changed. The pictures in ``runs/pictures`` are drawn
from this run's databases.

4 Sign-off's frozen check of the unchanged partitions
=====================================================

The rows ``sfe_slice_eco:frozen`` and ``sfe_update_eco:frozen`` were
tried again with sign-off 1.6d on the build of 92fe223, whose ECO
partitions equal the base byte for byte:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 6 s
           error run: frozen.start is the final layout itself

They stay open with reasons that start "tool:".

5 What was not run
==================

The clean ``make signoff`` of commit 1230834, started at 00:21, was
stopped at 01:40 in the slice's sign-off once X11b had signed off; it
gave no figures beyond the update engine's sign-off (SIGNOFF PASS, as
U18). X11a's whole sign-off and flat timing were not run, since its
count failed.
