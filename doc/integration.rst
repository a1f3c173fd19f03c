.. ======================================================================
.. integration.rst  Notes for placing Norfork-SFE in the chip
.. ======================================================================

================================
Norfork-SFE integration notes
================================

1 Place in the chain
====================

Norfork-SFE lies between the subcarrier demultiplexer and the polarization
MIMO equalizer. The demultiplexer abuts its west long edge and drives
``in_data``. The MIMO equalizer abuts its east long edge and takes
``out_data``. Carrier recovery returns the error signs on ``err_sign``. The
block is a strip of 159.1 x 734.4 um with its long side north to south, in
both revisions (runs T4 and X1). Its ports, registers and behaviour are given
in the Norfork-SFE interface specification.

The block is delivered in two revisions, the base and the ECO revision
(section 8), each as three levels. The top ``sfe_top`` holds four
``sfe_slice`` partitions and one ``sfe_update`` partition, and every level has
its own views (section 7). Figures in these notes name the run that they come
from, as listed in the table of flow runs.

2 Pins
======

2.1 Top
-------

The pins of the top are listed below by edge, in order along the edge, from
south to north on the west and east edges and from west to east on the north
and south edges. Positions are in um from the die's south-west corner, taken
from the routed databases of runs T4 (base) and X1 (ECO revision). Only the
error bus differs between the revisions. The LEF view of each revision gives
every pin's shape.

=======  ==================================================  =================  =======
Edge     Ports in order                                      Position           Layer
=======  ==================================================  =================  =======
west     ``in_data[384]`` up to ``in_data[511]`` (slice 3)   10.2 to 167.9      M4, M6
west     ``in_data[256]`` up to ``in_data[383]`` (slice 2)   183.0 to 340.7     M4, M6
west     ``ring_clk``, ``ring_rst_n``, ``clk``, ``rst_n``,   364.0 to 370.4     M4
         ``in_valid``
west     ``in_data[255]`` down to ``in_data[0]``             392.7 to 723.1     M4, M6
         (slice 1, then slice 0)
east     ``out_data[480]`` up to ``out_data[639]``           10.0 to 169.2      M4, M6
         (slice 3)
east     ``out_data[320]`` up to ``out_data[479]``           182.8 to 342.0     M4, M6
         (slice 2)
east     ``out_valid``                                       367.2              M4
east     ``out_data[319]`` down to ``out_data[0]``           391.3 to 723.3     M4, M6
         (slice 1, then slice 0)
north    ``scan_en``, ``test_mode``, ``scan_in[0]`` to       2.7 to 25.4        M5
         ``scan_in[15]``
north    ``scan_out[0]`` to ``scan_out[15]``                 26.7 to 46.8       M5
north    ``ring_in_valid``, ``ring_in_data[0]`` to           48.2 to 69.5       M5
         ``ring_in_data[15]``
north    ``err_valid``, ``err_sign[0]`` to ``err_sign[63]``  70.9 to 156.5      M5
         (base only)
south    ``scan_in[16]`` to ``scan_in[41]``                  2.6 to 29.9        M5
south    ``scan_out[16]`` to ``scan_out[37]``                31.0 to 54.0       M5
south    ``ring_out_valid``, ``ring_out_data[0]`` to         59.5 to 77.0       M5
         ``ring_out_data[15]``
south    ``err_sign[0]`` to ``err_sign[63]``, then           144.8 to 157.1     M5
         ``err_valid`` (ECO revision only)
=======  ==================================================  =================  =======

The outputs of the top's own chains stand between other north pins, where
the chains end. ``scan_out[38]`` lies between ``scan_in[12]`` and
``scan_in[13]`` at 21.4 um, ``scan_out[39]`` between ``ring_in_data[8]`` and
``ring_in_data[9]`` at 60.2 um, ``scan_out[40]`` after ``err_sign[20]`` at
99.0 um and ``scan_out[41]`` after ``err_sign[49]`` at 137.8 um. Their places
are the same in the ECO revision, where the error bus slots around them are
empty.

The slices are stacked from north to south in the order slice 0, slice 1,
update engine, slice 2, slice 3, and slice k serves subbands 4k to 4k+3. The
sample pins of a subband therefore lie across the strip from each other.
Within a row the bits follow the slice's own pins, so they run north to south
in slices 0 and 1 and south to north in the mirrored slices 2 and 3. The side
pins alternate between M4 and M6, the clock, reset and valid pins use M4, and
the north and south pins use M5. The east half
of the south edge, from 79.6 um on, is reserved in the base for the error bus
of the ECO revision. The supply pins are the top's M9 straps (section 9).

2.2 Partitions
--------------

The partitions' pins are the same in both revisions and are listed below,
from the routed databases of runs S7 and U8. Each side is ordered as for the
top, in the partition's own coordinates. At the top, slices 2 and 3 are
mirrored about the x axis, which turns their north and south edges.

==============  =======  ===========================================================  =====
Partition       Edge     Ports in order                                               Layer
==============  =======  ===========================================================  =====
``sfe_slice``   west     ``in_valid``, then ``in_data[127]`` down to ``in_data[0]``   M4
``sfe_slice``   east     ``out_data[159]`` down to ``out_data[0]``                    M4
``sfe_slice``   north    ``scan_en``, ``test_mode``, ``scan_in[0]`` to                M5
                         ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``, in the
                         middle half
``sfe_slice``   south    link ports to the update engine, then ``clk``, ``rst_n``,    M5
                         ``strap_edge_hi``, ``node_id``, ``ring_clk``,
                         ``ring_rst_n``, the ring ports and the error bus
``sfe_update``  north    lane 0, then ``clk``, ``rst_n``, ``ring_clk``,               M5
                         ``ring_rst_n``, ``idle_req``, ``idle_ack``,
                         ``ring_in_valid``, ``ring_in_data``, then lane 1
``sfe_update``  south    lane 2, then ``ring_out_valid``, ``ring_out_data``, then     M5
                         lane 3
``sfe_update``  west     ``scan_en``, ``test_mode``, ``scan_in[0]`` to                M4
                         ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
==============  =======  ===========================================================  =====

The slice is 139.2 x 164.2 um and the update engine 139.2 x 25.9 um (run C3).
A lane group k of the update engine holds ``corr_req_valid[k]``,
``corr_req_tap``, ``corr_rsp_valid[k]``, ``corr_rsp_data``, ``coef_valid[k]``,
``coef_addr``, ``coef_data``, ``park_req[k]``, ``parked[k]``,
``restart_pending[k]`` and ``strap_edge_hi[k]``, in that order. Each
partition's supply pins are its M6 straps (section 9).

3 Clocks and resets
===================

3.1 Clocks
----------

The clocks are listed in the table below.

================  ==============  ============================================
Port              Value           Relationship
================  ==============  ============================================
``clk``           941 ps          main clock of the sample path; for ring
                                  accesses at least four times as fast as
                                  ``ring_clk``
``ring_clk``      8 ns            asynchronous to ``clk``, no phase relation
================  ==============  ============================================

A ring node's ``clk`` side takes its holding registers within four ``clk``
cycles of the request's rise, and the next frame to the node can reload them
one ``ring_clk`` beat after it. Below that ``clk`` frequency, for example
from a bypass or reference clock, an access can be performed with the next
frame's fields (interface specification section 5.2).

In the shift mode both clocks run at 100 MHz with one waveform, with
``scan_en`` and ``test_mode`` at 1. Every crossing between the two clocks is
bounded to one ``clk`` period without clock latency, and has no hold check.

3.2 Insertion delay
-------------------

The insertion delay of each level at each corner is given below in ps, as the
mean arrival of the clock at the level's registers counted from its clock
pin, with the earliest and latest register in brackets. The partitions'
figures are those of their timing views (``LEVEL_CORNER.insertion``, written
by ``flow/abstract.tcl`` with the clock pin driven by a
``BUFx12f_ASAP7_75t_L`` and the memories left out). The top's trees are
balanced to them. The top's figures are the sign-off's mean arrival at the
top's port registers, with the SDC's ``BUFx2_ASAP7_75t_L`` on the clock pin.

==============  ============  ========================  ========================  ========================  ==========  ====
Level           Clock         SS                        TT                        FF                        Registers   Run
==============  ============  ========================  ========================  ========================  ==========  ====
``sfe_slice``   ``clk``       205.7 (189.1 to 224.1)    157.3 (144.1 to 171.5)    130.7 (118.6 to 143.9)    5,085       S10
``sfe_slice``   ``ring_clk``  76.9 (71.2 to 83.4)       58.0 (53.2 to 63.5)       47.4 (43.0 to 52.6)       352         S10
``sfe_update``  ``clk``       121.6 (114.6 to 128.3)    91.4 (85.6 to 97.1)       74.8 (69.3 to 80.0)       1,348       U13
``sfe_update``  ``ring_clk``  83.7 (78.9 to 88.2)       63.0 (59.1 to 67.0)       51.5 (48.0 to 55.4)       351         U13
``sfe_top``     ``clk``       620.2                     474.5                     392.7                     1,220       T7
``sfe_top``     ``ring_clk``  573.1                     445.9                     375.3                     36          T7
==============  ============  ========================  ========================  ========================  ==========  ====

The top's ``clk`` port registers lie within 8.3 ps of their mean at SS,
8.4 ps at TT and 9.6 ps at FF (run T7). The ECO revision carries the
partitions' views over unchanged. The ECO top keeps the base's clock tree
cells and wires: in run X12 none of its 1,071 clock nets differs from the
base's (``eco/README.rst``). The ECO route keeps the moved error bus off
the tracks beside the east channel's clock wires, so the clock of the
east registers moves by less than a ps: the port registers lie within
8.2 ps of their mean at SS and 9.8 ps at FF (run X12, flat). Its hand-off
views carry the figure measured when they are written (section 7).

3.3 Resets
----------

The resets are listed below. Both may be asserted at any time, independently
of each other, and are released through a two-stage synchronizer inside the
block.

==============  ==============  ==========================================================
Port            Domain          First transfer after the release
==============  ==============  ==========================================================
``rst_n``       ``clk``         input and error words at edge E0+4, E0 being the first
                                rising edge of ``clk`` at which ``rst_n`` is sampled high
``ring_rst_n``  ``ring_clk``    the beat at edge R0+4, R0 being the first rising edge of
                                ``ring_clk`` at which ``ring_rst_n`` is sampled high
==============  ==============  ==========================================================

Each reset reaches the registers through its synchronizer and two register
stages, and the registers reset synchronously, so each clock must run while
its reset is asserted. Ring accesses to a ``clk`` domain are served at most 9
beats after edge E0+4, and a beat at R0+4 inside a frame that started earlier
is dropped with the rest of that frame (interface specification, sections 5.3
and 7). The top's SDCs give both resets a delay of 0 outside and bound their
paths to one ``clk`` period (941 ps) without clock latency. They leave out the
removal check, since the synchronizers resolve the release.

4 Port budgets
==============

4.1 Top
-------

The budgets of the top's ports in both revisions are given below, as the
delay outside the block. Each counts from the clock's edge at the register
nearest the mean arrival of the clock, the reference that the SDCs take
with ``at_mean_arrival``. Every minimum delay is 0, every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output drives 4 fF.

=====================================  ============  ==========  ==========  ============
Ports                                  Clock         Direction   Base        ECO revision
=====================================  ============  ==========  ==========  ============
``in_valid``, ``in_data``              ``clk``       input       358 ps      358 ps
``err_valid``, ``err_sign``            ``clk``       input       424 ps      471 ps
``out_valid``, ``out_data``            ``clk``       output      376 ps      489 ps
``ring_in_valid``, ``ring_in_data``    ``ring_clk``  input       3.6 ns      3.6 ns
``ring_out_valid``, ``ring_out_data``  ``ring_clk``  output      3.6 ns      3.6 ns
``scan_in``, ``scan_out``, func mode   chain's own   both        100 ps      100 ps
every port, shift mode                 port's own    both        3 ns        3 ns
=====================================  ============  ==========  ==========  ============

The functional budgets are those of the specification and of the sign-off
configurations of the top in each revision, and the SDCs of
``constraints/`` (base) and ``eco/`` (ECO revision) set them. The scan ports
carry no function while ``scan_en`` is 0 and keep a bound of 100 ps so that no
port is left untimed. A chain's ports are timed on its own clock, which is
``ring_clk`` for the last chain of every level (section 10). In the shift mode
the tester drives the inputs at most 3 ns after the edge and strobes the
outputs 3 ns before the next one.

4.2 Partitions
--------------

Every partition port is registered at the partition edge, and the
partitions' budgets are the same in both revisions. They are given below.

========================================  ============  ===========  ===========
Ports                                     Clock         func mode    shift mode
========================================  ============  ===========  ===========
every ``clk`` port, scan ports included   ``clk``       653 ps       6.27 ns
ring ports, ``node_id``, ring chain       ``ring_clk``  5.03 ns      6.27 ns
========================================  ============  ===========  ===========

Of the 941 ps period, the 653 ps outside a partition are shared by the far
side (254 ps), the top's channel (329 ps), clock OCV (40 ps) and boundary
skew (30 ps). The ring ports and the shift mode take the same split of their
periods.

5 Error signs
=============

``err_sign`` must be the complex sign of the error of each output sample,
referred to this block's output, as defined in the interface specification
(section 2.2). Carrier recovery must remove the carrier phase and the
polarization mixing from it, because a raw error with a carrier phase of pi
would drive every coefficient the wrong way.

Each slice pairs an error word with the input word accepted ``DISTANCE``
cycles earlier. ``DISTANCE`` must be set to the number of cycles from the
acceptance of an input word on ``in_data`` to the acceptance of its error word
on ``err_sign``. That loop runs through this block, the MIMO equalizer and
carrier recovery, and it must not exceed 127 cycles. The reset value is 20.

6 Latency
=========

The latencies seen at the ports are listed below.

=============================================  ===============================
Path                                           Latency
=============================================  ===============================
``in_data`` to ``out_data``                    10 cycles of ``clk``
``ring_in_data`` to ``ring_out_data``          74 beats of ``ring_clk``
First words accepted after ``rst_n``           edge E0+4
First beat accepted after ``ring_rst_n``       edge R0+4
=============================================  ===============================

Both latencies are fixed. ``out_valid`` follows ``in_valid`` 10 cycles later,
gaps included. A ring access returns its status and read data in its own
frame, so the answer to a frame leaves ``ring_out_data`` 74 beats after the
frame entered.

7 Hand-off views
================

7.1 Files
---------

``make handoff`` writes the views of every level of both revisions into
``build/handoff/REVISION/LEVEL``, REVISION being ``base`` or ``eco``, with a
manifest in each revision's folder. It reads the routed databases, the
partitions' abstracts and the ECO outputs as they stand and never rebuilds
them, so ``make final-all abstract-all eco-all`` comes first. A missing input
stops it. The files of one level are listed below, with the command that
makes each.

==============================  ==========================================  ===================================================
File                            Content                                     Made by
==============================  ==========================================  ===================================================
``LEVEL.gds``                   layout with the partitions and memories     ``flow/final.tcl``, copied from ``6_final.gds``
``LEVEL.lef``                   abstract with pins, supply straps and       ``flow/abstract.tcl``, at the top from
                                obstructions                                ``make handoff``
``LEVEL_slow.lib``,             timing model at SS, TT and FF               the same, one session a corner
``LEVEL_typical.lib``,
``LEVEL_fast.lib``
``LEVEL_CORNER.insertion``      mean clock arrival at the level's           the same session as the corner's timing model
                                registers, measured as for the
                                partitions in section 3.2
``LEVEL.v``                     gate-level netlist without fill             ``flow/final.tcl``, copied from ``6_final.v``
``LEVEL_CORNER.spef``           parasitics of the routed level              ``flow/abstract.tcl`` for the base partitions,
                                                                            ``flow/extract_spef.tcl`` otherwise
``LEVEL.func.sdc``,             constraints of the two modes                committed files of ``constraints/``, and of
``LEVEL.shift.sdc``                                                         ``eco/`` for the ECO top
``LEVEL.odb``                   routed database                             ``flow/final.tcl``, copied from ``6_final.odb``
``LEVEL_eco_count.txt``         instances changed against the base          ``scripts/eco_count.tcl``, ECO revision only
==============================  ==========================================  ===================================================

The top's timing views are made like the partitions', one OpenROAD session a
corner with only that corner's Liberty loaded, the partitions' views of the
same revision included. The SDC's port drivers are left out of the arcs,
since the chip's own drivers are counted where the block is placed. Each
session reads the parasitics extracted for its corner and then the functional
SDC, so the port budgets take the same reference register as sign-off. The
kit's extraction rules hold one process corner, so the three SPEF files of a
level carry the same parasitics and differ only in their date.

The SDC files are the project's own. They source the sign-off command's SDC
helper for ``at_mean_arrival`` (section 4.1), which a receiving flow must
provide or replace by the reference pins that it chooses.

7.2 Manifest
------------

``scripts/handoff_views.sh`` copies the views and writes
``build/handoff/REVISION/MANIFEST.txt``. Each line holds the sha256 of one
file, its name in the folder, the command that made it and the file that it
was copied from. The script stops before it copies anything when a source is
missing. It then checks the folder against the manifest and fails when a view
of the revision is not listed, a listed file is missing or differs from its
sha256, or a file lies in the folder without being listed. The same check
runs on its own with ``bash scripts/handoff_views.sh --check
build/handoff/REVISION``, and ``scripts/handoff_views_bad.sh`` shows it
failing on a copy with a timing view removed and a stray file added.

8 ECO revision
==============

A chip floorplan revision may move carrier recovery to the south end of the
strip and the MIMO equalizer's input flip-flops farther east. The block is
therefore delivered in two revisions, the base and the ECO revision, and both
sets of views are handed over. The changes are listed below.

=========================================  ============  ==========================
Item                                       Base          ECO revision
=========================================  ============  ==========================
``err_valid``, ``err_sign`` edge           north         south, 144.8 to 157.1 um
``err_valid``, ``err_sign`` input delay    424 ps        471 ps
``out_valid``, ``out_data`` output delay   376 ps        489 ps
Top instances changed                      --            308 of 23,127 (1.33%)
Partition instances changed                --            0
=========================================  ============  ==========================

The function, latency, registers, other pins, outline, power grid and the
clock tree's cells are the same in both revisions. The ECO revision is made
by scripts on the routed databases of the base and is equivalent to the same
RTL. It changes at most 3% of the instances of any level, counted against the
base, and the count of each level is delivered with its views. The counts
above are those of run X12, the clean ``make signoff`` of commit f7af72e,
on the base of runs S15, U19 and T12.

The ECO top's sign-off (run X12, SIGNOFF PASS) reads setup +10.7 ps at SS,
on the error bus at its 471 ps budget, and hold +12.3 ps at FF; flat timing
across the hierarchy holds at FF by 3.7 ps. None of its 1,071 clock nets
differs from the base's. Its partitions are the base's, byte for byte. The
revision's sign-off state is given in the README and ``eco/README.rst``.

9 Supply and IR drop
====================

The block's supply is an M8 and M9 mesh of 1.9 um straps, 4.6 um apart (runs
T3 and T4), fed from the bumps of the chip floorplan over the strip. Its
static IR drop is limited to 3% per rail. The sign-off limits give 2% of it
to the top's mesh, from the bumps to the partitions' pins, and 1% to each
partition, from its M6 pins. The feed points that sign-off uses are generated
from the grids by ``scripts/power_sources.tcl`` and are listed below (grids of
runs S10, U13 and T7).

==============  ============  ===========================================================
Level           Supply pins   Feed points per net
==============  ============  ===========================================================
``sfe_slice``   M6 straps     390 on M6, 13 columns 10.8 um apart by 30 rows 5.4 um
                              apart, where a top M7 strap crosses a pin with a V6 via
``sfe_update``  M6 straps     117 on M6, where a top M7 strap crosses a pin of its
                              2.7 um M6 grid with a V6 via
``sfe_top``     M9 straps     36 bumps of 16 um on a 40 um grid, the first VDD bump at
                              18.88, 22.0 um and the nets alternating, with 108 VDD and
                              117 VSS points where a pad covers a strap's whole width
==============  ============  ===========================================================

The static drop of each level and its share of the block's budget are given
below. The top's analysis counts each partition with the power of its own
sign-off run, 49.4 mW a slice and 17.0 mW for the update engine, and the whole
block draws 226.3 mW (run T7).

==============  ======  ======  ======  ====
Level           Limit   VDD     VSS     Run
==============  ======  ======  ======  ====
``sfe_slice``   1%      0.52%   0.56%   S10
``sfe_update``  1%      0.80%   0.78%   U13
``sfe_top``     2%      1.53%   1.45%   T7
==============  ======  ======  ======  ====

Every level is within its limit, and the top's drop and the update engine's
add to 2.33% on VDD and 2.23% on VSS, within 3%. Sign-off adds the bank
view's clock energy to the locked 0.5 mW of each bank, which gives 3.39 mW a
bank, and the update engine's grid is sized for that. The ECO revision keeps
the M8 and M9 layers and the power grid of the base. Its top drops 1.19% on
VDD and 1.45% on VSS (run X12), 1.99% and 2.23% with the update engine: the
base top's worst VDD point (1.53%) lay at an error bus repeater in the east
channel, which the ECO moves.

10 Scan chains
==============

The block has 42 scan chains, each within one partition or the top and one
clock domain, and none ends on a synchronizer's first stage. They are listed
below with their top ports, from the databases of runs S7, U8 and T4.

============  ===============  ======  ================  ============  ========================
Top ports     Level            Chains  Flops a chain     Clock         Port edges
============  ===============  ======  ================  ============  ========================
0 to 6        slice 0          7       726 or 727        ``clk``       north
7             slice 0          1       352               ``ring_clk``  north
8 to 14       slice 1          7       726 or 727        ``clk``       north
15            slice 1          1       352               ``ring_clk``  north
16 to 22      slice 2          7       726 or 727        ``clk``       south
23            slice 2          1       352               ``ring_clk``  south
24 to 30      slice 3          7       726 or 727        ``clk``       south
31            slice 3          1       352               ``ring_clk``  south
32 to 36      update engine    5       269 or 270        ``clk``       south
37            update engine    1       351               ``ring_clk``  south
38 to 40      top              3       524               ``clk``       in south, out north
41            top              1       398               ``ring_clk``  in south, out north
============  ===============  ======  ================  ============  ========================

The top's ports take the partitions' chains in order, so that ``scan_in[8]``
enters chain 0 of slice 1 and ``scan_in[37]`` the ``ring_clk`` chain of the
update engine. ``scan_en`` and ``test_mode`` enter
on the north edge and run the length of the strip. ``test_mode`` forces every
partition clock gate open, and in the shift mode the budgets of section 4
apply. The ECO scripts change no scan connection.

11 Estimates
============

The memories have a typical Liberty view only, which every corner reads. The
SDCs give their cell delays derates of 0.90 and 1.10 in place of the 0.95 and
1.05 of the other cells, and the figures listed below rest on these views.
They are estimates until views at SS and FF are available.

======================================================  =========  =====================================================
Figure                                                  Runs       Reason
======================================================  =========  =====================================================
SS and FF arcs through a memory in the partitions'      S10, U13   the memory's typical delays, derated
timing views, and in every top view built on them
Setup and hold of paths to and from the memories        S10, U13,  the same
                                                        T7
Partition and block power (49.4, 17.0 and 226.3 mW)     S10, U13,  the memories' power from the typical view
                                                        T7
Static IR drop of every level                           S10, U13,  follows the power above
                                                        T7
======================================================  =========  =====================================================

The insertion delays of section 3.2 leave the memories' clock pins out, and
the port budgets, pins and scan chains do not depend on the memory views.
