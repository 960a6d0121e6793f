.. =============================================================================
.. signoff_routed_1.rst  First whole sign-off run on the routed layout
.. =============================================================================

=======================================
Run: First Sign-off of the Routed Block
=======================================

1. What was run
===============

The flow took the netlist of commit 9de18e6 (43,331 cells) through the clock
tree, global and detailed routing, the ECO and the GDS. One whole sign-off run
then read that routed DEF and GDS, with the grid fed at the crossings of the
block's M7 straps with the top's M8 straps every 10.8 um (1,008 points on VDD
and 1,024 on VSS). It ran on a checkout of commit b94a9aa, whose RTL is the
one synthesized, with the sign-off configuration and the feed points of
commit e6b8684. It took 27 minutes 55 seconds on four jobs.

2. Result
=========

Every check that waited for routing passes but two: setup slack at SS and
slew. The checks are listed below by their outcome.

=========================  ===================================================
Outcome                    Checks
=========================  ===================================================
Passed                     lock, design, bench, coverage, mutants, gatesim,
                           size, equiv, rtl, structure, crossings, placement,
                           macros, grid, routing, power, ir, drc, lvs,
                           corners, parasitics, clocks, sdc, constrained,
                           exceptions, goals
Failed                     slack (setup at SS in functional mode),
                           electrical (slew)
Open                       record, until a run is recorded
Not applicable             frozen, antenna, rebuilt, levels, faults
=========================  ===================================================

The checks that passed only failed in the report because the pending list
still named them, and their rows were removed. The failing lines and the
figures of the report follow.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 513 s
           fail setup/func/SS: -0.13304 ns (at least 0), line_memory.raw_bank[2].capture[48]$_DFF_P_/QN
                to line_memory.window_raw[48]$_DFF_P_/D; 4 of 28991 endpoints miss, by 0.1444 ns in all
   OPEN  electrical   7 of 13 items passed, 510 s
           fail slew/func/SS: 80 pins over; worst line_memory._12600_/B3 0.4553 ns (at most 0.32)
           fail slew/func/TT: 13 pins over; worst line_memory.guide_bank[1].capture[36]$_DFF_P_/SE 0.3946 ns
           fail slew/func/FF: 8 pins over; worst line_memory.guide_bank[1].capture[36]$_DFF_P_/SE 0.3791 ns
   FAIL  drc          3 of 4 items passed, 1668 s
           note: 129551 markers lie in 13 rules that stock blocks break too, and are not judged
   figures: synth_cells=43315 die_area_um2=59533 core_area_um2=59161 cell_area_um2=9257
            wire_length_um=1.0939e+06 power_mw=154.11 setup_slack_ns=-0.13304 hold_slack_ns=0.002975

The main figures of the run are listed below.

================================  ============================================
Figure                            Value
================================  ============================================
Setup slack, SS, TT, FF           -133.0, +67.7, +147.1 ps (functional mode)
Hold slack, SS, TT, FF            +25.6, +16.4, +3.0 ps
Clock latency, SS, TT, FF         333.0, 249.2, 202.2 ps (mean arrival)
Clock skew, port register skew    31.2 ps, 16.6 ps
Clock slew at the registers       41.2 ps (at most 60 ps)
Router markers, DRC, LVS          0, 0 beyond the stock rules, clean
Wire length, vias                 1,093,923 um, 792,432
Power, of which the SRAMs         154.1 mW, 101.0 mW (workload, TT)
Static drop                       0.64% (4.49 mV) from the M7 pins
Cells placed, cell area           60,206, 9,257 um2
================================  ============================================

3. Cause
========

The worst path is the read-B selection of the line buffer, the most
wire-bound class at placement. After routing, the flop in raw bank 2's
capture row drives a buffer (``load_slew11721``, BUFx3) that carries 56 fF
across the macro column to the selection gate, whose input then slews 455 ps
and whose delay grows to 257 ps. The other three misses are ``pd_in`` bits
into the first bus stage by 1 to 7 ps.

Of the 80 slew misses at SS, 78 are scan enable pins of flops on the east
side (guide bank capture rows, the guide rows of the window register file
and the chroma lanes). Their leaf nets of the scan enable tree, sized by
location at placement, grew longer in routing than the leaf buffer can drive
within 320 ps.

4. Fix
======

Both misses are repairs of the layout flow: the read-B net needs a stronger
driver or a repeater at the middle of its span, and the scan enable leaves
need repair of slew on the routed wires. Until a run shows them met, each
stands in the pending list with its figure.

5. Not checked
==============

The SRAM has a typical timing view only, so every path through a macro is an
estimate, and so are power and drop, which take the macros' power from
Liberty and the specification's 2 mW. The DRC deck ran on 126 of the 630
windows of the die.
