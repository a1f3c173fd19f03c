.. ======================================================================
.. physical_round11.rst  Eleventh round: input-port hold, ECO clock
..                       keep-outs, clean run of afe1016
.. ======================================================================

==========================================================================
Run record: eleventh physical round, input-port hold, ECO keep-outs
==========================================================================

Two causes left open by the tenth round were found and fixed in the
flow: the flat hold miss at FF on a path from ``scan_in[2]`` into slice
0 (commit 32e202d) and the ECO revision's edge registers over 30 ps at
SS (commit afe1016). One ``make signoff`` of a clean clone of commit
afe1016, on an empty build folder, rebuilt and signed off the base at
every level (runs S12, U16 and T9, all SIGNOFF PASS, every own script
of the base passing); its ECO top (X8) failed the ECO count's clock-net
comparison, and commit c469488 reverts the keep-outs. The RTL is that
of commit f72bb03.

1 Flat hold from the top's input ports (commit 32e202d)
=======================================================

In T8s the top's own view held the path from ``scan_in[2]`` to the scan
input of ``u_slice0/u_pool.g_tap[9].u_tap.product_q[6]_reg`` at
+12.1 ps at FF in functional mode, while flat timing read -0.1 ps. The
input ports' delays are set against the clock arrival of a reference
register (``at_mean_arrival`` in the top's constraints), and the two
timings find that reference in different places. At FF the top's
reference, ``err_slice_q1_sign[11]_reg``, is clocked at 366.9 ps; the
flat reference, ``u_slice0/sum_old_q[521]_reg`` inside the slice, at
358.9 ps. The flat input delay is therefore 8.0 ps smaller, and the
slice's timing view adds a further 4.2 ps against the flat netlist on
that pin. In T8s the flat timing also read +4.0 ps on the path from
``in_data`` to the slice's ``in_data_q`` registers.

The repair after routing fixes hold to 12 ps on the top's view, which
is less than the 12.2 ps gap. Commit 32e202d adds a second hold repair
at the top (``flow/port_hold.tcl``): every path launched by a register
or a partition's clock pin is set aside with ``set_false_path -hold``
for that repair only, the paths from the input ports are repaired to
20 ps (``PORT_HOLD_MARGIN``), and the exceptions are removed before the
database is written, so no exception reaches the views or sign-off.

Scratch run T9s reran the top's repair, threshold and final stages of
T8s with that commit:

.. code-block:: text

   repair after routing: 555 cells added (271 in T8s), 0 router markers

Its flat timing and skew were running when the machine that held it was
shut down; their results were not read. The clean run of section 3
gives the figures.

2 ECO revision: clock keep-outs (commit afe1016)
================================================

In X7s, 18 edge registers lay over 30 ps at SS. Measured with sign-off's
parasitics of X7s against those of T8s, the east trunk of ``clk`` (on
M5 at x = 153.6 um) and its taps e0 to e7 came 9 to 11.7 ps later at SS,
the north taps 0.6 to 2.8 ps earlier. The clock wires themselves are
the same in both (0 of 1,071 clock nets differ). The change is coupling:
the ECO route put the moved error bus on the M5 tracks next to the
trunk, for example:

.. code-block:: text

   err_sign_42_south_3_net   +4 fF on clk_trunk_es_r3_net
   err_sign_9_south_4_net    +3 fF on clk_trunk_es_r1_net

Commit afe1016 blocks, for the ECO route only, the free tracks beside
every clock run of 2 um or more on M4 to M7, two tracks each side
(``ECO_CLOCK_KEEPOUT``). ``eco/clock_keepout.py`` reads the DEF that the
stage writes (vias, nets and special nets), finds the free pieces of
those tracks and prints them; ``eco/clock_hold.tcl`` turns them into
routing obstructions and removes them again before the database is
written. In scratch run X8s, on the base of T8s:

.. code-block:: text

   clock_hold: 2244 keep-outs beside the clock wires
   router markers by pass: 5893, 2988, 2980, 103, 0   (X7: 2751, 21, 14 in its first three)

X8s stopped with the machine after its route; its timing was not read.
The clean run of section 3 gives the figures.

3 Clean make signoff of afe1016
===============================

The clone was made at 09:35 and ``make signoff`` ran from 09:36 to
14:03 (4 h 27 min), with the thread counts and sign-off jobs of the
Makefile and ``scripts/signoff_all.sh``
(``build/signoff_all/schedule.txt``):

===============================  ========  ========  ==========================
Step                             Start     End       Result
===============================  ========  ========  ==========================
Update engine to its views       09:36     09:53     built
Update engine sign-off           09:53     10:15     SIGNOFF PASS, 28 checks
ECO update engine sign-off       10:15     10:39     SIGNOFF OPEN, ``frozen`` open (tool)
Slice to its views               09:36     11:49     built
Slice sign-off                   11:49     12:34     SIGNOFF PASS, 28 checks
ECO slice sign-off               12:34     14:03     SIGNOFF OPEN, ``frozen`` open (tool)
Top                              11:49     12:43     built
Top sign-off                     12:43     13:31     SIGNOFF PASS, 29 checks
Flat timing and skew, base       13:31     13:44     every check passes
ECO top                          12:43     13:22     failed: clock_nets
Whole run                        09:36     14:03     make: Error 1
===============================  ========  ========  ==========================

Base revision (S12, U16, T9):

==============================  ==================  ==================  ==================
Item                            sfe_slice S12       sfe_update U16      sfe_top T9
==============================  ==================  ==================  ==================
Verdict                         PASS, 28 checks     PASS, 28 checks     PASS, 29 checks
Setup, SS                       +9.2 ps             +24.8 ps            +30.4 ps
Hold, worst corner              +5.3 ps             +12.1 ps            +7.5 ps
Power                           49.4 mW             17.0 mW             226.3 mW
Die                             22,844 um2          3,607 um2           116,871 um2
==============================  ==================  ==================  ==================

The slice and the update engine give the figures of S11 and U15; the
databases of those runs were not on this machine, so no byte
comparison was made. The top's repair after routing:

.. code-block:: text

   WNS hold, fast (ps)                          -1.5     (before the repair)
   Cells added                                   555

The base's own scripts:

.. code-block:: text

   PASS  flat_setup      func slow: WNS 9.2 ps         PASS  flat_hold  func slow: WNS 23.9 ps
   PASS  flat_setup      func fast: WNS 179.2 ps       PASS  flat_hold  func fast: WNS 3.6 ps
   PASS  flat_setup      shift slow: WNS 270.8 ps      PASS  flat_hold  shift slow: WNS 23.9 ps
   PASS  flat_setup      shift fast: WNS 519.0 ps      PASS  flat_hold  shift fast: WNS 3.6 ps
   PASS  flat_skew       clk slow: 56.7 ps             PASS  flat_skew  clk fast: 47.1 ps
   PASS  port_registers  clk slow: worst 8.5 ps off    PASS  port_registers clk fast: worst 10.2 ps off
   PASS  edge_registers  clk slow: 1723 edge registers ..., worst 25.1 ps
                         (u_slice0/out_data[136]_reg/CLK against out_data_n[136]_reg/CLK), 0 over 30 ps
   PASS  edge_registers  clk fast: ..., worst 24.3 ps
                         (u_slice1/out_data[63]_reg/CLK against out_data_n[223]_reg/CLK), 0 over 30 ps
   PASS  utilization_placed  sfe_slice 4_place.odb: 46.6%, target 46.0% +/- 1.5
   PASS  utilization_placed  sfe_update 4_place.odb: 48.9%, target 48.0% +/- 1.5
   PASS  vt_share  sfe_slice 17.5%, sfe_update 4.8%, sfe_top 9.8% (limit 35%)

Floorplan, scan inputs, scan shift of the three levels, the four-state
check and every bad-input run (floorplan, threshold share, utilization,
ECO count, clock nets, scan shift, flat timing, clock skew) ended with
status 0. Flat hold at FF in functional mode is +3.6 ps, against
-0.1 ps in T8s and +0.9 ps in T7, and no edge register of the base is
over 30 ps: the edge-register row of the base closes with this run.

ECO revision (X8): the update engine and the slice were copied unchanged
(GDS equal to the base's) and signed off OPEN with only ``frozen``
open, which sign-off 1.6d again refuses
(``error run: frozen.start is the final layout itself``). The ECO top
was routed with the keep-outs and then failed its count:

.. code-block:: text

   Keep-outs beside clock wires                 2243     (eco_edits)
   Clock nets held                                 0
   Nets routed again                             677
   Router markers                                  0
   PASS  eco_changed   sfe_top: 311 of 23127 instances changed (1.34%, limit 3%)
   clock   clk wiring
   clock   clk_branch_u_gate_slice0_u_icg_r1_net wiring
   ...
   FAIL  clock_nets    sfe_top: 234 of 1071 clock nets differ from the base

The clock nets are not held in the ECO route (``ECO_CLOCK_HOLD`` is 0),
and with the keep-outs on the tracks beside them the router rewired 234
of them; which rule made it move them was not read. So the ECO top of
this run was neither finished nor signed off, and its flat timing and
skew did not run. Commit c469488 reverts the keep-outs.

4 What was not run
==================

The ECO revision of commit c469488, whose ECO stages are those of
32e202d, has not been built by a clean ``make signoff``; on the base of
T8s with the same ECO stages (X7s) 18 edge registers lay over 30 ps at
SS. Holding the clock nets in the ECO route together with the
keep-outs (``ECO_CLOCK_HOLD``) was not tried. The timing of X8s and
the flat timing of T9s were not read (sections 1 and 2).
