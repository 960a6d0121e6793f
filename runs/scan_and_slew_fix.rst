.. =============================================================================
.. scan_and_slew_fix.rst  Chain order, chain ends, slew and port budgets
.. =============================================================================

===================================================
Run: Chain Order, Chain Ends, Slew and Port Budgets
===================================================

1. Cause
========

The recorded sign-off run on the routed layout and the project's own checks
left four faults, each traced to the layout flow.

The chains were stitched by location after the first placement, and the
timing-driven placement that followed moved their flops apart: 38 of 12,629
hops exceeded the bound of 117.25 um, the longest 159.8 um. Every chain ended
on a datapath flop that reset leaves undefined, so ``scan_out`` stayed
unknown for 776 edges after reset in the four-state netlist simulation.

The scan enable tree was built on the same first placement, and its leaf
buffers were kept out of repair. Its leaf nets spanned flops that placement
had moved apart. Sign-off found 252 pins over the 320 ps slew limit at SS,
240 of them scan enable pins. OpenSTA on sign-off's own extraction read up
to 682 ps at a repair buffer's input, where the router's timer read 424 ps on
the same parasitics, so the flow's repair never saw these misses.

The flow read the constraints before the parasitics. The port budgets count
from the register nearest the mean clock arrival, chosen as the constraints
are read, so the flow counted from another register than sign-off did. On
sign-off's extraction of the same layout the two timers agree on the clock
and data paths, but the flow counted ``pd_in[53]``'s budget from a register
reached at 370.5 ps and sign-off from one reached at 391.0 ps. The lines
below show the same path in each.

.. code-block:: text

   flow, sign-off's SPEF, constraints read before it
     370.5 ^ line_memory.delay[6].row[22]$_DFF_P_/CLK
     720.5 ^ input external delay
      16.1   slack (MET)
   OpenSTA, sign-off's SPEF, constraints read after it
     391.0 ^ line_memory.raw_bank[3].capture[197]$_DFF_P_/CLK
     741.0 ^ input external delay
      -4.6   slack (VIOLATED)

The two extractions differ little: over all nets the router's extraction
has 5.1% more capacitance and 1.5% less resistance than sign-off's.

2. Fix
======

Commit f6fb5c2 stitches the chains again in the placement stage, after
detailed placement and before repair and the clock tree, and ends each chain
on a register that synthesis mapped with a synchronous reset value, the
packet decoder's excepted. The scan enable tree is taken down and built anew
on the placed flops, with at most 16 pins a leaf.

Commit 45ea8fc reads the constraints again behind the extracted wires in the
routing and ECO stages, and behind the estimates of the global route. Slew
repair on global routes and in the ECO keeps 40% of each limit in hand. The
ECO repairs setup below 15 ps and hold below 3 ps. A hold margin of 5 ps was
tried first and put 2,276 hold buffers into the routed design, which the
router could not finish (69 markers, and extraction refused the shorts).

3. Result
=========

The flow ran from the scan stage to the GDS on eight threads, and the own
checks ran on the final layout. The ECO's last round reads as follows.

.. code-block:: text

   ECO round 1: rerouting net33551, 200.9 um over a span of 76.6 um
   ECO round 1: worst setup -2.0 ps, hold -0.5 ps
   ECO round 2: worst setup -4.9 ps, hold -0.3 ps
   ECO round 3: worst setup 7.8 ps, hold 2.5 ps
   router violations: 0

Sign-off has read the layout of commit f6fb5c2, which has the new chains
and scan enable tree but not the second commit (runs: Sign-off after
Stitching the Chains Again). There the slew misses fell from 252 pins to 7,
the chain and reset checks passed, setup at SS missed by 34.6 ps in chroma
lane 2 and hold at FF by 1.7 ps. The layout of commit 45ea8fc closes both in
the flow and in OpenSTA, and awaits a sign-off run.

The figures before and after are listed below. Before is the layout of
commit 7783580 with sign-off's recorded run. After is the new final layout,
timed by the flow and by OpenSTA on the flow's extraction, since no sign-off
run has read it yet.

=====================================  ======================  ======================
Figure                                 Before                  After
=====================================  ======================  ======================
Chain hops over 117.25 um              38, longest 159.8 um    0, longest 99.7 um
Mean chain hop                         6.53 um                 3.32 um
``scan_out`` unknown after reset       776 edges               0 edges
Scan enable buffers                    886                     1,124
Setup at SS, flow                      +13.2 ps                +7.8 ps
Setup at SS, sign-off's timer          -4.6 ps (sign-off)      +8.7 ps (OpenSTA)
Hold at FF, flow                       +6.8 ps                 +2.5 ps
Hold at FF, sign-off's timer           +5.6 ps (sign-off)      +2.5 ps (OpenSTA)
Pins over the slew limit at SS         252 (sign-off)          2 (OpenSTA)
Router markers                         0                       0
Global route overflow                  0                       0
Logic cells                            61,953                  60,339
=====================================  ======================  ======================

4. Checks
=========

The results of the own checks on the final layout are listed below.

=====================  =======================================================
Check                  Result
=====================  =======================================================
check-chains           Pass, 0 hops over the bound, longest 99.7 um
check-pd               Pass
check-vt               Pass, 21.31% SLVT of the logic cells
check-skew             Pass, spread at most 33.7 ps at SS
check-scan-shift       Pass, 16 chains of 790 or 791 flops
check-reset-x          Pass, ``scan_out`` known at every edge after reset
=====================  =======================================================

5. Not checked
==============

No sign-off run has read this layout, so its setup, hold and slew figures
are OpenSTA's on the router's extraction, which carries 5% more capacitance
than sign-off's. The setup margin of 15 ps was not reached: the ECO ended at
+7.8 ps, with the bus inputs into the first stage as the worst paths, and
hold at FF keeps 2.5 ps against the 5 ps aimed at. Two pins stay over the
slew limit in OpenSTA, the scan enable pin of the guide read-B clock gate at
325.6 ps and one scan input at 320.6 ps. OpenSTA timed the functional mode
alone.
