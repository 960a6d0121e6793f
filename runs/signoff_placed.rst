.. =============================================================================
.. signoff_placed.rst  Whole sign-off run on the placed layout
.. =============================================================================

==================================
Run: Sign-off on the Placed Layout
==================================

1. What was run
===============

One whole sign-off run read the placed DEF of the 636-row core with the
synthesized netlist of 43,379 cells, on the sources of commit 6a7f23e. It took
19 minutes 21 seconds. The result was recorded in commit ba8be54, which listed
every failing check in the pending list.

2. Result
=========

The run passed 15 checks and failed 14, each for want of routed nets, a GDS
or a recorded run. The checks are listed below by their outcome.

===========================  =================================================
Outcome                      Checks
===========================  =================================================
Passed                       lock, design, bench, coverage, mutants, gatesim,
                             size, equiv, rtl, structure, crossings,
                             placement, macros, grid, goals
Failed, no routed net        routing, parasitics, corners, slack, clocks,
                             electrical, sdc, constrained, exceptions, power,
                             ir
Failed, no GDS               drc, lvs
Failed, no recorded run      record
Not applicable               frozen, antenna, rebuilt, levels, faults
===========================  =================================================

Some lines of the report follow.

.. code-block:: text

   ERROR parasitics   0 of 1 items passed, 4 s
           error run: extraction found no routed net
   FAIL  routing      4 of 6 items passed, 73 s
           fail opens: 58456 of 59133 signal nets open
   PASS  rtl          7 of 7 items passed, 1156 s
           note: not a full proof: 792 of 42723 compare points rest on 20000 random cycles
   figures: bench_lanes=4 bench_row_cycles=2160 bench_latency_cycles=8668 synth_cells=43379
            core_area_um2=58976 cell_area_um2=8518.7 row_cycles_times_lanes=8640 latency_beyond_four_rows=28
   SIGNOFF FAIL launceston (not signed off): 15 passed

3. What it decided
==================

The function, logic and project checks pass at full size, and the RTL check,
which takes most of the run (1,156 s), proves all but 792 compare points of
the chroma products, which rest on random cycles. The failing checks all wait
for routing, so each stands in the pending list with that cause until the
routed run. The workload gives 2,160 cycles a row at four lanes and a latency
of four rows plus 28 cycles, within both goals.

4. Not checked
==============

Timing, power, drop, DRC and LVS could not run on a placed layout.
