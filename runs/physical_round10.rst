.. ======================================================================
.. physical_round10.rst  Tenth round: release run, edge-register cause
.. ======================================================================

==========================================================================
Run record: tenth physical round, release run, edge-register cause
==========================================================================

One ``make signoff`` of a clean clone of commit 84c050d, on an empty
build folder, rebuilt and signed off both revisions at every level
(runs S11, U15, T8 and X7). Beside it, the cause of the partition edge
registers that lie over 30 ps was found and fixed in the flow (commit
866b331, scratch run T8s). The RTL is that of commit f72bb03.

1 Clean make signoff of 84c050d
===============================

The clone was made at 01:33 and ``make signoff`` started at once, with
the thread counts and sign-off jobs of the Makefile and
``scripts/signoff_all.sh``. The steps on the longest chain ended as
follows (``build/signoff_all/schedule.txt``):

===============================  ========  ========  ==========================
Step                             Start     End       Result
===============================  ========  ========  ==========================
Update engine to its views       01:33     01:47     built
Update engine sign-off, 3 jobs   01:47     02:13     SIGNOFF PASS, 28 checks
ECO update engine sign-off       02:13     02:36     SIGNOFF OPEN, ``frozen`` open (tool)
Slice to its views               01:33     03:41     built
Slice sign-off, 6 jobs           03:41     04:28     SIGNOFF PASS, 28 checks
ECO slice sign-off, 3 jobs       04:29     06:13     SIGNOFF OPEN, ``frozen`` open (tool)
Top                              03:41     04:37     built
Top sign-off, 8 jobs             04:37     05:29     SIGNOFF PASS, 29 checks
ECO top                          04:37     05:10     built
ECO top sign-off, 10 jobs        05:10     05:57     SIGNOFF PASS, 30 checks
Flat timing and skew, ECO        06:13     06:29     flat timing passes, edge registers fail
Whole run                        01:33     06:29     50 steps pass, 2 fail
===============================  ========  ========  ==========================

The slice's stages ran 1.2 to 1.4 times longer than in the clean run
of 91ec58c (placement 1,145 s against 871, the tree 1,020 s against
713, detailed routing 3,220 s against 2,649), the top's a little
faster (56 minutes against 66). The ECO slice's sign-off at 3 jobs
(1 h 45 min, its DRC alone 5,900 s) ended last of the six runs and held
the ECO revision's flat timing back by 16 minutes after the ECO top's
run; it can take more jobs once the base top's run has ended.

Every database equals the one of the clean run of 91ec58c or of X6
byte for byte: ``6_final.odb`` of the slice, the update engine and the
top, the top's DEF and netlist, the partitions' timing views and
insertion files, and the ECO top's ``6_eco``, ``6_vt`` and
``6_final`` databases, DEF and netlist. The GDS files differ only in
their dates. ``runs/signoff.csv`` was written again with the same
figures.

2 Base revision: S11, U15, T8
=============================

The table gives the sign-off figures of the three levels, each the same
as S10, U13 and T7.

==============================  ==================  ==================  ==================
Item                            sfe_slice S11       sfe_update U15      sfe_top T8
==============================  ==================  ==================  ==================
Verdict                         PASS, 28 checks     PASS, 28 checks     PASS, 29 checks
Setup, SS                       +9.2 ps             +24.8 ps            +36.4 ps
Hold, worst corner              +5.3 ps (FF)        +12.1 ps (FF)       +7.5 ps (FF)
Static IR drop, worst rail      0.56%               0.80%               1.53%
Power                           49.4 mW             17.0 mW             226.3 mW
Die                             22,844 um2          3,607 um2           116,871 um2
==============================  ==================  ==================  ==================

The own scripts on the base:

.. code-block:: text

   PASS  utilization_placed  sfe_slice 4_place.odb: 46.6% ..., target 46.0% +/- 1.5
   PASS  utilization_placed  sfe_update 4_place.odb: 48.9% ..., target 48.0% +/- 1.5
   PASS  vt_share            sfe_slice: SLVT 17.5% (limit 35%)
   PASS  vt_share            sfe_update: SLVT 4.8% (limit 35%)
   xprop: 9600 passed, 0 failed
   scan_shift_sfe_slice 0, scan_shift_sfe_update 0, scan_shift_sfe_top 0
   PASS  flat_setup     func slow: WNS 9.2 ps        PASS  flat_hold  func slow: WNS 16.2 ps
   PASS  flat_setup     func fast: WNS 184.1 ps      PASS  flat_hold  func fast: WNS 0.9 ps
   PASS  flat_setup     shift slow: WNS 270.0 ps     PASS  flat_hold  shift slow: WNS 16.2 ps
   PASS  flat_setup     shift fast: WNS 518.7 ps     PASS  flat_hold  shift fast: WNS 1.5 ps
   PASS  flat_skew      clk slow: 56.7 ps            PASS  flat_skew  clk fast: 47.1 ps
   PASS  port_registers clk slow: worst 8.6 ps off   PASS  port_registers clk fast: worst 10.2 ps off
   FAIL  edge_registers clk slow: worst 33.3 ps (u_slice0/out_data[136]_reg/CLK
                        against out_data_n[136]_reg/CLK), 27 over 30 ps
   PASS  edge_registers clk fast: worst 26.6 ps, 0 over 30 ps
   PASS  handoff_sha256 48 present files match their sha256

The floorplan, threshold-share, utilization, ECO count, clock-net,
scan shift, flat timing and hand-off checks each failed on their bad
input, as they must.

3 ECO revision: X7
==================

``make signoff`` built the ECO revision on the base of S11, U15 and T8
with the scripts of commit 9e19b8c, and its databases equal X6's. The
partitions' copies equal the base byte for byte, so their counts are
zero, and the top's:

.. code-block:: text

   PASS  eco_changed   sfe_top: 373 of 22843 instances changed (1.63%, limit 3%), 347 of them added or moved
   PASS  clock_nets    sfe_top: 0 of 1071 clock nets differ from the base
   PASS  eco_changed   sfe_slice: 0 of 81347 instances changed (0.00%, limit 3%), 0 of them added or moved
   PASS  eco_changed   sfe_update: 0 of 9043 instances changed (0.00%, limit 3%), 0 of them added or moved

The sign-off figures of the three ECO runs follow.

==============================  ==================  ==================  ==================
Item                            sfe_slice_eco       sfe_update_eco      sfe_top_eco X7
==============================  ==================  ==================  ==================
Verdict                         OPEN, 28 pass        OPEN, 28 pass       PASS, 30 checks
Open check                      ``frozen`` (tool)   ``frozen`` (tool)   none
Setup, SS                       +9.2 ps             +24.8 ps            +21.1 ps
Hold, worst corner              +5.3 ps (FF)        +12.1 ps (FF)       +11.9 ps (FF)
Static IR drop, VDD / VSS       0.52% / 0.56%       0.80% / 0.78%       1.19% / 1.45%
Power                           49.4 mW             17.0 mW             226.4 mW
==============================  ==================  ==================  ==================

Sign-off 1.6d again refuses the partitions' frozen comparison:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 10 s
           error run: frozen.start is the final layout itself [open: tool: ...]

The revision's own checks:

.. code-block:: text

   scan_shift_eco_sfe_slice 0, scan_shift_eco_sfe_update 0, scan_shift_eco_sfe_top 0
   PASS  flat_setup     func slow: WNS 9.2 ps        PASS  flat_hold  func slow: WNS 16.1 ps
   PASS  flat_setup     func fast: WNS 168.5 ps      PASS  flat_hold  func fast: WNS 0.7 ps
   PASS  flat_setup     shift slow: WNS 268.8 ps     PASS  flat_hold  shift slow: WNS 17.4 ps
   PASS  flat_setup     shift fast: WNS 517.5 ps     PASS  flat_hold  shift fast: WNS 2.6 ps
   PASS  flat_skew      clk slow: 57.2 ps            PASS  flat_skew  clk fast: 46.8 ps
   PASS  port_registers clk slow: worst 13.1 ps off  PASS  port_registers clk fast: worst 8.9 ps off
   FAIL  edge_registers clk slow: worst 41.3 ps (u_slice3/out_data[137]_reg/CLK
                        against out_data_n[617]_reg/CLK), 173 over 30 ps
   PASS  edge_registers clk fast: worst 27.8 ps, 0 over 30 ps
   PASS  handoff_sha256 45 (base) and 48 (ECO) present files match their sha256

The run ended with its summary line:

.. code-block:: text

   failed: clock_skew clock_skew_eco
   50 passed, 2 failed

Both failures are the edge-register rule, in the base and in the ECO
revision, as in the clean run of 91ec58c and in X6.

4 Partition edge registers: cause and fix (T8s)
===============================================

In the clean build of 91ec58c (S10, U13, T7) 27 partition edge
registers lay more than 30 ps from the top registers they talk to at
SS, every one a slice ``out_data`` register early against its top
``out_data_n`` register. A copy of ``scripts/clock_skew.tcl`` that
writes every pair, run on that build, gave the arrivals below (flat, ps,
the top's far registers against each partition's edge registers):

.. code-block:: text

   corner  top far   slice 0   slice 1   slice 2   slice 3   update engine
   SS      620.0     602.7     603.8     608.4     605.8     615.6
   FF      392.1     387.9     377.5     383.2     386.5     383.7

The slices' edge registers came 12 to 17 ps early at SS, while the top
had timed their branches to within 10 ps of its mean. The slice's edge
registers are not the cause: in the slice's own view their mean
(206.4 ps at SS, 368 registers) equals that of all its registers
(205.7 ps). Timed on the top's final database, the branch offsets
(partition mean against the top's mean, ps) differ from those that the
repair stage read on the clock stage's database, while every buffer of
the branches arrives at the same time in both:

.. code-block:: text

   database          slice 0        slice 1        slice 2        slice 3        update engine
   6_clock           -9.5 / -0.4    -8.1 / -10.6   -3.6 / -4.9    -6.2 / -1.7    -5.2 / -7.9
   6_final           -16.6 / -2.6   -15.2 / -12.9  -10.8 / -7.2   -13.4 / -4.0   -5.2 / -7.9

Each slice moved 7.1 ps at SS and 2.2 ps at FF between the two, at its
clock gate (``u_gate_slice0.u_icg/GCLK`` 403.0 ps at SS on ``6_clock``,
395.9 ps on ``6_final``). The threshold stage (``flow/eco_timing.tcl``)
had given the four slice gates their SLVT twins:

.. code-block:: text

   Clock leaf buffers swapped                      4
   Clock pins over 65 ps, slow                     4
   u_gate_slice0.u_icg    ICGx2_ASAP7_75t_L    ICGx2_ASAP7_75t_SL

Its clock pin slew step takes every clock pin that ``all_registers``
returns, and at the top these include the partitions' clock pins, whose
drivers are the gates. The four pins stayed over 65 ps after the swap,
and sign-off's clock slew figure reads 1,974 register pins of the top,
none of them a partition pin. Commit 866b331 leaves the partitions'
clock pins out of that step, so the gates stay as the clock balance
timed them.

Scratch run T8s reran the threshold and final stages of T7 with that
commit, and read them with sign-off's parasitics of the new top
(``signoff run ... --only parasitics``) beside the sign-off parasitics
of S10 and U13. The database from commit 866b331 itself equals the one
from the first form of the change byte for byte.

.. code-block:: text

   Cells swapped to SLVT                           8
   Clock leaf buffers swapped                      0
   PASS  edge_registers  clk slow: 1723 edge registers (...), worst 25.1 ps
                         (u_slice0/out_data[136]_reg/CLK against out_data_n[136]_reg/CLK), 0 over 30 ps
   PASS  edge_registers  clk fast: 1723 edge registers (...), worst 24.3 ps
                         (u_slice1/out_data[63]_reg/CLK against out_data_n[223]_reg/CLK), 0 over 30 ps
   24 passed, 0 failed
   FAIL  flat_hold       func fast: WNS -0.1 ps, TNS -0.1 ps, 1 endpoints failing

The table compares T7 with T8s.

===================================  ==================  ==================
Figure                               T7                  T8s
===================================  ==================  ==================
Edge registers over 30 ps, SS        27 (worst 33.3 ps)  0 (worst 25.1 ps)
Edge registers over 30 ps, FF        0 (worst 26.6 ps)   0 (worst 24.3 ps)
Flat skew, SS / FF                   56.7 / 47.1 ps      56.7 / 47.1 ps
Top port registers, SS / FF          8.6 / 10.2 ps       8.6 / 10.2 ps
Top's setup WNS at SS, own view      +36.4 ps            +30.0 ps
Flat setup, func, SS / FF            +9.2 / +184.1 ps    +9.2 / +181.6 ps
Flat hold, func, SS / FF             +16.2 / +0.9 ps     +23.6 / -0.1 ps
Flat setup, shift, SS / FF           +270.0 / +518.7 ps  +270.0 / +518.7 ps
Flat hold, shift, SS / FF            +16.2 / +1.5 ps     +23.9 / +3.6 ps
===================================  ==================  ==================

The one flat hold miss is ``scan_in[2]`` to the scan input of
``u_slice0/u_pool.g_tap[9].u_tap.product_q[6]_reg`` in functional mode,
which read +0.9 ps in T7: the slice's clock now comes 2.2 ps later at
FF, and the top's own view of that path, on the slice's timing view,
reads a margin that flat timing does not (the ninth round, section 6,
found the same gap on the ``out_data_n`` family). T8s is a scratch run:
it was neither signed off nor built by ``make signoff``, and the
hold miss stands open with it.

Scratch run X7s ran ``make eco-all`` of commit 866b331 on the base of
T8s, with the same ECO scripts, and read the new ECO top with sign-off's
parasitics beside the ECO partitions' of X4:

.. code-block:: text

   [INFO RSZ-0032] Inserted 63 hold buffers.
   PASS  eco_changed     sfe_top: 352 of 22843 instances changed (1.54%, limit 3%), 326 of them added or moved
   PASS  clock_nets      sfe_top: 0 of 1071 clock nets differ from the base
   FAIL  edge_registers  clk slow: 1723 edge registers (...), worst 33.1 ps
                         (u_slice3/out_data[137]_reg/CLK against out_data_n[617]_reg/CLK), 18 over 30 ps
   PASS  edge_registers  clk fast: 1723 edge registers (...), worst 25.5 ps, 0 over 30 ps
   PASS  flat_hold       func slow: WNS 23.7 ps

The ECO revision's misses fall from 173 to 18 at SS. The rest come from
the load that the moved error bus puts on the east clock leaves
(ninth round, section 6), which the fix does not touch.

5 What was not run
==================

T8s and X7s are scratch runs: the flow of commit 866b331 has not been
built and signed off by ``make signoff``, and the top of T8s was not
signed off whole. X7s's flat timing was stopped after the functional mode at SS,
at the end of the session, and its ECO top was not signed off. The
flow of commit 866b331 needs a clean ``make signoff`` before its
figures can replace those of release 1.0.
