.. =============================================================================
.. interface.rst  Ports, stream protocol and registers of Launceston-RMS
.. =============================================================================

==========================
Launceston-RMS Interface
==========================

1. Ports
========

Launceston-RMS takes a push stream of four 10-bit raw pixels per cycle from the
north edge and gives the same stream format in Bayer order at the south edge.
There is no ready signal, because readout cannot stall. Configuration arrives
in-band as packets. The ports are listed below for ``LANES`` = 4. The value in
reset is the one presented from the fourth edge after ``rst_n`` is first
sampled low (section 6). Before the first reset every output but ``pd_out`` is
undefined.

============  =====  ===  =====  ==========================================  ============
Port          Edge   Dir  Width  Function                                    In reset
============  =====  ===  =====  ==========================================  ============
pix_clk       North  in   1      Pixel clock, 1.5 or 1.6 GHz, rising edge
rst_n         North  in   1      Synchronous reset, active low
in_valid      North  in   1      Beat present
in_sof        North  in   1      Frame start or header, with in_valid
in_sol        North  in   1      Row start, with in_valid
in_data       North  in   40     Pixel l (column 4b+l) in bits 10l+9:10l
scan_en       North  in   1      Scan shift enable, 0 in functional mode
scan_in       North  in   16     Scan chain inputs
scan_out      North  out  16     Scan chain outputs                          not reset
out_valid     South  out  1      Output beat present                         0
out_sof       South  out  1      First beat of output row 0                  0
out_sol       South  out  1      First beat of an output row                 0
out_data      South  out  40     Pixel l (column 4b+l) in bits 10l+9:10l     not defined
pd_in         West   in   320    Phase-detect bus in, bit 0 southmost
pd_out        East   out  320    pd_in three edges later, bit 0 southmost    not reset
============  =====  ===  =====  ==========================================  ============

An edge is a rising edge of ``pix_clk``. ``pix_clk`` may be held at either
level for any time, and only its rising edges count. An input is sampled at
edge k when the block's port register captures it at edge k. An output is
presented at edge k when a receiver's register captures it at edge k.
``pd_out`` presented at edge k is ``pd_in`` sampled at edge k-3, at every edge
and through reset.

2. Input stream
===============

2.1 Beats
---------

A beat is an edge at which ``in_valid`` = 1 is sampled. At an edge with
``in_valid`` = 0, ``in_sof``, ``in_sol`` and ``in_data`` are ignored. The flags
of a beat give its kind, as listed below.

========  ======  ======  ====================================================
in_valid  in_sof  in_sol  Beat
========  ======  ======  ====================================================
0         any     any     No beat
1         0       0       Pixel beat, or payload beat of an open packet
1         0       1       Row start
1         1       1       Frame start (a row start that opens a frame)
1         1       0       Header beat of a configuration packet
========  ======  ======  ====================================================

No pixel beat carries ``in_sof`` = 1 with ``in_sol`` = 0, so pixel beats outside
rows are never taken for a header.

2.2 Rows and row slots
----------------------

A row accepted at edge t occupies the N row slots t to t+N-1, where N is the
active WIDTH. The input sampled at edge t+b is group b of the row, whatever its
flags. A slot with ``in_valid`` = 0 is taken as four zero pixels, and the row
still ends after N slots. Input inside row slots is never decoded as a packet or
as a row start.

A row start is accepted only when it passes the row guard. At least N + 32 edges
must have passed since the previous accepted row start, real or virtual, where
N is the active WIDTH. A frame start that passes the guard is accepted in every
state. A row start with ``in_sof`` = 0 that passes the guard is accepted only
inside a frame that has taken fewer than H rows. The engine is idle after reset
and after a frame ends, and it then drops pixel beats until a frame start.

2.3 Frames and the flush
------------------------

After row H-1 the block starts four virtual rows at t(H-1) + P, + 2P, + 3P and
+ 4P, where P = min(t(H-1) - t(H-2), 65535) is the period of the last two rows.
Virtual rows take no input and have no row slots, so input during the flush is
handled as outside any row. A virtual row counts as a row start for the guard.
The next frame start must come at or after t(H-1) + 4P + N + 32, the minimum
vertical blanking (Launceston-RMS Functional Specification, section 10). A
frame start on the edge of a virtual row, or within N + 31 edges after one,
fails the guard and is dropped, and the rows of its frame, whose row starts
carry ``in_sof`` = 0, are dropped with it, since they come during the flush or
after the frame has ended. A frame start that passes the guard before the
minimum abandons the flush, and the last output rows of the frame before it
are lost.

With a constant row period of at most 65,535 edges the minimum is four blank
rows. With fewer blank rows at such a period the next frame start falls on a
virtual row, so every second frame is lost whole, with nothing at the ports to
show it, and the frame after it is taken. A longer row period is judged by the
two rules above with P = 65,535, so the virtual rows come 65,535 edges apart,
sooner than real rows would: fewer than four blank rows can meet the minimum,
and a frame start that comes too early is taken and cuts the flush unless it
falls on a virtual row or within N + 31 edges after one.

3. Output stream
================

Output row y is produced while row y+4 (real or virtual) is processed. Output
group b of output row y is presented at edge t(y+4) + b + 28. ``out_valid`` = 1
marks every output beat, ``out_sol`` = 1 marks group 0 of every output row, and
``out_sof`` = 1 marks group 0 of output row 0. At every edge without an output
beat, ``out_valid``, ``out_sof`` and ``out_sol`` are 0, and ``out_data`` is not
defined. Output rows 0 to H-1 leave in order, N beats each, back to back within
a row. The output stream carries pixel beats only. From release 1.2 no output
pixel exceeds the active WHITE (section 5).

The latency from a raw pixel to the output pixel at the same position is
t(y+4) - t(y) + 28 edges for every pixel, four row times plus 28 cycles.

4. Configuration packets
========================

A packet is a header beat followed by K payload beats in the K edges right
after it. It is decoded only outside row slots, in any state (idle, between
rows, during the flush). The header beat has the fields below.

============  ========  =====================================================
Field         Bits      Value
============  ========  =====================================================
in_valid                1
in_sof                  1
in_sol                  0
Code          39:32     8'hA5 opens a packet, any other code drops the header
Ignored       31:4      any
K             3:0       number of payload beats, 0 to 15
============  ========  =====================================================

Each payload beat has ``in_valid`` = 1, ``in_sof`` = 0 and ``in_sol`` = 0, and the
fields below.

============  ========  =====================================================
Field         Bits      Value
============  ========  =====================================================
Address       39:32     register address (section 5)
Value         31:0      value written to the shadow register
============  ========  =====================================================

A payload beat writes the shadow register at its address. A payload beat with an
unknown address writes nothing and still counts as one of the K beats.

5. Registers
============

Every register has a shadow copy, written by packets, and an active copy, which
is loaded from the shadow copy at each accepted frame start. The frame and its
flush run with the active copy. Reset loads the defaults into both copies. The
registers are write-only, as listed below.

=======  ==========  ================  ========================  =============================
Address  Name        Field             Default                   Stored value
=======  ==========  ================  ========================  =============================
0x01     WIDTH       11:0, groups N    2040                      clamped to 16 to 2,048
0x02     HEIGHT      13:0, rows H      6144                      clamped to 8 to 16,380, then
                                                                 bits 1:0 cleared
0x03     CFA         1:0, origin       0                         as written
0x04     SIM_LO      31:0, entries     0x568ACDEF                as written
                     0 to 7
0x05     SIM_HI      31:0, entries     0x00112234                as written
                     8 to 15
0x06     WHITE       9:0, white        1023                      as written (release 1.2)
                     level
=======  ==========  ================  ========================  =============================

Bits outside a field are ignored. Entry i of the similarity table is bits
4i+3:4i of SIM_LO for i = 0 to 7, and bits 4(i-8)+3:4(i-8) of SIM_HI for i = 8 to
15. The defaults give the table 15, 14, 13, 12, 10, 8, 6, 5, 4, 3, 2, 2, 1, 1, 0,
0. The CFA origin is defined in the Launceston-RMS Functional Specification,
section 2, and the use of the table in section 5.3.

WHITE is present from release 1.2. It is the white level at which every output
pixel is clipped, in every chroma mode, after the clamp to 10 bits
(Launceston-RMS Functional Specification, section 5.4). A write of 0xFFFFFD55,
for example, stores 341. The default of 1023 changes no output. In release 1.1
address 0x06 is unknown, so a payload to it writes nothing, and the outputs
equal those of release 1.2 at the default.

6. Reset
========

``rst_n`` is sampled by a port register and reaches the control registers
through two tree stages. If ``rst_n`` is first sampled low at edge k and first
sampled high again at edge m, with m - k >= 4, the ports behave as listed below.

===================  ==========================================================
Edge                 Behaviour at the ports
===================  ==========================================================
k, k+1               Input is handled normally, and its effect is then cleared
k to k+3             Outputs are presented as without reset
k+2 to m+1           Input is dropped
k+4 to a new frame   ``out_valid``, ``out_sof`` and ``out_sol`` are presented 0
m+2                  First edge whose input can be accepted
===================  ==========================================================

The minimum reset length is RESET_MIN = 4 consecutive low samples. A shorter
reset is outside this specification. Reset loads the register defaults, ends
any frame, flush or packet, and leaves the engine idle with no previous row
start, so the guard is met by the first frame start. After reset, beats are
dropped until a header beat or a frame start. ``pd_out`` is not reset.

7. Requests that meet
=====================

7.1 Packets and registers
-------------------------

The outcome of each case in which packets meet each other, a register or the
row engine is given below.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
Packet during the flush                    Decoded, because virtual rows have no row slots.
                                           The writes go to the shadow registers, the flush
                                           keeps the active values of its frame, and the
                                           next accepted frame start loads the new values.
Packet between rows of a frame             Decoded as during the flush, and takes effect at
                                           the next accepted frame start.
Two writes to one register before the      The write sampled last wins, whether the writes
next frame start                           are in one packet or in several.
Writes to different registers              Independent, so their order is free.
Header with a code other than 8'hA5        Dropped. The beats after it are handled as beats
                                           outside rows, so they write nothing.
Empty packet (K = 0)                       Opens nothing. The next edge is handled normally.
Edge with in_valid = 0 before K payloads   Cuts the packet. Writes already made stay.
Beat with in_sof or in_sol set before K    Cuts the packet, and is then handled as if no
payloads                                   packet were open, as a header, a row start or a
                                           frame start.
Header with 8'hA5 while a packet is open   Cuts the open packet and opens a new one.
Header with another code while a packet    Cuts the open packet, and is then dropped.
is open
Payload with an unknown address            Writes nothing and counts as one of the K beats.
Beats after the K payloads                 Handled as beats outside rows. Pixel beats are
                                           dropped.
Header beat inside row slots               Not decoded. It is pixel data of its group.
Frame start after a payload                The payload sampled at the edge before is in the
                                           shadow registers and is loaded by that frame start.
Frame start that the guard drops after a   Loads nothing. The frame or flush in progress keeps
write                                      its active values, and the write waits in the shadow
                                           registers for the next accepted frame start.
Write to WHITE while an output row is      The row keeps the active WHITE. Every output beat
presented                                  of a row leaves before the next row start can be
                                           accepted, so the active value never changes under
                                           an output row.
Frames back to back with different WHITE   Each frame and its flush are clipped at the value
                                           that its own frame start loaded.
=========================================  ====================================================

7.2 Frames and rows
-------------------

The outcome of each case in which row starts meet a frame, the flush or the
guard is given below.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
Frame start before the flush ends          Accepted if it passes the guard. It abandons the
                                           flush, and output rows whose virtual row has not
                                           started are never output. An output row that has
                                           started ends before the frame start, because 28 <
                                           32.
Frame start inside a frame                 Accepted if it passes the guard, and abandons the
                                           frame in the same way.
Frame start on the edge of a virtual row   The virtual row is taken first, so the frame start
                                           fails the guard and is dropped.
Early row or frame start (guard fails)     Dropped with its row. Its beats are not row slots,
                                           and it does not become the previous row start, so
                                           a later beat can start a row as soon as the guard
                                           passes, even one edge later.
Row start with in_sof = 0 outside a frame  Dropped with its row, and does not count for the
                                           guard. This covers idle, the flush, the end of a
                                           frame, and every row beyond H.
Row or frame start inside row slots        Pixel data of its group.
Rows with more than N beats                Beats after the N slots are outside the row and
                                           are handled as such. Pixel beats are dropped.
Rows with fewer than N beats               The missing slots are zero pixels.
Gaps of in_valid inside a row              Each slot without a beat is four zero pixels. The
                                           row keeps its N slots, and the line-buffer
                                           schedule does not move.
Period P above 65,535 edges                P saturates at 65,535.
=========================================  ====================================================

7.3 Reset
---------

The outcome of a reset in each phase of the stream is given below. In every
phase the register defaults are loaded (from release 1.2 with WHITE = 1023)
and the engine is left idle. Input from edge m+2 on is handled as after the
first reset. A frame after a reset is therefore clipped at 1023 unless a packet
writes WHITE before its frame start.

=========================================  ====================================================
Phase at edge k                            Outcome
=========================================  ====================================================
Idle                                       The registers return to their defaults. Nothing
                                           else is seen at the ports.
In a row                                   The frame is ended. The remaining slots of the row
                                           are dropped, and its later beats, including those
                                           that carry the header code, are pixel beats of an
                                           idle engine, which are dropped. An output row in
                                           flight is presented up to edge k+3 and cut from
                                           k+4.
In the flush                               The flush is ended, and an output row in flight is
                                           cut from edge k+4. The remaining output rows of
                                           the frame are never output.
In a packet                                Payloads sampled at k and k+1 are written and then
                                           cleared by the defaults. The remaining payloads are
                                           dropped, and after m+2 they are pixel beats of an
                                           idle engine.
Frame start sampled at k or k+1            Accepted and then cleared.
Frame start sampled at m+1                 Dropped.
Frame start sampled at m+2                 Accepted, with the default registers.
=========================================  ====================================================
