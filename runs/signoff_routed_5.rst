.. =============================================================================
.. signoff_routed_5.rst  Hold closure at FF and the clean-checkout sign-off
.. =============================================================================

==============================================
Run: Hold Closure and Clean-checkout Sign-off
==============================================

1. Failing lines before
=======================

The recorded run on the layout of commit 45ea8fc (run record Recorded
Sign-off after the Slew Repair) failed on hold at FF alone.

.. code-block:: text

   fail hold/func/FF: -0.002126 ns (at least 0), pd_in[170] to phase_detect.west_stage[170]$_DFF_P_/D;
        15 of 28991 endpoints miss, by 0.01174 ns in all

Of the five worst endpoints, four were ``pd_in`` bits into the first bus stage
(-2.1 to -1.1 ps) and one the scan path from ``guide_cross.middle_rows[143]``
into raw bank 6's capture row (-1.8 ps).

2. Cause
========

The ECO timed on the router's own extraction, which ended at +2.5 ps of hold
at FF on these paths. The router's timer was then run on the same routed
layout twice, once on the router's extraction and once on sign-off's, over
the 1,964 endpoints within 15 ps of failing. The table below gives how much
better the router's extraction read hold at FF, by class.

=========================  =========  ===========  ===========  ==========================
Class                      Endpoints  Median (ps)  Largest      Missing at sign-off
=========================  =========  ===========  ===========  ==========================
``pd_in`` to stage 1       69         3.7          5.3          5
Register to register       294        0.7          6.8          0
Scan input (``SI``)        1,601      0.8          7.1          4
=========================  =========  ===========  ===========  ==========================

On sign-off's SPEF the router's timer read the two named paths at -1.4 and
-1.8 ps, within 0.7 ps of sign-off. The rest of the gap on the bus inputs
comes from the register that each session takes as the mean clock arrival,
since a session with both corners loaded picks one register for both. The
extractions differ mostly on the clock tree, where sign-off's reads the
capture clock of ``west_stage[170]`` 6.3 ps later at FF. Changing the router
extraction's resistance limit or asking it for an exact extraction changed no
slack.

3. Fix by class
===============

Three fixes were tried. The first two failed and are kept here.

===  ===========================================  ==============================================
Try  Change                                       Outcome
===  ===========================================  ==============================================
1    ECO hold margin raised from 3 to 8 ps, the   3,097 hold buffers in the first round; the
     largest measured gap plus 1 ps               router left 3,965 violations and the
                                                  extraction stopped on 1,096 layout faults
2    Every ECO round timed on sign-off's          Setup -105.1 ps after the first round and 74
     extraction                                   router violations after the second; stopped
3    Three rounds on the router's extraction as   Hold +0.4 ps, setup +8.8 ps, no slew or clock
     before, then one round on sign-off's         slew miss (sign-off's slack, electrical and
     extraction: slew, setup to 4 ps, hold to     clocks checks on the working build)
     2 ps, the router run again until clean
===  ===========================================  ==============================================

Fix 3 stands. The bus inputs, the scan paths and every other class are
repaired in the same round, in both modes and at both corners, because the
ECO times the functional and the shift mode at SS and FF together. Between
the tries, up to four rounds on sign-off's extraction were run. Rerouting
moved setup by up to 220 ps a round there, and a register that setup repair
upsized in the third round was legalized 67 um from its port, where its
clock pin reached 61.6 ps of clock slew at TT against the limit of 60 ps.
Holding the registers at their size swung setup to -219 ps. One round
therefore runs, and the router runs again on its 67 violations until none is
left. The routed-layout check of CI got sign-off's via resistances, after
which it reads within 0.2 ps of sign-off.

4. Result
=========

The figures of the clean-checkout run are given in section 5. The worst path of each class, from ``make class-paths`` on the final
layout (sign-off's extraction, setup at SS and hold at FF, functional mode),
is listed below in ps against the layout of commit 45ea8fc, timed the same way.

=========================  ================  ================  ================  ================
Class                      Setup before      Setup after       Hold before       Hold after
=========================  ================  ================  ================  ================
Bus input to stage 1       +9.1              +8.8              -2.1              +2.9
Stage 3 to ``pd_out``      +78.6             +78.6             +62.6             +62.1
SRAM read to capture       +192.2            +201.3            +99.1             +98.8
Register to SRAM           +39.1             +37.8             +17.3             +17.1
Clock-gate enables         +77.2             +76.9             +71.1             +71.0
Window read                +42.5             +13.5             +3.5              +3.8
Chroma product             +22.0             +22.2             +2.2              +2.2
=========================  ================  ================  ================  ================

Every class keeps positive setup. The window read lost the most, 29.0 ps,
in the reroutes of the ECO. Its path runs from the window
register file's row registers to a lane register in one cycle, as the
specification asks.

5. Clean-checkout sign-off
==========================

A fresh clone of commit 7317d05 ran ``make signoff SIGNOFF_FLAGS=--record``:
synthesis, the layout to GDS with the ECO (1,082 s), the views and their
timing check, then one whole sign-off run with ``--record``, which renewed
``runs/signoff.csv``. The whole run took 1,765 s on four jobs. Its last lines
are below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 577 s
   PASS  clocks       10 of 10 items passed, 1128 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   figures: synth_cells=44021 die_area_um2=59533 cell_area_um2=9353 wire_length_um=1.1552e+06
            power_mw=157.86 period_ns=0.6666 setup_slack_ns=0.008795 hold_slack_ns=0.000357
   SIGNOFF PASS launceston: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check found no locked limits beside a clone under ``/tmp`` and
counted as not applicable there; the working copy, whose build gave the same
files, ran it in the release run of section 6. The main figures against the
recorded run of commit 45ea8fc are listed below.

===================================  ======================  ======================
Figure                               Commit 45ea8fc          Commit 7317d05
===================================  ======================  ======================
Setup slack, func, SS, TT, FF (ps)   +9.1, +101.5, +138.5    +8.8, +100.8, +139.2
Setup slack, shift, SS, TT, FF (ns)  not recorded            +5.68, +5.76, +5.78
Hold slack, SS, TT, FF (ps)          +7.0, +5.7, -2.1        +7.3, +7.0, +0.4
Hold, shift mode                     as functional           as functional
Endpoints missing hold at FF         15, -11.7 ps in all     0
Pins over the slew limit, SS         0                       0
Clock skew, port register skew       48.8 ps, 17.7 ps        48.9 ps, 18.0 ps
Clock slew at the registers, TT      51.2 ps                 54.0 ps
Clock mean arrival, SS, TT, FF (ps)  349.2, 259.3, 209.6     349.5, 259.5, 209.8
Static drop                          0.58% (4.06 mV)         0.58% (4.06 mV)
Power at the workload, TT            157.8 mW                157.9 mW
Synthesized cells                    44,021                  44,021
Cells placed, cell area              60,339, 9,339 um2       60,514, 9,353 um2
Router markers, DRC, LVS             0, 0, clean             0, 0, clean
===================================  ======================  ======================

The hold repair added 175 cells and 14 um2. Hold at FF is met with 0.4 ps
to spare, which is thin: the ECO's timer read it the same on sign-off's
extraction, but any change to the layout must be judged again at sign-off.

The own checks ran on the same layout in the working build, whose synthesized
netlist, final DEF and GDS equal the clone's byte for byte (run record Working
Build against Clean Rebuild). All six passed: chains of 790 and 791 flops with
hops up to 99.7 um, the bus order and its three-flop latency, SLVT on 21.3% of
the logic cells, a clock arrival spread of 31.7 ps at SS over the bus flops
and port registers with none farther than 17.8 ps from their mean, the scan
shift through all sixteen chains, and the four-state reset check. In the
clone, ``make signoff`` ran all its sixteen steps and ended with ``16 passed,
0 failed`` after 70 minutes, the floorplan check, the routed-layout check, the
equivalence proof, the random-start bench, the class report and the six own
checks among them.

6. Release run
==============

``signoff run signoff/launceston.toml --release`` then ran in the working copy,
on the same built files and with the ``runs/signoff.csv`` of section 5, in
1,908 s on four jobs. The lock check compared the locked limits there, and
the record check found the run's figures within 2% of the recorded ones.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS launceston: 30 passed; not applicable: frozen, antenna, levels, faults

7. Not checked
==============

Paths through the SRAMs, power and drop rest on the SRAM's typical view and
are estimates. The DRC deck ran on 126 of the die's 630 windows. The rtl
check rests 789 of 42,570 compare points on random cycles.
