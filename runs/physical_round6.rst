.. ======================================================================
.. physical_round6.rst  Sixth round: partition branches at both corners
.. ======================================================================

==================================================================
Run record: sixth physical round, partition branches at two corners
==================================================================

The top was rebuilt by make from its tree stage (run T4) with the flow
of this round. The partitions' databases are those of runs S7 and U8: the
edit of the repair script made make rerun their repair stage, whose
databases came out byte for byte the same, so nothing after it ran
again. The RTL is that of commit f72bb03.

1 Cause
=======

Flat timing on runs S7, U8 and T3 missed hold by 18.9 ps at FF on 125 of
the top's input port registers, and 733 partition edge registers at FF
(316 at SS) lay more than 30 ps from the top registers they talk to.
A dump of every register's clock arrival in the flat session showed the
partitions' means against the top's mean:

===========  ==================  ==================
Partition    SS (ps)             FF (ps)
===========  ==================  ==================
top          655.7               423.8
slice 0      647.1 (-8.6)        413.4 (-10.4)
slice 1      630.2 (-25.5)       372.1 (-51.7)
slice 2      656.4 (+0.7)        409.7 (-14.1)
slice 3      665.7 (+10.0)       431.0 (+7.2)
update       638.5 (-17.2)       371.4 (-52.4)
===========  ==================  ==================

The top's tree was balanced at the slow corner only. Slice 1 and the
update engine lie next to the root, and their chains were padded with 14
and 19 LVT ``BUFx2`` (19.0 ps each at SS, 10.5 ps at FF). That cell is 1.8
times slower at SS than at FF, while the top's repeated trunk, which
drives long wires, is about 1.5 times slower. Balanced at SS, both
partitions came about 52 ps early at FF. Since the flat session takes
the input ports' reference from the register nearest the mean of every
register, partitions' included, the early partitions also moved the
reference 44 ps before the top's port registers at FF, which cost the
hold of the input ports.

A second effect came from routing. The offsets printed when the tree
was drawn were within 13 ps at SS, and the routed top had slice 1 and
the update engine 22 ps early at SS as well.

2 Changes
=========

Two delay elements (``flow/clock_branches.tcl``)
    Each chain is padded with a mix of LVT ``BUFx2`` and SLVT
    ``BUFx12f``. The Liberty tables give the SLVT ``BUFx12f`` 15.3 ps at
    SS and 10.2 ps at FF at light load, a ratio of 1.50. The mix is the
    one that brings the partition's offset nearest zero at both corners.
    The trunk delay after the root is counted from the latest partition
    at either corner.

Branches again after routing (``flow/eco_repair.tcl``)
    On the routed and extracted top, the repair stage measures every
    branch at both corners again and pads a branch that has become
    early, ahead of hold repair. The added cells are legalised and routed
    with the stage's other edits.

Hold margin at the top
    The top's repair after routing keeps 12 ps of hold margin (the
    partitions keep 5 ps), so that a small shift of the flat reference
    does not break the input ports.

3 Runs
======

When the tree was drawn, the offsets before and after padding were (ps,
SS/FF):

==========  ====================  =============  ===================
Branch      Before padding        Padding        After
==========  ====================  =============  ===================
slice 0     -70.1 / -36.7         1 + 3          -7.9 / +1.8
slice 1     -248.0 / -157.6       5 + 11         +5.0 / +0.3
slice 2     -153.7 / -91.7        4 + 6          +5.5 / +5.3
slice 3     -45.0 / -20.8         2 + 0          -4.6 / +0.9
update      -342.1 / -215.7       6 + 16         -0.9 / -1.0
==========  ====================  =============  ===================

(Padding counts ``BUFx2`` + ``BUFx12f`` over both rounds; the rows are
matched by the log's branch names.) After detailed routing the repair
stage read slice 1 at -22.7 / -31.6 ps and the update engine at -22.3 /
-26.6 ps, and added two SLVT ``BUFx12f`` to each, with one to three on
four ``ring_clk`` branches: 298 cells in all with the hold buffers, 579
nets routed again, no router marker. The final stage read setup +40.1 ps
at SS (+18.7 ps in T3) and hold +8.1 ps at FF.

Flat timing and skew on the parasitics of runs S7, U8 and T4:

==================================  ======================  ======================
Figure                              S7, U8, T3              S7, U8, T4
==================================  ======================  ======================
Flat setup, func, SS / FF           +8.1 / +183.4 ps        +8.1 / +187.3 ps
Flat hold, func, SS / FF            +16.6 / -18.9 ps        +27.0 / +4.0 ps
Flat setup, shift, SS / FF          +233.3 / +486.2 ps      +238.0 / +488.5 ps
Flat hold, shift, SS / FF           +16.6 / -18.9 ps        +33.6 / +6.3 ps
Flat skew, SS / FF                  81.0 / 96.9 ps          54.0 / 57.4 ps
Top port registers, SS / FF         25.5 / 21.1 ps          25.1 / 17.4 ps
Edge registers over 30 ps, SS       316 (worst 52.2 ps)     10 (worst 31.8 ps)
Edge registers over 30 ps, FF       733 (worst 73.4 ps)     31 (worst 33.7 ps)
==================================  ======================  ======================

The edge registers still over 30 ps are each slice's ``in_data_q``
registers on the leaf that also clocks a history memory
(``in_data_q[1]``, ``in_data_q[40]``). That leaf carries 58.8 fF and was
stepped up to ``BUFx24``, and it still reaches its registers about 25 ps
after the slice's mean. Moving the memories' clock pins to a leaf of
their own is a change of the slice's tree stage, which needs a new
route of the slice and the top, and was not made in this round.

It was tried at the tree stage alone, in a scratch build of the slice
from its placed database: each memory got a ``BUFx12f`` of its own, fed
by the net that feeds the nearest register leaf, in place of joining
that leaf. The tree stage then read (run S8t, tree stage only, not
routed):

==============================  ==============  ==============
Item                            S7 tree stage   S8t
==============================  ==============  ==============
clk skew, SS                    48.7 ps         32.9 ps
clk latest register, SS         286.2 ps        270.3 ps
clk skew, FF                    32.3 ps         19.9 ps
Setup WNS after repair, SS      -11.2 ps        -11.2 ps
Hold WNS after repair, FF       +10.2 ps        +10.2 ps
==============================  ==============  ==============

The mean arrival did not move (252.7 ps at SS), so the top's balance
holds. The change goes into the next round, with a new route of the
slice and the top.

4 Sign-off
==========

The top was signed off whole by ``signoff run signoff/sfe_top.toml -j 6
--record`` after the partitions' runs S7 and U8 (run T4, 56 minutes,
DRC 47 of them)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3337 s
    OPEN  levels       1 of 2 items passed
    SIGNOFF OPEN sfe_top (not signed off): 28 passed; open: levels

==============================  ==============  ==============
Item                            T3              T4
==============================  ==============  ==============
Setup WNS, SS                   +18.7 ps        +40.1 ps
Hold WNS, worst corner          +0.4 ps         +8.1 ps
Port registers, clk, SS         --              23.8 ps of 47.1
Clock pin slew, TT              --              40.3 ps
IR drop, VDD / VSS              1.38% / 1.89%   1.38% / 1.90%
Standard cells, routed          22,991          22,853
==============================  ==============  ==============

Only ``levels`` is open, as in T3, because the update engine's own run
(U8) is open on its IR row. The flat and skew figures above come from
``scripts/flat_timing.tcl`` and ``scripts/clock_skew.tcl`` on the
parasitics of these sign-off runs; the edge-register row stays in
``signoff/pending`` with its figures, and the flat timing row was
removed.

5 Clean checkout
================

``make signoff`` ran end to end in a fresh worktree at commit 1c02725
(the flow of run T3), in 5 h 40 min, and ended with 27 steps passed and
3 failed::

    PASS  build_partitions          9135 s
    PASS  build_top                 2740 s
    PASS  signoff_sfe_slice         3071 s
    PASS  signoff_sfe_update        1082 s
    PASS  signoff_sfe_top           2148 s
    FAIL  flat_func_fast             444 s
    FAIL  flat_shift_fast            633 s
    FAIL  clock_skew                 (edge registers, and flat skew 101.5 ps at FF)
    failed: flat_func_fast flat_shift_fast clock_skew

Every stage's database of the slice and the update engine had the same
sha256 as the working build's, and their GDS files differed only in the
date fields of their library and cell records. The slice's sign-off said
SIGNOFF PASS and the update engine's SIGNOFF OPEN on its IR row, as in
runs S7 and U8; ``lock`` had nothing to compare in the worktree. The
top's said SIGNOFF OPEN on ``levels`` with setup +26.4 ps and hold +1.7
ps, where T3 read +18.7 ps and +0.4 ps from the same flow. The two tops
were not compared, because T4 had replaced T3's databases. The three
failed steps are those that this round's branch balance answers: with
it, flat timing passes, and only the edge registers stay open.
