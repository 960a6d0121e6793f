# Launceston-RMS

Launceston-RMS is a Quad-Bayer-to-Bayer remosaic engine with guided chroma
correction for the logic die of a stacked 50 MP sensor. It takes four 10-bit
raw pixels a cycle, computes a 12-bit green guide at every site, and replaces
each site whose Bayer colour differs from its raw colour by the guide plus a
similarity-weighted mean of colour minus guide. It is hardened as one flat
ASAP7 block, `launceston`, with sixteen 256x256 SRAM macros as its line
buffer and a 320-bit phase-detect bus that crosses it through three register
stages, and signed off at the requirements' 1.5 GHz and, since release 2.0,
at a 1.6 GHz grade on the same layout.

![Routed block: the sixteen line-buffer macros labelled by bank, standard cells shaded by unit, the three bus stage strips in red, pins by side](doc/images/layout.png)

The picture shows the routed layout of release 2.0 (`make layout-image`).
The layout of release 1.2, with its ECO's 473 cells ringed, is in
`doc/images/layout_1_2.png`.

Release 2.0 is a new full implementation of the block with the white-level
clip of release 1.2 in its RTL and model, on release 1.2's outline, pins and
pin order. One layout is closed at 0.625 ns, the 1.6 GHz speed grade for the
sensor's fast readout (a 2,160-cycle row in 1.35 us), and signed off at both
that grade and the requirements' 1.5 GHz (Launceston-RMS Specification,
section 13). The two sign-off configurations judge the same build files:
`signoff/launceston.toml`, the requirements' grade with its limits unchanged,
and `signoff/launceston_1600.toml`, which includes the locked limits of the
1.6 GHz grade. The port budgets are the requirements' picoseconds at both
grades. The RTL is frozen at commit 26b126e, which folds the clip in and
changes nothing else; no timing report of the 1.6 GHz trials gave a reason
to change it (`runs/release_2_0.rst`, section 6).

Releases 1.1 and 1.2 are rebuilt from their release commits: check out
428b914 or 9818f29, copy the locked files into the tree as sign-off's help
says, and run `make signoff`. On a checkout of 9818f29 with the locked files
copied in, `signoff run --only lock` passed for both of its configurations
(`launceston`: 3 of 3, `launceston_eco`: 2 of 2). Their whole rebuild was
not repeated here; the clean-checkout run of release 1.2 is in
`runs/release_1_2.rst`.

## Releases

Each release is named by the commit of its design, layout and views, the
commit of its documents, and the run record of its sign-off.

| Release | Design, layout and views | Documents | Sign-off record |
|---|---|---|---|
| 1.0 | 7317d05 | 9ddb277 | `runs/signoff_routed_5.rst` (`--release`: `SIGNOFF PASS launceston: 30 passed`) |
| 1.0.1 | d609804 | d428ab1 | `runs/release_1_0_1.rst` (`make signoff`: `SIGNOFF PASS launceston: 29 passed`) |
| 1.1 | 428b914 | 0d943e0 | `runs/release_1_1.rst` (`make signoff`: `SIGNOFF PASS launceston: 29 passed`; `--release`: `SIGNOFF PASS launceston: 30 passed`) |
| 1.2 | 9818f29 | 3ed73d8 | `runs/release_1_2.rst` (`make signoff` from a clean checkout of cb5db69: `SIGNOFF PASS launceston: 29 passed` and `SIGNOFF PASS launceston_eco: 30 passed`; `--release`: `SIGNOFF PASS launceston_eco: 31 passed`) |
| 2.0 | cb908ed | 0f162ac; release 2.0's figures in the documents and corrections in e85b639 and c1aeb2c | `runs/release_2_0.rst` (`make signoff` from a clean checkout of cb908ed: `SIGNOFF PASS launceston: 29 passed` and `SIGNOFF PASS launceston_1600: 29 passed`; `--release` in that clone: `SIGNOFF PASS launceston: 30 passed` and `SIGNOFF PASS launceston_1600: 30 passed`) |

The figures below come from the clean-checkout `make signoff` of commit
cb908ed (`runs/release_2_0.rst`, section 7), whose final DEF, GDS and views
equal the working build's byte for byte, and `signoff run --release` of both
configurations then passed on the same files (section 10). Release 2.0 is
signed off at both grades by sign-off's verdict; the project's own checks
keep the items listed below open, among them a target of the requirements,
the starting utilization. Release 1.2's figures, from its
clean-checkout run of commit cb5db69, are in `runs/release_1_2.rst`: setup
+8.3 ps at SS, hold +6.4 ps at FF, 112.1 mW at the workload and 9,152.4 um2
of cells.

## Targets and results

Both grades judge the same layout. The SRAM has a typical timing view only,
so every figure through a macro, power and drop are estimates.

| Target | Specification | 1.5 GHz (`launceston`) | 1.6 GHz (`launceston_1600`) | Status |
|---|---|---|---|---|
| Clock | 666.6 ps and 625 ps at SS, 0.63 V, 100 C, 5% OCV | setup +43.1 ps at SS, +157.2 at FF | setup +1.5 ps at SS, +115.6 at FF | met |
| Hold | met at SS and FF, +6 ps at FF in the 1.6 GHz plan | +6.8 ps at FF, +7.0 at SS; +6.8 flat inside a small top (`make top-hold`) | the same | met |
| Shift mode | 100 MHz | setup +5.69 ns at SS | setup +5.69 ns at SS | met |
| Port budgets | pixel in 300, out 270, bus in 350, out 330 ps at both grades | sign-off's slack in every mode and corner | the same | met |
| Throughput | 4 pixels a cycle, 2,160 cycles a full row | 1.44 us a row | 1.35 us a row | met |
| Latency | at most four row times plus 40 cycles | four row times plus 28 (8,668 cycles) | the same | met |
| Skew, port registers | 5% of the period from the mean | 25.1 ps of 33.3 | 25.1 ps of 31.25 | met |
| Clock pin slew | 60 ps at TT | 56.9 ps | 56.9 ps | met |
| Data slew | within 90% of the limit (1.6 GHz plan) | 60.7% (`make check-slew`) | the same | met |
| Static IR drop | 2% per rail | 0.47% (3.28 mV) | 0.50% (3.50 mV) | met |
| Power | at most 150 mW at the workload, TT (1.6 GHz plan) | 109.7 mW | 114.7 mW | met |
| SLVT share | at most 25% of instances | 22.8% of logic cells, 18.0% of all instances (`make check-vt`) | the same | met |
| Starting utilization | 56% +- 1% | 57.5% (`make check-floorplan`) | the same | open |
| Cells in the bus strips | none but the stage registers (1.6 GHz plan) | 875, 114 and 46 hold and repair cells | the same | open |
| Pins | release 1.2's outline, pins and pin order | equal (`make check-pins`) | the same | met |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS clean | the same | met |
| Coverage, mutants | sign-off's bars | lines and branches 100%, mutants 2 of 2 items; the one survivor, the centre-valid flag stuck at 1, is proved invisible at the ports (`make proof-centre-valid`), as are release 1.2's control survivor and the loss of the active WHITE copy's reset (`make proof-cross-valid`, `make proof-white-reset`) | the same | met |

## What is closed and what is open

Closed for release 2.0: the clip in the RTL and the model, which writes all
twelve case pairs byte for byte (`make cases`; `make cases-bad` fails on a
model with WHITE's default at 1022), and both design descriptions with the
twelve runs; sign-off's function checks of both configurations (bench 15 of
15, lines and branches 100%, mutants 2 of 2 items), run by CI; proofs that
the surviving control mutant (the reset of `cross_valid` and `cross_last` in
the guide window stuck at 0) and the loss of the active WHITE copy's reset
change nothing at the ports, each with failing controls (`make
proof-cross-valid`, `make proof-white-reset` and their `-bad` targets, in
CI); the RTL freeze at 26b126e; the flow's output budgets as numbers from
the measured clock arrival, which brought the flow's session within 0.53 ps
of `views-timing` on release 1.2's layout (31 to 46 ps before); the new
layout at 0.625 ns with no router violation, rebuilt byte for byte from a
clean checkout; the pin check against release 1.2's abstract and pin order
(`make check-pins`, every pin's layer, shape and place equal); the SLVT
share held at 22.8% of logic cells by a trim after repair on global routes;
data slew within 60.7% of its limit (`make check-slew`); port register skew
25.1 ps against 31.25 ps at 0.625 ns; hand-off views and stand-alone
hand-off SDCs of both grades that agree with the flat block within 0.001 ps
(`make views-timing`); the Integration Notes and the Physical Design give
release 2.0's figures, from its committed views, its recorded sign-off and a
rebuild of its layout from a fresh clone of 22b46b3 that passed all 24 steps
of `make signoff` (`runs/release_2_0.rst`, section 11).

Open (`signoff/pending`, with causes):
- starting utilization is 57.5% against 56% +- 1%, and the centre column
  starts at 70.9% against its 70% ceiling. Synthesis at 0.625 ns maps 164 um2
  more logic; the one setting that brought it to 56.6% left paths that the
  repair on global routes could not close without overflowing the
  north-east channel, and the router ended with 4,442 violations
  (`runs/release_2_0.rst`, section 3). This is a target of the
  requirements, so the 1.5 GHz grade gives it up for the faster one;
- 875, 114 and 46 hold and repair cells stand in the three bus stage strips
  of the final layout. As fences from the floorplan the strips stopped the
  repair on global routes, and fenced after it, the router tool's detailed
  placement keeps the cells in them;
- the flow's session reads the setup of six interfaces 1.4 to 1.6 ps away
  from `views-timing` on release 2.0's layout, over the 1 ps asked for,
  because the two sessions count the budgets from different registers near
  the mean, whose clock edges spread differently;
- the SS shift view reads the setup of `scan_en` 5.6 ps below the flat
  block, over the 5 ps bound of `make views-model`; the functional views of
  both grades agree within 1.3 ps;
- after detailed routing two nets on paths within 30 ps of failing are
  detoured; the ECO stage routes one again and leaves net15816 (+28.4 ps);
- the flow adds 3,911 hold buffers (309 um2), 841 of them before the bus's
  stage 1 registers, whose clock arrives a few picoseconds after the
  reference register's while the input budget lets data change at 0 ps;
- no shallower clock tree was built, and the OCV of the tree's unshared
  part was not measured on this layout;
- in the clean-checkout run `make signoff` passed 23 of its 24 steps.
  `views-model` failed there at the 1.6 GHz grade, whose wrapper kept a
  clock of 666.6 ps; commit 4d0c088 takes the period from the hand-off
  constraints, and in the same clone `make views-model` then passed both
  functional grades, with the `scan_en` item above open (section 7 of the
  run record).

Still open from release 1.x: every SRAM figure rests on a typical-only view;
the DRC deck runs on 126 of 630 windows; the rtl check rests 778 of 42,646
compare points on random cycles (771 in release 1.1); `LANES` = 2 is not implemented; the design came out
at about half the planned size, so the plan's region in the middle channel
shrank to 4 um (review finding 11 in `doc/design_review.rst`).

## Use

The test command is `make ci` (CI runs it through `.ci/run`): sign-off's
function checks of both configurations, the case pairs against the model,
the bench from random start states, the three mutant proofs, synthesis, the
layout flow through detailed routing and the ECO stage, the routed-layout
check, the equivalence proof, sign-off's early run at both grades, the
floorplan check on the placed and the final layout, the hand-off views and
the project's own checks. `make signoff` rebuilds everything from a clean
checkout, writes the hand-off views, runs the whole sign-off of both
configurations, holds the views to them at both grades (`views-timing`,
`views-model`), and runs the project's own checks, `flow-timing` and
`class-paths` among them, outside CI.
`make bench` runs the testbench alone, `make cases` compares the model's
case pairs with the committed ones (`make cases-write` writes the
`white_level` pair), and `make views` writes the hand-off views.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
with their versions and steps in `tools/README.rst`. OpenROAD, OpenSTA,
Verilator, KLayout and Python 3 with NumPy do the rest. The ASAP7 kit and its
flow scripts are used where they are installed (`FLOW_HOME`).

## Documents

- `doc/specification.rst`: function, algorithm, line buffer, schedule
- `doc/interface.rst`: ports, stream, packets, registers, resets
- `doc/physical.rst`: floorplan, regions, pins, power grid, scan, clock, routing
- `doc/integration.rst`: what the top level must provide
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/README.rst`: the table of runs and their records
