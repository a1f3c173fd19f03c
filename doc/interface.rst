.. ======================================================================
.. interface.rst  Ports, registers and timing of every level
.. ======================================================================

=========================================
Norfork-SFE interface specification
=========================================

1 Overview
==========

Norfork-SFE filters 16 subbands of a 100G digital-subcarrier receiver. Every
cycle of ``clk`` (1.0625 GHz, 941 ps) it accepts one word of two samples per
subband on ``in_data`` and returns the filtered samples on ``out_data``, 10
cycles later. Each slice partition filters four subbands with a pool of
``TAPS`` complex taps (16 in this build) and correlates its delayed input with
the error signs on ``err_sign``. The update engine turns the correlations into
new coefficients. Every register is reached over a register ring clocked by
``ring_clk`` (125 MHz, asynchronous to ``clk``).

All numbers are two's complement unless a field is called unsigned. Bit 0 is
the least significant bit. A cycle means a ``clk`` cycle and a beat means a
``ring_clk`` cycle, unless stated otherwise.

2 Top-level ports
=================

The ports of ``sfe_top`` are listed in the table below. Directions are seen
from the block.

=====================  =====  ======  =========  ==========================================
Port                   Dir    Width   Clock      Function
=====================  =====  ======  =========  ==========================================
``clk``                in     1       --         main clock, 941 ps
``rst_n``              in     1       async      main reset, active low
``ring_clk``           in     1       --         register ring clock, 8 ns
``ring_rst_n``         in     1       async      ring reset, active low
``in_valid``           in     1       clk        input word valid
``in_data``            in     512     clk        two samples of each subband
``out_valid``          out    1       clk        output word valid
``out_data``           out    640     clk        two filtered samples of each subband
``err_valid``          in     1       clk        error word valid
``err_sign``           in     64      clk        error signs, four per subband
``ring_in_valid``      in     1       ring_clk   ring beat valid, upstream
``ring_in_data``       in     16      ring_clk   ring beat, upstream
``ring_out_valid``     out    1       ring_clk   ring beat valid, downstream
``ring_out_data``      out    16      ring_clk   ring beat, downstream
``scan_en``            in     1       --         scan shift enable
``test_mode``          in     1       --         test mode, forces clock gates on
``scan_in``            in     42      --         scan chain inputs
``scan_out``           out    42      --         scan chain outputs
=====================  =====  ======  =========  ==========================================

2.1 Sample format
-----------------

Subband s (0 to 15) uses ``in_data[32s+31:32s]``. The older sample of the
word is in the low half. Each sample holds I in its upper byte and Q in its
lower byte, both 8-bit signed. The output uses ``out_data[40s+39:40s]`` in the
same order, with 10-bit signed I and Q. Subbands 0 to 7 are polarization X and
8 to 15 polarization Y. Slice k serves subbands 4k to 4k+3, which it calls
local subbands 0 to 3.

The error word holds ``err_sign[4s+3:4s]`` for subband s. Bits ``4s+1`` and
``4s`` are the signs of the I and Q error of the older sample, bits ``4s+3``
and ``4s+2`` those of the newer sample. A sign bit of 1 means negative.

2.2 Definition of the error sign
--------------------------------

``err_sign`` is the complex sign of the error of each output sample, where the
error is the decision minus this block's output sample. It is referred to this
block's output, so carrier recovery has already removed the carrier phase and
the polarization mixing from it. With this sign convention the correlation is
added to the coefficient.

2.3 Valid qualification and latency
-----------------------------------

An input word is accepted at every rising edge of ``clk`` at which
``in_valid`` is 1 and the ``clk`` domain is out of reset. There is no back
pressure. The result of the word accepted at edge E is driven on ``out_data``
with ``out_valid`` = 1 from edge E+9 and is sampled downstream at edge E+10,
so the latency is 10 cycles. ``out_data`` is 0 in every cycle in which
``out_valid`` is 0. Gaps in the input stream pass through unchanged. The
filter state advances only on accepted words, so a gap does not disturb the
history that the filter sees.

The error word is accepted at every edge at which ``err_valid`` is 1. The
error word accepted at edge E+D is paired with the input word accepted at
edge E, where D is the slice's history distance (register ``DISTANCE``). The
pairing counts cycles, valid or not, because the history buffer is written
every cycle.

3 Filter function
=================

3.1 Tap pool and segment table
------------------------------

Each slice holds a pool of ``TAPS`` taps, indexed 0 to ``TAPS``-1. The
segment table gives a first tap F and, for each local subband s, a segment
length L(s) of at least 1. Segments are contiguous and in subband order: the
segment of subband s starts at a(s) = F + L(0) + ... + L(s-1) and covers a(s)
to a(s)+L(s)-1. Taps outside the segments are not used. F lets the segment of
subband 0 start at either parity. Tap a(s)+j holds the coefficient c(s,j) of delay j
samples, so tap a(s) is the undelayed tap.

The default table depends on the orientation strap of the slice. Slices 0
and 2 have their edge subband at local subband 0, slices 1 and 3 at local
subband 3. The default lengths scale with ``TAPS``: the subband next to the
edge gets N = floor((7(``TAPS`` - 6) + 9)/18) taps, the edge subband
``TAPS`` - 6 - N and the two inner subbands 3 each. That gives 11, 7, 3, 3 at
``TAPS`` = 24 and the lengths below for this build.

=======================  ==================  ======  =======================
Strap ``strap_edge_hi``  Slices              F       Default L(0) to L(3)
=======================  ==================  ======  =======================
0                        0, 2                0       6, 4, 3, 3
1                        1, 3                0       3, 3, 4, 6
=======================  ==================  ======  =======================

3.2 Coefficients
----------------

Each tap holds a quantized complex level, with real part cr and imaginary
part ci, each from -8 to +8, standing for (cr + j ci)/8. After ``rst_n`` the
first tap of every segment of the default table holds level +8 + j0 and every
other tap holds 0. Every subband has a real, unsigned 14-bit gain g(s), whose
default is 4096. With the defaults each output sample is four times its input
sample.

3.3 Output computation
----------------------

Let u(n) be the complex input samples of one subband in the order of
accepted words, u(2i) the older and u(2i+1) the newer sample of accepted word
i. The slice computes for every n

    v(n) = sum over j = 0 .. L-1 of c(j) u(n-j)

with (cr + j ci)(uI + j uQ) = (cr uI - ci uQ) + j (cr uQ + ci uI), in exact
integer arithmetic (17 bits are enough). Samples from before the first word
accepted after ``rst_n`` are taken as zero. The output sample is, for I and Q
separately,

    y = sat10( floor( (v g + 4096) / 8192 ) )

where sat10 limits to -512 .. +511. Output word i carries y(2i) in its older
and y(2i+1) in its newer sample.

A change of the segment table or of a coefficient takes effect for the words
that reach the tap pool after the change. For ``TAPS``/2 + 2 accepted words
after a table change the outputs of the subbands whose segments moved are not
defined. A change of a gain takes effect from one output word on.

3.4 Stopped slice
-----------------

While the clock of slice k is stopped (section 6), ``out_data`` bits of
subbands 4k to 4k+3 read 0, and ``out_valid`` keeps following ``in_valid``.
They also read 0 after a start until lane k has rewritten the slice's taps
and gains, which waits for the update engine's clock if that is stopped.
After a start the slice continues from the words that it accepted before its
stop. Words accepted while it was stopped are not part of its u(n).

4 Adaptation
============

4.1 History buffer
------------------

Each slice writes its 128-bit input word (its four subbands, as on
``in_data``) into a 128-word history buffer in every cycle, accepted or not,
unless the buffer is frozen. It reads the buffer D cycles behind the write
address to pair each error word with its input word (section 2.3).

After ``rst_n``, after a capture is released and after the slice's clock is
started, correlation is held off until 128 new words have been written,
because the buffer has no reset. The hold-off is shown in ``STATUS``.

4.2 Correlators
---------------

Let i count the accepted error words, and let w(i) be the input word paired
with error word i. For subband s, the sample signs are σ(2i) and σ(2i+1), the
signs of the older and newer sample of w(i), and the error signs are ε(2i) and
ε(2i+1). Each sign is a complex unit with parts +1 (sign bit 0) or -1 (sign
bit 1); a zero sample has sign +1. For tap a(s)+j the increment at error word
i is

    Δ(i) = sum over p = 0, 1 of ε(2i+p) conj(σ(2i+p-j))

whose real part is εI σI + εQ σQ and imaginary part εQ σI - εI σQ, each
term ±1 (so each part lies in -4 .. 4).

Each tap has a correlation accumulator with 16-bit real and imaginary parts.
At each accepted error word it adds Δ(i) with saturation to -32768 .. 32767,
when all of these hold: ``CONTROL.adapt`` is 1, the buffer is not frozen, the
hold-off has ended, and the error word is the 16th or a later one accepted
since it ended (so that every σ the taps use comes from after the hold-off).
The accumulators of taps outside the segments hold no defined value. The
accumulators are cleared by ``rst_n``, at the end of every hold-off, and by
each read of the update engine (section 4.3), which returns the value and
clears it in one step: an increment in the same cycle as the read is kept.

4.3 Update engine
-----------------

The update engine has one lane per slice. Lane k keeps the full-precision
coefficients of slice k in a 64-word bank. Word 32p+w belongs to profile p
(0 or 1). Words 32p to 32p+27 are taps 0 to 27 (bits [27:14] real and
[13:0] imaginary part, 14-bit signed), and words 32p+28 to 32p+31 are the
gains of local subbands 0 to 3 (bits [13:0], unsigned). Bits of a gain word
above bit 13 are stored and ignored.

A word that has not been written since ``rst_n`` reads as its default: 8191
+ j0 for the first tap of each segment of the slice's default table, 0 for
every other tap, and 4096 for a gain. The defaults follow the slice's strap.

The level of a coefficient part x is floor((x + 512)/1024), which lies in
-8 .. +8.

When ``LANE_CTRL.enable`` is 1 the lane sweeps the profile in effect
(``LANE_STATUS``) over and over: taps 0 to ``TAPS``-1, then gains 0 to 3.
For a tap it

1. reads and clears the tap's correlation in the slice (r + j q),
2. reads the word (x + j z) from the bank,
3. writes back sat14(x + (r >>> step)) + j sat14(z + (q >>> step)), where
   >>> is an arithmetic shift, step is ``LANE_CTRL.step`` and sat14 limits to
   -8192 .. 8191,
4. sends the levels of the new word to the slice's tap.

For a gain it reads the word and sends bits [13:0] to the slice unchanged.
The read and write of one word form a pair. The bank's address and profile
are latched with the read. ``LANE_STATUS.sweeps`` counts completed sweeps.
A sweep takes 7 cycles a tap and 6 a gain (136 cycles at ``TAPS`` = 16, and
a rewrite sweep one more), and each cycle in which a ring access takes the
bank adds at most one.

4.4 Shared banks and register access
------------------------------------

The banks are single-port. A ring access to a bank takes the port in the
cycle it asks for it, and the lane waits. The outcomes where requests meet
on one word are these:

- A ring write to the word whose pair the lane holds (between its read and
  its write-back), or that a rewrite sweep has read and not yet sent, wins.
  The lane drops its write-back and its send, and the correlation that it
  read is lost.
- A ring write to a word of the profile in effect (``LANE_STATUS``) also
  sends that word to the slice (levels for a tap, bits [13:0] for a gain),
  unless lane k is parked by a stop request (section 6). A tap index of
  ``TAPS`` or more is stored and not sent. The slice's register takes the
  word at the second ``clk`` edge after the one at which the bank writes it.
- A ring read returns the word as last written, or its default.
- A change of ``LANE_CTRL.profile`` takes effect between words, and for a
  lane parked by a stop request at its start. The lane then
  makes a rewrite sweep of the new profile: for every tap it reads and clears
  the correlation and discards it, reads the word and sends its levels
  without a write-back, and then it sends the four gains. Normal sweeps
  follow if ``enable`` is 1.
- The slice's tap and gain registers are written only by its lane.

4.5 Capture
-----------

Writing ``CONTROL.freeze`` = 1 stops the history writes after the current
cycle, and ``STATUS.frozen`` shows it. The 128 words then hold 128
consecutive cycles of input once 128 words have been written since ``rst_n``,
the last capture release or the slice's start. Older words are left from
before, and are undefined after ``rst_n``. Capture word 0 is the oldest and
word 127 the last written. Capture reads are served only while the buffer is frozen and
``CONTROL.adapt`` is 0, and are refused otherwise. Writing ``freeze`` = 0
resumes the writes and starts a hold-off.

5 Register ring
===============

5.1 Frames
----------

The ring carries frames of four beats. ``ring_in_valid`` is 1 during every
beat of a frame. A frame starts at the first valid beat after an invalid one,
and further frames may follow back to back, every four beats. A frame is
always sent whole.

=====  ========  ============================================================
Beat   Bits      Field
=====  ========  ============================================================
0      [15:14]   op: 0 none, 1 read, 2 write, 3 reserved (passed unchanged)
0      [13:11]   node: 0 top, 1 slice 0, 2 slice 1, 3 update engine,
                 4 slice 2, 5 slice 3
0      [10:8]    status, 0 when sent
0      [7:0]     tag, returned unchanged
1      [15:0]    register address
2      [15:0]    data [31:16]
3      [15:0]    data [15:0]
=====  ========  ============================================================

The addressed node writes the status and, for a read, the read data into the
frame itself. Status codes are given in the next table.

======  ==============  ======================================================
Code    Name            Meaning
======  ==============  ======================================================
0       unserved        no node had the frame's node number, or op is 0 or 3
1       done            read or write performed
2       refused         not performed: partition in reset, clock stopped or
                        stopping, previous access of the node still open,
                        or capture read not allowed
3       bad address     no register there, or a write to a read-only one
4       bad value       write not performed: value out of range
======  ==============  ======================================================

A frame with status unserved leaves the ring as it was sent. In every other
read frame the data is 0 unless the status is done.

5.2 Latency and order
---------------------

Every node delays every beat by exactly 12 beats, whatever the frame holds,
and the top adds one input and one output register. A beat sampled on
``ring_in`` at ``ring_clk`` edge R leaves on ``ring_out`` after edge R+73, to
be sampled downstream at edge R+74. Frames are never reordered, dropped or
merged, so the ring latency is fixed at 74 beats. The order of nodes is top,
slice 0, slice 1, update engine, slice 2, slice 3.

A node serves a frame by a request and acknowledge across to its ``clk``
domain. If the acknowledge has not come back when the frame leaves the node,
the frame leaves with status refused and the access is never performed
afterwards. A node serves one access at a time. A frame that completes while
the previous access of the same node is still open is refused and never
performed, and it does not delay the open access.

The handshake of one access takes at most 7 beats from the frame's last
beat, with a register access of at most 8 ``clk`` cycles and two-stage
synchronizers in both directions. The table below gives the outcome of a
frame by the distance between its first beat and that of the previous frame
that the same node took. A node takes every frame that it answers done, bad
address or bad value, and every capture read that it refuses because the
buffer is not frozen or ``CONTROL.adapt`` is 1.

=================  ==================================================
Distance (beats)   Outcome of the later frame
=================  ==================================================
4 or 5             refused
6 to 11            served or refused, depending on the clock phases
12 or more         served, as if it were alone
=================  ==================================================

Ring accesses need ``clk`` at least four times as fast as ``ring_clk``,
because the next frame can reload the node's holding registers one beat after
the request: the ``clk`` side takes them within three ``clk`` cycles of the
request's rise, four with a metastable first synchronizer stage.

5.3 Reset and stop of the ring path
-----------------------------------

Beats of frames in flight may still leave until the ring registers reset
(section 7), so a frame can leave cut short. From then until the release,
``ring_out_valid`` is 0 and no beat is accepted. Frames in flight when it is
asserted are lost, and an access that such a frame had started may or may not
have been performed.

The top's ring input counts the beat position of the frames on
``ring_in_valid`` during a reset as well. If the beat at edge R0+4 (section
7) belongs to a frame that started earlier, the rest of that frame is
dropped, and beats are accepted again from the next beat that starts a frame
or is idle. A frame that starts at R0+4 is served like any other. A master that keeps sending
frames back to back across a reset therefore loses at most the frame in
which the release falls, and no node decodes part of a frame. After power-up
the count is known once one idle beat has been sent, so the master must
keep ``ring_in_valid`` at 0 for at least one ``ring_clk`` edge while
``ring_rst_n`` is asserted. A node whose
``clk`` domain is in reset, or whose clock is stopped or stopping, refuses
every access. The ring keeps passing frames in both cases.

6 Clock stop and start
======================

The top owns one clock gate for each partition, controlled by register
``STOP`` and sequenced on the free-running ``clk``.

To stop a partition, the top asks it to go idle. A slice's ring node stops
taking accesses and the slice reports idle once its open access has ended;
lane k of the update engine finishes its pair and parks. Stopping the update
engine parks all four lanes and idles its ring node. The gate closes only
when every party reports idle, and ``GATE_STATUS.closed`` then shows it.

To start a partition, the top opens the gate, waits two cycles and withdraws
the idle request. A started slice begins a hold-off. A started lane, and
every lane whose slice runs when the update engine starts, makes a rewrite
sweep (section 4.4) before adapting again.

When the partition's sequence is not busy, the gate closes at least 10 and at
most 24 ``clk`` cycles plus 7 ``ring_clk`` beats after the ``clk`` edge at
which ``STOP`` takes the write (79 ns at the rated clocks): 10 cycles when the
partition is idle, longer while a ring access or a lane's pair is open. The
gate opens one cycle after the write that clears the bit, and the idle
request is withdrawn two cycles later.

From the closing of a slice's gate until lane k has ended the rewrite sweep
that follows the slice's start, its ``out_data`` lanes read 0 and
``GATE_STATUS.held`` shows it. A write to the profile in effect made while the
slice was stopped, which is not sent (section 4.4), thus reaches the slice
before its output is used. If the update engine is stopped when the slice
starts, the sweep and the hold wait until the update engine starts. The
update engine's own stop and start do not hold the outputs of running
slices.

While ``rst_n`` is asserted every gate is forced open, so every partition
sees the reset. ``test_mode`` also forces every gate open.

7 Resets
========

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain, each alone. Each enters a synchronizer whose two stages are set
asynchronously, and then passes two register stages of equal depth into every
partition and into the top's own registers. The registers themselves reset
synchronously, so the clock of the domain must run while its reset is
asserted, and every register is reset from the fourth edge after the
assertion on. Results of words accepted before an ``rst_n`` assertion may
still come out, correct, until the registers reset. The others are lost.

==============  ==============================================================
Reset           First transfer after the release
==============  ==============================================================
``rst_n``       If E0 is the first rising edge of ``clk`` at which ``rst_n``
                is sampled high, the first input and error words accepted are
                those at edge E0+4. ``out_valid`` stays 0 until the first of
                them comes out. Ring accesses to a ``clk`` domain are served
                once the release is seen by the node's ring side, at most 9
                beats after edge E0+4. Earlier ones are refused.
``ring_rst_n``  If R0 is the first rising edge of ``ring_clk`` at which
                ``ring_rst_n`` is sampled high, the first beat accepted is the
                one at edge R0+4, unless it falls inside a frame (section
                5.3).
==============  ==============================================================

``rst_n`` returns every register, tap table, tap, gain and correlation to its
default, marks every bank word as not written, ends any capture and clears
``STOP``. It does not touch the ring path, so frames keep flowing. A ring
access that was open across the reset completes as refused and is not
performed afterwards; if it had been performed before the reset, the reset
has undone it. ``ring_rst_n`` does not touch any ``clk`` register.

8 Registers
===========

Registers are 32 bits wide at 16-bit word addresses. Bits not listed read 0
and are ignored on write. A write to an address that is not listed, or to a
read-only register, returns bad address.

8.1 Top (node 0)
----------------

The top's registers are listed below.

========  =============  ====  ============  =====================================
Address   Name           Acc   Reset         Fields
========  =============  ====  ============  =====================================
0x000     ID             RO    0x5FE00000    constant
0x001     SCRATCH        RW    0             [31:0] free
0x002     STOP           RW    0             [4:0] stop request: bit 0 slice 0,
                                             1 slice 1, 2 update engine,
                                             3 slice 2, 4 slice 3
0x003     GATE_STATUS    RO    0             [4:0] gate closed, [12:8] sequence
                                             busy (stopping or starting),
                                             [20:16] held (output at 0 until
                                             the restart sweep ends, bit 18
                                             always 0), same bit order as
                                             STOP
========  =============  ====  ============  =====================================

8.2 Slice (nodes 1, 2, 4 and 5)
-------------------------------

The slice registers are listed below. Reset values of ``TABLE`` follow the
strap.

=============  ===========  ====  ==========  ===========================================
Address        Name         Acc   Reset       Fields
=============  ===========  ====  ==========  ===========================================
0x000          ID           RO    see text    [31:16] 0x5FE1, [8] strap, [4:0] TAPS
0x001          CONTROL      RW    0           [0] adapt, [1] freeze
0x002          STATUS       RO    0           [0] frozen, [1] refilled (hold-off
                                              ended), [2] accumulating
0x003          DISTANCE     RW    20          [6:0] D, 1 to 127 (0 is a bad value)
0x004          TABLE        RW    strap       [4:0] L(0), [9:5] L(1), [14:10] L(2),
                                              [19:15] L(3), [24:20] F; each L at
                                              least 1 and F + L(0) + ... + L(3) at
                                              most TAPS, else bad value
0x040+k        TAP[k]       RO    default     [4:0] cr, [12:8] ci (5-bit signed);
                                              0 for k of TAPS or more (k < 28)
0x060+s        GAIN[s]      RO    4096        [13:0] g(s), s = 0 to 3
0x080+k        CORR[k]      RO    0           [31:16] real, [15:0] imaginary part
                                              of the accumulator, read without clear;
                                              0 for k of TAPS or more (k < 28)
0x200+4i+q     CAPTURE      RO    --          bits [32q+31:32q] of capture word i,
                                              i = 0 to 127, q = 0 to 3 (section 4.5)
=============  ===========  ====  ==========  ===========================================

``STATUS.accumulating`` is 1 while the buffer is not frozen, the hold-off
has ended and 16 or more error words have been accepted since it ended.

8.3 Update engine (node 3)
--------------------------

The update engine's registers are listed below. k is the lane, 0 to 3.

=================  ============  ====  ==========  ======================================
Address            Name          Acc   Reset       Fields
=================  ============  ====  ==========  ======================================
0x000              ID            RO    0x5FE20000  constant
0x010+k            LANE_CTRL     RW    0x60        [0] enable, [1] profile, [7:4] step
0x020+k            LANE_STATUS   RO    0           [0] parked, [1] profile in effect,
                                                   [2] rewrite sweep running,
                                                   [31:16] sweeps (wraps)
0x100+64k+a        BANK          RW    default     [27:0] word a of lane k's bank
                                                   (a = 32p + w)
=================  ============  ====  ==========  ======================================

``LANE_STATUS.parked`` is 1 while the lane holds no pair and starts none,
that is when ``enable`` is 0 and no rewrite sweep runs, or while a stop
request parks it.

9 Partition ports
=================

The partitions are connected only by the top, and every partition port is
registered at the partition's edge. The internal links have these timings.

- Correlation read: lane k issues ``corr_req_valid`` with ``corr_req_tap``
  from a register. The slice answers every request, in order, with
  ``corr_rsp_valid`` and ``corr_rsp_data`` ([31:16] real, [15:0] imaginary)
  from a register, so that the lane's input register holds the answer
  exactly three cycles after its output register held the request.
- Coefficient write: lane k issues ``coef_valid``, ``coef_addr`` (0 to 27
  taps, 28 to 31 gains) and ``coef_data`` (taps: [4:0] cr, [9:5] ci; gains:
  [13:0]) from a register. The slice's tap or gain register takes the value
  two cycles later.
- Idle: ``idle_req`` from the top and ``idle_ack`` from the partition are
  levels. The update engine also takes ``park_req[3:0]`` and returns
  ``parked[3:0]`` and ``restart_pending[3:0]``, one per lane.

The slice ports are listed below.

=====================  =====  ======  =========================================
Port                   Dir    Width   Function
=====================  =====  ======  =========================================
``clk``                in     1       gated main clock
``rst_n``              in     1       synchronous reset, active low
``ring_clk``           in     1       ring clock
``ring_rst_n``         in     1       synchronous ring reset, active low
``strap_edge_hi``      in     1       orientation strap, tied at the top
``node_id``            in     3       ring node number, tied at the top
``in_valid``           in     1       input word valid
``in_data``            in     128     four subbands, as on the top port
``out_data``           out    160     four subbands, as on the top port
``err_valid``          in     1       error word valid
``err_sign``           in     16      four subbands, as on the top port
``corr_req_valid``     in     1       correlation read request
``corr_req_tap``       in     5       tap index
``corr_rsp_valid``     out    1       correlation answer valid
``corr_rsp_data``      out    32      correlation, read and cleared
``coef_valid``         in     1       coefficient write
``coef_addr``          in     5       tap or gain index
``coef_data``          in     14      levels or gain
``idle_req``           in     1       stop request
``idle_ack``           out    1       idle
``ring_in_valid``      in     1       ring beat valid
``ring_in_data``       in     16      ring beat
``ring_out_valid``     out    1       ring beat valid
``ring_out_data``      out    16      ring beat
``scan_en``            in     1       scan shift enable
``test_mode``          in     1       test mode
``scan_in``            in     8       scan chain inputs
``scan_out``           out    8       scan chain outputs
=====================  =====  ======  =========================================

The update engine has ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, the
ring ports, ``scan_en`` and ``test_mode`` as above, with ``scan_in[5:0]`` and
``scan_out[5:0]``, and these.

=====================  =====  ======  =========================================
Port                   Dir    Width   Function
=====================  =====  ======  =========================================
``strap_edge_hi``      in     4       straps of slices 0 to 3
``corr_req_valid``     out    4       one bit per lane
``corr_req_tap``       out    20      lane k in [5k+4:5k]
``corr_rsp_valid``     in     4       one bit per lane
``corr_rsp_data``      in     128     lane k in [32k+31:32k]
``coef_valid``         out    4       one bit per lane
``coef_addr``          out    20      lane k in [5k+4:5k]
``coef_data``          out    56      lane k in [14k+13:14k]
``idle_req``           in     1       stop request for the whole engine
``idle_ack``           out    1       every lane parked and ring node idle
``park_req``           in     4       park lane k (stop of slice k)
``parked``             out    4       lane k parked
``restart_pending``    out    4       lane k parked, or in the rewrite sweep
                                      that follows a park
=====================  =====  ======  =========================================

A slice's ``out_data`` carries no valid bit. The top builds ``out_valid``
from its own pipeline of ``in_valid`` and clears the lanes of a stopped
slice. Scan chains stay within one clock domain and one partition. In the
RTL every ``scan_out`` is tied to 0 and the chains are stitched in the
layout.
