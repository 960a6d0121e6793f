.. =============================================================================
.. open_causes_1_1.rst  Causes of open items of release 1.1
.. =============================================================================

=============================================
Run: Causes of Open Items of Release 1.1
=============================================

1. What was run
===============

Two items that release 1.1 left open without a cause (``runs/release_1_1.rst``,
section 8), the detoured net and the clock-to-output of ``pd_out``, were
traced on rebuilt layouts, and a third finding came out of the second.
Nothing in the design, the flow or the views changed.

- Release 1.1: a fresh clone of commit ce98430 ran ``make ci`` with an
  empty ``HOME`` (``15 passed, 0 failed``). Its final DEF equals, byte for
  byte, that of release 1.1 (SHA-256 ``737e3ed20991d1d4...``), so the
  layout is release 1.1's.
- Release 1.0.1: a fresh clone of commit d609804 ran ``make layout``. Its
  final DEF equals release 1.0.1's (SHA-256 ``079abdea...d455b80d``).

The reports below are those of commit fc35621. On the first, ``make
net-report NET=net5810`` (``scripts/net_report.tcl``)
gave the detoured net's pins, route guides, wire and worst setup path on
the detailed route before the ECO, and ``scripts/route_occupancy.py`` gave
the share of M6 and M7 tracks that signal wires of the routed DEF
(``launceston.routed.def``) use. ``make port-timing PORT_CORNER=SS`` and
``PORT_CORNER=FF`` (``scripts/port_timing.tcl``) timed the final netlist on
the flow's final extraction with the functional constraints at one corner,
in a session started as the flow's stages start theirs, and gave the worst
slack of each interface, the worst arrival at each ``pd_out`` bit and the
path of ``pd_out[0]``. On the second, the same script, copied into the
clone since its commit predates it, ran at SS. ``make views`` and ``make
views-timing`` then ran on the first. None of these reports judges
anything.

2. The detoured net
===================

``net5810`` carries bit 67 of the raw banks' write data. Its register,
``line_memory.write_raw[67]``, stands in the central channel at x = 160.7 um,
east of raw bank 4, and a repair buffer (``rebuffer5810``, x = 155.6 um,
y = 103.8 um) drives the net to two loads at x = 118.5 um, in the 10 um
channel between raw banks 4 and 5, at y = 87.9 and 112.7 um. The net must
cross raw bank 4, whose obstruction leaves only M5 to M7 to signals.

.. code-block:: text

   net_report: pin rebuffer5810/Y OUTPUT BUFx2_ASAP7_75t_SL at 155.576 103.815
   net_report: pin line_memory._12021_/A INPUT INVx5_ASAP7_75t_R at 118.493 112.725
   net_report: pin rebuffer5811/A INPUT INVx2_ASAP7_75t_L at 118.493 87.885
   net_report: guides M6 12 boxes within x 117.42 to 154.47, y 88.92 to 111.15
   net_report: guides M7 5 boxes within x 120.84 to 121.41, y 88.92 to 107.73
   net_report: wire 135.9 um
                                 13.8   slack (MET)

The guides cross the bank on M6 in the row at y = 103.74 to 104.31 um and
come down the bank's pin edge on M7 at x = 120.84 to 121.41 um. The routed
wire leaves them: it crosses the bank on M6 at y = 104.5 um only to
x = 131.2 um, climbs on M5 to y = 124.4 um, crosses the rest of the bank on
M6 up to y = 129.0 um, and comes down the channel west of the bank to
x = 110.7 um in short M5, M6 and M7 steps, 135.9 um for a span of 61.9 um.

The layers that it left are nearly full. Over raw bank 4 (x = 121.9 to
152.0 um), M6 runs 66 to 76% of its tracks used between y = 89 and 120 um,
against 49 to 63% between y = 120 and 130 um, where the route went; the M6
stripes of the grid (0.288 um every 3.24 um) take about one track in eight
of each band, so the tracks that the stripes leave are 75 to 87% used. The M7 guide
column (x = 120.84 to 121.41 um) lies beside a grid stripe (x = 120.42 to
120.96 um) and is 36% used over its nine tracks along the guide, about half
of what the stripe leaves, so M7 had room there and M6 did not. In the channel west of the bank
(x = 110.2 to 118.8 um, y = 88.9 to 130 um), the M7 columns run 35 to 90%
used. The lines below are from ``scripts/route_occupancy.py
build/pnr/launceston.routed.def M6 H 121.9 152.0 88.92 130.0 3.42``; the
M7 figures from ``M7 V 108 126.36 88.9 130 1.08`` and ``M7 V 120.84 121.41
88.92 107.73 0.57``, and those of whole banks
from bands of one bank's height.

.. code-block:: text

   route_occupancy: M6 y 99.18 to 102.60: 70% of 53 tracks
   route_occupancy: M6 y 102.60 to 106.02: 75% of 53 tracks
   route_occupancy: M6 y 106.02 to 109.44: 74% of 53 tracks
   route_occupancy: M6 y 109.44 to 112.86: 76% of 53 tracks
   route_occupancy: M6 y 119.70 to 123.12: 63% of 53 tracks
   route_occupancy: M6 y 123.12 to 126.54: 59% of 53 tracks
   route_occupancy: M6 y 126.54 to 129.96: 49% of 53 tracks

The demand comes from the raw banks' write data. Its 240 registers stand
mostly in the central channel (175 of them between x = 150 and 170 um), and
every bit reaches all eight raw banks (the RTL gives each bank the same
write word), so each bit crosses raw bank 0 or 4 on M5 to M7. Over the
whole height of the northern half, M6 is 68% used over raw bank 4, 62% over
raw banks 5 and 6, and 12% over raw bank 7, the last one reached; over
guide banks 4 and 5, which the bus does not cross, 47 and 57%.

Cause: the raw banks' write-data bus leaves the central channel across raw
banks 0 and 4 on M5 to M7 alone, and fills M6 over raw bank 4 near the
height where ``net5810``'s guide crossed it. The use measured after routing
agrees with the router finding no room in the guide: it took the rows 20 um
north, where M6 had room. Moving the write-data registers would
not help, since their inputs would then cross the bank instead. A fix has
to lower the M6 demand over raw bank 4 where the guides cross it, for
instance by spreading the bus's crossing over the banks' whole height; it
was not tried, since it changes the layout behind every figure of release
1.1.

3. Clock-to-output of ``pd_out``
================================

The worst arrival at each ``pd_out`` bit, at SS on the final extraction
(``make port-timing``):

=====================================  ==============  ==============
Figure                                 1.0.1           1.1
=====================================  ==============  ==============
Arrival, least, median, most (ps)      499.0, 570.8,   532.8, 602.7,
                                       612.7           642.0
Change against 1.0.1, median, most                     +27.25, +124.9
Stage-3 registers, drive 1, 2, 3, 4    243, 49, 3, 25  276, 44, 0, 0
=====================================  ==============  ==============

The path of ``pd_out[0]``, whose arrival rose most:

=====================================  =======================  =======================
Point                                  1.0.1                    1.1
=====================================  =======================  =======================
Clock at the register (ps)             376.5                    394.9
Register, clock to QN                  SDFHx4 SLVT, 60.4        SDFHx1 LVT, 94.3
Inverter                               INVx4 SLVT, 20.8         INVx2 SLVT, 62.9 into
                                                                20.7 fF
Output buffer                          BUFx6f SLVT, 24.5        BUFx2 SLVT, 50.4
Wires                                  22.8                     27.4
Arrival (ps)                           504.9                    629.8
=====================================  =======================  =======================

Cause: the cells, not the clock. The clock reaches the register 18.4 ps
later, and the data part of the path grew from 128.4 to 234.9 ps. In
release 1.0.1, timing repair between placement and detailed routing sized
25 of the 320 stage-3 registers up to drive 4, and for ``pd_out[0]`` its
inverter and output buffer too; in release 1.1 it sized none past drive 2.
Repair only sizes paths that fall under its margin, so in 1.1 these paths
stayed above it at those stages; the stages were not traced one by one.
The budget is met: ``make views-timing`` on the first layout gives the bus
output +55.991 ps of setup at SS, as in release 1.1's record.

4. Output budgets in the place-and-route session
================================================

The same final netlist and extraction of release 1.1, timed with the
project's functional constraints at one corner, give the worst slack of
each interface below, in ps: once in a session of the place-and-route tool
started as the flow's stages start theirs, and once by ``make
views-timing`` in OpenROAD, whose worst slacks agree with sign-off's within
0.001 ps (``runs/release_1_1.rst``).

============  ==============  ==============  ==============  ==============
Interface     Setup SS, flow  Setup SS,       Hold SS, flow   Hold SS,
                              OpenROAD                        OpenROAD
============  ==============  ==============  ==============  ==============
Pixel input   96.664          96.319          47.879          47.757
Bus input     11.330          11.067          44.913          44.923
Scan input    24.951          24.665          60.427          60.334
Bayer output  149.824         180.889         89.441          120.249
Bus output    10.493          55.991          76.999          122.511
Scan output   47.031          82.424          80.372          125.957
============  ==============  ==============  ==============  ==============

Inputs agree within 0.4 ps. The outputs read 31 to 46 ps less slack in
the flow's session at SS, for setup and hold alike; at FF the bus output
reads 122.3 against 149.8 ps of setup and 34.9 against 62.3 ps of hold. The
data arrival at ``pd_out[0]`` is the same in both (629.8 and 629.7 ps); the
output check's reference differs. The flow's session counts the budget
from ``chroma_pass[3].correction.stage3_product[4][6]``, which its early
clock path reaches at 326.1 ps, timing that path with early delays (3.4 ps
at the clock port against 5.1 ps on the launch path). OpenROAD counts it
from ``chroma_pass[3].correction.stage1_difference[6][8]``, reached at
381.7 ps with the same delays as the launch path (5.3 ps at the port); that
path came from a session of the same kind as ``make views-timing`` that
printed it and was not committed.

The flow's repair therefore judges every output interface more harshly
than the OpenROAD session, whose worst slack is sign-off's, and the inputs
within 0.4 ps of it: the ECO's last line, 10.5 ps of setup, is the bus
output in the flow's own reading, where the OpenROAD session reads 55.991
ps. Release 1.1 loses no target by it, since the error only adds margin
on outputs; it may cost cells on output paths. Why the two sessions choose
and time the reference differently was not pursued, and the per-interface
figures of the sign-off run itself were not read.
