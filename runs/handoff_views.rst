.. =============================================================================
.. handoff_views.rst  Timing of the hand-off views against the block
.. =============================================================================

==================================
Run: Timing of the Hand-off Views
==================================

1. What was run
===============

``make views``, ``make views-timing`` and ``make views-model`` ran in the
working build on the layout of commit 7317d05, whose synthesized netlist,
final DEF and GDS equal those of the clean-checkout sign-off run (run record
Hold Closure and Clean-checkout Sign-off). OpenSTA timed the hand-off
netlist with the hand-off SPEF flat, once with the project's SDCs and once
with the stand-alone hand-off SDCs, and ``scripts/views_compare.py`` then
held the hand-off figures against that run's sign-off report.
``make views-model`` timed each Liberty view as one cell in a wrapper with
the specification's budgets.

2. Hand-off SDCs against the project's
======================================

Every interface agrees within 1 ps in both modes at SS and FF, so the
check passes. Worst slack in ps is listed below.

=====  ======  =============  ==============  ============  =============
Mode   Corner  Setup project  Setup hand-off  Hold project  Hold hand-off
=====  ======  =============  ==============  ============  =============
func   SS      7.411          7.411           7.264         7.264
func   FF      139.088        139.088         0.357         0.357
shift  SS      5674.528       5674.528        29.739        29.739
shift  FF      5786.646       5786.646        2.036         2.036
=====  ======  =============  ==============  ============  =============

3. Hand-off SDCs against sign-off
=================================

Against sign-off's own figures the functional mode agrees on hold at SS and
FF to the picosecond and on setup at FF within 0.1 ps, but setup at SS reads
1.4 ps worse. The shift mode differs by up to 22.5 ps on hold, where the flat
session reads 29.7 ps at SS and sign-off 7.3 ps. The comparison therefore
fails, and its cause was not found: both read the same SPEF, so the netlist
written for the hand-off or the way each session applies the shift mode's
case analysis are the candidates.

=====  ======  =====  ========  ========  ==========
Mode   Corner  Check  Sign-off  Hand-off  Difference
=====  ======  =====  ========  ========  ==========
func   SS      setup  8.795     7.411     -1.384
func   SS      hold   7.264     7.264     0.000
func   FF      setup  139.174   139.088   -0.086
func   FF      hold   0.357     0.357     0.000
shift  SS      setup  5675.701  5674.528  -1.173
shift  SS      hold   7.264     29.739    22.475
shift  FF      setup  5783.772  5786.646  2.874
shift  FF      hold   0.357     2.036     1.679
=====  ======  =====  ========  ========  ==========

4. Liberty views in a wrapper
=============================

Each view as one cell, with the specification's budgets counted from the
reference arrivals of the hand-off SDCs, against the flat block, in ps. The
own bound of 5 ps is missed on the setup of the two output interfaces, so
this check fails too.

=========  =============  =======  ==========  ============  ======  ==========
Interface  Setup SS flat  View     Difference  Hold FF flat  View    Difference
=========  =============  =======  ==========  ============  ======  ==========
pixel_in   106.970        111.456  4.486       15.589        10.847  -4.742
bayer_out  156.294        150.518  -5.776      49.786        53.892  4.106
bus_in     7.411          11.036   3.625       2.644         -1.846  -4.490
bus_out    79.968         74.087   -5.881      62.321        66.231  3.910
=========  =============  =======  ==========  ============  ======  ==========

The views read every interface as if the clock arrived about 5 ps later than
in the flat block: outputs lose setup and gain hold, inputs gain setup and
lose hold. The cause was not found.

5. Not checked
==============

Flat timing of a top with the block, and the scan ports through the views,
were not run.
