.. ======================================================================
.. eco_round1.rst  First pass of the error-bus ECO revision
.. ======================================================================

===================================================
Run record: first pass of the ECO revision (X1)
===================================================

The ECO scripts of ``eco/`` were run by ``make eco-all`` on copies of the
base databases of runs S7, U8 and T4, with 4 routing threads. A second
run gave the same results. No sign-off run was made on the revision; its
three configurations were only read by ``signoff validate``.

1 What the first attempts showed
================================

With one spare buffer of each room as the only repeaters, the routed bus
missed its 471 ps budget by 92.8 ps at SS. The base's own chain of five
repeaters a bit, timed on the base layout with the ECO budgets by
``eco/timing.tcl``, misses by 2.1 ps (``err_valid``). Each bit therefore
runs through six stages of about 60 um: a spare of room 2, two of its own
old repeaters, a spare of room 1 and its two other old repeaters. The old
repeaters are idle once the north pins are gone, so 260 of them move down
the east channel. Before the threshold swaps of ``eco/sfe_top_vt.tcl``
the bus missed by 10.7 ps; after them it meets the budget.

2 Results
=========

Extracted, with 5% derates and the revision's functional SDC:

=========================  ==========  ==========  ==========  ==========
Top                        Setup SS    Hold SS     Setup FF    Hold FF
=========================  ==========  ==========  ==========  ==========
Error bus in (ps)          +4.0        +114.8      +144.1      +76.3
Samples out (ps)           +285.9      +49.4       +351.5      +16.4
Whole top (ps)             +4.0        +35.8       +144.1      -4.4
=========================  ==========  ==========  ==========  ==========

The incremental route of 263 nets took about 27 minutes and ended with
no router marker. Instances changed against the base
(``scripts/eco_count.tcl``):

==========  =======  =====  =======  =======  ================
Level       Counted  Added  Moved    Resized  Changed
==========  =======  =====  =======  =======  ================
Top         22,858   1      262      63       326 (1.43%)
Slice       81,389   0      0        0        0
Update      9,093    0      0        0        0
==========  =======  =====  =======  =======  ================

3 Open
======

- Hold at FF misses by 1.3 to 4.4 ps on four paths from slice 2 to
  ``out_data_n[450]`` to ``out_data_n[453]``. The incremental route
  moved clock leaf wires beside slice 2, so the frozen clock tree's
  wiring, though not its cells, differs from the base. The cells on those
  paths have no RVT view to swap to. The route must hold the clock wires
  as they are, or the paths need hold buffers that the count allows.
  This cause was wrong. A later comparison of X1's DEF with the base's
  found every clock net of the top routed as before. The clock arrived
  later because the moved error bus loaded the east trunk of ``clk``
  beside it (``eco_round2.rst``).
- No sign-off run, flat timing or partition timing was made on the
  revision, and ``make signoff`` does not yet build it.
- A guard that stops ``eco/sfe_top.tcl`` on a database that already holds
  the ECO was added after run X1. It was seen to stop on the ECO database
  and to give the same estimates as before on the base up to global
  route; the full run was not repeated with it.
- ``eco/sfe_top.tcl`` repeats the steps of ``flow/eco_repair.tcl`` that
  find the touched nets and route them again (about 40 lines). They move
  into one shared file when the base is next rebuilt, since editing the
  repair stage reruns it at every level.
