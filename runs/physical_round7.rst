.. ======================================================================
.. physical_round7.rst  Seventh round: bank grid, memory leaves, repeats
.. ======================================================================

=====================================================================
Run record: seventh physical round, bank grid, memory leaves, repeats
=====================================================================

The slice was rebuilt by make from its tree stage (run S9), the update
engine from its grid stage (runs U9 and U10), and the top from its
floorplan (run T5), with the flow of commit ad81b23. A second build of
the top from the same commit in another worktree (run T5r) shows
whether the top repeats. The RTL is that of commit f72bb03.

1 Static IR drop of the update engine
=====================================

Run U8 read 1.82% on VDD and 1.57% on VSS against the partition's 1%.
Every cell of the engine lay within 2 mV of its supply, and only the four
banks dropped more, by 12.8 mV:

.. code-block:: text

   g_lane\[0\].u_lane.u_bank.u_ram,VDD,M1,8.3950,20.4000,0.687227
   g_lane\[1\].u_lane.u_bank.u_ram,VDD,M1,130.7590,20.4000,0.687398
   FILLER_69_956,VDD,M1,52.8660,19.7100,0.697992

Each bank draws 3.39 mW in the analysis, the 0.5 mW of the limits plus
its timing view's clock energy. Its supply pins are eight M4 bars
0.096 um wide. The current file of the run showed how the current
reached them: each bank was fed through one M6 pair, the one that
crossed it 0.8 um from its south edge, and from there through single
V5 cuts of 1.3 mA each into M5 straps 0.12 um wide, 2.7 um apart, that
ran the height of the bank.

.. code-block:: text

   M6,4.6000,18.1770,M6,4.9720,18.1770,2.708e-03
   M5,4.9720,18.1770,M6,4.9720,18.1770,1.312e-03
   M5,7.6720,18.1770,M6,7.6720,18.1770,1.221e-03

Sign-off's analysis script was run again on U8's layout with the
grid rebuilt by pdngen and the feed points moved onto the new M6 pins,
ten seconds a try:

=====================================================  ==========  ==========
Grid of the update engine                              VDD         VSS
=====================================================  ==========  ==========
As built (U8)                                          1.82%       1.57%
Bank M5 straps 1.35 um apart                           1.42%       1.27%
Bank M5 straps 0.312 um wide                           1.39%       1.25%
M6 pitch 2.7 um                                        1.06%       1.00%
M6 pitch 2.7 um, bank straps 1.35 um apart             0.87%       0.83%
M6 pitch 2.7 um, bank straps 0.312 um, 1.35 um apart   0.76%       0.75%
=====================================================  ==========  ==========

The last grid went into ``flow/pdn.tcl`` for the update engine alone. The
slice keeps its grid, which read 0.70% in run S7.

Run U9 signed the rebuilt engine off with the feed points of the old
grid, because ``scripts/power_sources.tcl`` reads the partition's pins
from its view at the top, and the top had not yet been rebuilt on the
new view. It read 1.01% VDD and 0.95% VSS. The same analysis with feed
points on every new M6 pin under the top's M7 straps read 0.76% and
0.75%. Run U10 signed the engine off again with the feed points
regenerated from the rebuilt top.

2 Memory clock leaves
=====================

Run S8t had shown that the history memories' clock pins, hung on the
register leaf nearest to them, made that leaf's registers (the slice's
west ``in_data_q`` registers) the latest of the slice. ``flow/cts.tcl``
now gives each memory a leaf buffer of its own, fed by the net that feeds
the nearest register leaf. The slice's tree stage (S9) read:

=========  ==============  ==============  ==============
Corner     S7 skew (ps)    S8t skew (ps)   S9 skew (ps)
=========  ==============  ==============  ==============
SS         48.7            32.9            33.0
FF         32.3            19.9            20.4
=========  ==============  ==============  ==============

3 Repeatability of the top
==========================

The clean ``make signoff`` at commit 1c02725 built a top whose slack
differed from run T3's, built by the same flow. Run T3's databases had
been replaced by T4's, so the clean build's stages were compared with
the working build's and with stages run again on the clean build's
inputs:

===============  ==========================================================
Stage            Result
===============  ==========================================================
synthesis        identical to the working build
floorplan, grid  identical to the working build
placement        identical to the working build, and two more runs of the
                 stage on the clean grid database identical to both
tree             two runs on the clean placement differ: 14 cells (error
                 bus repeaters and ``ring_clk`` trunk buffers) have another
                 orientation; with the clock and fixed cells held, one
                 repair buffer still flipped
detailed route   one run at 8 threads on the clean tree database, under a
                 load of about 20, identical to the clean build's
===============  ==========================================================

The tree stage ended with ``optimize_mirroring``, which flips cells to
shorten their nets. On the same database it flipped a different cell or
two from run to run, so the routed top and its slack followed. It was
taken out of the tree stage. The placement stage runs it as well, and
three runs gave the same database there, so it stays. The thread
counts and the placement density are now pinned in the Makefile, since
neither is in a stage's stamp.

4 Global placement and threads
==============================

CI's 32 minutes are mostly the slice's placement, and 951 s of that is
global placement at 4 threads. The same stage at 8 threads took 1,067 s
(20 min 49 s of processor time), because the time goes into the
timing-driven repair between placement passes, which runs on one
thread. CI keeps 4 threads. It now runs the four-state simulation, the
bench with its mutants and the early runs of the update engine and the
top beside the slice's placement.

5 Results
=========

The flow's own figures after the final stage, with 5% derates, are given
below. T5r is the second build of the top from the same commit, and its
figures are those of T5.

==============================  ==============  ==============  ==============
Item                            sfe_slice S9    sfe_update U11  sfe_top T5
==============================  ==============  ==============  ==============
Standard cells, routed          81,345          9,043           22,843
Setup WNS, slow                 +9.2 ps         +26.3 ps        +31.1 ps
Hold WNS, slow / fast           +23.1 / +5.5    +31.3 / +12.6   +35.3 / +10.6
Repair stage: cells added       18              1               178
Repair stage: nets routed       81              7               430
Router markers after repair     0               0               0
==============================  ==============  ==============  ==============

In the update engine's first repair on the new grid, the detailed router
stopped with DRT-1231 on a flop beside the one slew buffer that repair
had added:

.. code-block:: text

   [ERROR DRT-1231] Pin corr_req_tap\[18\]_reg/SE does not have access point
   Error: eco_repair.tcl, 207 DRT-1231

The repair stage now also routes again the signal nets of every cell in
the same row within 0.27 um of a changed cell (clock nets only where
their own pins changed). The engine's repair then routed 7 nets with no
marker.

Sign-off, each level whole and the top after the partitions:

==============================  ==============  ==============  ==============
Item                            sfe_slice S9    sfe_update U11  sfe_top T5
==============================  ==============  ==============  ==============
Verdict                         SIGNOFF PASS    SIGNOFF PASS    SIGNOFF FAIL
Setup, SS                       +9.2 ps         +26.1 ps        +31.1 ps
Hold, worst corner              +5.3 ps (FF)    +12.6 ps (FF)   +10.6 ps (FF)
Static IR drop, VDD / VSS       0.52% / 0.56%   0.76% / 0.75%   1.48% / 1.44%
Worst slew                      268.1 ps        222.5 ps        230.9 ps
==============================  ==============  ==============  ==============

The top failed on DRC alone, 28 checks passing:

.. code-block:: text

   FAIL  drc  3 of 4 items passed, 2517 s
         fail rule/M4.W.3: 56 of 'M4 vertical width may not be an even integer
         multiple of its minimum width' at (12.27, 377.33) in sfe_top, (12.58, 377.33)
         in sfe_top, (13.62, 377.33) in sfe_top and 53 more; stock blocks have none

The markers pair up 0.312 um apart on the banks' M4 supply bars. With the
wider bank straps, pdngen joined each strap to each bar by a 1 x 5 via
array whose M4 patch is 0.312 x 0.096 um. The banks are black boxes
without a GDS, so in the top's GDS the patch stands alone, and its
96 nm ends break M4.W.3. The slice's memories use 1 x 2 vias with a
0.104 x 0.024 um patch, which the rule passes. The update engine's own
run checked 36 of its 45 windows and reported none. ``flow/pdn.tcl`` now
limits the banks' vias to two cuts. Sign-off's IR script on run U11's
layout with that grid read 0.80% VDD and 0.78% VSS (0.76% and 0.75% with
five cuts). Run U12 rebuilds the update engine on it.

The update engine's own DRC takes the banks' LEF pins as their layout
(its note reads "black boxes with no layout, taken as their LEF pins:
fakeram7_64x28"), so there the patch merges with the bar. Three more
draws of its windows (``--seed`` 1 to 3) on U11's GDS passed DRC as
well. At the top the banks lie inside the update engine's GDS and get no
such pins, which is why only the top saw the markers.

Run U12 rebuilt the update engine from its grid stage with the two-cut
vias and signed it off whole: SIGNOFF PASS, setup +24.8 ps at SS, hold
+12.1 ps at FF, IR 0.80% VDD and 0.78% VSS, 9,039 cells. The top is
rebuilt on U12's views as run T6. By the flow's own extraction it reads
setup +31.9 ps at SS and hold +12.0 ps at FF on 22,825 cells, with no
router marker (154 cells added in its repair stage). Its sign-off has
not run.

The top's drop and the update engine's add to 2.24% on VDD and 2.19% on
VSS, within 3%. Run T4's top read 1.38% and 1.90%; the engine's denser
M6 pins take more of the top's M7 current.

Flat timing on the sign-off parasitics of S9, U11 and T5
(``scripts/flat_timing.tcl``) passes in both modes at both corners:

.. code-block:: text

   PASS  flat_setup  func slow: WNS 9.2 ps, TNS 0.0 ps, 0 endpoints failing
   PASS  flat_hold   func slow: WNS 27.7 ps, TNS 0.0 ps, 0 endpoints failing
   PASS  flat_setup  func fast: WNS 177.1 ps, TNS 0.0 ps, 0 endpoints failing
   PASS  flat_hold   func fast: WNS 3.1 ps, TNS 0.0 ps, 0 endpoints failing
   PASS  flat_setup  shift slow: WNS 226.4 ps, TNS 0.0 ps, 0 endpoints failing
   PASS  flat_hold   shift slow: WNS 34.5 ps, TNS 0.0 ps, 0 endpoints failing
   PASS  flat_setup  shift fast: WNS 481.0 ps, TNS 0.0 ps, 0 endpoints failing
   PASS  flat_hold   shift fast: WNS 4.0 ps, TNS 0.0 ps, 0 endpoints failing

The skew script (``scripts/clock_skew.tcl``) passes at FF and fails at SS
on two partition edge registers:

.. code-block:: text

   PASS  flat_skew       clk slow: 66.0 ps over 23282 pins (20 memory), limit 100
   PASS  port_registers  clk slow: 1219 registers, mean 659.6 ps, worst 27.1 ps off
   FAIL  edge_registers  clk slow: 1723 edge registers on 1723 ports (...), worst 34.3 ps
                         (u_slice2/rst_n_q_reg/CLK against rst_slice2_n_reg/CLK), 2 over 30 ps
   PASS  flat_skew       clk fast: 49.5 ps over 23282 pins (20 memory), limit 100
   PASS  edge_registers  clk fast: 1723 edge registers (...), worst 29.8 ps, 0 over 30 ps

=====================================  ==============  ==============
Edge registers over 30 ps              SS              FF
=====================================  ==============  ==============
T3                                     316             733
T4                                     10 (31.8 ps)    31 (33.7 ps)
T5                                     2 (34.3 ps)     0 (29.8 ps)
=====================================  ==============  ==============

The two left are the slices' reset input registers against the top's
reset registers that drive them. A partition's ``rst_n`` pin lies in the
middle of its north or south edge, so the top's reset registers are
placed mid-channel, 40 to 60 um from the long channel that carries the
trunk, and the tree puts them on an inner leaf. A scratch session on the
top's own extraction read that leaf at 722.2 ps at SS against a mean of
707.8 ps over the top's 1,574 registers, and the top's leaves spread from
676.8 ps (east channel, south end) to 735.3 ps (west channel, band 12).
The partitions meet the top's mean, so the reset registers lie about
30 ps from the slices' ``rst_n_q`` registers. The next step is to balance
the top's taps and inner leaves against each other, as the partition
branches already are.

6 Not run or open
=================

- ``make signoff`` from a clean checkout was not run on this flow. It
  takes about six hours, more than was left of the working session after
  the rebuilds. The working build's partition stages up to placement
  come from earlier runs of the same scripts, whose stamps match.
- The top is not signed off. T5 fails DRC on the bank vias that U12
  corrects, and the top built on U12 (T6) has not been signed off.
- The edge-register rule misses by 4.3 ps at SS on two registers, as
  described above; ``signoff/pending`` keeps the row.
- The repeat test covered the top only. The partitions' repeat rests on
  the clean build of commit 1c02725, which matched the working build at
  every stage, and on the tree stage no longer running
  ``optimize_mirroring``; the placement stage still runs it.
