.. =============================================================================
.. synthesis_first.rst  First full synthesis of launceston
.. =============================================================================

==========================
Run: First Full Synthesis
==========================

1. What was run
===============

The whole RTL at ``LANES`` = 4 was synthesized at the slow corner (SS, 0.63 V,
100 C) with the functional constraints, the three thresholds and the SRAM's
typical view, at the synthesis settings of commit 8ad7f14 (high effort, a late
derate of 5% beyond the SDC's, registers kept by name). The netlist was then
timed in OpenSTA with ideal clocks and no wire load.

2. Result
=========

The netlist fits the sign-off machine's bound of about 110,000 cells at the
planned width, so ``LANES`` stays at 4. Its figures are listed below.

=================================  ========================================
Figure                             Value
=================================  ========================================
Cells                              43,395
Worst slack by synthesis's model   -45.6 ps, ideal clocks and fan-out wires
Worst setup slack in OpenSTA       +52.6 ps, cells alone
Cell area after scan, taps in      8,064 um2
=================================  ========================================

Synthesis prices wires by fan-out, so its slack reads about 100 ps worse than
the same netlist timed on cells alone. Neither figure counts the wires, the
clock tree or the scan flops, which placement showed to cost less than the
difference.

3. What it decided
==================

The cell area is about half the plan's estimate of 15,600 um2. On the plan's
outline of 381.0 by 190.5 um the block would start at 29% utilization against
the specification's 56%, so the outline was derived again from this area
(see the record of the 56% outline).

4. Not checked
==============

The run measured no hold, no wire and no clock tree. Its reports were
overwritten by later syntheses of the same settings, so only the figures above,
taken at the time, remain.
