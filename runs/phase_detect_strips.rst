.. =============================================================================
.. phase_detect_strips.rst  Phase-detect stages held in strips
.. =============================================================================

===============================
Run: Phase-Detect Stage Strips
===============================

1. Cause
========

Placed for timing alone, 232 of the 320 first-stage registers of the
phase-detect bus settled in the centre column, and most of stage 2 in the
east-most channel. Every spot on a bit's straight path from west to east gives
the same wire length, so the placer had no reason to keep the stages in their
planned areas, and the input paths lost the margin that the first stage must
keep beside its pins.

2. Fix
======

Commit 4d3c191 holds each stage in a 2.16 um strip down the middle of its
area: stage 1 in the west-most channel, stage 2 in the centre column and
stage 3 in the east-most channel. The scan swap keeps every flop in its group,
and the floorplan check holds each stage to its area.

3. Before and after
===================

The bus paths at SS after placement, before and after the strips, compare as
listed below.

==================================  ====================================
Figure                              Value
==================================  ====================================
Stage 1 registers in the centre     232 of 320 before, none after
Gain on the ``pd_in`` paths         54 ps, to a slack of +34 to +88 ps
Gain on the ``pd_out`` paths        35 ps
==================================  ====================================

On the current layout the placement report gives the classes below.

.. code-block:: text

   Phase-detect input to stage 1           +84.7 ps  pd_in to west_stage
   Phase-detect stage 3 to output          +65.5 ps  pd_out register to port

4. Not checked
==============

The skew target across the bus stages and the port registers needs the clock
tree, which this run did not build.
