.. ======================================================================
.. physical_round9.rst  Ninth round: ECO revision signed off, schedule
.. ======================================================================

==========================================================================
Run record: ninth physical round, ECO revision signed off, schedule
==========================================================================

The ECO revision of the clean ``make signoff`` of commit 91ec58c (run
X4, on the base of S10, U13 and T7) was signed off whole at every level,
with its own scripts, and ``make signoff`` was rewritten to start each
step as soon as what it reads has ended. A clean run of the new
schedule was started and stopped. The RTL is that of commit f72bb03.

1 Sign-off 1.6d
===============

Sign-off's notes now say to write a partition's timing view for each
corner in a session of its own, and to write the views from an SDC
without ``set_driving_cell``. ``flow/abstract.tcl`` already does both:
make runs it once a corner, and the SDC's driving cell is skipped while
the view is written. The two rows of ``signoff/pending`` whose reasons
start "tool:" were tried again with 1.6d on the databases of X4:

.. code-block:: text

   signoff 1.6d: sfe_update_eco (block, asap7)
   OPEN  frozen       0 of 1 items passed, 2 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   signoff 1.6d: sfe_slice_eco (block, asap7)
   OPEN  frozen       0 of 1 items passed, 11 s
           error run: frozen.start is the final layout itself [open: tool: ...]

Both rows stay.

2 make signoff by dependencies
==============================

In the schedule of commit 91ec58c each phase waited for the slowest
step of the one before, and the run took about seven hours
(eighth round, section 6). ``scripts/signoff_all.sh`` now starts each
step as a task that waits for the steps it reads (``task`` in
``scripts/steps.sh``): a step that needs a failed one is not run and
counts as failed, and a name written with ``~`` needs only to have
ended. Each partition has a make of its own up to its views; its
sign-off and its ECO copy start once it is built; the top's build
starts when both partitions are built, the ECO top's when the top and
the ECO copies are; each top's sign-off when it is built and the
partitions' runs have ended. The own scripts run one after another once
the top is built, flat timing and skew once the three runs of their
revision have ended, and the hand-off views after the base top's run.
``build/signoff_all/schedule.txt`` gives each step's start and end.
``TASK_DRY_RUN=1`` prints each command in place of running it; so run,
the 52 steps came out in that order, and a small script with a failing
step showed its dependant counted as failed and not run (commit
6f5ab86).

``make signoff`` of a clean clone of 6f5ab86 was started at 19:55 on an
empty build folder:

===============================  ========  ========  =====================
Step                             Start     End       Result
===============================  ========  ========  =====================
Update engine to its views       19:55     20:13     built
Update engine sign-off, 3 jobs   20:13     20:45     SIGNOFF PASS, 28 checks
ECO update engine sign-off       20:13     20:44     SIGNOFF OPEN, 28 checks, ``frozen`` open (tool)
Slice to its views               19:55     --        stopped at 22:09 in ``6_eco``
===============================  ========  ========  =====================

The update engine's run (U14) wrote the figures of U13 into
``runs/signoff.csv`` unchanged. The slice's ``4_place``, ``5_cts`` and
``6_route`` databases equal S10's byte for byte, but each stage took
longer than in the run of 91ec58c: placement 1,190 s against 871, the tree
1,368 s against 713, detailed routing 3,765 s against 2,649. The route
ran nearly alone, and the router logged more processor time for the same
work (pin access 38:59 against 24:49, the first search pass 1:28:05
against 55:27), so the machine ran about 1.4 times slower. At that speed
the longest chain of the run (slice, top, ECO top, the ECO top's
sign-off and its flat timing) would have ended after the session, so the
run was stopped at 22:09, and its cores went to the ECO revision's
sign-off on X4 (section 4).

3 Sign-off jobs
===============

A sign-off run's DRC windows and its bench and mutant runs share its
jobs. In the slice's run of S10 at 3 jobs, the DRC took 80 minutes
beside the other checks and the mutant check 106 minutes (a bench build
of 16 minutes, then two runs of each test, three at a time, then the
mutants). Alone at 8 jobs, the slice's DRC took 700 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 700 s
           note: the deck ran on 51 of the die's 255 windows; --seed draws others

``make signoff`` now gives the base slice's run 6 jobs beside the top's
build, the ECO slice's 3 after it, the update engine's two 3 each, and
the tops' runs 8 and 10 (commit c656422).

4 ECO revision signed off on X4
===============================

The three ECO runs were started by hand with the commands of
``scripts/signoff_all.sh`` (``signoff run signoff/LEVEL_eco.toml --out
build/signoff_eco/LEVEL --record``) on the build folder of the clean run
of 91ec58c, at 9, 4 and 2 jobs side by side, with the configurations of
commit c97831a:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 126 s
   PASS  drc          3 of 3 items passed, 3225 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS sfe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN sfe_update_eco (not signed off): 28 passed; open: frozen; ...
   SIGNOFF OPEN sfe_slice_eco (not signed off): 28 passed; open: frozen; ...

==============================  ==============  ==============  ==============
Item                            sfe_slice_eco   sfe_update_eco  sfe_top_eco
==============================  ==============  ==============  ==============
Verdict                         SIGNOFF OPEN    SIGNOFF OPEN    SIGNOFF PASS
Checks passed                   28              28              30
Setup, SS                       +9.2 ps         +24.8 ps        +19.3 ps
Hold, worst corner              +5.3 ps (FF)    +12.1 ps (FF)   +5.0 ps (FF)
Static IR drop, VDD / VSS       0.52% / 0.56%   0.80% / 0.78%   1.19% / 1.45%
Power                           49.4 mW         17.0 mW         226.4 mW
==============================  ==============  ==============  ==============

The ECO top's drop and the update engine's add to 1.99% on VDD and
2.23% on VSS, within 3%. The base top's worst VDD drop (1.53% in T7)
lay at ``err_sign_54_rep_3``, a repeater of the error bus in the east
channel; the ECO moves those repeaters down the channel, and the worst
VDD point is now beside the update engine.

The ECO top's setup path at SS is ``err_valid`` to
``err_center_valid_reg/D``. The run's effective SDC
(``timing/func/*/effective.sdc``) sets ``err_valid`` and ``err_sign`` at
0.471 ns of input delay and ``out_valid`` and ``out_data`` at 0.489 ns
of output delay at SS, TT and FF: the revision's own ``[[timing.port]]``
entries in ``signoff/sfe_top_eco.toml`` bind, not the included 0.424
and 0.376 ns of the base. The slack of those ports at SS and FF is in
``eco_timing.txt`` (``eco/README.rst``, section 5.1).

The revision's own checks on X4, run with the commands of the script
(outputs in ``build/scan_eco``, ``build/eco/flat`` and ``build/handoff``):

.. code-block:: text

   scan_shift_eco_sfe_slice 0, scan_shift_eco_sfe_update 0, scan_shift_eco_sfe_top 0 (42 chains)
   make -j 2 handoff: 45 files (base) and 48 (ECO) listed, present and matching, 3 min 16 s
   PASS  flat_setup     func slow: WNS 9.2 ps        PASS  flat_hold  func slow: WNS 17.6 ps
   PASS  flat_setup     func fast: WNS 169.2 ps      FAIL  flat_hold  func fast: WNS -3.4 ps, TNS -52.4 ps, 36 endpoints failing
   PASS  flat_setup     shift slow: WNS 268.2 ps     PASS  flat_hold  shift slow: WNS 17.8 ps
   PASS  flat_setup     shift fast: WNS 517.5 ps     FAIL  flat_hold  shift fast: WNS -3.4 ps, 36 endpoints failing
   PASS  flat_skew      clk slow: 56.7 ps            PASS  flat_skew  clk fast: 47.1 ps
   PASS  port_registers clk slow: worst 13.1 ps off  PASS  port_registers clk fast: worst 8.9 ps off
   FAIL  edge_registers clk slow: worst 41.3 ps (u_slice3/out_data[137]_reg/CLK against
                        out_data_n[617]_reg/CLK), 175 over 30 ps
   PASS  edge_registers clk fast: worst 27.8 ps, 0 over 30 ps

The 36 hold misses are all top ``out_data_n`` registers fed by slices 2
and 3 (worst ``out_data_n[455]_reg/D``, -3.4 ps). The ECO top's own
figure on the partitions' views reads +5.0 ps on the same path family
(``u_slice2/out_data[62]`` to ``out_data_n[382]_reg/D``): the ECO had
repaired hold to a margin of 5 ps, while flat timing reads hold at FF 6
to 9 ps below the top's own figure (T7: +7.5 against +0.9 ps). The
flow's repair stage at the top uses 12 ps (``flow/eco_repair.tcl``);
commit 9e19b8c gives the ECO the same margin (run X6, section 6).

The edge registers: the ECO keeps every clock net's wires, but the
extracted load of the east clock leaves changes. In the sign-off SPEF at
SS the west leaves are equal to the base's, and the east ones carry from
-36% (``clk_leaf_e8_channel3_net``, 2.49 to 1.60 fF) to +62%
(``clk_leaf_e6_channel0_net``, 1.55 to 2.50 fF): the error bus's wires
have left the north end of the east channel and run beside its middle.
The top's east registers' clock moves by a few ps and 175 pairs pass
30 ps at SS, against 27 in the base. This stands in the ``clock_skew``
row of ``signoff/pending``.

5 ECO top at 8 route threads (X5)
=================================

The ECO top's two detailed routes lie on the longest chain of ``make
signoff``. Commit c97831a runs them at 8 threads, not 4. ``make
eco-sfe_top`` of that commit on a copy of the same base (run X5) took
43 min 42 s beside the three sign-off runs (X4: about 63 minutes), and
gave X4's result: ``6_eco.odb``, the DEF and the netlist equal X4's byte
for byte, and the GDS differs only in the dates of its library and
structure records (1,104 bytes, three a date).

.. code-block:: text

   PASS  eco_changed   sfe_top: 292 of 22843 instances changed (1.28%, limit 3%), 266 of them added or moved
   PASS  clock_nets    sfe_top: 0 of 1071 clock nets differ from the base
   WNS setup, slow (ps)    20.2
   WNS hold, fast (ps)      5.0

6 ECO top with a hold margin of 12 ps (X6)
==========================================

``make eco-sfe_top`` of commit 9e19b8c on the copy of section 5 reran
only the threshold and hold stage (``6_vt``), 772 s, and the final
stage:

.. code-block:: text

   [INFO RSZ-0046] Found 85 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 84 hold buffers.
   PASS  eco_changed   sfe_top: 373 of 22843 instances changed (1.63%, limit 3%), 347 of them added or moved
   PASS  clock_nets    sfe_top: 0 of 1071 clock nets differ from the base
   WNS setup, slow (ps)    21.5
   WNS hold, fast (ps)     11.9

Sign-off at 14 jobs (``--record``), with the copies of the base's and
the ECO partitions' runs of section 4 beside it:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 119 s
   PASS  drc          3 of 3 items passed, 2106 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS sfe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

==============================  ==============
Item                            sfe_top_eco X6
==============================  ==============
Verdict                         SIGNOFF PASS, 30 checks
Setup, SS                       +21.1 ps (``err_valid`` to ``err_center_valid_reg/D``)
Hold, worst corner              +11.9 ps (FF)
Static IR drop, VDD / VSS       1.19% / 1.45%
Power                           226.4 mW
Worst slew, SS                  243.5 ps
Nets routed again               1,100
==============================  ==============

The revision's own checks on X6:

.. code-block:: text

   PASS  flat_setup     func slow: WNS 9.2 ps        PASS  flat_hold  func slow: WNS 16.1 ps
   PASS  flat_setup     func fast: WNS 168.5 ps      PASS  flat_hold  func fast: WNS 0.7 ps
   PASS  flat_setup     shift slow: WNS 268.8 ps     PASS  flat_hold  shift slow: WNS 17.4 ps
   PASS  flat_setup     shift fast: WNS 517.5 ps     PASS  flat_hold  shift fast: WNS 2.6 ps
   PASS  flat_skew      clk slow: 57.2 ps            PASS  flat_skew  clk fast: 46.8 ps
   PASS  port_registers clk slow: worst 13.1 ps off  PASS  port_registers clk fast: worst 8.9 ps off
   FAIL  edge_registers clk slow: worst 41.3 ps, 173 over 30 ps
   PASS  edge_registers clk fast: worst 27.8 ps, 0 over 30 ps
   scan_shift_eco_sfe_slice 0, scan_shift_eco_sfe_update 0, scan_shift_eco_sfe_top 0

``runs/pictures/sfe_top_eco_route.png`` is X6's routed top, drawn by
``flow/image.tcl`` and scaled as ``scripts/publish_pictures.sh`` scales.

Flat hold at FF passes with 0.7 ps, less than the top's own figure
(11.9 ps) suggests: the worst flat path is now another one than the
repaired ``out_data_n`` family. The ECO top's ``runs/signoff.csv`` rows
are X6's.

7 What the next clean run needs
================================

At the speed of the clean run of 91ec58c, the longest chain is the slice to GDS
(about 1 h 45 min), the top (1 h 6 min), the ECO top (X5 took 44
minutes at 8 threads beside three sign-off runs, X6's hold stage 13
minutes), the ECO top's sign-off (2,106 s of DRC at 14 jobs in X6) and
its flat timing (about 10 minutes): about 4 h 30 min. At the speed of the
later run of 6f5ab86 it would be about 6 h 20 min. The clean ``make
signoff`` of the release commit has to start at the beginning of a
session, and the ECO top's sign-off can take more jobs once the base
top's run has ended.
