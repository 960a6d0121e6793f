.. =============================================================================
.. outline_56.rst  Outline derived again from synthesis at 56%
.. =============================================================================

=================================
Run: Outline at 56% Utilization
=================================

1. What was run
===============

The core was derived from the synthesized cell area after scan insertion,
taps included, at the specification's starting utilization of 56%, with the
outline kept at exactly twice as wide as tall. Commit 132c271 first gave a
core of 636 rows. Once the scan enable tree of commit 7d1c35c counted at the
start, commit fd0de65 took the core to 637 rows. The current netlist of
commit 9de18e6 keeps that core.

2. Result
=========

The outlines and their placed results are listed below. Slack is the worst
setup slack at SS after placement and repair, with ideal clocks.

==================  ===================  ==========  ===========  ===========
Commit              Core (um)            Start       Placed WNS   Trial route
==================  ===================  ==========  ===========  ===========
83eca93 (plan)      381.0 by 190.5       29%         +16 ps       not judged
132c271             343.44 by 171.72     56.4%       +22 ps       22 tracks over
fd0de65             343.98 by 171.99     55.9%       +14 ps       no overflow
55c5eef             343.98 by 171.99     55.9%       +13.0 ps     no overflow
==================  ===================  ==========  ===========  ===========

The scan stage of the current layout reports the core as follows.

.. code-block:: text

   starting utilization: cells 8086.9 um2, core 59161.1 um2, macros 44688.0 um2, free 14473.1 um2, 55.9%
   core for 56%: 343.980 x 171.990 um, 637 rows, 55.9% with these cells
   centre_column          6532.2     4379.6    67.0%
   middle_channel         1211.8      467.4    38.6%
   vertical_channels      6721.2     3205.6    47.7%

3. Cause and fix
================

The smaller core leaves the middle channel 3.96 um tall, because the macros
take 168 um of the 171.99 um height. The guide pass therefore stands in the
centre column and the vertical channels beside it, and the E-W traffic crosses
the macros on M6. The trial global route of commit 132c271 overflowed by 22
tracks at the cuts across the macro columns, which the wider M6 pitch of
commit 4155a49 cleared (see the power grid record).

4. Not checked
==============

Routing, the clock tree and hold were not yet run. The regions stay within
their 70% budgets at the start, and the centre column reaches 70.7% after
placement repair, which no target limits.
