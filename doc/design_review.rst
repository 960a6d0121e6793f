.. =============================================================================
.. design_review.rst  Findings of the design review and their cover
.. =============================================================================

==============================
Launceston-RMS Design Review
==============================

1. Findings
===========

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Each finding below was
shown by a failing case, and the plan was changed or the reason for no change
was written down. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - At the estimate of 82,000 instances, the first outline left the centre
       column 10,450 um2 for about 12,900 um2 of compute cells, over 100% at
       the start, while the block-wide figure of 54.8% hid it.
     - High
     - Each region has a budget of at most 70%, the channels are narrowed to
       about 10 um, the guide pass stands in the middle channel beside the
       centre, and the outline is derived again.
     - Floorplan check script, utilization by region on the placed design
   * - 2
     - An outline of 385 by 190 um is 2.026:1, not 2:1, and gives 54.8%
       starting utilization, not 56%.
     - Medium
     - The width is exactly twice the height, 381.0 by 190.5 um from the
       estimate, derived again from the first synthesis.
     - Floorplan check script, outline ratio and starting utilization
   * - 3
     - At CFA row origin 0 the only colour-keeping mirror of row -2 is row 3,
       which has not arrived when guide row 0 is computed. At the bottom a
       mirror could need a row that read A does not carry.
     - High
     - A missing row or column is taken from the nearest real one of the same
       colour that the pass still holds (rows -2 and -1 from row 2, rows H and
       H+1 from row H-3), raw and guide alike.
     - ``test=borders`` at all four origins over the first and last rows and
       columns, ``test=random``
   * - 4
     - A clock gate enabled by beat valid stays shut during reset, so the
       registers behind it keep their power-up value and ``out_sof`` is unknown
       in a four-state simulation.
     - Medium
     - A clock gate in front of a register with a reset value is enabled while
       reset is active.
     - Four-state reset simulation, ``test=reset``
   * - 5
     - With a port register and a three-stage tree, ``out_valid`` stays live
       for some cycles after ``rst_n`` falls, and an ``in_sof`` in the first
       cycle after the release meets an input stage still in reset.
     - Medium
     - The specification gives entry at k+3 to the registers and k+4 at the
       output pins, recovery at m+2, the behaviour of the ports in each cycle,
       and RESET_MIN = 4.
     - ``test=reset``, with resets of four samples in a row and in the flush,
       and frame starts at m+1 (dropped) and m+2 (accepted)
   * - 6
     - After a reset released in mid-row, the decoder restarts between frames
       and some of the many pixel beats that carry packet flags match a header
       and rewrite the shadow registers.
     - Medium
     - A header beat carries ``in_sof`` = 1 with ``in_sol`` = 0, which no pixel
       beat carries, and after reset beats are dropped until a header or a
       frame start.
     - ``test=reset``, with the release in mid-row over pixel beats that carry
       the header code 8'hA5
   * - 7
     - At two lanes a row takes 4,200 to 4,320 cycles against a fixed goal of
       2,160, although two lanes are accepted. The cell ceiling of 164,000
       passes a netlist that the machine cannot sign off.
     - Medium
     - The goals are row cycles times lanes at most 8,640 and latency at most
       four row times plus 40 cycles, with the lane count printed. The ceiling
       stays at twice the estimate, and ``LANES`` is set by the bound of about
       110,000 synthesized cells.
     - ``test=workload`` figures, cell count of the first synthesis
   * - 8
     - Phase-detect stages 1 and 3 at A and the port registers at A - 50 ps
       pass a 60 ps spread, but the port registers stand 44 ps from the mean,
       beyond the 30 ps that sign-off allows.
     - Medium
     - Stages 1 and 3, the ``rst_n`` register and the pixel port registers
       stand within 30 ps of their mean at every corner, inside the 60 ps
       spread over all phase-detect flops and port registers.
     - Skew script, sign-off clocks check
   * - 9
     - A block at 1.9% IR drop and a top grid at 1.3% give 3.2% at the die.
     - Medium
     - No change. The requirements give the block 2% per rail and the project
       has one level, so the 2% is the block's own share from its M7 pins. The
       top's share belongs to the top-level budget.
     - Sign-off IR check, fed at the crossings of M7 with the top's M8 straps

2. Suspected items
==================

The items below were suspected in the review but not shown by a failing case.
Each was settled as follows.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Suspected case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Some 5x5 windows hold nine samples of one colour against eight read
       ports.
     - Not shown
     - The sample at (+2, +2) is left out, and the specification lists the
       eight samples of every phase.
     - ``test=borders``, ``test=random``, and the model's own sample-set
       checks
   * - S2
     - Clock gates driven by the input valid would freeze the last groups of a
       row in the blanking.
     - Not shown
     - Each clock gate follows the valid of its own pipeline stage.
     - ``test=gaps`` (rows that end in gaps), ``test=workload``
   * - S3
     - SLVT cells above 25% of instances in the chroma multipliers, and shift
       hold buffers missing from the instance count.
     - Not shown
     - Both are measured on the first placed run.
     - SLVT share and instance count of the first placed run
   * - S4
     - Read A for the first groups of a row needs a prefetch in the blanking.
     - Not shown
     - Every access of a group comes at a fixed offset after its slot, and
       HB_MIN = 32 exceeds the longest offset, so no prefetch is needed.
     - ``test=blanking``, with blanking of HB_MIN to HB_MIN+7 and longer

3. Second reading of the plan
=============================

A second reading of the plan found the case below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 10
     - A gap in ``in_valid`` inside a row delays the groups after it against
       the accesses already in the pipeline, so two accesses of different
       groups address one single-port bank at one edge.
     - High
     - Rows run on slots. A row occupies N slots from its start whatever
       ``in_valid`` does, a slot without a beat is four zero pixels, and the
       line-buffer schedule never moves.
     - ``test=gaps``, with gaps of every length modulo 8, rows shorter and
       longer than N, and early row starts

4. Changes after the first synthesis
====================================

The first synthesis gave about half the estimated cell area, and the outline
derived from it at 56% changed the floorplan. The change was reviewed in the
same way, by working the cut across the macro columns and the regions through
the new outline. The case and its settlement are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 11
     - At 8,097 um2 of cells and 56% starting utilization, the core is
       343.98 by 171.99 um, the macros take 168 um of its height, and the
       middle channel is 3.96 um tall. The guide pass no longer fits there,
       and every east-west net between the channels and the centre crosses
       a macro column on M6, up to 1,880 nets against about 2,340 free M6
       tracks.
     - Medium
     - The guide pass stands in the centre column and the vertical channels
       beside it, the centre column keeps its 70% budget, and the M6 strap
       pitch is widened to free about 190 tracks. The outline stays at 56%,
       since a taller core would only lower the starting utilization.
     - Floorplan check script (regions at most 70%), trial global route
       without overflow, placed timing

5. Mutant left by the testbench
===============================

Sign-off's mutant check catches 29 of the 30 mutants that it draws over all
modules. The one that survives is listed below, with the reason why no test
can catch it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - In ``rtl/guide_window.v``, line 83, the next state of
       ``centre_valid`` (``shift_in & newest_real``) is stuck at 1. The cross
       registers and the guide lanes then load in every cycle after reset,
       in the blanking and for the phantom group that closes a row as well.
       No run of the testbench fails.
     - None
     - No change, because the mutant changes no output in functional mode.
       The window register file takes a group's guide only in the cycle in
       which the group enters it, five cycles after the group's cross. In
       that cycle both versions present the guide of the same cross, and the
       extra loads fall in other cycles. Only a row start on the edge of the
       phantom group would break this, and the row guard of the
       Launceston-RMS Functional Specification, section 6.2, excludes it.
     - Proof by induction (``make proof-centre-valid``), listed below

The proof stands in ``tests/formal/centre_valid`` and runs with Yosys and
SymbiYosys. ``make proof-centre-valid`` runs both parts and the cover, and
passes only when every run ends in PASS, so a time-out or an undecided
induction fails it. ``make proof-centre-valid-bad`` runs the two controls and
passes only when each fails in the way listed below.

The proof has two parts. The first proves 19 invariants of the row engine
(input stage, packet decoder, registers and position counter), among them
that no row start, real or virtual, is accepted on the edge of a phantom
group. The second compares the guide window as designed with the mutated
one, behind one shared line buffer whose SRAM read data are left free, with
the invariants of the first part assumed. The mutated window is written from
``rtl/guide_window.v`` at every run by replacing the flag's next state, and
the run stops unless that text stands in the source exactly once. The proof
therefore follows the RTL, and so does the control with the flag stuck at 0.
Each guide lane is replaced by its valid chain and four gated stages that
carry the lane's inputs. This is exact, because every stage of
``guide_lane`` is a function of the stage before it alone. The clock gates
are read as enables, with ``scan_en`` at 0. These three simplifications are
argued here and are not machine-checked. The lane model is a hand-written
copy of the valid chain and stage gates of ``guide_lane``, so a change there
must be made in the model as well. The property is that the lanes of both
versions present equal values at every group that enters the window register
file.

The runs are listed below. The first five rows come from one run of each
make target, with Yosys 0.69 and SymbiYosys 0.68. The control without the
invariants is checked for a failed induction on the comparison while the
base case holds, and the row start at a phantom group was read from its
trace. The last three rows were run by hand once, and neither target repeats
them.

=====================================  ==========================================  =======
Run                                    Result                                      Time
=====================================  ==========================================  =======
Row engine invariants                  Proved, induction of 3 cycles               1 s
Guide pass, design against mutant      Proved, induction of 16 cycles              38 s
Cover                                  A group and a phantom group enter the       27 s
                                       window register file at cycles 13 and 31
Control, ``centre_valid`` stuck at 0   Fails 13 cycles after reset                 10 s
Control, without the invariants        Induction fails on a row start at a         34 s
                                       phantom group
Equivalence checker, ``scan_en`` 0     Whole block after reset, no answer within   80 min
                                       40 min in each of two settings
Equivalence checker, ``scan_en`` free  Differs once ``scan_en`` rises in           11 s
                                       functional operation
Random comparison at the ports         No difference in 12,000,000 cycles and      3 min
                                       4,988,155 beats, 6 seeds, ``scan_en`` 0
=====================================  ==========================================  =======

A cycle with ``scan_en`` at 1 in the middle of traffic opens every clock gate,
so the window register file loads whatever guide the lanes hold, and the
mutant can show there. The Launceston-RMS Interface holds ``scan_en`` at 0 in
functional mode. Sign-off's mutant check keeps the mutant as a survivor, since
its own proof did not finish, and the count of 29 of 30 is above its bar.

6. Changes for release 1.1
==========================

Release 1.1 clocks each line-buffer macro through a clock gate of its own,
buffers the clock at its pin, and orders the scan chains by clock arrival
once the tree is built. Each change was reviewed by working its hazards
through the RTL and the flow. The cases and their settlement are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 12
     - A macro clock gate enabled by anything other than the bank's own
       ``enable`` register would drop or add an edge. The register is set at
       edge e from the bank's access decode, the gate's latch takes it while
       the clock is low, and the macro samples ``ce_in`` at edge e+1, so the
       gate passes exactly the edges at which the macro is enabled. In shift
       mode the gate's test enable (``scan_en``) keeps the clock running.
     - High
     - The gate's enable is the same register that drives ``ce_in``.
     - Bench on the RTL, 14 of 14 runs; gate-level bench in sign-off
   * - 13
     - The gate adds about 31 ps at FF to the macro clock, which would cut
       the 45 ps lead that covers the macros' input hold.
     - Medium
     - The gate stands beside the macro's clock pin in place of the tap
       buffer, and each tap is chosen again with the gate's measured delay.
     - Clock tree stage report of the SRAM lead; sign-off hold at FF
   * - 14
     - With the clock entry buffer in front of the tree, the tree builder
       puts a root buffer on each side of it, two extra levels and 35 ps of
       latency in a trial.
     - Medium
     - The tree is built from the port with the entry buffer set aside, and
       the buffer takes the root net back once the tree stands.
     - Clock tree stage depth and latency; ``make views-model``
   * - 15
     - Ordering the chains again after the ports have buffers, and after
       repair has hung functional loads on the net that a scan-out buffer
       drives, leaves that net without its port but still named after it.
       The DEF then joins it to the port again, and the netlist read back
       from the DEF ties the write enable of raw bank 3 to its bank enable.
       The equivalence proof of the flow's own netlist passes, and the
       gate-level bench of sign-off fails.
     - High
     - Each chain keeps its ports, its port buffers and its last flop, and
       only the order between them changes.
     - Gate-level bench in sign-off on the final netlist
   * - 16
     - The tree builder moves clock gates toward their registers after the
       scan enable tree was built, and one leaf net of the scan enable tree
       reached 100 um, with 310.6 ps of slew against the limit of 320 ps.
     - Medium
     - The scan enable tree is built again after the clock tree.
     - Sign-off's slew check
   * - 17
     - Hold repair on global routes stops with hundreds of endpoints short of
       its 10 ps margin where the rows are packed, and the ECO, which keeps
       7 ps on sign-off's extraction, cannot buffer the scan-in pins that
       are left beside the phase-detect strips: on the routed layout the
       legalizer puts a new buffer 34 to 61 um away, and its wire cost 30 ps
       of setup in a trial. Hold at FF ended at +3.1 ps.
     - Medium
     - On global routes, each endpoint that repair leaves under the margin
       and whose setup slack exceeds 60 ps gets one buffer before its pin
       alone, at its own cell (405 buffers on the layout of commit 428b914).
     - ECO stage hold at FF on sign-off's extraction; sign-off hold at FF

7. Changes for release 1.2
==========================

Release 1.2 adds register WHITE and clips every output pixel at it, as a
functional ECO on the routed database of release 1.1. The change was read
against the requirements before work on it began. The cases found and their
settlement are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 18
     - Stitching the new flops into the chains nearest to them puts 20 flops
       into one or two strips, so a chain holds 800 flops against 790. The
       locked scan shift bench and the chain checks require the chains to
       agree within one flop.
     - High
     - The new flops are stitched in and the chains' boundaries are moved,
       so that the 16 chains stay within one flop of each other (12,665
       flops give nine chains of 792 and seven of 791). Only the scan nets
       that change are routed again.
     - Chain check and scan shift simulation on the ECO layout and netlist
       (``make eco-checks``)
   * - 19
     - One new run for each of the five groups of white-level cases takes
       the bench to 16 runs, past the twelve that sign-off's bench takes, and
       a full-width frame takes a run past the generator's edge budget.
     - High
     - One run, ``test=white_level``, holds every case in six frames of 16
       to 24 groups, 3,559 edges against its own budget of 6,000. With WHITE
       at its default the patched model writes the eleven locked pairs byte
       for byte.
     - Sign-off's design and bench checks on the ECO configuration (``make
       check-function-eco``); ``make eco-cases-check`` and ``make
       eco-cases-bad``
   * - 20
     - Committing the GDS, the netlist or the SPEF of release 1.2 breaks the
       requirements, and the committed SPEF fails the ``rebuilt`` check,
       because its header carries the date of extraction.
     - Medium
     - Release 1.2 commits the same set of views as release 1.1: the LEF,
       the Liberty views at SS and FF in both modes, and the pin order.
       ``make eco-views`` builds the rest, as ``make views`` does for
       release 1.1.
     - Sign-off's ``rebuilt`` check in both configurations
   * - 21
     - A start cell that repair resizes to a larger cell that does not fit in
       its place is moved by the legalizer, and the ``[frozen]`` placement
       check fails.
     - Medium
     - Repair keeps every start cell at its master and place, and may only
       size new cells and add buffers. A start cell that had to move anyway
       would be listed under ``except`` with its reason. Goals bound
       ``cells_moved`` and ``cells_resized`` at 0.
     - Sign-off's ``frozen`` check
   * - 22
     - A bound on the nets routed again that is derived from synthesis
       counts only the nets whose pins change. It misses the neighbouring
       nets and the clock trunks that the router also moves, so a goal set
       from it fails, and hold and skew timed before the final route miss
       the moved trunks.
     - Medium
     - The bound is the measured figure of a trial ECO with a stated margin,
       and hold and skew are timed again after the final route.
     - Figures of sign-off's ``frozen`` check; skew check on the ECO layout
       (``check-skew`` in ``make eco-checks``)

8. Changes for release 2.0
==========================

Release 2.0 adds a 1.6 GHz grade on the outline, pins and pin order of
release 1.2, and folds the white-level clip into the RTL and the model. The
plan of the grade was read against the requirements before work on it began,
by working the port budgets, the path classes of release 1.2's records, the
flow's timing and the clock tree through 0.625 ns. The cases found and their
settlement are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 23
     - Port budgets scaled with the period give the bus input 328.2 ps in
       place of 350 ps. The autofocus block's path to ``pd_in`` is not
       re-implemented and still takes 350 ps, so the flat ``pd_in`` path
       fails by 21.8 ps at the top, and the other three budgets relax the
       requirements' picoseconds in the same way.
     - High
     - The grade keeps 300, 270, 350 and 330 ps, and the block's own share
       of every port path shrinks by the full 41.6 ps
       (Launceston-RMS Functional Specification, section 13.2).
     - Sign-off's port budgets in the ``launceston_1600`` configuration
   * - 24
     - The class list of release 1.2's records has no register to register
       class and no class for the white-level clip. At 0.625 ns both fall to
       about -31 ps, and a freeze that accepts placed setup within 5% of the
       period would carry that shortfall into the layout, where placement to
       sign-off gained only 2.9 ps in release 1.1.
     - High
     - Both classes are added, and the RTL freezes only once placed setup at
       SS at 1.6 GHz is at least 0 ps on every class (Launceston-RMS
       Functional Specification, section 11).
     - ``make class-paths`` at both grades, and the trial table of the run
       record of release 2.0
   * - 25
     - After the clock tree the flow's timer reads every output budget that
       counts from the reference register 31 to 46 ps harsher than sign-off,
       so the flow's slack cannot decide the freeze or the repair at
       0.625 ns.
     - Medium
     - Once the tree stands, the flow gives each output budget as a number,
       the budget less the measured arrival of the reference register, and
       the flow's session must agree with the hand-off timing within 1 ps on
       every interface. The flow picks that register itself, nearest the
       mean at both corners, and names it as the inputs' reference pin. On
       release 1.2's final layout at 1.5 GHz the two agree within 0.53 ps
       on every interface, setup at SS and hold at FF. On release 2.0's
       layout six interfaces differ by 1.4 to 1.6 ps in setup, which stays
       open (``signoff/pending``): registers within 0.1 ps of the mean
       differ by up to 3 ps in the spread of their clock edges, and the two
       sessions pick different ones.
     - ``make flow-timing``, and ``make flow-timing-bad``, which must fail
       with the bus output budget at 332 ps
   * - 26
     - Once release 2.0's views replace release 1.2's, the pin check has no
       reference left, and a layout that moves, adds or re-layers a pin
       would reach hand-off.
     - Medium
     - Release 1.2's LEF and pin order stay under ``views/release_1_2`` as
       the pin contract, and the built abstract and pin order are compared
       with them.
     - ``make check-pins``, and ``make check-pins-bad``, which must fail on
       a moved pin, a changed pin layer and a swapped pair of the pin order
   * - 27
     - A shallower clock tree is worth about 5 ps at most, against 353.8 ps
       of mean insertion at SS with 54 ps unshared, and earlier trials of a
       shallower tree broke the 60 ps clock slew or the 25 ps skew bound.
     - Medium
     - The tree's gain is counted as 5 ps at most, and the rest of the
       shortfall is found in the paths: line-buffer staging, SLVT share,
       placement of the bus stage 1 and scan input registers, and the window
       read's multiplexers. In the event the new layout's synthesis at
       0.625 ns and its repairs closed every class without the RTL levers,
       and no shallower tree was built.
     - Clock tree figures before and after in the run record of release
       2.0, and sign-off's clock checks
