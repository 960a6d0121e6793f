.. =============================================================================
.. placement_plan_outline.rst  First placement on the plan's outline
.. =============================================================================

=====================================
Run: Placement on the Plan's Outline
=====================================

1. What was run
===============

The first layout flow of commit 83eca93 took the first full netlist through
the floorplan, the scan swap and chain stitching, and timing-driven placement
with repair, on the plan's outline of 381.0 by 190.5 um. Timing was at SS with
ideal clocks and placement estimates of the wires.

2. Result
=========

The block met 1.5 GHz at placement. The floorplan check failed on one item
only, ``starting_utilization``, as listed below.

====================================  ============  ==================
Figure                                Value         Target
====================================  ============  ==================
Worst setup slack, placed             +16 ps        0 or more
Total negative slack                  0 ps          0
Starting utilization                  29%           56%
Floorplan check                       1 failure     none
====================================  ============  ==================

3. Cause and fix
================

The outline had been sized for the estimate of 82,000 instances, while the
netlist holds about half that cell area. The outline was therefore derived
again from the synthesized area at 56%, which is recorded in the run of the
56% outline.

4. Not checked
==============

No clock tree, hold, routing or extraction. The run's reports were replaced
by those of later runs, so only the figures of its commit remain.
