.. ======================================================================
.. eco_round2.rst  Second pass of the error-bus ECO revision
.. ======================================================================

====================================================
Run record: second pass of the ECO revision (X2)
====================================================

The ECO scripts of ``eco/`` were run by ``make eco-all`` with 4 routing
threads on copies of the base databases of runs S7, U8 and T4, the same
as in run X1. The top's scripts now share the flow's incremental route
steps, repair hold with buffers on the data side, and can hold every
clock net through the detailed route. X2 ran with that hold off, for the
reason given in section 2, and its clock nets were compared with the
base's instead. Run X2b repeated X2 on the shared steps of a later
commit (section 3). No sign-off run was made on the whole revision.

1 Cause of the hold misses in X1
================================

Run X1's record put the hold misses at FF down to clock leaf wires that
the incremental route had moved. A repeat of X1 in the build folder of
this run, with X1's timing report and counts to the last digit, did not
bear that out. All 583 clock nets of its top had the same routing in
the DEF as in the base. Two differed in their cells only, since three
flops had taken their RVT twin.

The late clock came from load, not from wire. On the capture side of
``out_data_n[450]_reg`` the clock arrived 17.3 ps later at FF than in
the base, and the whole difference lay on the east trunk of ``clk``. Its
nets carried more capacitance with the same wires, because the error
bus, now routed down the east channel, runs beside them. The table below
gives the load of each trunk stage at FF from the timing report of the
repeat against the base.

========================  ==========  ==========  =========================
Driver                    Base (fF)   X1 (fF)     Arrival, base / X1 (ps)
========================  ==========  ==========  =========================
``clk_side_e``            17.8        19.6        223.9 / 223.8
``clk_trunk_es_r1``       9.4         11.4        243.9 / 249.6
``clk_trunk_esn``         20.8        27.8        376.4 / 386.9
``clk_trunk_esnn``        11.7        13.3        399.7 / 415.1
``clk_leaf_e6_channel3``  9.3         10.8        443.9 / 461.1
========================  ==========  ==========  =========================

The data paths from slice 2 were unchanged to 0.2 ps, so hold at
``out_data_n[450]`` fell from +16.2 to -1.2 ps. The worst miss, -4.4 ps,
was on ``err_slice_q2_sign[9]_reg``. Holding the clock wires alone would
therefore not have closed hold, and the RVT swaps that X1 used change
clock nets' cells.

2 Changes
=========

Clock hold (``eco/clock_hold.tcl``)
    For the route each clock net becomes special, with a copy of its
    wiring as special wires, which the router takes as fixed shapes. The
    copy is built from a DEF of the block, since a wire's patches (RECT)
    cannot be read from Tcl, and the 562 routed clock nets of the top
    hold 2,544 of them. What the router needed besides was found on the
    update engine with 60 data nets unrouted, about seven minutes an
    attempt. The table lists the attempts.

    ======================================  ===================================
    Held net as given to the router         Result
    ======================================  ===================================
    special, guides kept                    stops with DRT-0218 on the guides
    special, guides taken off               crash writing pin access back
                                            (``dbITerm::setAccessPoint``)
    special, cell pins and port taken off   crash reading the design
                                            (``processBTermsAboveTopLayer``)
    special, cell pins taken off            0 markers, but every held net
                                            lost its wire
    as above, wire detached and put back    0 markers, all 125 clock nets as
                                            in the base
    ======================================  ===================================

    On the top the last form stopped in the router's third pass, on a
    pin far from the error bus, whose clock pin was held::

        [INFO DRT-0199]   Number of violations = 2484.
        [INFO DRT-0199]   Number of violations = 172.
        [ERROR DRT-1231] Pin u_ring_top.done_rdata\[11\]_reg/SE does not have access point

    The hold is therefore off unless ``ECO_CLOCK_HOLD`` is 1, and the
    count's clock comparison guards the result.

Hold on the data side (``eco/sfe_top_vt.tcl``)
    The RVT swaps of flops are gone. After the SLVT swaps of the spares,
    ``repair_timing -hold`` adds buffers with 5 ps of margin, named
    ``eco_hold_N``, which are legalised with every other cell locked and
    routed incrementally. ``signoff/sfe_top_eco.toml`` lists them as
    exceptions to the frozen check.

Shared steps (``eco/sfe_top.tcl``)
    The script's own copies of the incremental route steps (about 40
    lines) gave way to those of ``flow/incremental_route.tcl``.

Checks
    ``scripts/eco_count.tcl`` now also compares every clock net of each
    level with the base and fails on any difference. On a copy of the
    update engine with one clock wire stripped, one clock buffer swapped
    and one flop moved (``scripts/eco_count_clock_bad.sh``) it failed and
    named the four nets, and on the repeat of X1 it failed on two nets.
    ``eco/timing.tcl`` now also fails on the whole top's setup or hold.

3 Results
=========

Both routes of the top ended clean. From ``eco_edits.txt``::

    Cells moved by legalisation                   262
    Nets routed again                             524
    Router markers                                  0
    Detailed route (s)                           1286

From the threshold stage's log and ``eco_vt.txt``::

    [INFO RSZ-0046] Found 60 endpoints with hold violations.
    WNS hold before buffers, fast (ps)          -13.0
    Hold buffers added                             60
    Nets routed again                             120
    Router markers                                  0
    Detailed route (s)                           1085

From ``eco_count.txt`` of the top::

    PASS  eco_changed              sfe_top: 383 of 22858 instances changed (1.68%, limit 3%), 323 of them added or moved
    PASS  clock_nets               sfe_top: 0 of 583 clock nets differ from the base

The table compares X1 with X2 on the extracted top (``eco_timing.txt``,
ps) and on the count.

=========================  ==============  ==============
Figure                     X1              X2
=========================  ==============  ==============
Error bus setup, SS        +4.0            +4.0
Error bus hold, FF         +76.3           +76.6
Samples out hold, FF       +16.4           +16.4
Whole top setup, SS        +4.0            +4.0
Whole top hold, SS         +35.8           +36.5
Whole top hold, FF         -4.4            +5.1
Flops swapped to RVT       3               0
Hold buffers added         0               60
Instances changed (top)    326 (1.43%)     383 (1.68%)
Clock nets changed (top)   2 of 583        0 of 583
=========================  ==============  ==============

X1's clock-net figure is that of the repeat of X1. The slice (0 of
81,389, 0 of 517 clock nets) and the update engine (0 of 9,093, 0 of
125) are unchanged in X2.

The timing group of sign-off was run on X2's top with the revision's
configuration (``signoff run signoff/sfe_top_eco.toml --only timing``).
All eight timing checks passed::

    PASS  slack        36 of 36 items passed, 78 s
    PASS  clocks       16 of 16 items passed, 216 s
    PASS  sdc          21 of 21 items passed, 218 s
    figures: period_ns=0.941 setup_slack_ns=0.004146 hold_slack_ns=0.005149 ...
    SIGNOFF PARTIAL sfe_top_eco (not signed off): 8 passed; not run: ...

Its report does not name the ``[[timing.port]]`` entry that binds each
port. The SDC it audited sets 471 ps on ``err_valid`` and 489 ps on
``out_valid`` as maximum delays, and its port budget items pass. By the
rule that the first matching entry binds, the entries of the included
limits file (``err_*`` at 0.424 ns, ``out_*`` at 0.376 ns) come ahead
of the revision's own (0.471 and 0.489 ns).

X2 used ``flow/incremental_route.tcl`` as it stood before commit
ad81b23, which added the rule that also routes again the nets of a
changed cell's row neighbours. The same scripts were then run with the
shared steps of that commit (run X2b) on the same base. The first route
took 665 nets instead of 524, and both routes again ended with no
marker. The table gives X2b beside X2 (``eco_timing.txt``,
``eco_vt.txt``, ``eco_count.txt``).

=========================  ==============  ==============
Figure                     X2              X2b
=========================  ==============  ==============
Error bus setup, SS        +4.0            +4.0
Error bus hold, FF         +76.6           +75.5
Whole top hold, FF         +5.1            +5.1
Spares swapped to SLVT     60              62
Hold buffers added         60              59
Instances changed (top)    383 (1.68%)     384 (1.68%)
Clock nets changed (top)   0 of 583        0 of 583
=========================  ==============  ==============

4 Open
======

- X2 ran with the clock hold off. The clock nets came out as in the
  base, but that is the router's doing, checked afterwards, not a hold.
  Why the held route on the top found no access point for a flop's
  ``SE`` pin was not found. The hold's attempts on the update engine
  were scratch runs outside make.
- Held clock nets keep the default width and spacing as special wires,
  so a clock net with a non-default rule would lose its wider spacing
  during a held route.
- The clock comparison reads each net's routing from a DEF of the
  block, so a wire rewritten with the same shapes in another order also
  fails.
- No whole sign-off, DRC, LVS, flat timing or partition timing was run
  on the revision, and ``make signoff`` does not build it. Sign-off's
  timing group ran on X2 only, not on X2b.
- Setup at SS still has only 4.0 ps on the error bus, as in X1.

Run X3
======

``make eco-all`` ran the same scripts on the base of runs S9, U11 and T5.
The error bus met its 471 ps with +11.6 ps at SS, hold read +5.3 ps at
FF, 323 of the top's 22,848 instances changed (1.41%), and 0 of its 585
clock nets differed from the base (``eco_timing.txt``, ``eco_count.txt``).
The partitions changed nothing. X3 was not signed off, because T5's own
sign-off failed DRC on the update engine's bank vias.
