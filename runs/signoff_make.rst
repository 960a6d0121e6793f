.. =============================================================================
.. signoff_make.rst  make signoff on a clean clone
.. =============================================================================

==========================
Run: make signoff
==========================

1. What was run
===============

``make signoff`` ran in the fresh clone of commit 7783580 in which CI had just
built every result from a clean checkout to the GDS. It found synthesis and
the layout up to date by their content stamps, ran the whole sign-off on the
routed layout, and then the project's own checks. It took 1,746 s, of which
the sign-off run took 1,328 s.

2. Result
=========

Every step passed, and sign-off ended open, with only what the pending list
names left failing. The report's verdict and the steps follow.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 326 s
   OPEN  slack        35 of 36 items passed, 327 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN launceston (not signed off): 27 passed; open: slack, electrical
   === signoff-whole passed in 1328 s
   === check-flow passed in 203 s
   OPEN check_chains: chain_order listed in signoff/pending
   OPEN reset_netlist: scan_out listed in signoff/pending
   12 passed, 0 failed

The figures of the run equal those recorded in ``runs/signoff.csv`` within
the record check's 2%, because the flow repeats exactly from the same
sources.

3. What it decided
==================

``make signoff`` serves as the project's full check outside CI: from a clean
checkout it builds everything, the ECO included, and runs sign-off and the
project's scripts in about 40 minutes on four cores. The block is not signed
off while setup at SS and slew stay open.

4. Not checked
==============

The hand-off views are written by ``make views``, which ``make signoff`` does
not run.
