.. =============================================================================
.. signoff_routed_4.rst  Recorded sign-off of the layout of commit 45ea8fc
.. =============================================================================

============================================
Run: Recorded Sign-off after the Slew Repair
============================================

1. What was run
===============

A fresh clone of commit 3f0a58d, whose layout flow is that of commit 45ea8fc,
first ran ``.ci/run`` as CI does, in 1,538 s with its fourteen steps passed.
One whole sign-off run then read the routed layout with ``--record`` and
renewed ``runs/signoff.csv``. It took 1,434 s on four jobs.

2. Result
=========

Setup is met at every corner and no pin breaks the slew limit. Hold at FF is
the one miss left, by 2.1 ps. The two open checks of the pending list no
longer failed, so their rows went. The lines of the report follow.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 512 s
           fail pending/slew/*: nothing fails under the pending row launceston:electrical:slew/*: remove the row
   FAIL  slack        34 of 37 items passed, 516 s
           fail pending/setup/func/SS: nothing fails under the pending row launceston:slack:setup/func/SS: remove the row
           fail hold/func/FF: -0.002126 ns (at least 0), pd_in[170] to phase_detect.west_stage[170]$_DFF_P_/D;
                15 of 28991 endpoints miss, by 0.01174 ns in all
   figures: synth_cells=44021 cell_area_um2=9338.7 wire_length_um=1.1515e+06 power_mw=157.77
            setup_slack_ns=0.009127 hold_slack_ns=-0.002126
   SIGNOFF FAIL launceston (not signed off): 26 passed; failed: slack, electrical

The main figures against the run of commit f6fb5c2 are listed below.

================================  ======================  ======================
Figure                            Commit f6fb5c2          Commit 45ea8fc
================================  ======================  ======================
Setup slack, SS, TT, FF (ps)      -34.6, +96.4, +128.8    +9.1, +101.5, +138.5
Hold slack, SS, TT, FF (ps)       +8.9, +7.1, -1.7        +7.0, +5.7, -2.1
Endpoints missing hold at FF      13, -8.0 ps in all      15, -11.7 ps in all
Pins over the slew limit, SS      7                       0
Clock mean arrival, SS, FF (ps)   346.3, 208.7            349.2, 209.6
Clock skew, port register skew    41.7 ps, 14.1 ps        48.8 ps, 17.7 ps
Clock slew at the registers       43.3 ps                 51.2 ps
Static drop                       0.57% (3.96 mV)         0.58% (4.06 mV)
Power                             156.2 mW                157.8 mW
Cells placed, cell area           59,483, 9,193 um2       60,339, 9,339 um2
Router markers, DRC, LVS          0, 0, clean             0, 0, clean
================================  ======================  ======================

3. Cause
========

Of the five worst hold misses, four are ``pd_in`` bits into the first bus
stage (-2.1 to -1.1 ps) and one is the scan path from
``guide_cross.middle_rows[143]`` into raw bank 6's capture row (-1.8 ps). The
ECO closes hold to +2.5 ps by the flow's own estimate, and the check of CI
reads -2.6 ps on the same paths, so a hold margin of a few picoseconds in the
ECO would cover them. The pending list holds this one row with its figure.

4. Not checked
==============

Paths through the SRAMs, power and drop are estimates, as in every run. The
DRC deck ran on 126 of the die's 630 windows.
