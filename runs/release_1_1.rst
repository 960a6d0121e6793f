.. =============================================================================
.. release_1_1.rst  Clean-checkout run of the release 1.1 candidate
.. =============================================================================

=========================================
Run: Clean-checkout Sign-off of 1.1 Draft
=========================================

1. What was run
===============

A fresh clone of commit 8b862a3 ran ``make signoff SIGNOFF_FLAGS=--record
THREADS=6``. Every step passed but ``signoff-whole``, whose whole run failed
only the ``rebuilt`` check, because the clone still held the views of
release 1.0.1. The views that the run wrote are committed since. The run was
not repeated on them, and ``signoff run --release`` was not run.

2. Figures
==========

The figures below come from that run's sign-off report and logs, beside
release 1.0.1's.

============================  ==============  ==============
Figure                        1.0.1           1.1 candidate
============================  ==============  ==============
Power at the workload, TT     157.86 mW       111.77 mW
Standard-cell area            9,353 um2       9,104 um2
Worst setup, SS               +8.8 ps         +1.4 ps
Worst hold, FF                +0.4 ps         +3.1 ps
Setup after global route      +0.9 ps         -1.2 ps
Setup after detailed route    -105.2 ps       -1.9 ps
views-model                   failed          passed
Hold buffers, final           5,750           3,738
============================  ==============  ==============

The power figure rests on the SRAM's model, which charges its energy on
every clock edge, and is an estimate. Hold at FF misses the block's own
+6 ps aim and is listed in ``signoff/pending``. Hold buffers were counted by
``scripts/hold_buffers.py`` on the two final netlists: scan-in 3,826 to
1,602, functional 1,661 to 2,023, SRAM inputs 28 to 17, 465.7 to 298.0 um2.
The clock network's power of this layout was not split out.
