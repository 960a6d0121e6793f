.. =============================================================================
.. signoff_routed_2.rst  Recorded sign-off run on the routed layout
.. =============================================================================

==========================================
Run: Recorded Sign-off of the Routed Block
==========================================

1. What was run
===============

The fresh clone of commit 489f630 that measured CI built the layout from
synthesis to the GDS, and one whole sign-off run then read it with
``--record``, which wrote the first row set of ``runs/signoff.csv``. The flow
repeats exactly at its fixed thread counts, so the clone's DEF and GDS equal
those of the working build. The run took 21 minutes 38 seconds on four jobs.

2. Result
=========

The run passed 26 checks. Setup at SS and slew stay open, both far smaller
or more numerous than in the first routed run, and every other check passes.
Its failing lines and figures follow.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 392 s
           fail slew/func/SS: 252 pins over; worst rebuffer17092/A 0.6818 ns (at most 0.32),
                phase_detect.pd_out[83]$_DFF_P_/SE 0.5204 ns (at most 0.32)
           fail slew/func/TT: 59 pins over; worst rebuffer17092/A 0.565 ns (at most 0.32)
           fail slew/func/FF: 35 pins over; worst rebuffer17092/A 0.5141 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 394 s
           fail setup/func/SS: -0.004551 ns (at least 0), pd_in[53] to phase_detect.west_stage[53]$_DFF_P_/D;
                3 of 28991 endpoints miss, by 0.006091 ns in all
   PASS  ir           2 of 2 items passed, 969 s
   PASS  drc          3 of 3 items passed, 1295 s
   figures: synth_cells=44021 core_area_um2=59161 cell_area_um2=9469 wire_length_um=1.1857e+06
            power_mw=159.47 setup_slack_ns=-0.004551 hold_slack_ns=0.005561
   SIGNOFF FAIL launceston (not signed off): 26 passed; failed: record; open: slack, electrical

The record check failed only because the pending list still named it, and
that row was removed. The main figures against the first routed run are
listed below.

================================  ======================  ======================
Figure                            First routed run        This run
================================  ======================  ======================
Setup slack, SS, TT, FF (ps)      -133.0, +67.7, +147.1   -4.6, +85.6, +127.0
Endpoints missing setup           4, -144.4 ps in all     3, -6.1 ps in all
Hold slack, SS, TT, FF (ps)       +25.6, +16.4, +3.0      +11.5, +11.6, +5.6
Pins over the slew limit, SS      80                      252
Clock mean arrival, SS (ps)       333.0                   364.3
Clock skew, port register skew    31.2 ps, 16.6 ps        59.2 ps, 26.2 ps
Static drop                       0.64% (4.49 mV)         0.53% (3.73 mV)
Power, of which the SRAMs         154.1 mW, 101.0 mW      159.5 mW, 101.0 mW
Cells placed, cell area           60,206, 9,257 um2       61,953, 9,469 um2
SLVT share of logic cells         11.6%                   18.0%
Wire length, vias                 1,093,923 um, 792,432   1,185,716 um, 869,369
Router markers, DRC, LVS          0, 0, clean             0, 0, clean
================================  ======================  ======================

3. Cause
========

The read-B path of the first run is met. The three misses left are port
paths into their first register: ``pd_in[53]`` by 4.6 ps, ``rst_n`` by
0.9 ps and ``pd_in[226]`` by 0.7 ps. On ``pd_in[53]`` the port buffer is
followed by two hold buffers of 95 ps together, which the hold repair at the
fast corner added, since the input's least delay is 0 ps from the mean arrival
and the first stage's clock arrives after the mean.

Of the 252 pins over the slew limit at SS, 240 are scan enable pins of flops
(132 in the guide banks' capture rows and 56 in the three bus stages) and 2
are outputs of scan enable leaf buffers. Their leaf nets of the scan enable
tree, sized by location before routing, carry more wire after it than a leaf
buffer drives within 320 ps. The other 10 pins are repair buffers and one bus
gate, with the worst slew of 682 ps at a repair buffer's input.

4. Fix
======

Both misses are for the layout flow: the bus and reset inputs need their hold
repaired without eating the setup margin, and the scan enable leaves need
slew repair on the routed wires. Until a run shows them met, each stands in
the pending list with its figure. The project's own checks on this layout
pass but for two items that also stand there: 38 chain hops over the bound of
117.25 um, and ``scan_out`` unknown after reset, as the interface gives it.

5. Not checked
==============

Paths through the SRAMs, power and drop are estimates, because the macro has
a typical view only and its power is its Liberty's and the specified 2 mW.
The DRC deck ran on 126 of the die's 630 windows.
