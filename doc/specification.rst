.. =============================================================================
.. specification.rst  Functional specification of Launceston-RMS
.. =============================================================================

=========================================
Launceston-RMS Functional Specification
=========================================

1. Design and function
======================

Launceston-RMS converts the Quad-Bayer raw stream of a stacked 50 MP sensor into
a Bayer stream at the sensor's readout rate. It is hardened as one flat ASAP7
block, named ``launceston``, with sixteen 256x256 single-port SRAM macros. One
layout serves two speed grades, 1.5 GHz and 1.6 GHz (section 13).

Every raw row passes through two passes. The guide pass computes a 12-bit green
value with two fractional bits at every site. The chroma pass then gives each
site its Bayer colour. Where the Bayer colour equals the raw colour, the raw
pixel is passed through. Where the Bayer colour is green, the rounded guide is
output. Where the Bayer colour is red or blue and differs from the raw colour,
the output is the guide plus a similarity-weighted mean of colour minus guide
over up to eight samples of that colour in a 5x5 window. Both passes read a line
buffer of sixteen SRAM macros through a window register file of standard cells.
From release 1.2 every output pixel is then clipped at a programmable white
level (section 5.4).

A 320-bit phase-detect bus crosses the block from west to east through three
register stages with no logic. It is not reset and keeps passing data during
reset.

The figures of the block at ``LANES`` = 4, the planned and specified width, are
listed below.

=============================  ==============================================
Figure                         Value
=============================  ==============================================
Throughput                     4 pixels per cycle, one group of 4 per cycle
Full-width row                 8,160 pixels, 2,040 groups
Row time (120 blanking edges)  2,160 cycles, 1.44 us at 1.5 GHz and 1.35 us
                               at 1.6 GHz
Latency                        four row times plus 28 cycles (section 6.5)
Frame width                    16 to 2,048 groups (64 to 8,192 pixels)
Frame height                   8 to 16,380 rows, a multiple of 4
Line buffer                    16 macros of 256 words of 256 bits
Window register file           3 group slots, 1,440 bits
=============================  ==============================================

The units of the block, in data-flow order, are given below. Each is one
module.

========================  =====================================================
Unit                      Function
========================  =====================================================
``input_stage``           Port registers, beats sorted into pixel and packet
``packet_decoder``        Configuration packets, written to the registers
``config_registers``      Shadow and active registers, loaded at frame start
``position_counter``      Row, column, bank and colour phases
``line_buffer``           Bank schedule, SRAM wrappers, read and write paths
``guide_window``          Raw rows r-4 to r around each lane, with border fill
``guide_lane``            Green estimate of one lane
``window_register_file``  Three group slots, two write and 32 read ports
``chroma_lane``           Similarity weights, weighted mean, rounding, clamp
``output_stage``          Bayer stream, flush of the last rows, white-level
                          clip, port registers
``phase_detect_pipe``     Three register stages of the through bus
``sram_256x256``          Wrapper of the SRAM macro
``clock_gate``            Wrapper of the integrated clock gate
========================  =====================================================

The ports, the packet format and the register map are given in the
Launceston-RMS Interface document. A reference model written from this
specification gives the expected output of every run of the testbench, bit by
bit and edge by edge.

2. Colour filter arrays
=======================

The 2x2 Bayer cell is C = [[R, G], [G, B]]. A Quad-Bayer array repeats the same
cell with every colour doubled in both directions, so its period is 4x4 and its
rows and columns come in pairs of one colour.

The register CFA (two bits, o1 o0) selects the colour of the top-left 2x2 block
of the raw frame, as shown below. The two bits move the raw pattern by two rows
(o1) and two columns (o0). A Bayer pattern repeats every two rows and columns,
so the output pattern does not move, and its top-left site is red at every
origin.

===  ====  ==================  ==================
CFA  o1o0  Top-left raw block  Top-left Bayer site
===  ====  ==================  ==================
0    00    R                   R
1    01    G (Gr)              R
2    10    G (Gb)              R
3    11    B                   R
===  ====  ==================  ==================

The colours at row y and column x of a frame are defined through the colour
phase (Y, X), with Y = (y mod 4) XOR 2*o1 and X = (x mod 4) XOR 2*o0. The raw
colour is C[Y >> 1][X >> 1] and the Bayer output colour is C[Y & 1][X & 1], which
is C[y & 1][x & 1] at every origin. The colours of the sixteen phases are listed
below, raw colour first.

=====  =======  =======  =======  =======
Y      X = 0    X = 1    X = 2    X = 3
=====  =======  =======  =======  =======
0      R / R    R / G    G / R    G / G
1      R / G    R / B    G / G    G / B
2      G / R    G / G    B / R    B / G
3      G / G    G / B    B / G    B / B
=====  =======  =======  =======  =======

Each phase selects a chroma mode, as given below. The mode is pass where the
two colours agree, green where the output is green, and weighted otherwise.

=====  ========  ========  ========  ========
Y      X = 0     X = 1     X = 2     X = 3
=====  ========  ========  ========  ========
0      pass      green     weighted  pass
1      green     weighted  pass      weighted
2      weighted  pass      weighted  green
3      pass      weighted  green     pass
=====  ========  ========  ========  ========

A frame is W = 4*N pixels wide (N groups of four columns) and H rows high, and H
is a multiple of 4.

3. Border fill
==============

A sample outside the frame is replaced by a real sample. The row and the column
are mapped independently, for raw and guide samples alike.

* m(i) = 2 for i < 0.
* m(i) = S - 3 for i >= S, where S is H for rows and W for columns.
* m(i) = i otherwise.

A raw sample (y, x) therefore reads raw[m(y)][m(x)], and a guide sample reads
guide[m(y)][m(x)]. No window reaches farther than two rows or columns outside
the frame, so the fill takes the four forms below, the same for rows and
columns.

==============  =================  ===============
Centre          Outside offsets    Taken from
==============  =================  ===============
0               -2, -1             +2 (index 2)
1               -2                 +1 (index 2)
S-2             +2                 -1 (index S-3)
S-1             +1, +2             -2 (index S-3)
==============  =================  ===============

The rule keeps the raw colour of every sample. Rows -2 and -1 lie in the same
colour pair as rows 2 and 3 (y >> 1 is odd for all four), and rows H and H+1
lie in the same pair as rows H-4 and H-3, because H is a multiple of 4. The same
holds for columns. The CFA origin only inverts the pair bit of every row or of
every column, so the map is the same for all four origins. A plain mirror
cannot serve, because the rows of a Quad-Bayer array come in pairs of one colour
and the mirror of row -1 is row 1, which lies in the other colour pair.

The fill takes only rows that the line buffer holds at the time. The guide pass
for row 0 runs while raw row 2 arrives, and row 3 has not yet arrived, so rows
-2 and -1 are both taken from row 2. At the bottom, rows H and H+1 are taken
from row H-3, which read A and the window register file still hold during the
flush (section 7).

4. Guide pass
=============

The guide is a green value in quarter units (12 bits, two fractional bits) at
every site (y, x) of the frame. All samples are taken through the fill of
section 3.

Where the raw colour is green, the guide is 4 * raw(y, x). At a red or blue site
the position in the 2x2 block is p = x & 1 and q = y & 1. The near and far green
neighbours are taken as follows.

=====  ===========  =============  =============
Value  Selected by  When 0         When 1
=====  ===========  =============  =============
Hn     p            raw(y, x-1)    raw(y, x+1)
Hf     p            raw(y, x+2)    raw(y, x-2)
Vn     q            raw(y-1, x)    raw(y+1, x)
Vf     q            raw(y+2, x)    raw(y-2, x)
=====  ===========  =============  =============

All four are green sites. The two estimates and their weights are then
computed as follows.

* gh = 3*Hn + Hf and gv = 3*Vn + Vf, in quarter units.
* dh = \|Hn - Hf\|, dv = \|Vn - Vf\| and S = dh + dv.
* a = 4 when S = 0. Otherwise a is the number of k in 1 to 8 for which
  16*dv >= (2k-1)*S, which is 8*dv/S rounded half up.
* guide = (a*gh + (8-a)*gv + 4) >> 3.

The weight a, in eighths, goes to the horizontal estimate and grows with the
vertical difference, so the estimate along the direction of the smaller
difference dominates. The pass reads raw rows y-2 to y+2 and columns x-2 to x+2
in a cross. The widths below are those that the ranges need, with raw values of
0 to 1,023.

====================  =================  ==========
Quantity              Range              Width
====================  =================  ==========
gh, gv                0 to 4,092         12 bits
dh, dv                0 to 1,023         10 bits
S                     0 to 2,046         11 bits
16*dv                 0 to 16,368        14 bits
(2k-1)*S              0 to 30,690        15 bits
a                     0 to 8             4 bits
a*gh + (8-a)*gv + 4   0 to 32,740        15 bits
guide                 0 to 4,092         12 bits
====================  =================  ==========

5. Chroma pass
==============

5.1 Modes
---------

At every site the chroma pass takes the mode of its colour phase (section 2).
In pass mode the output is raw(y, x). In green mode the output is
(guide(y, x) + 2) >> 2. In weighted mode the output is formed from the samples
of section 5.2 with the weights of section 5.3. From release 1.2 the value of
every mode is then clipped at the white level of section 5.4.

5.2 Sample sets
---------------

The samples of a weighted site are the sites (y+dy, x+dx), with dy and dx from
-2 to 2, whose raw colour is the output colour, in row-major order (dy first,
then dx, both ascending). A 5x5 window holds 6 or 9 of them. Where there are
nine, the sample at (+2, +2) is left out, so at most eight are used and a lane
needs eight read ports. The six weighted phases and their sets are given below.
The sample set is the product of the dy set and the dx set.

=====  =======  ==========  ==========  =====
Y, X   Colours  dy set      dx set      Used
=====  =======  ==========  ==========  =====
0, 2   G to R   0, 1        -2, -1, 2   6
2, 0   G to R   -2, -1, 2   0, 1        6
2, 2   B to R   -2, -1, 2   -2, -1, 2   8
1, 1   R to B   -2, 1, 2    -2, 1, 2    8
1, 3   G to B   -2, 1, 2    -1, 0       6
3, 1   G to B   -1, 0       -2, 1, 2    6
=====  =======  ==========  ==========  =====

Sample k of a set, counted from 0 in that order, is read by read port k of the
lane (section 8). Ports 6 and 7 are unused in the six-sample phases.

5.3 Weights and mean
--------------------

For each used sample i, with raw value raw_i and guide value guide_i, both
through the fill, and with guide_c = guide(y, x), the pass computes the
following.

* d_i = 4*raw_i - guide_i, the colour minus guide in quarter units.
* idx_i = min(\|guide_i - guide_c\| >> 5, 15).
* w_i = SIM[idx_i], an entry of the 16-entry similarity table (4 bits each).
* S = sum of w_i and num = sum of w_i * d_i.
* R = RECIP[S].
* acc = guide_c * 2^15 + num * R + 2^16.
* out = min(max(acc >> 17, 0), 1023), with an arithmetic shift (floor toward
  minus infinity).

The output is (guide_c + num/S) / 4 in pixel units, with 1/S taken from the
reciprocal table, rounded half up and clamped to 10 bits. The term 2^16 is one
half of the final step of 2^17, and the shift rounds toward minus infinity, so
a result with a negative mean is rounded half up like any other. For example,
guide_c = 104 with one sample of d = -6 and weight 1, the others at weight 0,
gives (104 - 6) / 4 = 24.5, which is output as 25. Since 1/S is taken from the
table, a half can round down where S * RECIP[S] is not 32,768: where it
exceeds 32,768 and num is negative, or where it falls short of 32,768 and num
is positive. The same example with weight 15, the default table's entry for
idx 0, gives 24, since 15 * 2,185 = 32,775 and num * R / 2^15 = -6.0013.
With weight 6 and d = +2 at guide_c = 100, (100 + 2) / 4 = 25.5 is output as
25, since 6 * 5,461 = 32,766. A negative acc always ends at 0 after the
clamp.

The reciprocal table holds RECIP[0] = 0 and RECIP[s] =
floor((32768 + floor(s/2)) / s) for s = 1 to 120, which is 2^15/s rounded half
up. The largest entry, RECIP[1] = 32768, needs 16 unsigned bits, and s * RECIP[s]
stays between 32,712 and 32,816. When every weight is 0, S = 0, R = 0 and acc =
guide_c * 2^15 + 2^16, so the output is (guide_c + 2) >> 2, the same as in
green mode.

The default similarity table, entries 0 to 15, is 15, 14, 13, 12, 10, 8, 6, 5,
4, 3, 2, 2, 1, 1, 0, 0. The widths that the ranges need are listed below, with
guide values of 0 to 4,092.

====================  ===============================  ==================
Quantity              Range                            Width
====================  ===============================  ==================
d_i                   -4,092 to 4,092                  13 bits signed
idx_i                 0 to 15                          4 bits
w_i * d_i             -61,380 to 61,380                17 bits signed
S                     0 to 120                         7 bits
num                   -491,040 to 491,040              20 bits signed
R                     0 to 32,768                      16 bits
num * R               -134,283,072 to 134,283,072      29 bits signed
guide_c * 2^15        0 to 134,086,656                 27 bits
acc                   -134,217,536 to 268,435,264      29 bits signed
acc >> 17             -1,024 to 2,047                  12 bits signed
====================  ===============================  ==================

5.4 White-level clip
--------------------

The raw samples of the window do not bound the guide plus the weighted mean of
colour minus guide. Near saturated highlights a red or blue output can
therefore exceed the code at which the sensor's raw pixels saturate, and the
image pipeline after the CSI-2 packer would take such a code as valid colour.
From release 1.2 every output pixel is clipped at the white level held in
register WHITE (Launceston-RMS Interface, section 5).

* out = min(v, W), where v is the value of section 5.1 after the clamp to 10
  bits and W is the active WHITE of the frame, 0 to 1,023.

The clip applies in pass, green and weighted mode alike. A pass-mode output is
therefore min(raw(y, x), W), and W = 0 gives 0 at every site. The default
W = 1,023 changes no value, and the output then equals that of release 1.1 bit
for bit and edge for edge. The clip adds no cycle, and L stays 28. Release 1.1
has no WHITE register, and its output is v.

From release 2.0 the clip is part of the RTL and of the reference model.
Release 1.2 carried it as a functional ECO on the routed database of release
1.1.

A frame and its flush are clipped at the active WHITE that its accepted frame
start loaded (section 6.3). Every output beat of a row is presented before the
next row start can be accepted (section 6.7), and an output row meets only one
value of WHITE.

6. Stream and row engine
========================

6.1 Edges, beats and row slots
------------------------------

An edge is a rising edge of ``pix_clk``. An input is sampled at edge k when the
block's port register captures it at edge k, and an output is presented at edge
k when a receiver's register captures it at edge k. A beat is an edge at which
``in_valid`` = 1 is sampled. A beat with ``in_sol`` = 1 is a row start, and a
row start with ``in_sof`` = 1 is a frame start.

A row accepted at edge t occupies the N row slots t to t+N-1, where N is the
active WIDTH. The input sampled at edge t+b is group b of the row whatever its
flags, and a slot with ``in_valid`` = 0 is taken as four zero pixels. The row
engine is therefore driven by slots and not by beats, and a gap in ``in_valid``
moves nothing in the schedule. Input after the N slots is outside the row.

6.2 Row guard
-------------

A row start, frame starts included, is accepted only if at least N + HB_MIN
edges have passed since the previous accepted row start, real or virtual
(t_new - t_prev >= N + HB_MIN, HB_MIN = 32), where N is the active WIDTH, which
is the width of the previous row. A row start that fails the guard is dropped
with the rest of its row, its slots are not row slots, and it does not become
the previous row start. After reset there is no previous row start and the guard
is met.

6.3 Frames
----------

A frame start that passes the guard is accepted in every state. It abandons the
frame or the flush in progress, whose output rows that have not started are
never output, loads the active registers from the shadow registers, and is row 0
of the new frame. A row start with ``in_sof`` = 0 that passes the guard is
accepted only inside a frame that has taken fewer than H rows, and becomes its
next row. Every other row start is dropped with its row. After reset, and after
a frame ends, the engine is idle and drops pixel beats until a frame start.

6.4 Flush
---------

The last four output rows of a frame need rows below it, which the sensor does
not send. The engine measures the period of the last two rows,
P = min(t(H-1) - t(H-2), 65535), and starts four virtual rows H to H+3 at
t(H-1) + P, + 2P, + 3P and + 4P. A virtual row takes no input and has no row
slots, so input during the flush is handled as outside any row. A virtual row
reads and writes the line buffer like a real row, and the fill of section 3
stands in for the rows below the frame. Because the guard held at row H-1, P >= N + HB_MIN,
and the virtual rows keep the spacing of the real ones. A virtual row counts as
a row start for the guard. When a virtual row and a frame start fall on one
edge, the virtual row is taken first, so the frame start fails the guard and is
dropped. The frame ends at t(H+3) + N, after the N groups of row H+3.

6.5 Output and latency
----------------------

While row r, real or virtual, is processed, with 4 <= r <= H+3, output row
y = r-4 is produced. Output group b of output row y is presented at edge
t(r) + b + L, with L = 28. ``out_valid`` = 1 marks it, ``out_sol`` = 1 marks
group 0, and ``out_sof`` = 1 marks group 0 of output row 0. At every other edge
``out_valid``, ``out_sof`` and ``out_sol`` are 0. Output rows 0 to H-1 leave in
order, N beats each, back to back within a row.

Raw group b of row y is sampled at t(y) + b, and output group b of the same row
is presented at t(y+4) + b + 28. The latency is therefore t(y+4) - t(y) + 28
edges for every pixel, four row times plus 28 cycles, which meets the bound of
four row times plus 40 cycles with 12 cycles to spare. Four row times are the
least that a 5x5 window in each of two passes allows, because the guide of row
y+2 needs raw row y+4 and the chroma of row y needs the guide of row y+2. The
full-width workload, with rows every 2,160 edges, has a latency of
4 * 2,160 + 28 = 8,668 cycles.

6.6 Throughput
--------------

One group of four pixels enters in every row slot, so the throughput is 4 pixels
per cycle. An 8,160-pixel row is 2,040 slots, and with 120 blanking edges a row
starts every 2,160 cycles, which is 1.44 us at 1.5 GHz and 1.35 us at 1.6 GHz.
Output rows leave at the same period, and the flush keeps it with P = 2,160.

6.7 One row in flight
---------------------

The last output beat of a row starting at t is presented at t + N - 1 + 28, and
the next row cannot start before t + N + 32, because L = 28 < HB_MIN = 32. Every
computation and line-buffer access of a row therefore ends before the next row's
first group enters. The row index, colour phase and fill codes are per-row
registers loaded at each row start, and active registers loaded at a frame start
never meet work in flight.

7. Line buffer
==============

7.1 Contents and word layout
----------------------------

While raw row r arrives, the guide pass produces guide row r-2 from raw rows r-4
to r, and the chroma pass produces output row r-4 from raw rows r-6 to r-2 and
guide rows r-6 to r-2. The line buffer therefore holds raw rows r-6 to r-1 (six)
and guide rows r-6 to r-3 (four), since guide row r-2 comes from the guide pass
in the same row time.

One word holds one group of every buffered row. A raw word is 6 rows of 4
pixels of 10 bits, 240 bits, and a guide word is 4 rows of 4 values of 12 bits,
192 bits. Both are stored in 256-bit words, with the bits above 240 and 192
written as 0. The layouts are given below, as read in row time r, with lane l of
a row in bits 10l+9 to 10l (raw) or 12l+11 to 12l (guide) of its field.

==========  ======================  ==============================
Word        Bits                    Content
==========  ======================  ==============================
Raw         40i+39 to 40i           raw row r-6+i, i = 0 to 5
Raw         255 to 240              0
Guide       48i+47 to 48i           guide row r-6+i, i = 0 to 3
Guide       255 to 192              0
==========  ======================  ==============================

Write W in row time r-1 stores rows r-6 to r-1. These are fields 1 to 5 of the
raw word read in that row time, moved down by one field, with the new row r-1
in field 5, and the guide word is formed in the same way. The shift by one row
is wiring, and no row rotation is needed.

7.2 Banks
---------

The buffer uses eight raw banks and eight guide banks, each one
``fakeram7_256x256`` macro of 256 words. Group g of a row is held in bank g mod 8
at address floor(g / 8). Eight banks of 256 words hold 2,048 groups, which is
the largest WIDTH, and a full-width row of 2,040 groups uses 255 addresses in
every bank. The sixteen macros hold 16 * 256 * 256 = 1,048,576 bits.

7.3 Accesses
------------

Each group of each row, real or virtual, needs three accesses.

* Read A reads the raw word of group g for the guide window (rows r-4 to r-1,
  160 bits), to meet raw group g of row r.
* Read B reads the raw and guide words of group g for the window register file
  (432 bits).
* Write W writes raw rows r-5 to r and guide rows r-5 to r-2 of group g (432
  bits) when the group leaves the window register file.

The raw bank of group g sees all three accesses, and the guide bank sees read B
and write W. The macro's read data is valid only in the cycle after a read.
Each macro is clocked through a clock gate of its own, which passes the clock
edge only when the macro is enabled for an access. The macro's model draws
its energy on every clock edge, and the raw banks are enabled on about a
third of the edges and the guide banks on about a quarter in the workload
(Launceston-RMS Physical Design, section 10).

Each access of group g of a row starting at t is made at edge t + g + o, with a
fixed offset o_A, o_B or o_W for read A, read B and write W. The offsets meet
three rules.

* 0 <= o_A < o_B < o_W < HB_MIN = 32.
* o_A, o_B and o_W differ modulo 8.
* They are the same for every row, real or virtual, and do not depend on
  ``in_valid``.

Read A of group 0 cannot be made before the row start has been sampled, so
every access of a group comes at or after its slot, and the input group is
delayed to meet read A. No access is made in the blanking ahead of a row. The
offsets are internal to the line buffer and are not seen at the ports.

7.4 Freedom from bank conflicts
-------------------------------

Each bank is single-ported, so no two accesses may meet in one bank at one edge.
At an edge e within one row, the three accesses address groups e - t - o_A,
e - t - o_B and e - t - o_W. Their banks differ because the offsets differ
modulo 8.

Across rows, the last access of a row starting at t is write W of group N-1, at
t + N - 1 + o_W <= t + N + 30. The first access of the next row is read A of
group 0, at t' + o_A >= t + N + 32 by the guard. Two rows therefore never access
the buffer at one edge, whatever the blanking, because HB_MIN exceeds the
longest offset. The blanking length enters the schedule only through this
separation, so every residue modulo 8 is free of conflicts. The flush keeps the
same separation, since P >= N + HB_MIN.

The order of data is kept as well. Within a row, reads A and B of group g
precede write W of group g, so they read the old word. The next row reads group
g at t' + g + o_A > t + g + o_W, so it reads the new word. Gaps of ``in_valid``
do not move any access, because the row runs on slots. A reset clears the valid
flags of every access at edge k+3 (section 9), so a row cut by reset makes no
further access, and the first row after the release finds every bank free.

8. Window register file
=======================

The window register file holds three group slots, which are 12 columns. The
window of lane l of centre group b spans columns 4b+l-2 to 4b+l+2, which lie in
groups b-1, b and b+1 for every lane. Each slot holds raw rows r-6 to r-1 and
guide rows r-6 to r-2 of one group, as listed below.

======================  ===============================  ==========
Content                 Size                             Bits
======================  ===============================  ==========
Raw rows of a slot      6 rows * 4 pixels * 10 bits      240
Guide rows of a slot    5 rows * 4 values * 12 bits      240
Three slots             3 * 480                          1,440
======================  ===============================  ==========

Write port 0 writes the 432-bit read-B word of the group that enters. Write port
1 writes guide row r-2 of the same group (48 bits) from the guide pass, in the
same cycle. The slot that is evicted gives write W its raw rows r-5 to r-1 and
guide rows r-5 to r-2, and raw row r comes from an input delay line.

The file is read by 32 ports, eight for each lane, and each port returns the
raw and guide values of one site (22 bits). Port k of a lane returns sample k of
the set of section 5.2, through the fill of section 3, with a used flag. A port
is addressed by its lane's colour phase and by the row and column fill codes,
and its value reaches the lane register in one cycle. Each lane also reads its
centre raw and guide values.

A port's multiplexer needs only the sites that its lane can address over every
colour phase, both column origins and every fill case, within the 5 rows by 8
columns of the window. The number of such sites for each port is given below,
180 in all, where a multiplexer over the whole window would take 40 sites for
every port, 1,280 in all.

====  ======  ======  ======  ======  ======  ======  ======  ======  =====
Lane  Port 0  Port 1  Port 2  Port 3  Port 4  Port 5  Port 6  Port 7  Total
====  ======  ======  ======  ======  ======  ======  ======  ======  =====
0     8       8       5       8       8       5       4       4       50
1     8       5       5       8       5       5       4       2       42
2     5       5       8       5       5       8       2       2       40
3     5       8       8       5       8       8       2       4       48
====  ======  ======  ======  ======  ======  ======  ======  ======  =====

9. Reset
========

The block has one clock and one reset. ``rst_n`` is synchronous and active low.
It passes a port register and two stages of a pipelined reset tree, so every
reset path is timed in one cycle. Reset clears the control state and every valid
flag and loads the register defaults in the shadow and the active registers.
Datapath registers and SRAM contents are undefined after reset, and the
phase-detect bus is not reset. A clock gate in front of a register with a reset
value is enabled while reset is active.

If ``rst_n`` is first sampled low at edge k and first sampled high again at edge
m, the ports behave as follows.

===================  ==========================================================
Edge                 Behaviour
===================  ==========================================================
k, k+1               Input is handled normally, and its effect is then cleared
k+1 to k+3           Outputs are presented as without reset
k+2 to m+1           Input is dropped
k+3 to m+2           Every control register is cleared
k+4 to a new frame   ``out_valid``, ``out_sof`` and ``out_sol`` are presented 0
m+2                  First edge whose input can be accepted
===================  ==========================================================

The entry latency is therefore three edges to the control registers and four to
the output pins, and the recovery latency is two edges at the input. Input
sampled from k+2 to m+1 would be taken at edges k+3 to m+2, while the control
registers are in reset, so no input is accepted while the logic behind the port
is in reset. After the release ``out_valid`` stays 0 until the first output row of a new frame, which
cannot come before m + 2 + 4 * (N + HB_MIN) + 28.

The minimum reset length is RESET_MIN = 4 consecutive low samples. Four edges
are the depth from the ``rst_n`` pin to the output pins, three stages to the
control registers and one through the output port registers. With m >= k + 4,
``out_valid`` has been presented low at edge k+4 <= m, so the reset is seen at
every port no later than the edge at which its release is sampled, and the
control registers are held in reset for at least the four edges k+3 to k+6. Every valid flag is cleared on the
same edge, so the depth of the datapath pipelines adds nothing to the minimum.

10. Blanking
============

The minimum horizontal blanking is HB_MIN = 32 edges, from the end of a row's
slots to the next row start (t_new - t_prev >= N + 32). It covers the latency of
28 edges and the longest line-buffer offset (sections 6.7 and 7.4). The
full-width workload uses 120.

The minimum vertical blanking follows from the flush. The next frame start must
come at or after t(H-1) + 4P + N + HB_MIN, which is 4P + 32 edges after the
slots of the last row. With P = 2,160 this is 8,672 edges, or 5.78 us at
1.5 GHz and 5.42 us at 1.6 GHz. A frame start that passes the guard earlier
abandons the flush, and the last output rows of the frame are lost. A frame
start that fails the guard is dropped.

11. RTL freeze
==============

The RTL was frozen at commit 61ce0b1 for release 1.0. Release 1.1 changed it
once, at commit d311dfa, to clock each line-buffer macro through its own clock
gate, with release 1.0.1's power report as the reason; the files under
``rtl/`` at that commit are the ones synthesized, placed and routed for
release 1.1's sign-off run. The outline is fixed with the freeze and did not
change. The core is 343.98 by 171.99 um and the die 345.06 by
172.53 um (59,533 um2), exactly twice as wide as tall, derived at 56% starting
utilization in the Launceston-RMS Physical Design, section 1.1. After the
freeze an RTL change needs a reason from a report, a review or a failing test.

Release 1.2 left the files under ``rtl/`` as frozen and carried its
white-level clip (section 5.4) as a functional ECO on the routed database of
release 1.1, with the RTL change kept as a patch applied to a copy. Release 2.0
folds the clip into the RTL and the reference model and builds a new layout
on the outline, pins and pin order of release 1.2.

The RTL of release 2.0 freezes once placed setup at SS at 1.6 GHz, with the
scan flops, clock gates, 5% OCV and uncertainty included, is at least 0 ps on
every path class of section 13.4. It is frozen at commit 26b126e, which folds
the clip into ``rtl/`` and changes nothing else. After the clock tree of the
first 1.6 GHz layout, on placement's wire estimates, the worst setup path of
the whole block read +5.7 ps at SS, so every class was at 0 ps or more, and
no timing report gave a reason to change the RTL (Launceston-RMS Release 2.0
run record, section 3).

12. Verification
================

The top-level testbench replays one case per run. The reference model writes
the stimulus and the expected output of each case, and the testbench compares
``out_valid``, ``out_sof`` and ``out_sol`` at every edge from the fourth edge
after the first reset sample, and ``out_data`` at every output beat. It also
checks the output rules of section 6.5 and ``pd_out`` by itself. After a reset
it requires ``out_valid`` = 0 from k+4 until a new frame can output, which is
no earlier than m + 2 + 4 * (16 + HB_MIN) + 28 = m + 222, and a frame start on
the first output row. A reset shorter than RESET_MIN is rejected by the case
generator and fails the testbench. The runs are listed below.

=================  ======  =====================================================
Run                Edges   Content
=================  ======  =====================================================
``workload``       25,860  Full-width frame, throughput and latency figures
``borders``        7,696   Every CFA origin, first and last rows and columns
``blanking``       6,759   Horizontal blanking from HB_MIN, frame starts in the
                           flush
``packets``        6,260   Packet cases of the Interface, section 7.1
``reset``          9,146   Reset in a row, the flush, a packet and idle
``gaps``           2,588   Gaps of ``in_valid`` in rows, early row starts
``random``         14,236  Random sizes, origins, tables and blanking
``reset_rows``     12,261  Reset in row beats and horizontal blanking
``reset_flush``    10,864  Reset in the flush, vertical blanking and packets
``reset_release``  5,728   Input at the edges around the release
``reset_start``    1,252   Minimum reset from the first edge
``white_level``    3,559   White-level clip in every mode, its shadow and
                           active copies and its reset (release 1.2)
=================  ======  =====================================================

The first eleven runs are those of release 1.1, and their pairs of files are
locked. ``white_level`` was added by release 1.2 and needs the clip. The
reference model writes all twelve pairs, and with WHITE at its default it
writes the eleven locked pairs byte for byte. ``make cases`` has the model
write every pair and compares each with the committed one. ``make cases-bad``
requires that comparison to fail on ``workload`` and ``white_level`` for a
model whose WHITE default is 1,022.

12.1 Reset cases
----------------

Every reset of the reset runs is RESET_MIN = 4 samples long, except the reset
of 8 samples that opens each run other than ``reset_start``, and one of 10
samples in ``reset``. The sensor goes on
sending the rows of a cut frame through the reset and one row start past the
release, and these rows must be dropped. Every reset is followed by a whole
frame that must match the model bit for bit. That frame writes only WIDTH and
HEIGHT, or these and CFA, so the defaults that the reset loads are seen in its
output, while the cut frame ran with another CFA and a random similarity table.
After a reset in the flush the next packet waits 224 edges, so a flush that
the reset failed to end would show its virtual rows. The cases are listed
below, with N = 16 and HB_MIN between rows unless stated.

=================  ===========================================  ==================================
Run                Edge k of the reset                          Outcome checked
=================  ===========================================  ==================================
``reset_rows``     Row start of row 1 sampled at k              Taken, then cleared
``reset_rows``     Row start of row 2 at k+1                    Taken, then cleared
``reset_rows``     Row start of row 2 at k+2 (N = 20)           Dropped
``reset_rows``     Second beat of row 5 (N = 19)                Output row 0 whole, then nothing
``reset_rows``     Middle beat of row 4                         Output row 0 never starts
``reset_rows``     Next to last beat of row 6 (N = 24)          Output row 1 whole, then nothing
``reset_rows``     Last beat of the last row                    Output row 3 and flush never start
``reset_rows``     Last beat of row 5 (N = 40)                  Output row 1 cut at k+4
``reset_rows``     Blanking, k+4 on output row 1's first beat   Output row 1 never presented
``reset_rows``     Blanking, k+3 on output row 0's first beat   One beat, with ``out_sof``
``reset_rows``     Blanking, k+4 on output row 1's last beat    15 of 16 beats presented
``reset_rows``     Blanking, k+3 on output row 2's last beat    Output row 2 whole
``reset_rows``     Middle of a 60-edge blanking after row 2     Nothing presented
``reset_flush``    Flush before virtual row 8                   Output row 3 cut at k+4
``reset_flush``    Virtual row 8 due at k+2                     Never taken
``reset_flush``    Virtual row 8 due at k                       Taken, then cleared
``reset_flush``    Output row 5 in flight (N = 24, P = 64)      Cut at k+4
``reset_flush``    k+4 on the last beat of output row 7         15 of 16 beats presented
``reset_flush``    Header at k in the flush, output row 5       Payload at k+1 written, then
                   in flight                                    cleared, the rest dropped
``reset_flush``    Idle after a whole frame, alone              Defaults loaded, nothing else
``reset_flush``    Payload 3 of a 15-payload packet             Payloads from m+2 on write nothing
``reset_flush``    Last payload of a packet                     Written, then cleared
``reset_release``  Beat 5 of row 2, frame starts at m+1 and     m+1 dropped, m+2 taken with the
                   m+2, frame starts at m+2+2071 and m+2+2072   default WIDTH, so m+2+2071 fails
                                                                the guard and m+2+2072 passes
``reset_release``  Idle, header at m+1, payloads from m+2       Dropped, payloads write nothing
``reset_release``  Frame start sampled at k                     Taken, then cleared
``reset_release``  Frame start at k+2                           Dropped
``reset_release``  Two resets one high sample apart, frame      Taken at the first release,
                   start at the first reset's m+2               cleared by the second reset
``reset_start``    First edge, frame start at m+1, header at    Start dropped, packet decoded,
                   m+2                                          two frames bit-exact
``reset``          Row, flush, packet, idle (10 samples),       As the Interface, section 7.3,
                   frame start at k+1, frame start at m+2       gives
=================  ===========================================  ==================================

The block has one reset, so no reset meets another domain's reset.

12.2 Start state
----------------

The four-state simulator runs every case from an unknown state. The runner's
random-start mode runs every case again in the two-state simulator, with every
register and every SRAM word of the design and the testbench drawn at random
before the first edge. It uses the fixed seeds 1 to 16, and all ones as a
seventeenth start. The values are drawn by the simulator itself (built with
``--x-initial unique`` and run with ``+verilator+rand+reset+2
+verilator+seed+S``), so a reset that missed a register would leave a value
that differs from seed to seed. ``reset_start`` is the case written for this
mode, with a reset of exactly RESET_MIN samples from the first edge. A failed
run in this mode fails the runner.

On the frozen RTL of release 1.1 every run passes in both simulators, and the
random-start mode passes all 187 runs (11 cases from 17 starts).

12.3 White-level cases
----------------------

``white_level`` sends six frames of 8 rows and 16 to 24 groups, with
blanking of HB_MIN to HB_MIN + 7, in 3,559 edges against the generator's edge
budget of 6,000 for this run. Besides the events of the stream, the generator
checks every outcome below on the model's output. It requires the output rows
that show an outcome to be presented whole and to differ from the rows that a
named wrong value of WHITE would give, so a case that could not see the fault
stops the generator. The cases are listed below.

=====  ============================================  ===================================
Frame  Case                                          Outcome checked
=====  ============================================  ===================================
1      Random scene, N = 24, CFA 1, random           113 pass, 67 green and 86 weighted
       similarity table, WHITE 665 written by the    outputs clipped, against a
       payload at the edge before the frame start    brightest output of 1,023
1      WHITE 0 written between rows 3 and 4          Frame and flush clipped at 665,
                                                     not 0
2      Start back to back with frame 1, at           Every output 0, not 1,023
       t(H+3) + N + 32
2      In the flush, WHITE written as 0xFFFFFD55,    Frame start dropped, output rows
       then writes to 0x0E and 0x86, then a frame    5 to 7 stay 0, not 341
       start on the edge of virtual row 9
3      WHITE from the write of 0xFFFFFD55            Clipped at 341, not 0 or 1,023
3      Writes of 100 and 1,023 between rows 4 and    Frame start dropped, output rows
       5, then a frame start one edge before the     1 to 7 stay at 341, not 1,023
       guard passes
4      Start back to back with frame 3               Clipped at 1,023, the last write,
                                                     not 100
5      WHITE 200, then 500 written between rows 2    Output row 0 clipped at 200, not
       and 3, then a reset at beat 7 of row 5        500, then the frame cut
6      After the release, WIDTH and HEIGHT written   WHITE 1,023, CFA 0 and the
       alone                                         default table, not 200 or 500
=====  ============================================  ===================================

The generator prints the clipped counts of frame 1. A case added later for a
mutant that the bench lets survive goes into the same run.

13. Speed grades
================

The block is built once, as one netlist and one layout, and is signed off at
two speed grades. The 1.5 GHz grade is the pixel clock of the requirements.
The 1.6 GHz grade reads each row faster for the sensor's fast readout mode,
which lowers the rolling-shutter skew. Function, cycle counts and latency in
cycles are the same at both grades, and so are the outline, the pins and the
pin order, which are those of release 1.2. Synthesis and the layout close at
the 1.6 GHz period.

13.1 Grades
-----------

The two grades are listed below, with the full-width row of section 6.6 and
the latency of section 6.5 in time. The latency is four row times plus 28
cycles (L = 28) at both grades.

=====================================  ====================  ====================
Figure                                 1.5 GHz               1.6 GHz
=====================================  ====================  ====================
Clock period, functional mode          0.6666 ns             0.625 ns
Row of 2,160 cycles                    1.44 us               1.35 us
Full-width latency, 8,668 cycles       5.78 us               5.42 us
Use                                    Requirements' grade   Fast readout mode
=====================================  ====================  ====================

13.2 Clock and port budgets
---------------------------

Both grades use 20 ps of setup and 8 ps of hold uncertainty, and 5% OCV on
cells and nets. The scan shift clock is 10 ns at both grades. The SRAM has a
typical view only, so its delays and setup checks carry 10% in place of 5%,
and every figure through a macro is an estimate.

The port budgets are given below. They are in picoseconds and the same at
both grades, because the paths of the neighbouring blocks to the ports do not
change with the grade. At 1.6 GHz the block's own share of every port path is
therefore 41.6 ps shorter. The budgets count from the clock arrival at the
register nearest the mean arrival of the block's registers. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output loads 4 fF.

=============================================================  ===========  ============  =====
Ports                                                          Input delay  Output delay  Mode
=============================================================  ===========  ============  =====
``in_valid``, ``in_sof``, ``in_sol``, ``in_data``, ``rst_n``   300 ps                     func
``scan_en``, ``scan_in``                                       300 ps                     func
``out_valid``, ``out_sof``, ``out_sol``, ``out_data``                       270 ps        func
``scan_out``                                                                270 ps        func
``pd_in``                                                      350 ps                     func
``pd_out``                                                                  330 ps        func
Every port                                                     4.0 ns       4.0 ns        shift
=============================================================  ===========  ============  =====

13.3 Targets
------------

At 1.5 GHz the block carries every target of the requirements. At 1.6 GHz it
carries the targets below, on the same layout.

==============================  ================================================================
Target                          Value at 1.6 GHz
==============================  ================================================================
Setup and hold                  Met at SS and FF, in functional and scan shift mode
Port budgets                    Those of section 13.2
Window read                     From phase address to lane register in one cycle
Skew                            At most 60 ps across the phase-detect flops and port registers
SLVT share                      At most 25% of instances
Static IR drop                  Within 2% per rail at the grade's power, with 2 mW per SRAM
Power                           At most 150 mW at the workload, TT
==============================  ================================================================

The sign-off limits of the 1.6 GHz grade also hold the workload's row and
latency figures, the cell ceiling and the outline, as those of the 1.5 GHz
grade do. The measured power of each grade is given in the README and in the
run record of release 2.0.

13.4 Path classes
-----------------

``make class-paths`` reports the worst setup path at SS and the worst hold
path at FF of each class below, at both grades, and fails when a class
matches no path.

======================  ================================================================
Class                   Paths
======================  ================================================================
Bus input to stage 1    ``pd_in`` to the first stage of the phase-detect bus
Stage 3 to ``pd_out``   Into ``pd_out``
Pixel input             From ``in_valid``, ``in_sof``, ``in_sol``, ``in_data``, ``rst_n``
Bayer output            Into ``out_valid``, ``out_sof``, ``out_sol``, ``out_data``
Scan input              From ``scan_in``
Scan output             Into ``scan_out``
SRAM read to capture    Through the read data of the line-buffer macros
Register to SRAM        Into the input pins of the line-buffer macros
Register to register    Between flops, the macros excluded
Clock-gate enables      Into the enable pins of the clock gates
Window read             Into the lane registers of the window register file
Chroma product          Into the product stages of the chroma lanes
White-level clip        Into the clipped delay stage of the output stage
======================  ================================================================

13.5 Sign-off configurations
----------------------------

Sign-off judges the one build in two configurations, listed below, each with
its own locked limits. The two functional constraint files differ only in the
clock period, and the shift constraints are shared. ``make signoff`` runs the
whole sign-off of both.

===================  =======  =========================================  ===================================
Configuration        Grade    Functional constraints                     Shift constraints
===================  =======  =========================================  ===================================
``launceston``       1.5 GHz  ``constraints/launceston_func.sdc``        ``constraints/launceston_shift.sdc``
``launceston_1600``  1.6 GHz  ``constraints/launceston_1600_func.sdc``   ``constraints/launceston_shift.sdc``
===================  =======  =========================================  ===================================

The hand-off constraints of each grade are given in the Launceston-RMS
Integration Notes, section 1.
