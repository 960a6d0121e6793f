.. =============================================================================
.. release_2_0.rst  Layout and sign-off of release 2.0
.. =============================================================================

==================================================
Run: 1.6 GHz Layout and Sign-off of Release 2.0
==================================================

1. What was run
===============

Release 2.0 is a new full implementation of the block with the white-level
clip in its RTL, closed at 0.625 ns and signed off at 0.625 ns and at the
requirements' 0.6666 ns on one layout (Launceston-RMS Specification, section
13). Every trial below ran in one working build, synthesis at four threads
and every layout stage at eight, from the commit named in its row or from
that commit with the trial's change in the working tree.

- Release 1.2's final layout was timed at both grades by ``make
  class-paths``, which gives the starting point by class (section 3).
- Six layouts were run at 0.625 ns, each judged after the clock tree and on
  global routes by class, with the congestion report (section 3).
- Three repairs of global routes were run on trial 1's clock-tree database
  alone, to find how the SLVT share grows (section 4).
- ``signoff run signoff/launceston_1600.toml --only slack,electrical,clocks``
  ran on trial 1's layout.

2. Port budgets in the flow's sessions
======================================

The flow's timer read every output budget that counts from a reference pin 31
to 46 ps harsher than sign-off. After the clock tree the flow now reads a copy
of each mode's constraints in which the output delays are numbers, the budget
less the late arrival at the slow scene, or less the early arrival at the
fast scene, of one register that the flow picks nearest the mean arrival at
both scenes; the inputs name that register as their reference pin. Sign-off's
constraint helper, asked in the flow's session, had picked a register 15 ps
late at the slow scene, because it ranks over the shift scenes too, and the
inputs of trial 1 read that much harsher on global routes.

``make flow-timing`` times the final layout as the flow's late stages do and
compares each interface with ``make views-timing``. On release 1.2's final
layout at 1.5 GHz:

===========  =====================  ========  ====================  ======
Interface    Setup SS views-timing  Flow      Hold FF views-timing  Flow
===========  =====================  ========  ====================  ======
Pixel input  18.797                 18.513    10.028                9.967
Bayer out    176.947                177.185   58.757                58.850
Bus input    11.565                 11.211    9.100                 8.944
Bus output   54.911                 55.442    61.736                61.861
Scan input   25.672                 25.341    14.122                14.054
Scan output  77.368                 77.526    58.918                58.982
===========  =====================  ========  ====================  ======

The largest difference is 0.531 ps (``flow-timing func: PASS``); before the
change the outputs differed by 31 to 46 ps. ``make flow-timing-bad`` raises
the bus output budget to 332 ps in the flow's session, and the comparison
fails on ``bus_out`` setup as it must.

3. Trials
=========

Release 1.2's layout, timed at 0.625 ns, gives the starting point. Every
class lost the full 41.6 ps, and the worst fell short as the plan foresaw:
register to register (the bus's stage 1 to stage 2) by 33.3 ps, the bus input
by 30.0, the chroma product by 22.9, the pixel input by 22.8 and the scan
input by 15.9 ps (``make class-paths`` on release 1.2's final layout).

Each trial below is a full layout at 0.625 ns. Setup is the flow's own worst
figure at the slow scene, after the clock tree on placement's estimates, on
global routes after their repair, and at the end of the ECO stage on
sign-off's extraction; hold is at the fast scene at the end.

=====  ==========================================  ==========  ==========  ===========  ======  =====  ===========================================
Trial  Change                                      Tree (ps)   Global      End (ps)     Hold    SLVT   Cause read from the reports
                                                               route (ps)                       (%)
=====  ==========================================  ==========  ==========  ===========  ======  =====  ===========================================
1      New layout at 0.625 ns, synthesis at        +5.7        +1.8        +2.3         +7.8    25.6   Sign-off: setup and hold met, port register
       0.625 ns with 5% derate                                                                         skew 36.1 ps (31.25 allowed); SLVT over 25%
2      Synthesis derate 2%; inputs count from the  -3.5        -64.8       none         none    22.3   Netlist 93.7 ps short on global routes (58.1
       flow's own reference register; SLVT trim                                                        in trial 1); repair left 13,794 tracks over
                                                                                                       115% in the north-east; 4,442 router
                                                                                                       violations, stopped
3      Synthesis back to 5%; bus strips fences     +4.8        -32.5       stopped      none    17.7   Both setup repairs on global routes taken
       from the floorplan; first flop of each                                                          back because hold could not be repaired
       chain nearest the mean arrival                                                                  at the stage 1 registers inside the fence
4      Strips become fences only after the         +0.7        -7.4        -0.1         +5.4    22.8   ECO rounds held at -14.1 ps with every
       repairs on global routes                                                                        threshold kept
5      Trial 4 with trial 2's 2% netlist           +0.1        -184.8      stopped      none    22.4   A row engine path with wires of 54 and 62
                                                                                                       fF after the strips became fences; not
                                                                                                       pursued
6      Trial 4 with threshold swaps allowed again  +0.7        -7.4        +0.1         +6.8    22.8   Sign-off: setup and hold met at 0.625 ns
       in the ECO stage                                                                                (section 6)
=====  ==========================================  ==========  ==========  ===========  ======  =====  ===========================================

Trials 1, 4 and 6 are the same up to their first difference, since every
stage repeats exactly at its thread count. Trial 6 is release 2.0's layout.

By class, trial 6 read as below on its way, in ps at the slow scene: after
the clock tree, on global routes, and after detailed routing before the ECO.

=====================  ==========  ============  ==========
Class                  Tree        Global route  Routed
=====================  ==========  ============  ==========
Bus input              +0.7        -7.4          -18.1
Stage 3 to pd_out      +38.0        +59.4         +68.7
Pixel input            +65.7        +23.7         +21.9
Scan input             +21.8        +12.1         +22.8
Register to register   +4.6         -4.8          -15.5
Chroma product         +4.6         +1.0          -8.8
Window read            +42.0        +64.7         +24.7
=====================  ==========  ============  ==========

The bus input is the binding class at every stage. Its path runs from the
pin, through two hold buffers at the pin and the port's input buffer, over
raw bank 0 to the stage 1 register 38 um in, and the input buffer drives
about 20 fF at the slow corner with a 161 ps slew, which takes the
register's setup time to 53.7 ps. Hold at the fast corner needs the two
buffers, since the stage 1 registers are clocked a few picoseconds after
the reference register.

4. SLVT share
=============

In trial 1 the setup repair on global routes sized 11,804 cells together,
7,547 of them to another threshold, and took the SLVT share of logic cells
from 12.8% to 26.1% for a gain from -38.3 to +5.5 ps. Three repairs of trial
1's clock-tree database alone, on global routes, showed where the share
comes from:

=========================================================  ============  ======
Repair on global routes                                    Setup (ps)    SLVT
=========================================================  ============  ======
Every threshold kept                                       -29.4         12.9%
Thresholds kept, then a repair of failing paths alone      -11.1         13.5%
The same with hold repaired in between                     -11.1         12.8%
Trial 1's repair, then the trim, then sizing alone         +7.8          23.0%
=========================================================  ============  ======

Most of the swaps sit on paths with slack to spare: of 14,996 SLVT cells
after the repair, 14,313 were on paths with more than 40 ps. The trim swaps
the cells with the most slack back to LVT down to 23% of logic cells, and
the repairs after it keep each threshold until the ECO stage. In trial 6 the
trim took 184 cells back (23.3% to 23.0%), and the final layout has 22.80%
of its 59,376 logic cells in SLVT and 17.98% of all 130,213 instances (``make
check-vt``).

5. Clock tree
=============

The tree is built as in release 1.1, with the same buffers, trunk rule and
skew bound of 25 ps. Its ungated part has 12 levels and 178 nets. After the
tree the registers' latency spans 333.8 to 362.6 ps at the slow corner, and
sign-off reads the mean arrival at SS as 342.1 ps (353.8 ps in release 1.1),
the skew over all registers as 52.7 ps, the skew of the port registers as
25.1 ps against 31.25 ps allowed at 0.625 ns, and the worst clock pin slew at
TT as 56.9 ps against 60. A tree built with a skew bound of 15 ps on trial 2's
placement came out at 24.4 ps of skew and 344.5 to 368.9 ps of latency,
against 25.4 ps and 331.3 to 356.8 ps with 25 ps, so the bound was kept. A
shallower tree was not tried. The OCV that the unshared part of the clock
paths costs was not measured on this layout; with release 1.1's 54 ps
unshared it is about 5 ps.

In trial 1, sign-off found port registers up to 36.1 ps from the mean (18 of
755 at SS over 31.25 ps). The worst at SS headed a scan chain, since the
chains are ordered by falling clock arrival within each bin and so start
on the latest leaf of their first bin. After the tree the flop of a chain's
first 32 whose leaf lies nearest the mean now takes its head, and trial 6's
port registers stay within 25.1 ps.

The final layout holds 3,911 hold buffers (309.4 um2, ``scripts/hold_buffers.py``;
3,847 in release 1.1). 1,459 stand on scan shift paths and 2,432 on
functional ones, of which 841 before the bus's stage 1 registers and 226
before the pixel input registers: the input budgets let data change as the
reference register's clock arrives, and the stage 1 registers are clocked a
few picoseconds after it.

6. RTL
======

No timing report of the 1.6 GHz trials gave a reason to change the RTL, so
``rtl/`` stands as commit 26b126e folded the clip into it. After the clock
tree of trial 1 the worst setup path of the whole block read +5.7 ps at SS
on placement's estimates, with scan flops, clock gates, OCV and uncertainty
in, and the RTL was frozen there (Launceston-RMS Specification, section
11). The line buffer's read staging and retiming into the output delay
registers were therefore not used, and the table of RTL changes by path
class has no row.

7. Clean-checkout sign-off
==========================

``make signoff SIGNOFF_FLAGS=--record THREADS=10`` ran on a fresh clone of
commit cb908ed, with an empty home folder. Synthesis took 53 s, the layout
630 s and the views 158 s. The final DEF, GDS, abstract, Liberty views and
pin order equal trial 6's byte for byte (final DEF SHA-256
``73d6b68cace55f9a...``), and the committed views equal the built ones
(``rebuilt``, 6 of 6 items, in both runs).

The whole run of the requirements' grade, 1,288 s::

    PASS  slack        36 of 36 items passed, 325 s
    PASS  lvs          7 of 7 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 1216 s
    PASS  ir           2 of 2 items passed, 1242 s
    figures: ... cell_area_um2=9309.9 ... power_mw=109.65 period_ns=0.6666
        setup_slack_ns=0.043116 hold_slack_ns=0.006818 ...
    SIGNOFF PASS launceston: 29 passed; not applicable: frozen, antenna, levels, faults, record

The whole run of the 1.6 GHz grade, 1,149 s::

    PASS  slack        36 of 36 items passed, 264 s
    PASS  rtl          7 of 7 items passed, 556 s
    PASS  drc          3 of 3 items passed, 1143 s
    figures: ... power_mw=114.72 period_ns=0.625 setup_slack_ns=0.001516
        hold_slack_ns=0.006818 ...
    SIGNOFF PASS launceston_1600: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================================  ============  ===========
Figure (sign-off)                      1.5 GHz       1.6 GHz
=====================================  ============  ===========
Setup at SS, functional mode           +43.116 ps    +1.516 ps
Setup at FF, functional mode           +157.233      +115.633
Hold at FF (SS), both modes            +6.818        +6.818
                                       (+6.963)      (+6.963)
Port register skew                     25.1 ps       25.1 ps
Clock skew, all registers              52.7 ps       52.7 ps
Clock pin slew at TT                   56.9 ps       56.9 ps
Power at the workload, TT              109.65 mW     114.72 mW
Clock network power                    12.00 mW      12.80 mW
Static drop, worst rail                0.47%         0.50%
Cell area                              9,309.9 um2   9,309.9 um2
=====================================  ============  ===========

The figures were written to ``runs/signoff.csv`` by ``--record``.

The worst path of each class in the same run (``make class-paths``), setup
at SS in ps:

========================  =======  =======
Class                     1.5 GHz  1.6 GHz
========================  =======  =======
Bus input to stage 1      +43.1    +1.5
Stage 3 to pd_out         +109.0   +67.4
Pixel input               +65.5    +23.9
Bayer output              +155.3   +113.7
Scan input                +54.3    +12.7
Scan output               +136.5   +94.9
SRAM read to capture      +219.6   +178.0
Register to SRAM          +85.6    +44.0
Register to register      +46.0    +4.4
Clock-gate enables        +100.9   +59.3
Window read               +72.8    +31.2
Chroma product            +49.1    +7.5
White-level clip          +100.6   +59.0
========================  =======  =======

The run's 24 steps, in s::

    synth 53, layout 630, views 158, signoff-whole 1288, signoff-whole-1600 1149,
    views-timing 145, views-model FAILED 75, top-hold 166, check-floorplan 32,
    check-floorplan-final 55, check-flow 338, flow-timing 22, equiv-final 21,
    bench-random-start 45, class-paths 607, check-chains 19, check-pd 10,
    check-vt 10, check-skew 319, check-scan-shift 464, check-reset-x 2,
    check-skew-1600 290, check-slew 132, check-pins 1
    23 passed, 1 failed

``views-model`` failed at the 1.6 GHz grade: the wrapper that times each
Liberty view as one cell set its clock to 666.6 ps whatever the hand-off
constraints said, so the view read about 41 ps more setup than the flat
block on every functional interface. Commit 4d0c088 takes the period from
the hand-off constraints. In the same clean clone, brought to commit 39ed886
(no build input changed), ``make views-model`` then passed both functional
grades within 1.3 ps and left one item open: the SS shift view reads the
setup of ``scan_en`` 5.6 ps below the flat block, over the 5 ps bound
(``views_model.scan_enable_setup`` in ``signoff/pending``).

8. Own checks
=============

The project's own checks in the clean-checkout run, on the final layout:

=========================  =============================================================  ======
Check                      Result                                                         Status
=========================  =============================================================  ======
``views-timing``           hand-off constraints within 0.001 ps of the project's, both    pass
                           grades, and of sign-off's worst setup and hold
``views-model``            functional views within 1.3 ps at both grades; shift           open
                           ``scan_en`` setup 5.6 ps off
``top-hold``               +6.818 ps inside the small top and alone, both grades          pass
``check-floorplan``        starting utilization 57.5%, centre column 70.9%, cells in      open
                           the bus strips; the rest                                       pass
``check-floorplan-final``  the same three items on the final layout                       open
``check-flow``             no router violation; setup +4.4 ps, hold +6.8 ps in the        pass
                           flow's own reading at 0.625 ns
``flow-timing``            six interfaces 1.4 to 1.6 ps from views-timing in setup        open
``equiv-final``            final netlist equal to the RTL                                 pass
``bench-random-start``     every run from random start states                             pass
``check-skew``             37.2 ps spread, 20.1 ps from the mean at SS, both grades       pass
``check-slew``             60.7% of the limit at the worst pin                            pass
``check-vt``               22.80% SLVT of logic cells, 17.98% of all instances            pass
``check-pins``             every pin's layer, shape and place and the pin order equal     pass
                           to release 1.2's
``check-chains``,          16 chains of 791 or 792 flops, shift simulation through        pass
``check-scan-shift``       every chain
``check-pd``,              bus latency three flops; control outputs known after reset     pass
``check-reset-x``
=========================  =============================================================  ======

Each own check written for this release was seen to fail once on a bad
input: ``check-pins-bad`` (a moved pin, a changed layer, a swapped pair of
the pin order), ``check-slew-bad`` (share cut to 20%), ``check-floorplan-bad``
(now also a cell of the input port in the stage 1 strip), ``flow-timing-bad``
(bus output budget raised to 332 ps), ``cases-bad`` (WHITE's default at
1022), and the proofs' ``-bad`` targets. ``check-slew-bad`` and
``check-floorplan-bad`` ran in the working build on trial 6's layout; ``make
checks-bad`` as a whole was not run. Since the real layout already fails
``bus_strips``, its bad copy shows the planted cell (``input_port._004_``)
first among 203 cells in the stage 1 strip against 202, which is a weak
test of that item.

9. Open
=======

- Starting utilization 57.5% (56 +- 1%) and the centre column at 70.9% at
  the start (70%). The synthesis setting that met the first, trial 2's, left
  a layout that did not route; the other settings tried gave no smaller
  netlist. As a target of the requirements it is given up at both grades
  for the faster one.
- Repair and hold cells in the bus stage strips: 875, 114 and 46 on the
  final layout.
- ``flow-timing`` on this layout: 1.4 to 1.6 ps in setup on six interfaces,
  over the 1 ps asked for; 0.53 ps on release 1.2's layout.
- ``views-model``: the shift view's ``scan_en`` setup 5.6 ps off at SS.
- After detailed routing two nets on paths within 30 ps of failing are
  detoured; the ECO stage routes one again and leaves net15816 (+28.4 ps).
  The detour report reads the routed database before the ECO stage, so the
  final layout's detours are not counted.
- No shallower clock tree was built, and the OCV of the unshared clock
  paths was not measured on this layout.
- The flow's repair adds 3,911 hold buffers, 841 of them before the bus's
  stage 1 registers.

10. Release runs
================

``signoff run --release`` then ran once for each configuration, in the same
clean clone on the same build files, each in a folder of its own
(``build/signoff-release/NAME``), one after the other:

::

    PASS  record       21 of 21 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1429 s
    SIGNOFF PASS launceston: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  record       21 of 21 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1342 s
    SIGNOFF PASS launceston_1600: 30 passed; not applicable: frozen, antenna, levels, faults

With ``--release`` nothing may be open on sign-off's own pending keys, and
none is: every row of ``signoff/pending`` is one of the project's own checks.
Release 2.0 is design, layout and views commit cb908ed, with this record.

11. Rebuild for the documents
=============================

The figures of release 2.0 that the documents give, beyond those of sections
1 to 10, come from one more run: ``make signoff THREADS=10`` on a fresh clone
of commit 22b46b3, with an empty home folder, on 2026-12-26. No build input
differs from cb908ed's, and the run rebuilt the same layout: its final DEF
has the SHA-256 ``73d6b68cace55f9a...`` of section 7, and its abstract,
Liberty views and pin order equal the ones committed in ``views/`` byte for
byte (``rebuilt``, 6 of 6 items, in both whole runs). All 24 steps passed::

    SIGNOFF PASS launceston: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS launceston_1600: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    24 passed, 0 failed

Sign-off's ``lock`` item was not applicable in that clone, since sign-off
found no locked copy beside it; the figures of both whole runs equal those
of section 7. The own checks read as in section 8, with the same open items
(``flow-timing`` 1.4 to 1.6 ps in setup, ``views-model`` ``scan_en`` setup
5.6 ps, the three floorplan items). The figures taken from this run are
listed below.

==========================================  ==================================================================
Figure                                      Value and where it was read
==========================================  ==================================================================
Reference register, SS, both modes          ``window_file.lanes[0].ports[1].sites[20].reachable.select``,
                                            late 368.133 ps, early 316.108 ps, mean 342.122 ps (hand-off SDCs)
Reference register, FF, both modes          ``window_file.newest_raw[120]``, late 227.206 ps, early
                                            196.400 ps, mean 211.801 ps (hand-off SDCs)
Mean clock arrival, SS, TT, FF              342.1, 258.5, 211.8 ps (sign-off report, both grades)
Power split, 1.5 GHz                        SRAMs 55.6 mW (23.6 Liberty, 32.0 specified), clock tree and
                                            gates 12.0 mW (``scripts/power_breakdown.py``)
Power split, 1.6 GHz                        SRAMs 57.0 mW (25.0 Liberty, 32.0 specified), clock tree and
                                            gates 12.8 mW
Static drop, worst rail                     VSS, 3.28 mV at 1.5 GHz and 3.50 mV at 1.6 GHz (VDD 3.00 and
                                            3.20 mV)
``views-timing``                            every interface within 0.001 ps, both grades
``views-model``, functional                 bus input -1.225 ps, Bayer output -0.485, bus output -0.239,
                                            pixel input -0.006 in setup, both grades
``views-model``, shift                      ``scan_en`` setup -5.626 ps (open), hold +4.551 ps
``top-hold``                                +6.818 ps inside the top and alone, every mode and grade
Scan chains                                 chains 0, 2, 4, 6, 9, 11, 13 of 791 flops, inverted; the others
                                            of 792, true (``check-scan-shift``)
Chain hops                                  mean 4.08 um, longest 90.9 um (``check-chains``)
Hold buffers                                3,911: 1,459 scan, 2,432 functional, 4 at SRAM inputs, 16 mixed
                                            (``scripts/hold_buffers.py``)
==========================================  ==================================================================

The figures of each layout stage in the Physical Design (placement, clock
tree, global route, detailed route and ECO, by path class) were read from
the stage logs of the same run, whose figures match those given for trial 6
in section 3.
