.. =============================================================================
.. power_grid.rst  Grid pitches set by the drop estimate
.. =============================================================================

======================
Run: Power Grid Pitch
======================

1. Cause
========

The first grid, with M5, M6 and M7 straps at 10.80, 10.80 and 21.60 um, was
analysed on the placed design fed only at the crossings of the block's M7
pins with the top's M8 straps every 10.8 um. It dropped 13.4% on VDD and 16.4%
on VSS against the block's share of 2%. The hand derivation from the mean
density had read about a fifth of that, because the chroma lanes pack their
arithmetic at several times the mean density.

2. Fix
======

Commit 132c271 narrowed the levels with the largest effect until the estimate
came under the share. The M5 pitch moves the drop most, since it sets how far
the rail current travels and how many via stacks carry it. Commit 4155a49 then
widened the M6 pitch from 4.32 to 6.48 um, which freed about 190 tracks for
the bus and the line-buffer paths across the macros and cleared the trial
route's overflow of 22 tracks.

3. Before and after
===================

The estimate (``make ir-estimate``, 2 mW per SRAM, the placed logic at the
typical corner with every input toggling in a fifth of the cycles) is listed
below for each grid.

====================================  ==========  ==========  ===========
M5, M6 and M7 pitch (um)              VDD drop    VSS drop    Trial route
====================================  ==========  ==========  ===========
10.80, 10.80, 21.60                   13.4%       16.4%       not judged
2.16, 4.32, 10.80                     2.31%       2.33%       not judged
1.62, 4.32, 5.40 (132c271)            1.69%       1.48%       22 over
1.62, 6.48, 5.40 (4155a49)            1.91%       1.84%       no overflow
1.62, 6.48, 5.40 (55c5eef)            1.66%       1.76%       no overflow
====================================  ==========  ==========  ===========

The estimate of the current layout reports as follows.

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 1.16e-02 V
   Percentage drop  : 1.66 %

4. Not checked
==============

These are estimates from the placed design, before the clock tree and with an
assumed activity. The sign-off drop is measured on the routed layout at the
workload's activity, fed at the same crossings.
