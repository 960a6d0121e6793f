.. =============================================================================
.. release_1_1.rst  Clean-checkout sign-off of release 1.1
.. =============================================================================

===================================
Run: Clean-checkout Sign-off of 1.1
===================================

1. What was run
===============

A fresh clone of commit 428b914 ran ``make signoff SIGNOFF_FLAGS=--record
THREADS=6`` with an empty ``HOME``: synthesis, the layout to GDS with the
ECO, the hand-off views, one whole sign-off run with ``--record``, the
hand-off timing against that run's report, the views in the wrapper, the
flat hold inside a small top, and the project's own checks.
``signoff run signoff/launceston.toml --release`` then ran once in the same
clone on the same built files, with the ``runs/signoff.csv`` that the first
run wrote, in a folder of its own (section 7).

Commit 428b914 differs from the candidate of commit 8b862a3 by the hold mend
on global routes (``flow/hold_mend.tcl``), the detour report and the views
of its own layout. Before it, a clone of commit 8b862a3 updated to commit
9471bac, whose views are those of the 8b862a3 layout, ran the same
``make signoff``: ``18 passed, 0 failed``, its whole run ``SIGNOFF PASS
launceston: 29 passed``, with setup +1.4 ps at SS and hold +3.1 ps at FF.
That layout was not released, because its hold missed the block's +6 ps.

2. Layout
=========

Synthesis took 85 s and the layout 1,286 s at eight threads. The final DEF
equals, byte for byte, that of the working build from which the committed
views were written (SHA-256 ``737e3ed20991d1d4...``), and the ECO's log
lines are the same.

3. Sign-off
===========

The whole run took 2,526 s on six jobs. Its last lines are below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 4 s
   PASS  rebuilt      6 of 6 items passed, 6 s
   PASS  electrical   13 of 13 items passed, 675 s
   PASS  slack        36 of 36 items passed, 681 s
   PASS  power        3 of 3 items passed, 1637 s
   PASS  gatesim      22 of 22 items passed, 2096 s
   PASS  mutants      2 of 2 items passed, 2471 s
   PASS  drc          3 of 3 items passed, 2517 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=43231 die_area_um2=59533 cell_area_um2=9109.9
            wire_length_um=1.1585e+06 power_mw=111.82 period_ns=0.6666
            setup_slack_ns=0.010656 hold_slack_ns=0.006977 ...
   SIGNOFF PASS launceston: 29 passed; not applicable: frozen, antenna, levels, faults, record

The mutant check caught 29 of 30, as in release 1.0.1, with the same
survivor on the guide window's centre-valid flag.

4. Figures against release 1.0.1
================================

Release 1.0.1's figures come from its record (Clean-checkout Sign-off of
1.0.1) and the runs that its documents name; the 1.1 figures from the run
of this record unless the row says otherwise. Times are in ps.

==========================================  ====================  ====================
Figure                                      1.0.1                 1.1
==========================================  ====================  ====================
**1. Clock at its pin**
``make views-model``                        failed: -5.776,       passed: worst
                                            -5.881, -5.830 on     functional 0.904,
                                            three outputs         any 3.160 (scan
                                                                  enable hold, shift)
``make views-timing``, against sign-off     within 0.001          within 0.001
Clock pin wire                              15.4 fF, about 100 um entry buffer 1.6 um
                                                                  from the pin
Tree latency at SS, tree builder            347 to 369            335.6 to 351.7
Register arrival, final, SS                 not recorded          340.8 to 379.9
Register arrival, final, FF                 not recorded          208.2 to 241.5
Tree depth                                  8 to 11               7 to 11
Tree buffers                                1,069 and 16 taps     1,220, the entry
                                                                  buffer, 16 SRAM
                                                                  clock gates
Clock tree and gates, power at TT (1)       13.89 mW              13.97 mW
Own skew check, spread and from mean, SS    31.7, 17.8            35.7, 22.1 (2)
Sign-off port register skew, SS             18.0                  25.6
**2. Routing and hold**
Setup, global route (3)                     +0.9                  -16.1
Setup, detailed route (3)                   -105.2                -9.7
Detoured nets within 30 ps (4)              2 (201, 186 um)       1 (135.9 um)
Hold buffers, final netlist (5)             5,750                 3,847
  of them on scan-in paths                  3,826                 1,645
  functional                                1,661                 2,094
Hold at FF, sign-off                        +0.357                +6.977
Hold at FF, inside a top (``top-hold``)     +0.470                +6.977
Worst data slew at SS, sign-off             310.6 of 320          200.5 of 320 (63%)
``scan_en`` tree                            1,124 buffers,        1,131 buffers,
                                            114.6 um2             115.3 um2
**3. Power and area**
Power at the workload, TT                   157.86 mW             111.82 mW
  SRAMs, Liberty                            68.9 mW               23.36 mW
  SRAMs, 2 mW each by the limits            32.0 mW               32.0 mW
  registers                                 not split             23.47 mW
  leakage, standard cells                   0.173 mW              0.103 mW
Standard-cell area                          9,353 um2             9,109.9 um2
Setup at SS, sign-off                       +8.8                  +10.7
Static drop, worst rail                     0.58%                 0.54%
==========================================  ====================  ====================

(1) ``scripts/power_breakdown.py`` on sign-off's ``power/instances.tsv``
of each run; the registers' clock pins are inside the registers' figure,
since the report gives one internal figure per instance. The tree was not
made cheaper: the clock-gated SRAMs took the power (section 5).
(2) ``make check-skew`` of this run, late edges at SS.
(3) The flow's own figures at each stage, from its logs.
(4) ``make detour-report`` (on commit 8b862a3's layout it found 2). For
1.0.1 the two nets that the ECO rerouted. (5) ``scripts/hold_buffers.py``
on the final netlists.

5. Power breakdown
==================

Of the 111.82 mW at the workload, 32.0 mW is the adder of 2 mW for each
SRAM that the limits give, which nothing in the block changes, and 23.36 mW
the SRAMs' own Liberty power. In release 1.0.1 the SRAMs' Liberty power was
68.9 mW, 64.5 mW of it charged at the macros' clock pins on every edge. Each
macro is now clocked through its own clock gate, enabled by its bank's
enable register (an RTL change with this report as its reason; bench,
equivalence and rtl checks pass). The rest: clock tree buffers 13.59 mW,
clock gates 0.37 mW, registers 23.47 mW, repair buffers 11.51 mW, the
buffers named by hold repair 0.95 mW, combinational logic about 6.5 mW,
leakage of the standard cells 0.103 mW, 76% of it in SLVT cells. The target
of at most 150.0 mW is met with 38 mW to spare. The SLVT cells' leakage
and the hold buffers, other sources that could be recovered, are together
under 1.1 mW.

6. Own checks
=============

Every one of the 18 steps of ``make signoff`` passed, ending in
``18 passed, 0 failed``, in about 6,700 s in all:

.. code-block:: text

   synth 85 s, layout 1286 s, views 218 s, signoff-whole 2526 s,
   views-timing 248 s, views-model 134 s, top-hold 158 s,
   check-floorplan 59 s, check-flow 563 s, equiv-final 35 s,
   bench-random-start 84 s (187 passed, 0 failed), class-paths 410 s,
   check-chains 22 s, check-pd 16 s, check-vt 14 s, check-skew 545 s,
   check-scan-shift 703 s, check-reset-x 4 s

``make views-timing`` gave sign-off's worst setup and hold in both modes at
SS and FF within 0.001 ps. ``make views-model`` passed in both modes
(section 4). ``make top-hold``: the block's worst internal hold inside the
small top equals its hold alone, 6.977 ps, in both modes. ``make check-vt``:
11.87% SLVT of the logic cells. ``make check-floorplan``: starting
utilization 56.3%. ``make class-paths``: window read +43.0 ps of setup at
SS, bus input to stage 1 +11.1 ps.

7. Release run
==============

``signoff run signoff/launceston.toml --release -j 4 --out
build/signoff-release`` ran in the same clone once the whole run had
ended, beside the rest of ``make signoff``'s steps, in 3,760 s. The record
check passed all 21 items, and the figures that the run printed equal the
ones that the first run wrote.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      6 of 6 items passed, 6 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS launceston: 30 passed; not applicable: frozen, antenna, levels, faults

8. Not checked, and open
========================

Paths through the SRAMs, power and drop rest on the SRAM's typical view and
are estimates. The DRC deck ran on 126 of the die's 630 windows. The rtl
check rests 771 of 42,586 compare points on random cycles. One net on a
path within 30 ps of failing is still detoured after detailed routing
(``net5810``, 135.9 um over a span of 61.9 um, path slack +13.8 ps); the
ECO routes it again. The 405 buffers that the hold mend adds on global
routes are buffers, not a removed cause: the cause, rows packed where hold
repair wants its cells, stands. The clock-to-output of ``pd_out[0]`` in the
SS view rose from 435.17 to 579.82 ps against release 1.0.1, with the
output budget still met (bus output +56.0 ps of setup at SS, ``make
views-timing``); its cause was not looked into in this run.
``runs/open_causes_1_1.rst`` gives the causes of the detour and of the
clock-to-output, from a rebuild of the same layout.
