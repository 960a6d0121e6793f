.. =============================================================================
.. integration.rst  What the top level must provide for launceston
.. =============================================================================

==================================
Launceston-RMS Integration Notes
==================================

1. Block
========

``launceston`` is a hardened ASAP7 block of 345.06 by 172.53 um with sixteen
SRAM macros, placed once on the die. Its signals and its clock route on M1 to
M7, and its supply pins are M7 straps. M8 and M9 over the block are free for
the top's grid and the top's own wiring. The block is not yet signed off
(section 8).

The hand-off views are written by ``make views`` into ``build/views`` from the
routed layout after the ECO. They are listed below.

===================================  ========================================================
File                                 Content
===================================  ========================================================
``launceston.gds``                   Layout, with the kit's cells as instances
``launceston.lef``                   Abstract with pins, supply straps and obstructions
``launceston_SS.lib``                Timing view at SS, 0.63 V, 100 C
``launceston_FF.lib``                Timing view at FF
``launceston.v``                     Scan-inserted netlist, without taps, fillers and decaps
``launceston.spef``                  Parasitics of the routed wires
``launceston_func.sdc``              Constraints of the functional mode
``launceston_shift.sdc``             Constraints of the scan shift mode
``launceston_pd_pin_order.csv``      Phase-detect pin order (section 5)
===================================  ========================================================

Each timing view is written in a session of its own corner, from the
functional constraints without driving cells at the inputs, so that no arc
carries the driver's delay and the fast view keeps the fast corner's
clock-to-output. The views time the functional mode, where ``scan_en`` is
held at 0 and has no arc. The SRAM has a typical view only, so every arc
through a macro is an estimate.

2. Supply
=========

The block's supply pins are M7 straps over the full core height, 0.544 um
wide. The straps of each net repeat every 5.40 um, VDD and VSS half a pitch
apart, as listed below.

======  =============================  =========================  ============
Net     First strap centre x (um)      Pitch (um)                 Straps
======  =============================  =========================  ============
VSS     1.890                          5.40                       64
VDD     4.590                          5.40                       63
======  =============================  =========================  ============

The top must run M8 straps of each net across the block at a pitch of at most
10.8 um, with a via stack to every M7 strap of the same net that it crosses.
The block's grid was sized for, and signed off with, the crossings listed
below. A top grid that is sparser needs the block's grid derived again.

======  ==================================  ==========  ====================
Net     M8 strap centre y (um)              Pitch (um)  Crossings fed
======  ==================================  ==========  ====================
VDD     2.970, then every 10.80 to 164.97   10.80       1,008
VSS     8.370, then every 10.80 to 170.37   10.80       1,024
======  ==================================  ==========  ====================

The static drop limit of 2% of the supply on each rail is the block's own
share, measured from its M7 pins. The drop of the top's grid from the bumps to
those pins adds to it and belongs to the top-level budget. The block's figures
at the workload, from the recorded sign-off run on the routed layout, are
listed below. Power and drop are estimates, because the macros' power comes from
their Liberty view and the specified 2 mW each.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Static drop, worst rail          0.58% (4.06 mV at 0.70 V, TT)
Share allowed                    2%
Power at the workload, TT        157.8 mW, of which the SRAMs 100.9 mW and
                                 the clock 13.9 mW
===============================  ==========================================

3. Clock
========

``pix_clk`` enters on M5 at the middle of the north edge, at x = 172.812 um.
The block's tree reaches its registers at the mean arrival listed below, from
the clock pin. The top must balance the block's pin against its own
registers by that latency, because the port budgets of section 4 count from
the mean arrival at the block's port registers, and the timing views include
it in every arc.

=======  ======================
Corner   Mean arrival (ps)
=======  ======================
SS       349.2
TT       259.3
FF       209.6
=======  ======================

The registers' arrivals spread by 48.8 ps, and the clock slew at the
registers is 51.2 ps at TT. The port registers stand within 17.7 ps of their
mean arrival. At the clock tree stage the SRAM clock pins led the registers'
mean by 22 to 70 ps at FF, which covers the macros' input hold.

4. Port timing
==============

The port budgets of the specification hold at the block's side of the
boundary, from the mean clock arrival at its port registers. Every input is
taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded by 4 fF.
The budgets are listed below.

==============================================================  ===========  ============  =====
Ports                                                           Input delay  Output delay  Mode
==============================================================  ===========  ============  =====
``in_valid``, ``in_sof``, ``in_sol``, ``in_data``, ``rst_n``    300 ps                     func
``scan_in``                                                     300 ps                     func
``out_valid``, ``out_sof``, ``out_sol``, ``out_data``                        270 ps        func
``scan_out``                                                                 270 ps        func
``pd_in``                                                       350 ps                     func
``pd_out``                                                                   330 ps        func
Every port                                                      4.0 ns       4.0 ns        shift
==============================================================  ===========  ============  =====

Seen from the pins, with the clock latency of section 3 inside, the views
give the figures below for the first bit of each group, at the least input
slew and output load of their tables. A negative setup time means that data
may arrive after the clock edge at the pin.

=====================  ===============  ===============  ===============
Pin                    Figure           SS (ps)          FF (ps)
=====================  ===============  ===============  ===============
``in_data[0]``         Setup, hold      -129.1, 203.8    -100.2, 145.7
``rst_n``              Setup, hold      -107.6, 188.4    -95.3, 142.9
``pd_in[0]``           Setup, hold      -92.9, 176.1     -89.3, 139.4
``out_data[0]``        Clock to output  425.1            251.0
``pd_out[0]``          Clock to output  413.4            265.2
``scan_out[0]``        Clock to output  468.8            299.2
=====================  ===============  ===============  ===============

The hold times at the pins follow from the block's clock latency. A top that
clocks its launching registers at the block's mean arrival sees them as the
block's internal hold of a few picoseconds.

5. Pin order
============

The phase-detect bus runs on M6. ``pd_in`` is spread over the west edge and
``pd_out`` over the east edge, bit 0 southmost and the bits ascending to the
north, 0.512 um apart, with small steps around the M6 supply straps. Bit 0 is
at y = 0.272 um and bit 319 at y = 172.240 um on both edges, so each bit leaves
the block at the height at which it enters. The exact position of every bit
is in ``launceston_pd_pin_order.csv``, one line for each bit with its port,
edge, layer and position, as written by the flow from the placed pins.

The pixel input, clock, reset and scan pins are on M5 at the middle of the
north edge, and the Bayer output pins on M5 at the middle of the south edge,
as given in the Launceston-RMS Physical Design, section 3.

6. Scan
=======

Every flop is a scan flop in one of sixteen chains, chain i from
``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` high selects shift, at a clock of
up to 100 MHz, and must be held low in functional mode. Clock gates take
``scan_en`` as their test enable, so every register shifts in shift mode. The
kit's scan flops have only an inverted output, so a chain inverts once for
each flop. The chains, as the scan shift simulation of the routed netlist
traced them, are listed below.

=========================================  =========  ===========================
Chains                                     Flops      From scan_in to scan_out
=========================================  =========  ===========================
3, 6, 9, 12, 15                            791 each   Inverted
0, 1, 2, 4, 5, 7, 8, 10, 11, 13, 14        790 each   Not inverted
=========================================  =========  ===========================

The 12,645 flops shift out after 791 edges at most. Each chain ends on a
register that reset clears, so ``scan_out`` is known from the reset on. The
scan ports stand on the north edge with the pixel input and carry its budgets
in functional mode.

7. Reset
========

``rst_n`` is synchronous and active low. It is sampled by a port register
and timed as a pixel input, with the budget of section 4. It must stay low for
at least four consecutive samples, and the ports behave in each edge of
entry and recovery as the Launceston-RMS Interface, section 6, gives. Input is
accepted again from the second edge after ``rst_n`` is first sampled high.
The phase-detect bus is not reset and passes data through reset.

8. Status
=========

The supply and clock figures above are those of the recorded sign-off run of
the layout of commit 45ea8fc, and the pin figures those of the views of the
same layout, as the run record Recorded Sign-off after the Slew Repair gives
them. Setup, slew and every other check pass there, but hold at FF misses by
2.1 ps on 15 endpoints, most of them ``pd_in`` bits into the first bus stage,
so the block is not signed off. The views are those of this best routed
layout, and the top must allow for that hold miss until a signed-off layout
replaces them.
