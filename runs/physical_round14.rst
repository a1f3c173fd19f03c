.. ======================================================================
.. physical_round14.rst  Fourteenth round: crossing waivers restated
.. ======================================================================

==========================================================================
Run record: fourteenth round, crossing waivers of the holding registers
==========================================================================

Commit 3278c42 changes the reason of the ``qualified`` crossing entry of
the ring nodes' holding registers (``hold_*``) in all six sign-off
configurations, and nothing else that the flow or sign-off reads. The
former reason said that the registers stay stable until the request
falls; they do not, since every later frame to the node reloads them
from one ``ring_clk`` beat after the request's rise. The reason now
gives the condition that makes the crossing safe: the ``clk`` side takes
them within four ``clk`` cycles of the request's rise, so the crossing
holds while four ``clk`` periods are shorter than one ``ring_clk``
period (interface specification section 5.2). The clean ``make signoff``
of 3278c42 (runs S16, U20, T13 and X13) ran the crossing check of every
configuration with the new reason. The RTL is that of commit f72bb03.

1 Clean make signoff of 3278c42
===============================

The clone of commit 3278c42 was made at 19:11 on 23 December, and
``make signoff`` ran on an empty build folder from 19:11
to 21:54 (2 h 42 min). All 53 tasks passed:

===============================  ========  ========  ==========================
Step                             Start     End       Result
===============================  ========  ========  ==========================
Update engine to its views       19:11     19:19     built
Update engine sign-off           19:19     19:31     SIGNOFF PASS, 28 checks
ECO update engine sign-off       19:31     19:44     SIGNOFF OPEN, ``frozen`` open (tool)
Slice to its views               19:11     20:21     built
Slice sign-off                   20:21     20:47     SIGNOFF PASS, 28 checks
ECO slice sign-off               20:47     21:46     SIGNOFF OPEN, ``frozen`` open (tool)
Top                              20:21     20:47     built
Top sign-off                     20:47     21:17     SIGNOFF PASS, 29 checks
ECO top and its count            20:47     21:02     built, count passes
ECO top sign-off                 21:02     21:27     SIGNOFF PASS, 30 checks
Flat timing and skew, base       21:18     21:27     every check passes
Flat timing and skew, ECO        21:46     21:54     every check passes
Whole run                        19:11     21:54     53 passed, 0 failed
===============================  ========  ========  ==========================

2 Crossing check
================

The ``crossings`` check of each configuration, from its ``report.json``:

=====================  ==========================  ==========  ===========  ======
Configuration          Entry                       Crossings   Check        Run
=====================  ==========================  ==========  ===========  ======
``sfe_slice``          ``u_ring_node.hold_*``      42          pass         S16
``sfe_slice_eco``      ``u_ring_node.hold_*``      42          pass         S16
``sfe_update``         ``u_node.hold_*``           45          pass         U20
``sfe_update_eco``     ``u_node.hold_*``           45          pass         U20
``sfe_top``            ``u_ring_top.hold_*``       49          pass         T13
``sfe_top_eco``        ``u_ring_top.hold_*``       49          pass         X13
=====================  ==========================  ==========  ===========  ======

In each, every other item of the check passed too: no register without a
clock of the SDC, no crossing without an entry, and the synchronizer and
``done_*`` entries. The check reads structure only; its note leaves the
data's stability to the bench, which runs ``clk`` at 941 ps and
``ring_clk`` at 8 ns and so never drives a node with ``clk`` slower than
four times ``ring_clk``. No test was added for that case.

3 Figures
=========

Slack, power, IR drop and cell counts of every configuration equal those
of S15, U19, T12 and X12 (``runs/signoff.csv``, written again by this
run's sign-off, is unchanged), as the reasons do not reach the flow:

==============================  ==============  ==============  ==============  ==============
Item                            sfe_slice S16   sfe_update U20  sfe_top T13     ECO top X13
==============================  ==============  ==============  ==============  ==============
Verdict                         PASS, 28        PASS, 28        PASS, 29        PASS, 30
Setup, SS                       +9.2 ps         +24.8 ps        +30.4 ps        +10.7 ps
Hold, worst corner              +5.3 ps         +12.1 ps        +7.5 ps         +12.3 ps
Power                           49.4 mW         17.0 mW         226.3 mW        226.4 mW
IR drop, VDD and VSS            0.52, 0.56%     0.80, 0.78%     1.53, 1.45%     1.19, 1.45%
==============================  ==============  ==============  ==============  ==============

The own checks of both revisions give the figures of round 13:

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

The pictures in ``runs/pictures`` are left from round 13, whose
figures these are.

4 Sign-off's frozen check of the unchanged partitions
=====================================================

Both ECO partitions' configurations were run again with sign-off 1.6d in
this run, and ``frozen`` was refused as before ("frozen.start is the
final layout itself"). The rows ``sfe_slice_eco:frozen`` and
``sfe_update_eco:frozen`` stay open with reasons that start "tool:".

5 What was not run
==================

The routed databases of this run were not compared with those of
T10 or X11b, which were on another machine; the figures above were
compared instead. No scratch run was made this round.
