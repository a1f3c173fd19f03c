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
block is a strip of about 114 x 565 um with its long side north to south
(planned, corrected from the first placement). Its ports, registers and
behaviour are given in the Norfork-SFE interface specification.

2 Pins
======

The pin sides of the base revision are given in the table below. Pins on the
west and east edges use M4 and M6 at the top and M4 in the partitions, and
pins on the north and south edges use M5.

=======================================  =======  ================================================
Ports                                    Edge     Position
=======================================  =======  ================================================
``in_data[128k+127:128k]``               west     in the row of slice k
``in_valid``                             west     middle, in the row of the update engine
``clk``, ``rst_n``                       west     middle
``ring_clk``, ``ring_rst_n``             west     middle
``out_data[160k+159:160k]``              east     in the row of slice k
``out_valid``                            east     middle, in the row of the update engine
``err_valid``, ``err_sign[63:0]``        north    across the edge
``ring_in_valid``, ``ring_in_data``      north    across the edge
``ring_out_valid``, ``ring_out_data``    south    across the edge
``scan_en``, ``test_mode``               north
``scan_in[15:0]``, ``scan_out[15:0]``    north    chains of slices 0 and 1
``scan_in[37:16]``, ``scan_out[37:16]``  south    chains of the update engine and slices 2 and 3
``scan_in[41:38]``                       south    the top's own chains, which run north
``scan_out[41:38]``                      north    ends of the top's own chains
=======================================  =======  ================================================

The slices are stacked from north to south in the order slice 0, slice 1,
update engine, slice 2, slice 3, and slice k serves subbands 4k to 4k+3. The
sample pins of a subband therefore lie across the strip from each other. The
order of the bits within a row follows the slice's own pins, which run the
other way in the mirrored slices 2 and 3. The split of the scan pins and the
exact pin positions are planned. The LEF view of each revision gives the
final positions.

The block's supply is an M8 and M9 mesh. Its static IR drop is limited to 3%
per rail, measured from the bump positions of the chip floorplan over the
strip.

3 Clocks and resets
===================

The clocks and resets are listed in the table below.

================  ==============  ============================================
Port              Value           Relationship
================  ==============  ============================================
``clk``           941 ps          main clock of the sample path
``ring_clk``      8 ns            asynchronous to ``clk``, no phase relation
``rst_n``         active low      resets the ``clk`` domain alone
``ring_rst_n``    active low      resets the ``ring_clk`` domain alone
================  ==============  ============================================

Both resets may be asserted at any time, independently of each other, and are
released through a synchronizer inside the block. Each clock must run while
its reset is asserted, because the registers have synchronous resets that are
reached through the synchronizer and two register stages. The first transfer
after each reset is given in the interface specification (section 7). In the
shift mode both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

4 Port budgets
==============

The port budgets of the base revision are given below. They are measured from
the clock edge at the block's clock pin. Every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output drives 4 fF.

=====================================  ============  ================  =================
Ports                                  Clock         Input delay       Output delay
=====================================  ============  ================  =================
``in_valid``, ``in_data``              ``clk``       358 ps
``err_valid``, ``err_sign``            ``clk``       424 ps
``out_valid``, ``out_data``            ``clk``                         376 ps
``ring_in_valid``, ``ring_in_data``    ``ring_clk``  3.6 ns
``ring_out_valid``, ``ring_out_data``  ``ring_clk``                    3.6 ns
=====================================  ============  ================  =================

The scan and test ports are timed in the shift mode only.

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

The views listed below are built by make from the routed databases of each
revision, for ``sfe_top`` with its partitions.

==============  ==================================================================
View            Content
==============  ==================================================================
GDS             layout of the block with its partitions and memories
LEF             abstract with pins, obstructions and the M8 and M9 supply mesh
Liberty         timing model at SS and FF
Netlist         Verilog gate-level netlist
SPEF            parasitics of the routed block
SDC             constraints of the ``func`` and ``shift`` modes at the pins
==============  ==================================================================

8 ECO revision
==============

A chip floorplan revision may move carrier recovery to the south end of the
strip and the MIMO equalizer's input flip-flops farther east. The block is
therefore delivered in two revisions, the base and the ECO revision, and both
sets of views are handed over. The changes are listed below.

=========================================  ============  ============
Item                                       Base          ECO revision
=========================================  ============  ============
``err_valid``, ``err_sign`` edge           north         south
``err_valid``, ``err_sign`` input delay    424 ps        471 ps
``out_valid``, ``out_data`` output delay   376 ps        489 ps
=========================================  ============  ============

Everything else is the same in both revisions: the function, latency,
registers, other pins, outline, power grid and clock tree. The ECO revision
is made by scripts on the routed databases and is equivalent to the same RTL.
It changes at most 3% of the instances of any level, counted against the
base, and the count of each level is delivered with it.
