.. ======================================================================
.. plan.rst  Specification, floorplan and clocking of Norfork-SFE
.. ======================================================================

=================
Norfork-SFE plan
=================

1 Design
========

Norfork-SFE corrects the passband narrowing that cascaded ROADMs put on the
outer subcarriers of a 100G digital-subcarrier coherent receiver. It sits
between the subcarrier demultiplexer and the polarization MIMO equalizer and
runs from one main clock of 1.0625 GHz (941 ps) in the ASAP7 PDK.

In every cycle the block takes two symbol-spaced samples of each of 16
subbands (8-bit I and Q, 512 bits) and returns them filtered (10-bit I and Q,
640 bits) 10 cycles later. Throughput is 32 samples per cycle, with no back
pressure. Subbands 0 to 7 belong to polarization X and 8 to 15 to
polarization Y. Subbands 0, 7, 8 and 15 are the edge subbands, which suffer
the most narrowing.

Samples enter at the west edge and leave at the east edge. Four identical
slices each filter four subbands, half of one polarization, with a pool of
complex taps in transposed form. A programmable table splits the pool into
one segment per subband, long for the edge subband and short for the inner
ones. A real gain per subband (the gain tilt) follows the taps. Each slice
also keeps 128 cycles of its input in a history buffer and correlates the
delayed samples with the error signs returned by carrier recovery. The
update engine turns the correlations into full-precision coefficients,
quantizes them and rewrites the slice taps. A register ring at 125 MHz
reaches every partition.

Each coefficient is quantized to integer levels from -8 to +8 in its real and
imaginary parts, so every product is a sum of shifted samples and the tap pool
contains no multiplier. The quantization of the FIR coefficients to a small
set of levels, and the grouping of samples by coefficient value that it
permits, follow the reference document on a distributive FIR-CDE in a
dual-carrier 400G PM-16QAM system (section "Distributive FIR-CDE", where a
quantization factor of 8 is the conservative case). The multiplierless
shift-and-add form of that filter follows "Real-Time Demonstration of
Low-Complexity Time-Domain Chromatic Dispersion Equalization" (sections 1
and 3).

Ports, registers and their behaviour are given in the Norfork-SFE interface
specification. This plan gives the structure, the budgets and the physical
design that implement it.

2 Levels
========

The design is built in three levels, listed in the table below. The cell
estimates are the specification's planned sizes. The sign-off cell limit of
each level is twice its estimate.

=================  ==============  ======  ==========  ===========================
Level              Module          Copies  Cells       Macros
=================  ==============  ======  ==========  ===========================
Slice              ``sfe_slice``   4       24,000      2 x ``fakeregfile_128x64``
Update engine      ``sfe_update``  1       18,000      4 x ``fakeram7_64x28``
Top                ``sfe_top``     1       11,000      the five partitions
Whole block                                125,000     12
=================  ==============  ======  ==========  ===========================

The two memories are described in the next table.

=========================  ============  ================  ===============  ==============================
Macro                      Words x bits  Ports             Size (um)        Use
=========================  ============  ================  ===============  ==============================
``fakeregfile_128x64``     128 x 64      one read, one     8.36 x 33.60     history buffer, two side by
                                         write                              side for 128 bits a word
``fakeram7_64x28``         64 x 28       one               14.63 x 6.00     coefficient bank of one lane
=========================  ============  ================  ===============  ==============================

The sizing parameter ``TAPS`` is the tap pool of one slice. It was planned at
24 and may be set from 16 to 28 after trial synthesis, to come nearest to
24,000 cells per slice. Throughput does not depend on it. The default segment
table is scaled with it, and the register map holds 28 taps at any value.

The first synthesis at ``TAPS`` = 24 gave about 85,000 cells per slice, of
which each tap (two complex products, two chain adds and 120 flip-flops) takes
about 2,000 and the gain tilt (16 multiplications of 17 by 14 bits) about
21,000. At ``TAPS`` = 16 the slice synthesized to 70,764 cells, the nearest
value to the estimate that the range allows, so this build uses 16. The slice
stays about three times its estimate, and the outline is sized from its
placement (section 8).

3 Units
=======

3.1 Slice
---------

The slice contains the units listed below.

==========================  ===================================================
Unit                        Function
==========================  ===================================================
Input register              ``in_valid`` and the slice's 128 sample bits
Tap pool                    ``TAPS`` taps on two interleaved chains
Segment table               registered copies of the table for the break and
                            subband-select controls
Segment output select       picks the segment end of each subband
Gain tilt                   14-bit unsigned gain per subband, two stages
Round and saturate          10-bit I and Q
Output register             the slice's 160 output bits
History buffer              two ``fakeregfile_128x64``, written every cycle
Error-sign input register   the slice's 16 error-sign bits
Correlators                 one 16-bit complex accumulator per tap
Tap and gain registers      written only through the coefficient write port
Correlation read port       read-and-clear answers to the update engine
Coefficient write port      levels and gains from the update engine
Ring node                   slice registers and the request and acknowledge
                            to the ``clk`` domain
==========================  ===================================================

Because two samples arrive per cycle, a chain register holds two samples of
delay. A single chain would space the taps two samples apart, so the pool has
two interleaved chains. Chain A has a register after every even pool index
and chain B after every odd one. An even tap adds its coefficient times the
older sample into A and times the newer sample into B, and an odd tap does
the reverse. A segment that starts at an even index takes its older output
sample from A and its newer one from B, and a segment that starts at an odd
index the reverse.

The products are registered ahead of the chains. One chain stage therefore
holds two adds, each behind its tap's segment-break multiplexer. The break
and subband-select controls fan out to every tap, so they are driven from
registered copies of the table placed along the pool.

The history buffer is written in every cycle and read ``DISTANCE`` cycles
behind the write address. Correlation is held off until 128 new words have
been written, because the memories have no reset.

3.2 Update engine
-----------------

The update engine contains one lane per slice. The units of each lane are
listed below. The ring node and the bank arbitration are shared by the four
lanes.

==========================  ===================================================
Unit                        Function
==========================  ===================================================
Sweep sequencer             taps 0 to ``TAPS``-1, then gains 0 to 3, and the
                            rewrite sweep after a profile change or a start
Coefficient bank            one ``fakeram7_64x28``, two profiles of 32 words
Written-word flags          one flag per word, cleared by ``rst_n``
Update datapath             shift, add and saturate to 14 bits
Quantizer                   level from -8 to +8 per part
Correlation read port       request to the slice and answer register
Coefficient write port      level or gain to the slice
Bank arbitration            ring access before the lane, pair ownership
==========================  ===================================================

A read of a word that was not written since ``rst_n`` returns the word's
default, so a reset takes effect at once and the banks need no
initialization sweep.

3.3 Top
-------

The top holds the units listed below, placed in the channels around the
partitions.

==========================  ===================================================
Unit                        Function
==========================  ===================================================
Input port registers        ``in_valid`` and ``in_data``, west channel
Output port registers       ``out_valid`` and ``out_data``, east channel
Output valid pipeline       ``out_valid`` from ``in_valid``, and zeroing of
                            stopped slices
Error-sign centre stage     first register stage, at the middle of the strip
Error-sign second stage     one register stage per slice
Clock gates                 one per partition, with the stop and start
                            sequence on the free ``clk``
Reset synchronizers         one per reset, with copies of equal depth
Ring entry and exit         input and output registers and node 0
Scan ports                  42 chain inputs and outputs
==========================  ===================================================

4 Pipeline and latency
======================

The planned pipeline from the input pins to the output pins is given in the
table below. Each row is one or more register stages.

=====================================  =======  ======
Stage                                  Level    Cycles
=====================================  =======  ======
Input port register                    top      1
Slice input register                   slice    1
Tap input select and product           slice    1
Chain step at the segment end          slice    1
Segment output select                  slice    1
Gain tilt                              slice    2
Round and saturate                     slice    1
Slice output register                  slice    1
Output port register                   top      1
Total                                           10
=====================================  =======  ======

The input port register captures an accepted word at edge E and the output
port register captures its result at edge E+9, to be sampled downstream at
E+10. The latency of 10 cycles is within the specification's limit of 13,
which leaves three stages for any pipelining that timing calls for. An added
stage changes the latency given in the interface specification (section 2.3)
and the error pairing distance.

5 Clocks, modes and resets
==========================

5.1 Clocks and modes
--------------------

The block has two clocks, listed below.

==============  ===========  ==================================================
Clock           Period       Use
==============  ===========  ==================================================
``clk``         941 ps       sample path, adaptation, top sequencing
``ring_clk``    8 ns         register ring, asynchronous to ``clk``
==============  ===========  ==================================================

Timing is closed in two modes at the corners in the next table, with 5% OCV
on every corner. The clock periods are met at SS. The uncertainty is 28 ps
for setup and 8 ps for hold.

==========  =================================  =================================
Mode        Clocks                             Checks
==========  =================================  =================================
``func``    ``clk`` 941 ps, ``ring_clk`` 8 ns  setup and hold at SS (0.63 V,
                                               100 C) and FF
``shift``   both at 10 ns (100 MHz),           setup and hold at SS and FF
            ``scan_en`` and ``test_mode`` 1
==========  =================================  =================================

Power is computed at TT from the activity of the testbench workload.

Every clock gate is a library clock-gating cell behind a wrapper, and
``test_mode`` enables it. Scan chains stay within one clock domain and one
partition and hold at most about 1,000 flip-flops each, so no lockup latch is
needed. There are 8 chains in each slice, 6 in the update engine and 4 in the
top (42 in all).

The two clocks meet only in the ring nodes, through synchronizers behind a
wrapper. The ``clk`` side takes a node's holding registers within four
``clk`` cycles of the request's rise, and the next frame to the node can
reload them one ``ring_clk`` beat after it, so ring accesses need ``clk`` at
least four times as fast as ``ring_clk``. The paths from them are constrained
to one ``clk`` period with a maximum delay instead of being cut.

5.2 Resets
----------

The flip-flops use synchronous resets, because the ASAP7 scan flip-flops have
no asynchronous reset. Only the two reset synchronizers use the asynchronous
set and reset flip-flop, behind their wrapper and outside the scan chains.

Each reset passes through a two-stage synchronizer in the top and then two
register stages of equal depth into every partition and into the top's own
registers. No stage can leave reset before the stages it feeds. The first
accepted transfer is at edge E0+4 of ``clk`` after ``rst_n`` and at edge R0+4
of ``ring_clk`` after ``ring_rst_n`` (interface specification, section 7).
Every clock gate is forced open while ``rst_n`` is asserted, so every
partition sees the reset.

6 Boundary budgets
==================

Every partition port is registered at the partition's edge, so each path
between levels runs from a flip-flop in one level through the top's channel
to a flip-flop in the next. The period is shared out as follows.

1. Reserve 98 ps first: 28 ps of setup uncertainty, 40 ps of clock OCV (5% of
   about 800 ps of clock path that launch and capture do not share) and 30 ps
   of boundary skew (section 7).
2. Give each side of a partition boundary 27% of the period, 0.27 x 941 =
   254 ps.
3. Give the top's channel wire 35%, 0.35 x 941 = 329 ps.

The three shares add to 254 + 329 + 254 = 837 ps, which is 6 ps less than
the 843 ps left after the reservation. A path that meets each level's share
therefore meets the period when timed flat.

The partition port delays are written from these figures, as in the table
below.

=======================================  =============================  ========
Item                                     Derivation                     Value
=======================================  =============================  ========
Partition input and output delay         254 + 329 + 40 + 30            653 ps
Time left inside the partition           941 - 653 - 28                 260 ps
=======================================  =============================  ========

The top's port budgets leave the following time inside the block, measured
from the ideal clock edge and before clock latency and OCV.

=====================  ==========  ============================  =========
Port group             Budget      Derivation                    Inside
=====================  ==========  ============================  =========
West samples in        358 ps      941 - 358 - 28                555 ps
North error bus in     424 ps      941 - 424 - 28                489 ps
East samples out       376 ps      941 - 376 - 28                537 ps
Ring in and out        3.6 ns      8000 - 3600 - 28              4372 ps
=====================  ==========  ============================  =========

The port budgets assume a ``BUFx2_ASAP7_75t_L`` driver on each input and a
load of 4 fF on each output.

7 Clock skew
============

The skew limits are given in the table below. All are checked at SS and FF.

==============================  =========  ==============================================
Budget                          Limit      Scope
==============================  =========  ==============================================
Flat skew                       100 ps     any two registers of the whole hierarchy
Top port registers              30 ps      around their mean arrival
Partition edge registers        30 ps      against the top registers that they talk to
==============================  =========  ==============================================

The 100 ps flat limit alone is too loose for the port registers and for hold.
The 1,219 top port registers (513 inputs, 641 outputs and 65 error inputs)
spread over 100 ps would leave no margin in the window of about 47 ps that
the port budgets give them. Short sample hops at FF would need about 90 ps of
hold delay each, about 6,900 buffers. The top's clock tree is therefore built
to each partition's measured insertion delay, taken from that partition's
routed database.

The partitions' trees are built by the tree builder, with leaf clusters of
at most 16 sinks within 40 um (12 in the slice). The memories' clock pins
are taken off the clock net for the tree builder, which would give them a
macro tree that clocks them well ahead of the registers. Once the register
tree is built, each memory gets a leaf buffer of its own, fed by the net
that feeds the nearest register leaf. A memory's clock pins load about
50 fF, four times a leaf of registers, and on a shared leaf they made that
leaf's registers (the slice's west input registers) the latest of the
partition. The tree builder spread the top's
registers over 230 ps in its two 725 um channels, so the top's trees are
drawn by script instead, the same way for both clocks, as described below.

- A port buffer and a root in the channel between partitions nearest the
  middle of the strip feed one trunk down each long channel.
- Each trunk is a binary tree along its channel with 16 taps, one in the
  middle of each sixteenth of the strip, all at equal wire length from the
  root. Repeaters stand at most 50 um apart.
- Each tap drives leaf buffers of at most 14 registers, clustered by height
  within its sixteenth, with the registers farther than 15 um from the
  channel clustered apart.
- Each partition has a chain of its own from the root, through its clock
  gate for ``clk``, and each gate is placed beside the partition pin that it
  drives. The partition's insertion delay is measured on its routed
  database, one corner a session, as the mean arrival at its registers with
  the top's clock buffer driving its pin.
  Buffers after the root, and on each chain, are added until every
  partition's registers meet the mean of the top's at both the slow and
  the fast corner.
- A chain is padded with a mix of two delay elements, LVT ``BUFx2`` and
  SLVT ``BUFx12f``. The first is 1.8 times slower at SS than at FF, the
  second 1.5 times, as is the top's repeated trunk. Chains of ``BUFx2``
  alone met the top's mean at SS and reached slice 1 and the update
  engine 52 ps early at FF. The mix is chosen on placement estimates
  when the tree is drawn, and again after detailed routing on the
  extracted top, where a chain that has become early gets more delay.

8 Floorplan
===========

8.1 Strip
---------

The strip is about 114 x 565 um (a ratio of 4.96), with its long side north to
south. Samples cross it from west to east. The partitions are stacked in one
column and placed as listed below, so that every slice faces the input and
output pins of its own subbands and the update engine lies at equal distance
from slices 1 and 2 and from slices 0 and 3.

=========  ==============  ==============  ============  =============  =============
Position   Partition       Subbands        Outline (um)  Orientation    Utilization
=========  ==============  ==============  ============  =============  =============
1 (north)  slice 0         0 to 3          94 x 111      R0             46%
2          slice 1         4 to 7          94 x 111      R0             46%
3          update engine                   94 x 78       R0             48%
4          slice 2         8 to 11         94 x 111      MX             46%
5 (south)  slice 3         12 to 15        94 x 111      MX             46%
=========  ==============  ==============  ============  =============  =============

Slices 2 and 3 are mirrored north to south, so that the link edge of every
slice faces the update engine. The stack is 4 x 111 + 78 = 522 um long,
which leaves 43 um for six channels (both ends and four between partitions),
about 7 um each. Across the strip, 10 + 94 + 10 = 114 um.

8.2 Outlines
------------

The outlines assume about 0.15 um2 per cell after scan insertion and a growth
of 8% to 24% through placement, repair and the clock tree. Utilization is the
standard-cell and macro area over the core area, measured on the placed
database before the clock tree, with scan flip-flops, repair buffers and tap
cells included and fill excluded. The routed figure is reported beside it.

The derivation for the two partition types is given below, with the growth
taken at its middle (16%).

=====================================  =====================  =====================
Item                                   Slice                  Update engine
=====================================  =====================  =====================
Synthesized cells                      24,000 x 0.15 =        18,000 x 0.15 =
                                       3,600 um2              2,700 um2
After 16% growth                       4,180 um2              3,130 um2
Macros                                 2 x 280.9 = 562 um2    4 x 87.8 = 351 um2
Core area at target                    4,742 / 0.46 =         3,481 / 0.48 =
                                       10,310 um2             7,250 um2
Outline chosen                         94 x 111 = 10,434 um2  94 x 78 = 7,332 um2
Utilization over 8% to 24% growth      43% to 48%             45% to 50%
=====================================  =====================  =====================

The spread of the growth moves utilization by about three points either way,
so the outlines are corrected from the first placement. The strip is kept
near 5:1 by widening as well as lengthening. The top's 11,000 cells (about 1,900 um2
after growth) use about an eighth of the 15,300 um2 of channel area.

8.3 Outlines from the first placements
--------------------------------------

The slice synthesized to about three times its estimate (section 2), so
its outline was set from its first placement instead of the estimate
above, and the others followed. The update engine takes the full width
of the column, so that no channel beside it is wider than 12 um, and its
height follows from its utilization. The outlines in use are listed
below, as the placements gave them.

==============  ==================  ==================  =============
Region          Die (um)            Core (um)           Utilization
==============  ==================  ==================  =============
Slice           139.158 x 164.160   136.998 x 162.000   46.6%
Update engine   139.154 x 25.920    136.994 x 23.760    47.8%
Top             159.138 x 734.400   156.978 x 732.240   --
==============  ==================  ==================  =============

The stack is 4 x 164.160 + 25.920 = 682.6 um long, and the strip keeps a
ratio of 4.6 to 1. Each partition's origin lies on a multiple of 0.432 um
across and 8.64 um along the strip, the least common multiples of the
placement grid and the routing pitches of its pin layers, so that its
tracks lie on the top's. The channels between partitions and at both ends
are therefore 8.64 um (7.56 um to the core's edge at the ends), and those
beside the column 8.86 um (west) and 8.96 um (east).

8.4 Macros
----------

Every macro is placed flush with a core edge, on the placement grid, in R0 or
MY only, with a halo of 2 um. The memory pins lie on the macro's west side in
R0.

- In a slice, the two history memories are stacked at the west edge (67.2 um
  of the 111 um height) in MY, so that their pins face east into the slice.
- In the update engine, the banks of lanes 0 and 1 are placed at the north
  edge and those of lanes 2 and 3 at the south edge, each in R0 or MY so
  that its pins face the logic of its lane.

8.5 Channels
------------

The channels are listed in the table below. No channel between partitions
may be wider than 12 um.

===========================  ============  ========================================
Channel                      Width         Contents
===========================  ============  ========================================
West                         10 um         input port registers, north-south buses
                                           and their repeaters
East                         10 um         output port registers, error bus, ring,
                                           spare cells for the late change
Between partitions           6 to 10 um    links to the update engine, ring, pins
                                           of the short edges
North and south ends         6 to 10 um    error bus, ring and scan pins
===========================  ============  ========================================

The channels also carry more than 1,100 bits of sample pipeline, next to the
error bus, the coefficient writes and the ring, which run the full length.
The north-south buses run on M7 over the partitions, with repeaters in the
channels. Each error bit has planned repeaters: one where its wire turns from
the north edge into the east channel, then one at least every 60 um down the
channel to the centre stage, placed by the floorplan and kept through timing
repair, which otherwise removed most of them.

8.6 Pins and routing layers
---------------------------

Pins on the long edges (west and east) use M4 in the partitions and M4 and M6
at the top, and pins on the short edges (north and south) use M5, at every
level. A slice mirrored about the x axis keeps its M4 tracks on the top's,
but its M6 tracks fall half a pitch off them, which left 291 router shorts at
its M6 pins. In a slice the sample pins lie
on the west and east edges and the links to the update engine on the short
edge that faces it. The top's pin sides and orders are given in the
integration notes. The west and east pin orders follow the slices, so that
each pin lies in the row of the slice that uses it.

The routing layers are listed below.

=============  ==================  ====================================
Level          Signal layers       Power
=============  ==================  ====================================
Partitions     M1 to M6            M1 and M2 rails, M5 and M6 straps,
                                   pins on M6
Top            M1 to M7            M8 and M9 mesh
=============  ==================  ====================================

9 Power grid and IR drop
========================

Each partition has M1 and M2 rails and M5 and M6 straps, with straps over its
memories, and brings its supply out as M6 pins. The top's M8 and M9 mesh is
joined down to the partition M6 pins and to its own grid in the channels,
with M9 straps at most 20 um apart over the partitions.

The partitions' grids are given below. The update engine's four banks draw
3.39 mW each on 14.6 x 6 um in the analysis (see the end of this section).
With the slice's grid its drop read 1.82% against 1%, almost all of it in
the banks' thin M5 straps and the single cuts that joined them to the one
M6 pair crossing each bank. Its M6 pitch is therefore halved, and its bank
straps are wider and twice as dense.

=====================  =======================  =======================
Strap                  Slice                    Update engine
=====================  =======================  =======================
M5, core               0.12 um, 5.4 um pitch    0.12 um, 5.4 um pitch
M6, core and pins      0.288 um, 5.4 um pitch   0.288 um, 2.7 um pitch
M5 over memories       0.12 um, 2.7 um pitch    0.312 um, 1.35 um pitch
=====================  =======================  =======================

Static IR drop is limited to 3% per rail, shared between the levels because
their drops add. The sources of each analysis are given below.

=============  =======  ========================================================
Level          Share    Sources of the analysis
=============  =======  ========================================================
Partition      1%       the top's via stacks onto the partition's M6 pins only
Top            2%       the bump positions of the chip floorplan over the strip
=============  =======  ========================================================

A partition analysed with all its M6 pins as ideal sources leaves out the drop
along each M6 strap between two feed points. That drop grows with the square
of the spacing. It is about 0.16% at 20 um, and at 60 um it would be
9 x 0.16 = 1.4%, more than the whole partition share. The M9 spacing of
20 um keeps it to a sixth of the share.

Until the chip's bump map is known, the top is fed at an assumed flip-chip
bump array. It has 72 bumps on a 40 um pitch, in four columns (x = 18.88,
58.88, 98.88 and 138.88 um) and 18 rows (y = 22 to 702 um), with VDD and VSS
alternating in a checkerboard and VDD on the south-west bump. The first column
is centred on a VDD strap, so that no pad edge leaves a sliver of strap under
it. Each bump is taken as a 16 um square pad that feeds every M9 strap of its
net under it, at the centre of the overlap. Each partition is fed where the
top's M7 straps cross its M6 pins of the same net, in its own coordinates.
The feed points per level are listed below. They are generated from the
top's grid by ``scripts/power_sources.tcl`` into ``signoff/LEVEL.power.toml``.

=============  =======  ================  ==========================
Level          Layer    Points per net    Spacing
=============  =======  ================  ==========================
Slice          M6       390               10.8 um by 5.4 um
Update engine  M6       117               10.8 um by 2.7 um
Top            M9       54 at 36 bumps    bumps 40 um apart
=============  =======  ================  ==========================

The memory power used in the analysis is given below.

=========================  ==============  ==========  =============
Macro                      Power each      Per level   Block
=========================  ==============  ==========  =============
``fakeregfile_128x64``     1.5 mW          3.0 mW      12.0 mW
``fakeram7_64x28``         0.5 mW          2.0 mW      2.0 mW
=========================  ==============  ==========  =============

Sign-off adds this power to the clock energy that each memory's own
timing view states, so the analysis draws more than the table. In the
sign-off runs the history memory drew 7.17 mW (run S7) and the bank
3.39 mW (run U9), and the grids are sized for those figures.

10 Threshold voltage
====================

Cells are taken from the LVT and SLVT libraries, and RVT is allowed. SLVT
cells may make up at most 35% of the cells of each level. LVT is not limited.

11 Late change designed in
==========================

After base closure, the chip floorplan may move carrier recovery to the south
end of the strip and the MIMO equalizer's input flip-flops farther east. The
changes to the block are listed below.

=========================  ========================  ==========================
Item                       Base                      Late change
=========================  ========================  ==========================
Error bus and strobe       north edge, 424 ps        south edge, 471 ps
East output delay          376 ps                    489 ps
=========================  ========================  ==========================

The change is made by ECO scripts on the routed top and partition databases
and is equivalent to the unchanged RTL. The RTL, clock tree, macros,
outlines, power grid and all other pins stay frozen, and at most 3% of any
level's instances may be added or moved. Both revisions are delivered. The
base design is prepared as follows.

- The error-sign centre stage is placed at the middle of the strip, beside the
  update engine, so its wire from the north pins in the base and from the
  south pins after the change is about 280 um either way (565 / 2). It leaves
  489 ps for that wire in the base and 941 - 471 - 28 = 442 ps after the
  change.
- The output port registers lie at the east edge and drive the pins with no
  logic between. The 489 ps output budget leaves 941 - 489 - 28 = 424 ps for
  clock arrival, clock to output and the pin wire, so no cell needs to change.
- The south edge keeps 65 free pin slots for ``err_valid`` and
  ``err_sign[63:0]``. Spare buffers and repeaters with tied inputs are placed
  beside them and along the south half of the east channel, so that the
  change connects them in metal.
- The north error-bus port buffers are tied off in place instead of being
  removed.

Instances are counted per level against the base, over every cell and macro
except fill and decap. Added, moved and removed instances are reported apart,
and the limit of 3% applies to the added and moved ones. The partitions are
expected to need no change, and their ECO scripts still run and report their
counts.

12 Sign-off
===========

The installed ``signoff`` command is the project's sign-off. It is configured
for each partition and for the top, for the base and for the late change, with
the modes and corners of section 5. The top's testbench is self-checking and
tests the partitions where they stand. Its sustained workload prints the
throughput (32 samples per cycle required) and the latency (13 cycles at
most).

The project's own scripts cover the checks that the command does not make,
listed below.

=====================================  ==================================================
Check                                  Limit
=====================================  ==================================================
Scan shift simulation                  every chain of every level shifts a pattern through
Four-state simulation (Icarus)         no control output unknown after reset
Flat timing across the hierarchy       setup and hold met at SS and FF
Clock skew                             section 7
Utilization                            46% slice, 48% update engine, within 1.5 points
SLVT share                             35% of the cells of each level
Channel widths                         12 um
ECO instance count                     3% added or moved, per level
=====================================  ==================================================

A check that cannot run fails. A target that is not yet met stays listed in
``signoff/pending`` with its figure until it is met.
