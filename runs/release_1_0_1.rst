.. =============================================================================
.. release_1_0_1.rst  Clean-checkout sign-off of release 1.0.1
.. =============================================================================

=====================================
Run: Clean-checkout Sign-off of 1.0.1
=====================================

1. What was run
===============

A fresh clone of commit d609804, beside the locked limits, ran
``make signoff SIGNOFF_FLAGS=--record THREADS=4``: synthesis, the layout to
GDS with the ECO, the hand-off views, one whole sign-off run with
``--record``, the hand-off timing against that run's report, the views in
the wrapper, and the project's own checks. Commit d609804 holds the RTL,
constraints and layout scripts of release 1.0 (commit 7317d05); what changed
since are the hand-off view scripts, the shift views in ``views/`` and
documents.

2. Layout
=========

The layout took 2,212 s. Its final DEF equals that of the working build of
commit 7317d05 byte for byte (SHA-256 ``079abdea...d455b80d``), and the
functional views that it wrote equal the committed views of release 1.0.

3. Sign-off
===========

The whole run took 3,507 s on four jobs, against 1,765 s for release 1.0.
Why it was slower was not looked into. Its last lines are below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  slack        36 of 36 items passed, 1008 s
   PASS  mutants      2 of 2 items passed, 3387 s
   PASS  drc          3 of 3 items passed, 3499 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=44021 die_area_um2=59533 cell_area_um2=9353
            wire_length_um=1.1552e+06 power_mw=157.86 period_ns=0.6666
            setup_slack_ns=0.008795 hold_slack_ns=0.000357 ...
   SIGNOFF PASS launceston: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``runs/signoff.csv`` that it wrote equals that of release 1.0 in every
one of its 19 figures, so every sign-off figure repeated exactly. The rebuilt
check now covers six views, the shift views among them. The mutant check
caught 29 of 30, as in release 1.0. The survivor, on the guide window's
centre-valid flag, changes no output in functional mode
(``make proof-centre-valid``, Launceston-RMS Design Review, section 5).

4. Hand-off views
=================

``make views-timing`` passed. The hand-off SDCs, timed flat with the hand-off
netlist and SPEF, gave sign-off's worst setup and hold in both modes at SS
and FF within 0.001 ps.

=====  ======  =====  ========  ========  ==========
Mode   Corner  Check  Sign-off  Hand-off  Difference
=====  ======  =====  ========  ========  ==========
func   SS      setup  8.795     8.795     0.000
func   SS      hold   7.264     7.264     0.000
func   FF      setup  139.174   139.174   0.000
func   FF      hold   0.357     0.357     0.000
shift  SS      setup  5675.701  5675.700  -0.001
shift  SS      hold   7.264     7.264     0.000
shift  FF      setup  5783.772  5783.772  0.000
shift  FF      hold   0.357     0.357     0.000
=====  ======  =====  ========  ========  ==========

``make views-model`` failed, as expected, with the figures of the run record
Timing of the Hand-off Views, sections 3 and 4: Bayer output setup -5.776 ps,
bus output setup -5.881 ps and scan output setup -5.830 ps against the 5 ps
bound. The cause is the clock pin's wire, which needs a layout change.

5. Make signoff
===============

All seventeen steps ran in the clone and the last line was
``16 passed, 1 failed``, the one failure being ``views-model`` (section 4).
The step times are listed below.

==================  ========  =========
Step                Result    Time (s)
==================  ========  =========
synth               passed    73
layout              passed    2,212
views               passed    185
signoff-whole       passed    3,507
views-timing        passed    217
views-model         FAILED    114
check-floorplan     passed    43
check-flow          passed    468
equiv-final         passed    27
bench-random-start  passed    52
class-paths         passed    468
check-chains        passed    24
check-pd            passed    14
check-vt            passed    11
check-skew          passed    435
check-scan-shift    passed    750
check-reset-x       passed    5
==================  ========  =========

The own checks read as in release 1.0: starting utilization 56.6%, chains of
790 and 791 flops, SLVT on 21.28% of the logic cells, a clock arrival spread
of 31.7 ps at SS over the bus flops and port registers with none farther than
17.8 ps from their mean, window-read setup +13.5 ps, 187 of 187 random-start
runs, the scan shift through all sixteen chains and the four-state reset
check.

6. Not checked
==============

``signoff run --release`` was not run on release 1.0.1, for lack of time in
the session. Flat timing of a top with the block was not run.
