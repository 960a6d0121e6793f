.. =============================================================================
.. ci_fresh_clone.rst  CI through routing on a fresh clone
.. =============================================================================

=================================
Run: CI on a Fresh Clone
=================================

1. What was run
===============

A fresh clone of commit 489f630 ran ``.ci/run`` as CI does, with
``CI=true``, an empty home folder and ``build/`` as a plain folder of the
clone, held to four cores of the machine. CI builds the whole flow at full
size from synthesis through detailed routing, the ECO and the GDS, and judges
the result. Its steps and their times are listed below.

=====================  =======  =============================================
Step                   Time     What it judges
=====================  =======  =============================================
``check-function``     89 s     Sign-off's lock, design, bench, coverage and
                                mutants
``synth``              25 s     Synthesis of the RTL
``layout``             508 s    Floorplan to GDS, the ECO included
``check-flow``         177 s    The routed layout's reports (section 2)
``check-flow-bad``     0 s      The same check on broken reports
``equiv-final``        12 s     The netlist after the ECO against the RTL
``early``              103 s    Sign-off's early run on the placed DEF
``check-floorplan``    18 s     Floorplan and scan targets on the placed DEF
Whole run              934 s    8 passed, 0 failed
=====================  =======  =============================================

2. The routed layout's check
============================

``check-flow`` reads the routed DEF in four sessions (SS and FF, functional
and shift mode). The first judges legal placement, macros, supply pins and
unrouted nets and extracts the wires, and all of them read the constraints
as sign-off does and time the layout. It fails on a constraint that matches
nothing, an unconstrained endpoint, an illegal macro, an unconnected supply
pin or an unrouted net, and on router markers or negative slack that the
pending list does not cover. On this clone it passed, as follows.

.. code-block:: text

   PASS constraints: every constraint matches, in func, shift, func, shift
   PASS constrained: no unconstrained endpoint, in func, shift, func, shift
   PASS macros: 0 illegal macros
   PASS supply: 0 unconnected supply pins
   PASS unrouted: 0 unrouted signal nets
   PASS router_drc: 0 violations
   PASS setup/func/SS: -8.0 ps, listed in pending
   PASS hold/func/FF: 7.5 ps
   check-flow: every item passed

The timer passes no rising edge through an ICG cell whose test enable is held
at 1, so the first shift-mode sessions reported 21,108 unconstrained
endpoints behind the clock gates. The shift sessions therefore hold the scan
enable at the scan flops' own pins, which keeps the gates open as the cells
do, and the endpoints are then all constrained.

3. Seen to fail
===============

``make check-flow-bad`` breaks one rule in each of the routed reports, with
an empty pending list, and passes only when the check fails on each. Its
output on this clone is below.

.. code-block:: text

   FAIL constraints: func: [WARNING STA-0366] port 'in_dat[0]' not found.
   FAIL constrained: func: Warning: There are 2 unconstrained endpoints.
   FAIL macros: 1 illegal macros
   FAIL supply: 4 unconnected supply pins
   FAIL unrouted: 1 unrouted signal nets
   FAIL router_drc: 3 violations
   FAIL setup/func/SS: -3.5 ps
   check-flow-bad: the check failed as it must

The report session itself was also run once on a broken layout: the routed
DEF with the wires of ``in_data[5]`` removed and raw bank 3 moved onto raw
bank 2, read with constraints that add a delay on the port ``in_dat[0]``. It
reported the three overlapping macros, the unrouted net and the unmatched
port, and could not read back the extraction of the unrouted net, so the
check failed on the missing slack as well.

.. code-block:: text

   illegal macro line_memory.raw_bank\[3\].memory.macro: overlaps line_memory.raw_bank\[1\].memory.macro, ...
   unrouted net in_data[5]
   FAIL constraints: func: [WARNING STA-0366] port 'in_dat[0]' not found.
   FAIL macros: 3 illegal macros
   FAIL unrouted: 1 unrouted signal nets
   FAIL setup: no report gives setup slack
   check-flow: 5 items failed

4. With the project's own checks
================================

Once the project's own checks joined CI, a second fresh clone, of commit
7783580, ran ``.ci/run`` the same way, now with a copy of the shared folder
beside it, so that sign-off's lock check ran too. The added steps and the
whole run are listed below.

=======================  =======  =============================================
Step                     Time     What it judges
=======================  =======  =============================================
``check-chains``         9 s      Chains port to port, balance, hops
``check-pd``             6 s      Bus pins, order and three stages a bit
``check-vt``             5 s      SLVT share, 18.0% of logic cells
``check-skew``           152 s    Bus and port registers at every corner
``check-scan-shift``     222 s    Shift through all sixteen chains, model
                                  built afresh
``check-reset-x``        1 s      Four-state reset of the final netlist
Whole run                1305 s   14 passed, 0 failed
=======================  =======  =============================================

The earlier steps took the same time within a few seconds, the layout 472 s.
Two items of the own checks failed and stay open, because the pending list
names them with their figures: 38 chain hops over the bound, and
``scan_out`` unknown after reset.

5. Not checked
==============

The first clone had no shared folder beside it, so sign-off's lock check was
not applicable there. Both clones ran on four cores, so CI on the whole
machine takes less.
