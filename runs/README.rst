.. =============================================================================
.. README.rst  Runs of the launceston block
.. =============================================================================

=======================
Launceston-RMS Runs
=======================

1. Runs
=======

Every run that decided something is listed below, failed ones too, with the
commit that landed its outcome and the record that gives its cause, fix and
figures. Slack is in ps at SS (0.63 V, 100 C) with the sign-off derates and
uncertainty. Up to placement the clocks are ideal and the wires are
estimated. WNS and TNS are setup slack, hold is the worst hold slack, overflow
is the trial global route's, DRC is the router's count, and area is the
standard-cell area, taps in. A dash marks a figure that the stage does not
give.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 12 7 7 9 6 12 9

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - First full synthesis (synthesis_first)
     - 8ad7f14
     - Synthesis
     - -45.6 by synthesis's model, +52.6 on cells alone
     - 0
     - -
     - -
     - -
     - 8,064 after scan
     - 43,395
   * - Plan's outline (placement_plan_outline)
     - 83eca93
     - Placement
     - +16
     - 0
     - -
     - -
     - -
     - 29% start
     - -
   * - Core of 636 rows (outline_56)
     - 132c271
     - Placement
     - +22
     - 0
     - -
     - 22 tracks
     - -
     - 8,035 at start
     - -
   * - Grid pitches and M6 (power_grid)
     - 4155a49
     - Placement, drop estimate
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
   * - Bus stage strips (phase_detect_strips)
     - 4d3c191
     - Placement
     - +34 on pd_in
     - 0
     - -
     - 0
     - -
     - -
     - -
   * - Scan enable tree (scan_enable_tree)
     - 7d1c35c
     - Scan, placement
     - -
     - -
     - -
     - 0
     - -
     - 56.7% start
     - 601 buffers
   * - Core of 637 rows (outline_56)
     - fd0de65
     - Placement
     - +14
     - 0
     - -
     - 0
     - -
     - 8,097 at start
     - -
   * - Early sign-off (early_signoff)
     - 0e245f4
     - Early sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - Sign-off on the placed layout (signoff_placed)
     - ba8be54
     - Placement, 15 checks pass
     - -
     - -
     - -
     - -
     - -
     - 8,518.7
     - 43,379
   * - Current netlist (outline_56)
     - 55c5eef
     - Placement
     - +13.0
     - 0
     - -
     - 0
     - -
     - 8,474.7
     - 43,331
   * - Routed flow, first pass (signoff_routed_1)
     - 453590c
     - GDS, the flow's own timing
     - -162.3
     - -207.7
     - +8.5 at FF
     - 0
     - 0
     - 9,257.0
     - 43,331
   * - First routed sign-off (signoff_routed_1)
     - e6b8684
     - GDS, 26 checks pass
     - -133.0
     - -144.4
     - +3.0 at FF
     - 0
     - 0
     - 9,257.0
     - 43,315
   * - CI on a fresh clone (ci_fresh_clone)
     - 489f630
     - GDS and checks, 934 s
     - -8.0 by the CI check
     - -
     - +7.5 at FF
     - 0
     - 0
     - 9,469.0
     - 44,021
   * - Recorded routed sign-off (signoff_routed_2)
     - 489f630
     - GDS, 26 checks pass
     - -4.6
     - -6.1
     - +5.6 at FF
     - 0
     - 0
     - 9,469.0
     - 44,021
   * - CI with the own checks (ci_fresh_clone)
     - 7783580
     - GDS and checks, 1305 s
     - -8.0 by the CI check
     - -
     - +7.5 at FF
     - 0
     - 0
     - 9,469.0
     - 44,021
   * - Chain order, chain ends, slew and port budgets (scan_and_slew_fix)
     - 45ea8fc
     - GDS and own checks
     - +7.8, +8.7 by OpenSTA
     - 0
     - +2.5 at FF
     - 0
     - 0
     - 9,338.7
     - 44,021
   * - make signoff (signoff_make)
     - 7783580
     - GDS, 27 checks pass
     - -4.6
     - -6.1
     - +5.6 at FF
     - 0
     - 0
     - 9,469.0
     - 44,021
   * - Chains stitched again (signoff_routed_3)
     - f6fb5c2
     - GDS, 26 checks pass
     - -34.6
     - -66.0
     - -1.7 at FF
     - 0
     - 0
     - 9,192.8
     - 44,021
   * - Chains, slew and port budgets (scan_and_slew_fix)
     - 45ea8fc
     - GDS, the flow's own timing
     - +7.8
     - 0
     - +2.5 at FF
     - 0
     - 0
     - -
     - -
   * - CI and recorded sign-off (signoff_routed_4)
     - 3f0a58d
     - GDS, 26 checks pass, CI 1,538 s
     - +9.1
     - 0
     - -2.1 at FF
     - 0
     - 0
     - 9,338.7
     - 44,021
   * - Working build against clean rebuild (build_repeat)
     - 0b7f311
     - GDS, equal DEF at 8 threads
     - +5.8 by sign-off's slack check
     - 0
     - -2.1 at FF
     - 0
     - 0
     - 9,338.7
     - 44,021
   * - ECO hold margin of 8 ps (signoff_routed_5, try 1)
     - 0b7f311
     - ECO, stopped in extraction
     - -
     - -
     - -
     - 0
     - 3,965
     - -
     - 44,021
   * - Every ECO round on sign-off's extraction (signoff_routed_5, try 2)
     - 0b7f311
     - ECO, stopped in round 2
     - -105.1 by the ECO
     - -
     - -3.3 at FF
     - 0
     - 74
     - -
     - 44,021
   * - Four ECO rounds on sign-off's extraction (signoff_routed_5)
     - 19f47ad
     - GDS, 27 checks pass, clock slew fails
     - +5.8
     - 0
     - +1.8 at FF
     - 0
     - 0
     - 9,363.9
     - 44,021
   * - Registers held in those rounds (signoff_routed_5)
     - e84067f
     - ECO, stopped in round 4
     - -218.9 by the ECO
     - -
     - +1.1 at FF
     - 0
     - -
     - -
     - 44,021
   * - Clean-checkout make signoff (signoff_routed_5)
     - 7317d05
     - GDS, SIGNOFF PASS, 28 checks pass
     - +8.8
     - 0
     - +0.4 at FF
     - 0
     - 0
     - 9,353.0
     - 44,021
   * - Hand-off views against sign-off and the flat block (handoff_views)
     - af99290
     - Views, hand-off timing equal to sign-off, Liberty views 0.88 ps over the 5 ps bound
     - +8.8
     - 0
     - +0.4 at FF
     - 0
     - 0
     - 9,353.0
     - 44,021
   * - Clean-checkout make signoff of release 1.0.1 (release_1_0_1)
     - d609804
     - GDS, SIGNOFF PASS, 29 checks pass
     - +8.8
     - 0
     - +0.4 at FF
     - 0
     - 0
     - 9,353.0
     - 44,021
   * - Clean-checkout make signoff of release 1.1 (release_1_1)
     - 428b914
     - GDS, SIGNOFF PASS, 29 checks pass; views-model passes
     - +10.7
     - 0
     - +7.0 at FF
     - 0
     - 0
     - 9,109.9
     - 43,231
   * - Causes of open items of release 1.1, on rebuilds of its layout and of 1.0.1's (open_causes_1_1)
     - fc35621
     - GDS (rebuilt, equal to the release's); reports only
     - +10.5 in the flow's own session, +10.7 at sign-off
     - 0
     - +7.0 at FF
     - 0
     - 0
     - 9,109.9
     - 43,231
   * - White-level ECO of release 1.2 in a working build, seventh trial (release_1_2)
     - 1b9df17
     - ECO GDS; whole sign-off failed parasitics and hold, names with unescaped brackets
     - +8.2 in the flow's own session
     - 0
     - -12.9 at FF by sign-off
     - 0
     - 0
     - 9,152.4
     - 43,343
   * - White-level ECO of release 1.2 in a working build (release_1_2)
     - 9818f29
     - ECO GDS, SIGNOFF PASS launceston_eco, 30 checks pass, --release 31; own checks pass
     - +8.3
     - 0
     - +6.4 at FF
     - 0
     - 0
     - 9,152.4
     - 43,343
   * - Release 1.2, clean-checkout make signoff of both configurations (release_1_2, section 7)
     - cb5db69
     - 1.1 and ECO GDS, both equal to the working build's; SIGNOFF PASS launceston 29 and launceston_eco 30; 30 make steps pass
     - +8.3 (1.1: +10.7)
     - 0
     - +6.4 at FF (1.1: +7.0)
     - 0
     - 0
     - 9,152.4
     - 43,343
   * - 1.6 GHz trial 1, new layout at 0.625 ns (release_2_0, section 3)
     - 26b126e
     - GDS; sign-off slack and electrical pass at 0.625 ns, clocks fail port register skew 36.1 ps
     - +2.0 at 0.625 ns by sign-off
     - 0
     - +7.8 at FF
     - -
     - 0
     - 9,295.3
     - 45,189
   * - 1.6 GHz trial 2, synthesis derate 2% and the SLVT trim (release_2_0, section 3)
     - 4a27929
     - Detailed route stopped with 4,442 violations, north-east overflow
     - -64.8 on global routes
     - -170.0
     - +1.5 at FF
     - 13,794 tracks over 115%
     - 4,442
     - 9,164
     - 43,878
   * - 1.6 GHz trial 3, strips as fences from the floorplan (release_2_0, section 3)
     - 78c9b82
     - Global route; setup repairs taken back for hold, stopped
     - -32.5 on global routes
     - -131.2
     - +10.1 at FF
     - -
     - -
     - -
     - 45,189
   * - 1.6 GHz trial 4, strips fenced after repair (release_2_0, section 3)
     - 78c9b82
     - GDS; ECO rounds held at -14.1 ps with thresholds kept
     - -0.1 in the flow's own session
     - -
     - +5.4 at FF
     - -
     - 0
     - 9,310.7
     - 45,189
   * - 1.6 GHz trial 6, threshold swaps in the ECO stage (release_2_0, section 3)
     - 4675fe3
     - GDS; sign-off slack, electrical and clocks pass at 0.625 ns
     - +1.5 at 0.625 ns by sign-off
     - 0
     - +6.8 at FF
     - -
     - 0
     - 9,309.9
     - 45,189
   * - Release 2.0, clean-checkout make signoff of both configurations (release_2_0, section 7)
     - cb908ed
     - GDS equal to trial 6's; SIGNOFF PASS launceston 29 and launceston_1600 29; 23 of 24 make steps pass (views-model, fixed in 4d0c088)
     - +1.5 at 0.625 ns, +43.1 at 0.6666 ns
     - 0
     - +6.8 at FF
     - -
     - 0
     - 9,309.9
     - 45,189
   * - Release 2.0 rebuilt for the documents, make signoff of both configurations (release_2_0, section 11)
     - 22b46b3
     - GDS and views equal to release 2.0's; SIGNOFF PASS launceston 29 and launceston_1600 29; 24 of 24 make steps pass
     - +1.5 at 0.625 ns, +43.1 at 0.6666 ns
     - 0
     - +6.8 at FF
     - -
     - 0
     - 9,309.9
     - 45,189
