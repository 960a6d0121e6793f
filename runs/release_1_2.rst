.. =============================================================================
.. release_1_2.rst  White-level ECO and sign-off of release 1.2
.. =============================================================================

==========================================
Run: White-level ECO and Sign-off of 1.2
==========================================

1. What was run
===============

Release 1.2 adds register WHITE and clips every output pixel at it, as a
functional ECO on the routed database of release 1.1 (``doc/physical.rst``,
section 10). The runs below were made in one working build at commit
9818f29, with the layout step at eight threads.

- ``make layout`` rebuilt release 1.1 from its committed files. Its final
  DEF equals the release's byte for byte (SHA-256 ``737e3ed20991d1d4...``).
- ``make eco-layout`` synthesized the patched RTL, took its cones, and ran
  the edits and the repair on that database, then fill and GDS.
- ``signoff run signoff/launceston_eco.toml --record`` ran once, the whole
  sign-off of the ECO configuration, and wrote its figures to
  ``runs/signoff.csv``.
- ``signoff run signoff/launceston_eco.toml --release`` then ran once on the
  same files, in a folder of its own (section 6).
- The project's own checks ran on the ECO's layout through their ``eco-``
  targets (section 5).

Release 1.1's configuration was not signed off again in this build. The
clean-checkout ``make signoff`` of both configurations is in section 7.

2. Trials
=========

The main trials of the ECO's layout steps are below, each with the change
that the paths and the placement of the one before showed.

========================================  ===============  =========================================
Trial change                              Setup at SS, ps  Cause found
========================================  ===============  =========================================
First cones, nearest free sites           -1,152           Clip cells up to 90 um from their flops
Centre column cells join the bus strip    -262.5           Released nets loaded by long new wires
Taps at the drivers of released nets      -161.6           New registers on a late clock leaf
Earliest leaf within 30 um, SLVT logic    -31.0            Shadow registers far from the decoder
Shadow registers at their sources         -29.3            Hold buffers on paths that rerouting slowed
Hold repair keeps 30 ps of setup          +10.9            Unrelated dead repeaters swept too
Only the moved flops' repeaters swept     +8.2             Flop names with unescaped brackets
Brackets escaped in the new names         +8.2             None; sign-off passed
========================================  ===============  =========================================

Setup is the flow's own figure on sign-off's extraction. The seventh
trial's whole sign-off run was stopped after it failed ``parasitics`` on 66
nets and ``slack`` on four hold paths by up to 12.9 ps at FF. The new flops
had been named with plain brackets, which the database keeps escaped for
every other register, so sign-off's readers missed their pins.

3. The ECO
==========

The patched synthesis has 43,343 cells against 43,231. The cones hold 20
registers and 175 logic cells, and the edits change the data cones of the
40 registers of the second output delay stage. The figures of sign-off's
``frozen`` check are below.

====================  ========  =======================================================
Figure                Value     Bound and reason
====================  ========  =======================================================
cells_added           473       585: three cells for each of the 195 of the cones
cells_removed         51        40 inverters of the old data cones, 11 scan repeaters
cells_resized         0         0
cells_moved           0         0
nets_rerouted         2,489     3,100: the trial's figure and 25%
====================  ========  =======================================================

Of the cells added, 195 are the cones, 258 hold buffers, 11 slew buffers, 3
setup buffers, 4 hold mends and 2 taps. The flow's own count is 921 nets
unrouted by the edits and repairs, and the router moved 1,568 more.

The chains before and after are below. 20 flops joined the chains and 60
moved across strip edges.

=========  ===============================================================
Chains     Lengths, chains 0 to 15
=========  ===============================================================
1.1        790 790 790 791 790 790 791 790 790 791 790 790 791 790 790 791
1.2        791 791 791 791 792 792 792 792 792 792 792 792 792 791 791 791
=========  ===============================================================

The active WHITE registers launch into the clipped stage, whose clock gate
hangs early in the tree, and take the earliest leaf within 30 um: their
clock arrives at SS at 261.8 to 289.7 ps, against 327 ps at the clipped
stage's flops. The shadow registers take the nearest leaf: 364.3 to 368.2
ps, beside 362.3 to 363.6 ps at the released registers on the same leaves.

The edits step took 43 s and the repair step 322 s of script time, against
1,286 s for release 1.1's whole layout. The stream-out was not timed.

4. Sign-off
===========

The whole run of the ECO configuration passed. Its last lines are below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 515 s
   PASS  frozen       6 of 6 items passed, 625 s
   PASS  mutants      2 of 2 items passed, 1083 s
   PASS  rtl          7 of 7 items passed, 1262 s
   PASS  drc          3 of 3 items passed, 1746 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=43343 cell_area_um2=9152.4 wire_length_um=1.1699e+06
            power_mw=112.14 setup_slack_ns=0.008253 hold_slack_ns=0.006392 ...
   SIGNOFF PASS launceston_eco: 30 passed; not applicable: antenna, levels, faults, record

The figures beside release 1.1's are below.

================================  ============  ============
Figure                            1.1           1.2
================================  ============  ============
Setup at SS, ps                   +10.656       +8.253
Hold at FF, ps (both modes)       +6.977        +6.392
Hold at SS, ps                    +19.4         +23.9
Power at the workload, TT, mW     111.82        112.14
Cell area, um2                    9,109.9       9,152.4
Wire length, um                   1,158,500     1,169,935
Worst data slew at SS, ps         200.5         309.8
Worst clock pin slew at TT, ps    35.7          46.4
Port register skew, ps            25.6          24.8
Mutants, all / control            29 / 30       29 / 30, 19 / 20
================================  ============  ============

The worst data slew is the input of one of the ECO's hold buffers
(``hold41228``), at 97% of its limit. The worst clock pin slew is a shadow
WHITE register's. A control mutant survives in the released guide window
(``guide_window.v``, line 179: the reset condition of ``cross_valid`` and
``cross_last`` stuck at 0, as sign-off's report names it); the ECO did not
change that logic, and no case was added for it. By reasoning, not proved,
it changes no output for a reset of the specified four cycles or more:
``cross_valid`` then loads ``centre_valid``, which reset holds at 0, one
edge later, and ``cross_last`` drives nothing in the top level. The
survivor of the draw over all modules is release 1.1's, which the proof
``make proof-centre-valid`` shows to change no output.

5. Own checks
=============

The release's own checks ran on the ECO's layout and all passed.

==========================  ===============================================================
Target                      Result
==========================  ===============================================================
``eco-checks``              Chains 16 of 791 to 792, scan shift through every chain, skew
                            35.5 ps spread and 21.5 ps from the mean at SS, SLVT 12.08% of
                            logic cells, phase-detect, reset: 6 passed
``eco-check-floorplan``     Every item passed, 12,665 flops in the chains
``eco-views-model``         Passed in both modes
``eco-top-hold``            +6.392 ps, the same inside a small top
``eco-class-paths``         Window read +41.3 ps at SS (43.0 in 1.1)
``eco-equiv``               The final netlist equals the patched RTL
``eco-cases-check``         Twelve pairs equal; the eleven locked ones byte for byte
``eco-views-timing``        Hand-off constraints agree with the project's within 0.001 ps
                            and with the sign-off report within 0.000 ps, both modes, SS
                            and FF
==========================  ===============================================================

6. Release run
==============

``signoff run signoff/launceston_eco.toml --release`` ran once on the same
files, with the ``runs/signoff.csv`` that the whole run wrote, in a folder
of its own. Every figure agreed with the record. Its last lines are below.

.. code-block:: text

   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS launceston_eco: 31 passed; not applicable: antenna, levels, faults

7. Clean-checkout sign-off
==========================

``make signoff SIGNOFF_FLAGS=--record THREADS=10`` ran on a fresh clone of
commit cb5db69 (design, layout scripts and views as at 9818f29), with an
empty home folder and a plain build folder, from 05:34 to 08:04 UTC (8,974
s). It built release 1.1 and the ECO, ran the whole sign-off of both
configurations with ``--record`` and every own check: ``30 passed, 0
failed``.

- Release 1.1's final DEF equals the release's byte for byte (SHA-256
  ``737e3ed20991d1d4...``).
- The ECO's synthesized netlist, final DEF (SHA-256
  ``c55b7915c0170795...``), final netlist and GDS equal those of the
  working build in sections 3 and 4 byte for byte, so the frozen figures,
  chains and clock arrivals above stand for this run too.
- Both whole runs wrote the same figures as the committed
  ``runs/signoff.csv``, which therefore did not change.
- The ECO's script times in this run: edits 39 s, repair 197 s, against
  1,286 s for release 1.1's whole layout (its layout step here took 1,075 s
  of wall time).

The whole runs' last lines are below.

.. code-block:: text

   signoff run signoff/launceston.toml -j 10 --record
   PASS  mutants      2 of 2 items passed, 1632 s
   PASS  drc          3 of 3 items passed, 1647 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=43231 cell_area_um2=9109.9 wire_length_um=1.1585e+06
            power_mw=111.82 setup_slack_ns=0.010656 hold_slack_ns=0.006977 ...
   SIGNOFF PASS launceston: 29 passed; not applicable: frozen, antenna, levels, faults, record

   signoff run signoff/launceston_eco.toml -j 10 --record
   PASS  frozen       6 of 6 items passed, 520 s
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=43343 cell_area_um2=9152.4 wire_length_um=1.1699e+06
            power_mw=112.14 setup_slack_ns=0.008253 hold_slack_ns=0.006392 ...
   SIGNOFF PASS launceston_eco: 30 passed; not applicable: antenna, levels, faults, record

The steps and their wall times, from the run's log:

==========================  ======  ==========================  ======
Step                        s       Step                        s
==========================  ======  ==========================  ======
``synth``                   71      ``check-skew``              315
``layout``                  1,075   ``check-scan-shift``        485
``views``                   249     ``check-reset-x``           3
``signoff-whole``           1,656   ``eco-cases-check``         2
``views-timing``            105     ``eco-synth``               68
``views-model``             104     ``eco-layout``              268
``top-hold``                144     ``eco-views``               262
``check-floorplan``         46      ``eco-signoff-whole``       1,564
``check-flow``              379     ``eco-views-timing``        102
``equiv-final``             26      ``eco-views-model``         77
``bench-random-start``      119     ``eco-top-hold``            135
``class-paths``             360     ``eco-check-floorplan``     74
``check-chains``            22      ``eco-equiv``               24
``check-pd``                11      ``eco-class-paths``         319
``check-vt``                18      ``eco-checks``              896
==========================  ======  ==========================  ======

``eco-checks`` ran the chain, phase-detect, SLVT, skew, scan-shift and
reset checks on the ECO's layout (6 passed); ``bench-random-start`` ran on
both the released and the patched RTL.

8. Not run
==========

``signoff run --release`` was run once on the ECO configuration, in the
working build (section 6), and not again on the clean checkout's files,
which are equal to it byte for byte.
