.. =============================================================================
.. early_signoff.rst  Early sign-off of the constraints
.. =============================================================================

==========================
Run: Early Sign-off Fixes
==========================

1. Cause
========

The early sign-off run on the placed DEF holds the constraints of both modes
to the specification's limits at every corner, with ideal clocks. Its first
runs failed on two faults of the SDC.

The SRAM, which has a typical view only, carried an early cell check derate
below 1 beside its late derates. That eases the macro's hold checks, which
sign-off treats as a derate that helps. The scan ports had input and output
delays in functional mode, but no port entry of the limits named them, so
their budgets had no bound to be held to.

2. Fix
======

Commit cfe9141 keeps only the late check derate on the SRAM, which lengthens
its setup checks by 10% and leaves its hold checks as the library gives them.
Commit 0e245f4 gives the scan ports, which stand on the north edge with the
pixel input, the pixel budgets of 300 ps in and 270 ps out in functional mode,
in the sign-off configuration.

3. Before and after
===================

The two items before and after are listed below.

=================================  ============================  =====================
Item                               Before                        After
=================================  ============================  =====================
SRAM early check derate            0.90, flagged as helping      none
Scan port budgets in ``func``      no limit names the ports      300 ps in, 270 ps out
Early verdict                      sdc failed                    5 checks passed
=================================  ============================  =====================

The run after the fix ends as follows.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 108 s
   PASS  constrained  19 of 19 items passed, 108 s
   PASS  sdc          20 of 20 items passed, 108 s
   figures: timed_endpoints=58944 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL launceston (not signed off): 5 passed

4. Not checked
==============

The early run judges no slack, legal placement, clock latency or reference
pin, so the port budgets against the mean arrival wait for the whole run.
