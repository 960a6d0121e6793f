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
of section 5 included, as listed below, from the netlist of 44,037 cells on
which the core was derived.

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

The core was derived on an earlier netlist and has stayed, since the
outline, pins and pin order are the hand-off to the top. Release 2.0's
netlist, synthesized at 0.625 ns, gives 8,326.5 um2 at the start over the
same 14,473.1 um2 of free core, which is 57.5% (``make check-floorplan``),
over the target of 56 +- 1%. Synthesis at 0.625 ns maps about 164 um2 more
logic than at 1.5 GHz, and the one synthesis setting that started at 56.6%
left a layout that did not route (run record of release 2.0, section 3). The
item is open.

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

The placer closes a strip to other cells, which is why it is kept narrow.
Repair still puts buffers and hold cells of the bus nets into the strips.
With the strips fences from the floorplan, the setup repairs on global
routes were taken back for hold at the stage 1 registers, so each strip is
marked a fence only once those repairs stand; the detailed placement after
it leaves the cells already in a strip where they are. On the final layout
the strips of stages 1, 2 and 3 hold 875, 114 and 46 cells besides their
registers, which the floorplan check lists as open. Stages 1 and 3 stand
about 38 um from their pins.

2. Regions
==========

Each region has its own budget of at most 70% at the start, since the
block-wide figure hides a crowded centre. The regions follow from the placed
macros. The centre column is the widest gap between macro columns, the
vertical channels are the four narrow gaps over the height of the macro rows,
and the middle channel is the gap between the macro rows outside the centre
column. Their areas and their use at the start and after placement repair
on release 2.0's layout are listed below. The centre column starts over its
budget, which the floorplan check lists as open.

=================  =========  ======================================  =======  ======
Region             Area um2   Contents at the start                   Start    Placed
=================  =========  ======================================  =======  ======
Centre column      6,532      Chroma lanes, most of the window        70.9%    78.1%
                              register file, guide lanes, input and
                              output stages, bus stage 2
Middle channel     1,212      Window register file, line-buffer       44.9%    43.6%
                              write staging, guide window
Vertical channels  6,721      Read capture and selection, bus         46.3%    48.3%
                              stages 1 and 3, and beside the centre
                              the overflow of the guide pass and the
                              window register file
=================  =========  ======================================  =======  ======

The cut across a macro column of the west half carries up to 1,860 nets,
almost all on M6, the only E-W layer over the macros. About 320 of them are
the phase-detect bus and most of the rest are line-buffer read and write
data. Against these stand about 2,690 M6 tracks over the full height, less
13% for the M6 straps, so the worst cut fills about 80% of M6. The trial
global route after placement ends without overflow, with M6 at 49.6% and M3
at 56.1% of their capacity over the die. The tightest spot is the east pin edge of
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
35 to 45 ps exceeds the SI hold time and the 8 ps uncertainty. The flop
behind ``scan_in`` is a port register, which must stand within 5% of the
period of the mean clock arrival, so of the first 32 flops of a chain the
one whose leaf arrives nearest the mean of all leaves at FF takes the front.

Each chain ends on a register that reset clears, so that ``scan_out`` is
known after reset in functional mode. These are the registers that
synthesis mapped with a synchronous reset value, found by the kind in their
names. The packet decoder's registers are left out, since its payload count
loads from the packet words. Each chain takes the free one nearest a corner
of its strip. The outer strips of the west hold no such register, so an end
may come from a neighbouring strip: chain 0 ends on raw bank 6's
``read_done`` register and chain 1 on raw bank 7's. The other flops are then
cut again, so that the chains stay within one flop of each other.

The scan enable tree is built by location in the same two places. The
enable pins are gathered in 6 um tiles, and each tile takes one leaf buffer
for at most 16 pins at the centre of its pins. The leaf buffers are gathered
again in tiles four and sixteen times as wide. The tree of the first
placement is taken down and built anew on the placed flops, so that no leaf
net spans flops that placement moved apart. It is built a third time after
the clock tree, because the tree builder moves clock gates toward their
registers, up to 100 um from the tile that the tree was built on, which
can leave a leaf net of 100 um and over 300 ps of slew at a gate's SE pin.
The figures are listed below.

==============================  ==================================================
Item                            Value
==============================  ==================================================
Scan flops                      12,665
Chains                          16, of 791 or 792 flops
Ports                           ``scan_in[i]`` and ``scan_out[i]``, chains 0 to 7
                                west of ``pix_clk``, 8 to 15 east of it
Chain hops                      Mean 4.08 um, longest 90.9 um (chain 2), on the
                                final layout, against the bound of 117.25 um
Chain ends                      Registers with a reset value, such as
                                ``output_port.out_sol`` and the banks'
                                ``read_done``, ``enable`` and ``write``
``scan_en``                     Own buffer tree by location: 10 trunk, 88 branch
                                and 1,014 leaf buffers over 6, 24 and 96 um
                                tiles, at most 16 pins a leaf, as built after
                                the clock tree; 1,120 buffers on the final
                                layout
Clock gates                     101, 85 before registers and 16 before the
                                SRAMs, test enable on ``scan_en``
==============================  ==================================================

The tie cells and buffers that drove the scan outputs low in the synthesized
netlist are removed when each chain's last flop takes its output port.

6. Clock tree
=============

The clock enters at the ``pix_clk`` pin at the middle of the north edge. The
floorplan places a clock entry buffer, a BUFx16f, fixed 1.6 um from the pin
before global placement, so that the pin's own net is a few micrometres long
and the timing views see a clock pin that drives one cell input. Before, no
free site lay near the pin and the pin drove 15.4 fF of wire, about 100 um,
straight into the root buffer. The tree is built from the port with the
entry buffer set aside and put back after, since a tree built from the
buffer's output got a root buffer on each side of it and 35 ps more latency.

The tree builder is given the registers and clock gates as sinks, LVT
buffers from BUFx4 to BUFx24, a root buffer of BUFx24 and a skew bound of
25 ps, so that the tree is not spent on data paths. Its first buffer stands
in the centre column below the pin, and its first two branches run west and
east along the middle channel to buffers beside the vertical channels. The
nets of the first four levels form the trunk, which takes a rule of twice
the spacing on M5 to M7. A rule of twice the width as well is of no use on
this kit, since its cuts would have to be as wide, and the router writes
such wires as tapers. Clock wires are estimated on M5, and every clock net
that reaches no register routes on M5 to M7.

The SRAM clock pins are taken off the clock before the tree is built and
hung on it afterwards. Each macro is clocked through its own clock gate,
enabled by its bank's enable register (specification, section 7.3). That
gate, an ICGx4, stands beside the macro's clock pin and is fed from the
ungated tree net within 45 um whose arrival lets the pin lead the mean
register arrival by 45 ps at the fast corner. The gate's delay is first
taken as 30 ps, and the tap is chosen again once the delay is measured; it
measured 29.0 to 32.9 ps. The macros' input hold of 50 ps is then covered by
the clock. Behind the tree the scan chains are ordered by clock arrival and
the scan enable tree is built again (section 5), and setup and hold are
repaired with both corners and both modes loaded. From here on the flow
reads a copy of each mode's constraints in which the port budgets count from
one register that it picks nearest the mean clock arrival at both corners:
inputs name that register as their reference pin, and output delays are
numbers, the budget less the register's late arrival at SS for setup and
less its early arrival at FF for hold, since the router tool's timer reads an
output budget that counts from a reference pin 31 to 46 ps harsher than
sign-off. The figures of the clock tree stage of release 2.0's layout are
listed below.

================================  =============================================
Result                            Value
================================  =============================================
Clock buffers                     736 in the tree, the entry buffer and 16
                                  SRAM clock gates
Tree depth                        7 to 11 buffers, 576 leaf buffers; the
                                  ungated part 12 net levels from the pin,
                                  178 nets
Latency at SS, tree builder       333.8 to 362.6 ps, skew 28.8 ps, largest
                                  slew at a register 56.8 ps
Worst setup slack, SS             +0.7 ps at 0.625 ns, with a margin of 10 ps
                                  aimed at
Worst hold slack, FF and SS       +10.1 ps and +17.0 ps
Hold buffers                      2,012
================================  =============================================

On the final layout the registers' clock arrives 322.6 to 375.3 ps after
the pin at SS (mean 342.2 ps) and 193.8 to 237.8 ps at FF (mean 211.9 ps),
each register's arrival taken midway between its early and late edge on
extracted wires (the ECO stage's report).

The tree is not shorter because the sinks are spread over the whole die:
the registers fill the centre column, the vertical channels and the middle
channel, and the farthest stand about 170 um from the pin in x and 170 um in
y. Two trials from the same placement, not adopted, show the trade. A
slew target of 60 ps at the leaves gave 741 buffers and 313 to 338 ps of
latency, but 73 ps of clock slew at the registers, over the specification's
60 ps at TT. A skew bound of 40 ps gave 971 buffers, 298 to 329 ps and a
skew of 31 ps, over the 25 ps bound that keeps the port registers within
their 30 ps of the mean.

After routing, the spread of clock arrival at the bus and port registers is
measured on extracted wires at every corner. The figures of release 2.0's
final layout, from the ECO stage's report, are listed below. Stages 1 and 3,
the ``rst_n`` register and the pixel port registers stand within 19.7 ps of
their own mean and within 25.0 ps of the mean of all registers, and all bus
and port registers within a spread of 36.6 ps, against the specification's
limits of 30 ps and 60 ps. Sign-off reads the port registers within 25.1 ps
of the mean at SS, against 5% of the period, 33.3 ps at 1.5 GHz and
31.25 ps at 1.6 GHz.

=====================================  =========  ==========  ==========  =============
Set of registers                       Corner     Spread      From mean   From all mean
=====================================  =========  ==========  ==========  =============
Stages 1 and 3, pixel ports            SS         35.1 ps     19.7 ps     25.0 ps
Stages 1 and 3, pixel ports            FF         27.6 ps     14.9 ps     22.1 ps
All bus stages and ports, scan too     SS         36.6 ps     22.5 ps     25.0 ps
All bus stages and ports, scan too     FF         29.8 ps     15.9 ps     22.1 ps
=====================================  =========  ==========  ==========  =============

Shift mode has the same tree and the same figures.

7. Placement
============

Placement runs at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints, 5% OCV on cells and nets, 10% on the SRAM, 20 ps setup
uncertainty, ideal clocks and the clock gates in place, and wire estimates
that follow the kit's extraction rules. It places for timing, puts a buffer
on every switching port, repairs slew, load and fanout, legalizes, and
repairs setup. Hold is repaired once the clock tree stands. Synthesis and
the layout close at 0.625 ns, the 1.6 GHz grade, with the 1.5 GHz grade
timed on the same layout. The results of release 2.0's placement are listed
below.

================================  =============================================
Result                            Value
================================  =============================================
Worst setup slack                 +19.9 ps at 0.625 ns
Total negative slack              0 ps
Cells after synthesis             45,189, with 12,665 flops and 16 macros
Logic cells after repair          54,190 (60,889 with taps and macros)
Buffers added by placement        728 at the ports, 1,459 for slew and load
                                  and 639 behind tie cells, 1,492 for setup
                                  (3,529 taken out); 26,918 cells resized,
                                  18,036 of them to another threshold
SLVT share                        11.7% of logic cells
Trial global route                No overflow, M6 49.6%, M3 56.1%
================================  =============================================

A run at the fixed thread count repeats exactly. The worst path of each class
after the clock tree, at SS on placement's estimates with the clock
propagated, scan flops, clock gates, OCV and uncertainty in, is listed below.
Every class is at least 0 ps, the condition of the RTL freeze
(Launceston-RMS Specification, section 11). The bus input and the chroma
product, the lanes' multiply by the weights, set the clock.

==================================  ==========  ==========================================
Class                               Slack       Worst path
==================================  ==========  ==========================================
Bus input to stage 1                +0.7 ps     ``pd_in`` to ``west_stage``
Stage 3 to ``pd_out``               +38.0 ps    ``pd_out`` register to port
Pixel input                         +65.7 ps    ``in_data`` to ``beat_data``
Bayer output                        +120.4 ps   ``out_data`` register to port
Scan input                          +21.8 ps    ``scan_in`` to a raw bank's capture flop
Scan output                         +33.7 ps    Guide bank 7's ``write`` to ``scan_out``
SRAM read to capture                +222.0 ps   Macro output to capture flop
Register to SRAM                    +45.2 ps    Raw write data to raw bank 7
Register to register                +4.6 ps     Chroma weight to product
Clock-gate enables                  +74.5 ps    Line-buffer valid to the cross slot gate
Window read                         +42.0 ps    Middle guide row to lane sample
Chroma product                      +4.6 ps     Weight to product
White-level clip                    +70.4 ps    Active WHITE to output delay stage
==================================  ==========  ==========================================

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
38% below sign-off's timer on the same parasitics (424 against 682 ps at
one repair buffer of an earlier layout), so without that margin neither
stage sees the misses that sign-off finds. On release 2.0's final layout the
worst data slew is 60.7% of its limit (``make check-slew``).

Setup repair on global routes swaps many cells to SLVT on paths with slack
to spare, so after its first pass the cells with the most slack, over 40 ps,
go back to LVT until 23% of logic cells are SLVT, 2 points under the
specification's cap of 25% of instances. The repairs after it keep each
cell's threshold until the ECO stage, which may swap again for the few ends
that miss its margins. On release 2.0's global routes the trim took 184 of
13,304 SLVT cells back (23.3% to 23.0%).

Hold repair on global routes keeps 10 ps at both corners. It can stop with
endpoints short of that margin, where the rows are packed where the fixes
want their cells and making room there costs setup. Each
endpoint that it leaves under the margin and whose setup slack exceeds
60 ps then gets one BUFx2 before its pin alone, placed at its own cell, so
that no other load of the net sees the delay (``flow/hold_mend.tcl``). On
release 2.0's layout it added none: the one endpoint left under the margin,
a stage 1 register at 7.0 ps, has 27.6 ps of setup. The same mend on the
routed layout, after the ECO, does not serve: the legalizer skips sites
under wires and puts the buffers tens of micrometres from their pins, whose
longer driver nets then cost setup. After these repairs the bus stage
strips are marked fences (section 1.3).

The ECO stage then reads the extracted wires of the routed design. The
register from which the flow's port budgets count (section 6) is picked
when the constraints are read, so the routing and ECO stages read the
constraints again behind the extracted wires, and the global route behind
its estimates. With setup above 15 ps and hold
above 6 ps the ECO passes the design on unchanged. Otherwise it works in
rounds. A net on a path under the setup margin whose wire is over 60 um and
over twice the span of its pins loses its wire and is routed again, slew is
repaired, setup and hold are repaired only where they miss their margins,
every net whose pins changed or moved loses its wire, and the touched nets
are routed and extracted again. A last round repeats slew, setup and hold
repair on sign-off's own extraction, which reads hold at FF up to 7.1 ps
worse than the router's, with 7 ps of hold and 4 ps of setup in hand. The
ECO may swap thresholds again.

``make detour-report`` lists the detoured nets of the detailed route, before
the ECO, on every setup path within 30 ps of failing, by the same rule of
60 um and twice the span, on the router's own extraction. On release 2.0's
layout it finds two: ``net7750``, 70.1 um for a span of 25.6 um on a path
at +10.6 ps, and ``net15816``, 74.0 um for a span of 31.5 um at +28.4 ps.
The ECO routes ``net7750`` again in its first round, and two more detoured
nets of failing paths in later rounds, and leaves ``net15816``, whose path
meets its margin; it stays open. The figures of each stage of release 2.0's
layout at 0.625 ns are listed below.

=====================  ========  ========  ========  ========  ========  =========
Stage                  Setup SS  TNS SS    Hold FF   Hold SS   Overflow  Router DRC
=====================  ========  ========  ========  ========  ========  =========
Placement              +19.9     0                                0
Clock tree             +0.7      0         +10.1     +17.0
Global route           -7.4      -19.0     +7.8      +9.9      0
Detailed route         -18.1     -168.1    +6.3      +6.1                0
ECO                    +0.1      0         +6.8      +7.0                0
=====================  ========  ========  ========  ========  ========  =========

Slacks are in ps. From the clock tree on they are timed in the functional
and the shift mode, and shift meets setup by over 5.6 ns with the same hold
as the functional mode. Placement and the clock tree time estimated wires,
the global route its own routes, the detailed route the router's
extraction and the ECO's last line sign-off's extraction. The ECO's three
rounds read -7.5, +3.2 and +1.7 ps of setup and +6.2, +5.9 and +5.7 ps of
hold, and its round on sign-off's extraction -7.0 ps and +4.9 ps before and
+0.1 ps and +6.8 ps after its repair. Sign-off reads +1.5 ps of setup at
0.625 ns and +43.1 ps at 0.6666 ns. The cells of the final layout are listed
below.

================================  =============================================
Item                              Value
================================  =============================================
Logic cells                       59,376, taps, fillers and macros left out
Buffers                           9,352, of them 1,120 in the ``scan_en``
                                  tree
Hold buffers                      3,911 in the final netlist, 309.4 um2
                                  (``scripts/hold_buffers.py``): 1,459 on scan
                                  paths, 2,432 functional, 4 at SRAM inputs,
                                  16 on mixed endpoints; 841 of the
                                  functional ones before the bus's stage 1
                                  registers and 226 before the pixel input
                                  registers
SLVT share                        22.8% of logic cells, 18.0% of all
                                  instances
Standard-cell area                9,309.9 um2
Wire                              1.12 m after the ECO
================================  =============================================

The worst path of each class on the final layout is listed below. Setup is
timed at SS and hold at FF at 0.625 ns, on sign-off's extraction in the ECO
stage.

========================  ==========  ==========  ============================================
Class                     Setup       Hold        Worst setup endpoint
========================  ==========  ==========  ============================================
Bus input to stage 1      +0.1 ps     +8.2 ps     ``west_stage``
Stage 3 to ``pd_out``     +69.0 ps    +70.5 ps    ``pd_out[173]``
Pixel input               +22.3 ps    +21.1 ps    ``beat_data``
Bayer output              +115.2 ps   +48.2 ps    ``out_data[35]``
Scan input                +11.0 ps    +17.2 ps    Guide bank 5 capture
Scan output               +96.5 ps    +59.5 ps    ``scan_out[13]``
SRAM read to capture      +178.0 ps   +79.2 ps    Raw bank 0 capture
Register to SRAM          +43.5 ps    +19.1 ps    Raw bank 2 write data
Register to register      +4.5 ps     +6.8 ps     Line-buffer window input
Clock-gate enables        +59.3 ps    +41.1 ps    Raw bank 2 macro gate
Window read               +31.3 ps    +11.1 ps    Lane sample
Chroma product            +7.2 ps     +10.9 ps    Fifth product stage
White-level clip          +58.0 ps    +14.6 ps    Output delay stage
========================  ==========  ==========  ============================================

The figures were made by the flow from release 2.0's design commit. A run at
the fixed thread counts repeats them exactly. All timing in this section
rests on the SRAM's typical view, derated by 10%, and is an estimate.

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
``detour-report``          Detoured nets of the detailed route on setup paths within
                           30 ps of failing (section 8)
=========================  ========================================================

10. ECO of release 1.2
======================

This section describes release 1.2, whose files stand at its release commit
9818f29. From release 2.0 on the clip is part of the RTL and the block is laid
out anew, so ``eco/`` and the ECO's sign-off configuration are no longer in
the tree; a 1.x release is rebuilt from its own commit with the locked files
copied in.

Release 1.2 adds register WHITE and the white-level clip as a functional ECO
on the routed database of release 1.1, which make still builds unchanged.
The RTL change is ``eco/rtl.patch``, which make applies to a copy of the RTL
that synthesis then maps like the release. ``eco/cones.py`` takes the fan-in
cones of the registers that ``eco/registers.txt`` names (the ten shadow and
ten active WHITE bits, and the 40 data bits of the second output delay
stage) from that netlist, and the layout steps below copy them into the
routed database. Register names match between the netlists, gate and net
names do not, so the new gates and nets are named ``eco_cell_*`` and
``eco_net_*``. Equivalence of the final netlist with the patched RTL proves
that no other register changed.

10.1 Edits
----------

The edits step (``eco/eco_edits.tcl``) reads release 1.1's final database
and its extraction, and makes the changes below in order.

=============================  =================================================
Step                           Change
=============================  =================================================
Cones                          The 175 logic cells and 20 flops are created, the
                               flops as scan flops of the same drive. The new
                               logic takes the SLVT flavour of its master.
Changed registers              The 40 delay-stage registers take their new data
                               cones, and the inverters that drove their data pins
                               alone are removed.
First places                   Each new cell stands at the centre of its loads.
                               A shadow register stands at the registers that
                               its data cone reads, and its cone follows it.
Taps                           A released net whose new loads stand over 20 um
                               from its driver gets a buffer at the driver, which
                               takes them all.
Clock                          A new register takes a leaf of the ungated tree
                               within 30 um, five at most on each leaf: the one
                               with the earliest arrival where the register
                               launches into the clipped stage, else the nearest.
Legalizing                     Start cells are locked. New cells in the centre
                               column join the group of the second bus stage's
                               strip, whose free sites are the only ones there.
Scan                           Each new flop joins the chain of its nearest scan
                               flop where it lengthens the chain least. The
                               chains' boundaries then move by the fewest flops
                               across strip edges that leave them within one
                               flop, and the repeaters left without a load go.
Route                          Every net whose pins changed loses its wires and
                               is routed again.
=============================  =================================================

The centre column's rows are full next to the output stage, and a first
trial without the strip group left the clip's cells up to 90 um from their
registers, at -1,384 ps of setup. The shadow registers first stood at the
output stage, whose write path from the packet decoder then missed by
31 ps, and stand at the decoder since.

10.2 Repair and fill
--------------------

The repair step (``eco/eco_repair.tcl``) keeps every start cell at its
master and place: the start cells are locked and kept out of repair, which
may only size new cells and add buffers. A hold endpoint that repair cannot
buffer, because the pin belongs to a start cell, gets one buffer before the
pin, as in release 1.1's flow. A round on the router's extraction is
followed by a round on sign-off's extraction, whose hold repair keeps 30 ps
of setup slack, because the router again moves the neighbours of every net
that it touches. Fill is then placed again and the GDS written. The
figures of the run are in the run record of release 1.2.

10.3 Targets
------------

Each make target of the ECO writes under ``build/eco``, and the release's
own checks run on the ECO's layout through the targets below.

=========================  ========================================================
Target                     Result
=========================  ========================================================
``eco-synth``              The patched RTL synthesized, the ECO's ``files.synth``
``eco-cones``              The cones to copy, as Tcl lists
``eco-edits``              The edits, routed, as ``6_1_eco_edits.odb``
``eco-layout``             Repair, fill, the final layout, netlist and GDS
``eco-views``              The hand-off views of release 1.2
``eco-equiv``              Equivalence of the final netlist with the patched RTL
``eco-checks``             The release's own layout and netlist checks
``eco-layout-image``       The picture with the ECO's cells ringed
=========================  ========================================================
