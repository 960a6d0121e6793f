.. =============================================================================
.. physical.rst  Floorplan, power grid, scan, placement, clock tree and routing
.. =============================================================================

=====================================
Launceston-RMS Physical Design
=====================================

1. Floorplan
============

The block is one flat ASAP7 level with sixteen ``fakeram7_256x256`` macros of
33.25 by 84.0 um, each with all of its signal pins on one long edge on M4. The
eight raw banks form the west half of the macro array and the eight guide
banks the east half. Each half has four macro columns of two macros, which
pair up around a 10 um vertical channel with their pin edges facing. The
macro rows are flush with the north and south core edges, and the north row
is mirrored so that the clock, address and enable pins of every macro face
the middle channel. Between the two halves lies the centre column, which
holds the compute from the input stage at the north to the output stage at
the south.

Bank k stands in macro row k/4, the south row first, and at distance k mod 4
from the centre column. Raw bank k and guide bank k therefore mirror each
other about the centre, which gives the two words of one read or write the
same distance to the compute. The placement of each macro is listed below.

==========  ==============  ===========  ===========  ===========
Bank        Column x (um)   South row    North row    Pins face
==========  ==============  ===========  ===========  ===========
Raw 3, 7    0.54            FN           S            east
Raw 2, 6    43.79           N            FS           west
Raw 1, 5    77.04           FN           S            east
Raw 0, 4    120.29          N            FS           west
Guide 0, 4  191.52          FN           S            east
Guide 1, 5  234.77          N            FS           west
Guide 2, 6  268.02          FN           S            east
Guide 3, 7  311.27          N            FS           west
==========  ==============  ===========  ===========  ===========

The south row stands at y = 0.288 um and the north row at y = 88.248 um.
Both rows sit on the M4 track grid, so that every pin meets a track, and each
lies within one track pitch (48 nm) of its core edge.

1.1 Outline
-----------

The outline is a rectangle exactly twice as wide as tall. Starting
utilization is the standard-cell area, taps included, over the core area less
the macros, after scan insertion and before timing repair. The plan's first
outline of 381.0 by 190.5 um followed from the estimate of 15,600 um2 of
cells. The first full synthesis, 43,395 cells, gave 8,064 um2 after scan
insertion with taps, which in that outline starts at 29%. The core is
therefore derived again from the synthesized area, with the scan enable tree
of section 5 included, as listed below. The figures are those of the
current netlist of 44,037 cells, which keeps the same core.

====================================  ===============================
Item                                  Value
====================================  ===============================
Cells at the start, taps in           8,123.4 um2
Macros                                44,688.0 um2
Core for 56%                          44,688 + 8,087 / 0.56 = 59,129 um2
Core height, sqrt(59,129 / 2)         171.94 um, rounded to 637 rows
Core                                  343.98 by 171.99 um
Starting utilization                  56.1%
Die margin                            0.27 um above and below, 0.54 um at each side
Die (outline)                         345.06 by 172.53 um
====================================  ===============================

The table and the figure of 55.9% once given in the README come from earlier
synthesis runs of the frozen RTL. The netlist of the release, 44,021 cells,
gives 8,184.7 um2 at the start over the same 14,473.1 um2 of free core, which
is 56.6% (``make check-floorplan`` on the layout of commit 7317d05). Of that
area 4,610.9 um2 are the 12,645 scan flops, 3,259.0 um2 the other logic,
194.9 um2 the 6,683 taps and 119.9 um2 the scan enable tree. The difference of
61.3 um2 from the table lies in the netlist, since the core and the taps are
the same, and it stays inside the target of 56 +- 1%, so the core was not
derived again.

The die margin is the least that keeps the rails of the outermost rows and
the supply pins of their cells inside the die, and twice as much at the sides
as at top and bottom, so that the die keeps the 2:1 ratio of the core. The
pins sit on the die edge.

Because the macros take 168 um of the 171.99 um core height, the middle
channel is only 3.96 um tall at this outline, and the centre column is
37.98 um wide. The guide pass, which the middle channel would hold at the
estimated size, stands in the centre column and in the vertical channels
beside it. The
E-W traffic between the channels and the centre therefore crosses the
macros on M6 (section 2).

1.2 Keep-outs and taps
----------------------

Every macro has a halo of 1.62 um on its long edges and 0.54 um on its short
edges, and the rows are cut back by the same amount, which leaves the M4
pin escape free. The long edges first kept 1.08 um, with which the global
route ended one M4 track short at six places along the pin edges of raw
banks 1 and 4. Taps stand every 25 um in a checkerboard, with a tap at each
end of every row piece. After the stock rule has run, every row piece is
walked, and taps are added wherever a stretch lies farther than the kit's
30 um from the nearest tap of its row. On this floorplan the end taps already
cover the rows of the vertical channels, so none are added.

1.3 Phase-detect stages
-----------------------

Every spot on the straight path of a phase-detect bit gives the same wire
length, so a placement for timing alone leaves the three stages wherever
room is found. Each stage is therefore held in a strip 2.16 um wide down the
middle of its area, as listed below.

=======  ==================  ============================  ====================
Stage    Registers           Area                          Strip x (um)
=======  ==================  ============================  ====================
1        ``west_stage``      West-most channel             37.692 to 39.852
2        ``centre_stage``    Centre column                 171.450 to 173.610
3        ``pd_out``          East-most channel             305.154 to 307.314
=======  ==================  ============================  ====================

A strip is closed to other cells during placement, which is why it is kept
narrow. Stages 1 and 3 stand about 38 um from their pins.

2. Regions
==========

Each region has its own budget of at most 70% at the start, since the
block-wide figure hides a crowded centre. The regions follow from the placed
macros. The centre column is the widest gap between macro columns, the
vertical channels are the four narrow gaps over the height of the macro rows,
and the middle channel is the gap between the macro rows outside the centre
column. Their areas and their use at the start and after placement repair
are listed below.

=================  =========  ======================================  =======  ======
Region             Area um2   Contents at the start                   Start    Placed
=================  =========  ======================================  =======  ======
Centre column      6,532      Chroma lanes, most of the window        69.2%    76.2%
                              register file, guide lanes, input and
                              output stages, bus stage 2
Middle channel     1,212      Window register file, line-buffer       44.1%    46.9%
                              write staging, guide window
Vertical channels  6,721      Read capture and selection, bus         45.1%    48.1%
                              stages 1 and 3, and beside the centre
                              the overflow of the guide pass and the
                              window register file
=================  =========  ======================================  =======  ======

The cut across a macro column of the west half carries up to 1,860 nets,
almost all on M6, the only E-W layer over the macros. About 320 of them are
the phase-detect bus and most of the rest are line-buffer read and write
data. Against these stand about 2,690 M6 tracks over the full height, less
13% for the M6 straps, so the worst cut fills about 80% of M6. The trial
global route after placement ends without overflow, with M6 at 51% and M3 at
61% of their capacity over the die. The tightest spot is the east pin edge of
raw banks 1 and 5, at x = 107 to 109 um, where pin escape and the cut
meet.

3. Pins
=======

The pins are placed by script on free tracks of their layer, clear of the
supply straps by the wide-metal spacing. The pin plan is given below.

=============  ==========================================  =====  =======================
Edge           Ports                                       Layer  Span
=============  ==========================================  =====  =======================
North          ``scan_out[7:0]``, ``scan_in[7:0]``,        M5     Centre column less
               ``in_data[19:0]``, ``in_valid``,                   2 um at each side,
               ``in_sof``, ``in_sol``, ``pix_clk``,               above the input stage
               ``rst_n``, ``scan_en``,
               ``in_data[39:20]``, ``scan_in[15:8]``,
               ``scan_out[15:8]``, west to east
South          ``out_data[19:0]``, ``out_valid``,          M5     Centre column less
               ``out_sof``, ``out_sol``,                          2 um at each side
               ``out_data[39:20]``, west to east
West           ``pd_in[319:0]``                            M6     Full height
East           ``pd_out[319:0]``                           M6     Full height
=============  ==========================================  =====  =======================

On the west and east edges bit 0 is southmost and the bits ascend to the
north, about 0.54 um apart, with the steps around the M6 straps slightly
uneven. The flow writes the pin order from the placed
pins to ``pd_pin_order.csv`` beside the placed layout, one line for each bit
with its port, edge, layer and position, which is the hand-off to the top.

4. Power grid
=============

The grid runs from the cell rails to the block's supply pins on M7. M8 and
M9 are left to the top, whose M8 straps land on the M7 pins. The layers are
listed below.

=====  ===========  ==========  ==========  ==========================================
Layer  Direction    Width (um)  Pitch (um)  Role
=====  ===========  ==========  ==========  ==========================================
M1     E-W          0.018       row         Cell rails
M2     E-W          0.018       row         Rails doubled over M1
M5     N-S          0.120       1.62        Over core and macros, onto the macros' M4
                                            supply pins
M6     E-W          0.288       6.48        Mesh
M7     N-S          0.544       5.40        Block supply pins
=====  ===========  ==========  ==========  ==========================================

A pitch holds one strap of each net, VDD and VSS half a pitch apart. The vias
between M6 and M7 have a cut pitch of 78 nm, since the stock arrays place
their cuts 34 nm apart and the rules ask for 45 nm.

4.1 Derivation
--------------

The block's own share of static drop is 2% of the supply on each rail,
measured from its M7 pins, which is 14 mV at the typical 0.70 V. The top's
drop adds to it and belongs to the top-level budget. The grid is sized for
the load listed below.

==============================  =================================================
Load                            Value
==============================  =================================================
SRAM macros                     16 at 2 mW, 32 mW
Logic at the typical corner     101 mW, placed netlist, every input toggling in a
                                fifth of the cycles, before the clock tree
Mean density in the regions     101 mW over 14,473 um2, 7.0 uW/um2
Centre column                   8.4 uW/um2 at 67.0% against 55.9%, 12.0 uA/um2
Feed                            Top M8 straps of each net every 10.8 um, at
                                their crossings with the M7 pins
==============================  =================================================

At the centre column's mean density the drop of each level follows from the
current that a strap collects over its pitch and carries over the span
between the straps above it, fed from both ends. The hand figures for the
chosen grid are listed below.

==============================  ==========================================  ========
Level                           Current and span                            Drop
==============================  ==========================================  ========
Rails, M1 with M2, 27.8 ohm/um  3.2 uA/um over 1.62 um                      0.03 mV
Vias M2 to M5                   5.2 uA a crossing, about 20 ohm             0.10 mV
M5, 3.86 ohm/um                 19.4 uA/um over 6.48 um                     0.39 mV
Vias M5 to M6                   126 uA a crossing, 5.9 ohm                  0.74 mV
M6, 1.32 ohm/um                 78 uA/um over 5.40 um                       0.38 mV
Vias M6 to M7                   420 uA a crossing, 0.29 ohm                 0.12 mV
M7, 0.74 ohm/um                 65 uA/um over 10.8 um                       0.70 mV
Sum                                                                         2.5 mV
==============================  ==========================================  ========

The hand figures assume the mean density. The grid analysis of the placed
design, fed at the M7 and M8 crossings with each cell's own power, reads five
times as much, because the chroma lanes pack their arithmetic at several
times the mean density. The pitches were therefore set by that analysis
(``make ir-estimate``), narrowing the levels with the largest effect until
the drop came under the share, as listed below. The first three rows were
read on earlier placements of the same floorplan.

======================================  ==========  ==========
M5, M6 and M7 pitch (um)                VDD drop    VSS drop
======================================  ==========  ==========
10.80, 10.80, 21.60                     13.4%       16.4%
2.16, 4.32, 10.80                       2.31%       2.33%
1.62, 4.32, 5.40                        1.69%       1.48%
1.62, 6.48, 5.40 (chosen)               1.66%       1.76%
======================================  ==========  ==========

The M5 pitch moves the drop most, since it sets how far the rail current
travels and how many via stacks carry it. The M6 pitch was widened from 4.32
to 6.48 um after the first trial route, to give the bus and the line-buffer
paths about 190 more tracks across the macros. These figures are estimates.
Sign-off measures the drop at the workload's activity. The top's M8 straps of
each net are taken to be at most 10.8 um apart, and a sparser top grid needs
the grid derived again.

5. Scan
=======

Every flop becomes its scan twin after the floorplan, an SDFH cell of the same
drive and threshold, with scan enable on ``scan_en``. The kit's scan flops
have only an inverted output, so every chain inverts between neighbours. The
chains are stitched by location twice: after a first placement by wire
length alone, and again in the placement stage once timing-driven placement
has placed the flops and detailed placement has made them legal, before
repair and the clock tree. Repair after that moves a flop by a few sites at
most. The flops are cut into 16 vertical strips of equal count, west to
east, one chain each. A chain runs down one half of its strip and back up
the other, south down the west half and north up the east half unless
another of the four ways ends nearer its last flop.

Once the clock tree stands, the order within each chain is set a third time,
by clock arrival. Each half strip is cut into bins 20 um long along the
chain's way. In a bin the flops of one clock net follow each other, and the
nets follow in falling order of their arrival at FF, so that a scan hop sees
either the skew of one leaf net or a capture clock that comes earlier than
the launch clock. Only the hops between bins can meet a later clock. The
chains keep their members, their ports, the port buffers and their last
flops, since repair has already hung functional loads on the nets behind
some scan-out buffers. A hop between flops of one leaf net keeps about
24 ps of hold at FF without any delay cell, because the clock-to-output of
35 to 45 ps exceeds the SI hold time and the 8 ps uncertainty.

Each chain ends on a register that reset clears, so that ``scan_out`` is
known after reset in functional mode. These are the registers that
synthesis mapped with a synchronous reset value, found by the kind in their
names. The packet decoder's registers are left out, since its payload count
loads from the packet words. Each chain takes the free one nearest a corner
of its strip. The two westmost strips hold none, so chain 0 ends on raw
bank 2's ``read_done`` register and chain 1 on a read-B selection register
east of them, and the other flops are cut again so that the chains stay
within one flop of each other.

The scan enable tree is built by location in the same two places. The
enable pins are gathered in 6 um tiles, and each tile takes one leaf buffer
for at most 16 pins at the centre of its pins. The leaf buffers are gathered
again in tiles four and sixteen times as wide. The tree of the first
placement is taken down and built anew on the placed flops, so that no leaf
net spans flops that placement moved apart. It is built a third time after
the clock tree, because the tree builder moves clock gates toward their
registers, up to 100 um from the tile that the tree was built on, which
left a leaf net of 100 um and 310.6 ps of slew at a gate's SE pin in release
1.0.1. The figures are listed below.

==============================  ==================================================
Item                            Value
==============================  ==================================================
Scan flops                      12,645
Chains                          16, of 790 or 791 flops
Ports                           ``scan_in[i]`` and ``scan_out[i]``, chains 0 to 7
                                west of ``pix_clk``, 8 to 15 east of it
Chain hops                      Mean 3.3 um, longest 99.7 um (chain 15), on the
                                final layout, against the bound of 117.25 um
Chain ends                      Registers with a reset value, such as
                                ``output_port.out_valid`` and the banks'
                                ``read_done`` and ``write``
``scan_en``                     Own buffer tree by location: 10 trunk, 89 branch
                                and 1,017 leaf buffers over 6, 24 and 96 um
                                tiles, at most 16 pins a leaf
Clock gates                     85, test enable on ``scan_en``
==============================  ==================================================

The tie cells and buffers that drove the scan outputs low in the synthesized
netlist are removed when each chain's last flop takes its output port.

6. Clock tree
=============

The root is the ``pix_clk`` pin at the middle of the north edge. The tree
builder is given the registers and clock gates as sinks, LVT buffers from
BUFx4 to BUFx24, a root buffer of BUFx24 and a skew bound of 25 ps, so that
the tree is not spent on data paths. Its first buffer stands in the centre
column below the pin, and its first two branches run west and east along
the middle channel to buffers beside the vertical channels. The nets of
these three levels form the trunk, which takes a rule of twice the spacing
on M5 to M7. A rule of twice the width as well is of no use on this kit,
since its cuts would have to be as wide, and the router writes such wires as
tapers. Clock wires are estimated on M5, and every clock net that reaches no
register routes on M5 to M7.

The SRAM clock pins are taken off the clock before the tree is built and
hung on it afterwards. Each pin takes a BUFx4 beside it, fed from the
ungated tree net within 30 um whose arrival lets the pin lead the mean
register arrival by 45 ps at the fast corner. The buffer's delay is first
taken as 30 ps, and the tap is chosen again once the delay is measured.
The macros' input hold of 50 ps is then covered by the clock. Behind the
tree the constraints are read again, so that the port budgets count from the
mean arrival, and setup and hold are repaired with both corners and both
modes loaded. The figures of the clock tree stage are listed below.

================================  =============================================
Result                            Value
================================  =============================================
Clock buffers                     1,069 in the tree, 16 SRAM taps
Tree depth                        8 to 11 buffers
Latency at SS, tree builder       347 to 369 ps, skew 21 ps
SRAM clock lead over the mean     44 to 98 ps at FF, 64 to 157 ps at SS
Worst setup slack, SS             +24.9 ps, with a margin of 10 ps aimed at
Worst hold slack, FF and SS       +10.0 ps and +13.2 ps
Hold buffers                      4,340, most on scan paths
================================  =============================================

After routing, the spread of clock arrival at the bus and port registers is
measured on extracted wires at every corner, each register's arrival taken
midway between its early and late edge. The figures of the final layout are
listed below. Stages 1 and 3, the ``rst_n`` register and the pixel port
registers stand within 19.7 ps of their own mean and within 24 ps of the mean
of all registers, and all bus and port registers within a spread of 41 ps,
against the specification's limits of 30 ps and 60 ps.

=====================================  =========  ==========  ==========
Set of registers                       Corner     Spread      From mean
=====================================  =========  ==========  ==========
Stages 1 and 3, pixel ports            SS         36.8 ps     19.4 ps
Stages 1 and 3, pixel ports            FF         37.2 ps     19.7 ps
All bus stages and ports, scan too     SS         41.0 ps     22.5 ps
All bus stages and ports, scan too     FF         40.1 ps     22.4 ps
=====================================  =========  ==========  ==========

Routing widens the spread that the tree builder left: on placement
estimates stages 1 and 3 stood within 8 ps of each other, and after routing
stage 3 arrives 28 ps after stage 1 at SS. Shift mode has the same tree and
the same figures.

7. Placement
============

Placement runs at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints, 5% OCV on cells and nets, 10% on the SRAM, 20 ps setup
uncertainty, ideal clocks and the clock gates in place, and wire estimates
that follow the kit's extraction rules. It places for timing, puts a buffer
on every switching port, repairs slew, load and fanout, legalizes, and
repairs setup. Hold is repaired once the clock tree stands. The results are
listed below.

================================  =============================================
Result                            Value
================================  =============================================
Worst setup slack                 +10.9 ps, timed afresh from the saved database
Total negative slack              0 ps
Cells after synthesis             44,037, with 12,645 flops and 16 macros
Cells after scan insertion        51,278: less the 16 buffers that drove the
                                  scan outputs low, plus 574 scan enable
                                  buffers and 6,683 taps
Logic cells after repair          54,003 (60,702 with taps and macros)
Buffers added by placement        718 at the ports, 1,325 for slew and load
                                  and 639 behind tie cells, 560 for setup
                                  (1,333 taken out)
SLVT share                        7.1% of logic cells
Trial global route                No overflow, M6 51%, M3 61%
Run time on four threads          Floorplan 0.2 s, scan 3 s, placement 25 s
                                  of tool time
================================  =============================================

A run at the fixed thread count repeats exactly. The worst path of each class
is listed below. The arithmetic of the guide and chroma lanes sets the clock:
every path within 30 ps of the limit spends 400 to 520 ps in logic and 20 to
50 ps in wire. The read-B selection of the line buffer, which crosses up to
300 um from the channels to the centre, is the most wire-bound class.

======================================  ========  ======================================
Class                                   Slack     Worst path
======================================  ========  ======================================
Guide lane                              +13.0 ps  Threshold to weighted difference
Chroma lane                             +14.2 ps  Numerator to high product
Line-buffer read B to window            +39.8 ps  Bank selection to window input
Window register file to chroma lane     +51.8 ps  Lane centre to similarity bucket
Window read to lane register            +80.2 ps  Newest guide row to lane sample
Phase-detect input to stage 1           +84.7 ps  ``pd_in`` to ``west_stage``
Phase-detect stage 1 to 2               +82.0 ps  ``west_stage`` to ``centre_stage``
Phase-detect stage 2 to 3               +81.8 ps  ``centre_stage`` to ``pd_out``
Phase-detect stage 3 to output          +65.5 ps  ``pd_out`` register to port
Pixel input to port register            +258 ps   ``in_data`` to ``beat_data``
Port register to pixel output           +196 ps   ``out_data`` register to port
SRAM read to capture                    +246 ps   Macro output to capture flop
Address to SRAM                         +120 ps   Bank address register to macro
Clock gate enables                      +339 ps   Guide window valid to lane gate
======================================  ========  ======================================

8. Routing
==========

Signals route on M2 to M7, with M1 only for pin access, and M8 and M9 are
left to the top's grid. The global route must end without overflow before
detailed routing starts. It repairs setup at SS and hold at both corners on
its own wires and routes the edits again. The detailed route is followed by
the antenna check and by filler cells in every gap of the rows, taps kept.
The kit has no antenna rules, and the check finds nothing.

The global route and the ECO repair slew with 40% of each limit in hand.
The router's timer reads the slew at the far pins of long routed nets up to
38% below sign-off's timer on the same parasitics, 424 against 682 ps at the
worst repair buffer of the previous layout, so without that margin neither
stage saw the misses that sign-off found.

The ECO stage then reads the extracted wires of the routed design, or
sign-off's own extraction where that is newer. The port budgets count from
the register nearest the mean clock arrival, which is chosen when the
constraints are read. Read before the parasitics, as they were, that
register differed from sign-off's, and on sign-off's own extraction the flow
read +16.1 ps on ``pd_in[53]`` where sign-off read -4.6 ps. The routing and
ECO stages therefore read the constraints again behind the extracted wires,
as sign-off does, and the global route behind its estimates. With setup
above 15 ps and hold above 3 ps the ECO passes the design on unchanged.
Otherwise it works in rounds. A net on a path under the setup margin whose
wire is over 60 um and over twice the span of its pins loses its wire and is
routed again, slew is repaired, setup and hold are repaired only where they
miss their margins, every net whose pins changed or moved loses its wire,
and the touched nets are routed and extracted again. A hold margin of 5 ps
put 2,276 hold buffers into the routed design, which the router could not
finish without shorts, so hold keeps 3 ps. On the final layout two read-B
nets from raw bank 0's capture row ran 201 and 186 um for a span of 77 um
and missed setup by 105 ps. Rerouted and repaired in three rounds, the
worst setup slack came to +7.8 ps, short of the 15 ps margin. The figures
of each stage are listed below.

=====================  ========  ========  ========  ========  ========  =========
Stage                  Setup SS  TNS SS    Hold FF   Hold SS   Overflow  Router DRC
=====================  ========  ========  ========  ========  ========  =========
Placement              +29.4     0                                0
Clock tree             +7.3      0         -2.0      +5.9
Global route           +0.9      0         +1.2      +7.6      0
Detailed route         -105.2    -151.6    -4.5      +3.9                0
ECO                    +7.8      0         +2.5      +3.4                0
=====================  ========  ========  ========  ========  ========  =========

Slacks are in ps. From the clock tree on they are timed in the functional
and the shift mode, and shift meets setup by over 5.6 ns with the same hold
as the functional mode. Placement and the clock tree time estimated wires,
the global route its own routes, and the last two stages extracted wires.
OpenSTA, which sign-off times with, reads +8.7 ps of setup at SS on the
final layout with the flow's extraction, against the flow's +7.8 ps, and 2
pins over the slew limit, the worst at 325.6 ps. The cells of the final
layout are listed below.

================================  =============================================
Item                              Value
================================  =============================================
Logic cells                       60,339, taps, fillers and macros left out
Buffers                           11,613, of them 1,124 in the ``scan_en``
                                  tree
Hold buffers added by the ECO     2,423 over three rounds
SLVT share                        21.3% of logic cells
Standard-cell area                9,339 um2
Wire                              1.13 m after detailed routing
================================  =============================================

The worst path of each class on the final layout is listed below. Setup is
timed at SS and hold at FF.

======================================  ========  ========  ===================================
Class                                   Setup     Hold      Worst setup endpoint
======================================  ========  ========  ===================================
Phase-detect input to stage 1           +7.8 ps   +3.4 ps   ``west_stage``
Register to output                      +39.5 ps  +30.8 ps  ``scan_out[5]``
SRAM read to capture                    +186 ps   +96.8 ps  Raw bank 1 capture
Register to SRAM input                  +27.6 ps  +21.4 ps  Raw bank 3 write data
Clock gate enables                      +70.2 ps  +72.1 ps  Guide bank 1 capture gate
Register to register                    +12.3 ps  +2.5 ps   Chroma lane product
======================================  ========  ========  ===================================

The figures were made by the flow at the commit named "Read the port
budgets again on extracted wires, repair slew with a margin and close the
ECO to a setup margin of 15 ps", with the RTL as of "Give the window register
file a table of reachable read sites". A run at the fixed thread counts
repeats them exactly. All timing in this section rests on the SRAM's
typical view, derated by 10%, and is an estimate.

9. Flow
=======

The flow is a Tcl library in OpenROAD's commands, driven by make. Each stage
saves its database and runs again only when the content of its inputs has
changed. The targets are listed below.

=========================  ========================================================
Target                     Result
=========================  ========================================================
``floorplan``              Outline, macros, keep-outs, bus strips, taps, grid, pins
                           and the pin order
``place``                  Scan flops, first placement and chains, then placement,
                           repair, the placed layout and netlist, and the reports
``cts``                    Clock tree, SRAM clock taps and repair at both corners
``global-route``           Global route and repair on its wires
``route``                  Detailed route, antenna check, fill, the routed layout,
                           netlist and parasitics
``eco``                    Rounds of repair on extracted wires, the final layout
                           and netlist
``gds``                    The GDS of the final layout
``check-floorplan``        The placed layout and the flow's settings against the
                           targets above, PASS or FAIL for each item
``check-floorplan-bad``    The same check on a broken layout and settings, which
                           must fail
``ir-estimate``            The grid analysis of section 4.1
``layout-image``           The picture of the routed block for the documents
=========================  ========================================================
