# Launceston-RMS

Launceston-RMS is a Quad-Bayer-to-Bayer remosaic engine with guided chroma
correction for the logic die of a stacked 50 MP sensor. It takes four 10-bit
raw pixels a cycle, computes a 12-bit green guide at every site, and replaces
each site whose Bayer colour differs from its raw colour by the guide plus a
similarity-weighted mean of colour minus guide. It is hardened as one flat
ASAP7 block, `launceston`, at 1.5 GHz, with sixteen 256x256 SRAM macros as its
line buffer and a 320-bit phase-detect bus that crosses it through three
register stages.

![Routed block: the sixteen line-buffer macros labelled by bank, standard cells shaded by unit, the three bus stage strips in red, pins by side](doc/images/layout.png)

The picture shows the routed layout of commit 428b914, release 1.1, with the clock entry buffer ringed (`make layout-image`).
The layout of release 1.2, with the ECO's 473 cells ringed, is in
`doc/images/layout_1_2.png` (`make eco-layout-image`).

Release 1.2 is the newest signed-off release, and release 1.1 is still
built and signed off by the same `make signoff`. Release 1.1 (commit
428b914) keeps the
function and the outline of 1.0.1 and changes the layout: a clock entry
buffer at the clock pin, each line-buffer macro clocked through its own
clock gate, scan chains ordered by clock arrival, the scan enable tree built
again after the clock tree, and a buffer before each hold endpoint that
repair leaves on global routes. From a clean checkout, `make signoff`
passed every step and its whole run ended in `SIGNOFF PASS launceston:
29 passed`; `signoff run --release` ran once on the same layout (run record
`runs/release_1_1.rst`).

Release 1.2 adds register `WHITE` (address 0x06) and clips every output
pixel at it, as a functional ECO on the routed database of release 1.1. The
RTL and model changes are patches in `eco/` that make applies to copies, so
that `make` still builds release 1.1 from unchanged RTL, scripts, bench and
cases, and its final DEF stays the release's byte for byte. The ECO copies
the fan-in cones of the 20 new and 40 changed registers from the patched
synthesis into 1.1's routed database, rebalances the scan chains, repairs
with every start cell kept at its master and place, and has its own
sign-off configuration (`signoff/launceston_eco.toml`) with the same locked
limits and a `[frozen]` table (`doc/physical.rst`, section 10). From a
clean checkout of commit cb5db69, `make signoff` built release 1.1 and the
ECO, ran the whole sign-off of both configurations with `--record` and
every own check, and passed all 30 steps in 150 minutes: `SIGNOFF PASS
launceston: 29 passed` and `SIGNOFF PASS launceston_eco: 30 passed`. Its
1.1 DEF equals the release's and its ECO DEF, netlist and GDS equal the
working build's byte for byte. `signoff run --release` ran once on the ECO
configuration, in that working build of commit 9818f29, and ended in
`SIGNOFF PASS launceston_eco: 31 passed` (`runs/release_1_2.rst`).

## Releases

Each release is named by the commit of its design, layout and views, the
commit of its documents, and the run record of its sign-off.

| Release | Design, layout and views | Documents | Sign-off record |
|---|---|---|---|
| 1.0 | 7317d05 | 9ddb277 | `runs/signoff_routed_5.rst` (`--release`: `SIGNOFF PASS launceston: 30 passed`) |
| 1.0.1 | d609804 | d428ab1 | `runs/release_1_0_1.rst` (`make signoff`: `SIGNOFF PASS launceston: 29 passed`) |
| 1.1 | 428b914 | 0d943e0 | `runs/release_1_1.rst` (`make signoff`: `SIGNOFF PASS launceston: 29 passed`; `--release`: `SIGNOFF PASS launceston: 30 passed`) |
| 1.2 | 9818f29 | 3ed73d8 | `runs/release_1_2.rst` (`make signoff` from a clean checkout of cb5db69: `SIGNOFF PASS launceston: 29 passed` and `SIGNOFF PASS launceston_eco: 30 passed`; `--release`: `SIGNOFF PASS launceston_eco: 31 passed`) |

The figures in this README come from commit 0d943e0's documents and the
clean-checkout run of commit 428b914 recorded in `runs/release_1_1.rst`,
unless a row names another run; the causes in the open list come from
`runs/open_causes_1_1.rst`, on a rebuild of the same layout.
Release 1.0.1 keeps the RTL, netlist and routed layout of 1.0; release 1.1
changes the RTL once (the macros' clock gates, with the power report as its
reason) and the layout.

## Targets and results

The results below are from the sign-off run and own checks of release 1.1
(fresh clone of commit 428b914), unless the row names another run. The SRAM
has a typical timing view only, so every figure through a macro, power and
drop are estimates. Release 1.2's figures, from the clean-checkout run of
commit cb5db69 (equal to its working build's), stand beside these in
`runs/release_1_2.rst`: setup +8.3 ps at SS, hold +6.4 ps at FF, 112.1 mW at
the workload and 9,152.4 um2 of cells. The same run's whole sign-off of
release 1.1 gave its setup, hold, power and area below again.

| Target | Specification | Result | Status |
|---|---|---|---|
| Clock | 1.5 GHz (666.6 ps) at SS, 0.63 V, 100 C, 5% OCV | setup +10.7 ps at SS, +147.4 at FF | met |
| Hold | met at SS and FF | +19.4 ps at SS, +7.0 ps at FF; +7.0 ps flat inside a small top (`make top-hold`) | met |
| Shift mode | 100 MHz | setup +5.66 ns at SS; hold as in functional mode | met |
| Throughput | 4 pixels a cycle, 2,160 cycles a full row | `row_cycles` 2,160 at 4 lanes (bench, `test=workload`) | met |
| Latency | at most four row times plus 40 cycles | four row times plus 28 (8,668 cycles) | met |
| Window read | phase address to lane register in one cycle | +43.0 ps at SS (`make class-paths`) | met |
| Phase-detect latency | three cycles | three flops, no logic (`make check-pd`) | met |
| Skew, bus and port registers | 60 ps spread, 30 ps from the mean | 35.7 ps spread, 22.1 ps from the mean at SS, late edges (`make check-skew`); sign-off's port register skew 25.6 ps | met |
| Static IR drop | 2% per rail | 0.54% (3.75 mV) | met |
| SLVT share | at most 25% of instances | 11.9% of logic cells, 10.4% of all instances (`make check-vt`) | met |
| Starting utilization | 56% | 56.3% (`make check-floorplan`; core 343.98 x 171.99 um, die 345.06 x 172.53 um, exactly 2:1) | met |
| Size | about 82,000 instances planned | 43,231 synthesized cells, 58,240 logic cells after the ECO | smaller than planned |
| Slew | Liberty's limit (320 ps at SS), clock pins 60 ps at TT | worst data pin 200.5 ps at SS (63%), clock pins 35.7 ps | met |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS clean | met |
| Scan | full scan, 16 chains | 12,645 flops in 16 chains of 790 or 791, shift simulation through every chain passes | met |
| Coverage, mutants | sign-off's bars | lines and branches 100%, mutants 96.7%; the survivor changes no output in functional mode (proof, `make proof-centre-valid`) | met |
| Power | estimate, 2 mW per SRAM | 111.8 mW at the workload, TT (157.9 in 1.0.1) | reported |

## What is closed and what is open

Closed: the specification, reference model and cases; the full RTL at
`LANES` = 4, passing the bench bit-exact and cycle-exact in every run in both
simulators and from 17 random start states; synthesis, floorplan, power
grid, scan, placement, clock tree, routing, ECO and GDS at full size, rebuilt
byte for byte from a clean checkout (`runs/build_repeat.rst`); the
equivalence proof of the final netlist against the RTL; sign-off; the
hand-off views in `views/` and `make views`, with stand-alone hand-off SDCs
whose flat timing equals sign-off's worst setup and hold in both modes at SS
and FF within 0.001 ps (`make views-timing`, `runs/handoff_views.rst`); timing
views of the shift mode with arcs for `scan_en`.

Closed in release 1.1: the Liberty views agree with the flat block within
the 5 ps bound on every interface in both modes (`make views-model`); hold
at FF keeps +7.0 ps at sign-off with 3,847 hold buffers (0.357 ps and 5,750
in 1.0.1); detailed routing reads setup 6.4 ps better than global routing
before the ECO (-9.7 against -16.1 ps; -105.2 against +0.9 in 1.0.1); every
data slew is within 63% of its limit; power at the workload 111.8 mW
against the 150.0 mW target, with 9,109.9 um2 of cells (9,353 in 1.0.1).

Closed for release 1.2, in a working build of commit 9818f29 and again in
the clean-checkout run of commit cb5db69: the
specification, the model patch and the `white_level` run (the patched model
writes the eleven locked pairs byte for byte, `make eco-cases-check`); the
patched RTL passes all twelve runs in both simulators and from 17 random
start states; sign-off's function checks of the ECO configuration run in
CI; the ECO's layout passed its whole sign-off run (`SIGNOFF PASS
launceston_eco: 30 passed`, with 473 cells added, 51 removed, none moved or
resized, 2,489 nets routed again) and every own check on its layout, the
equivalence proof against the patched RTL included; its hand-off views agree
with that run's report within 0.001 ps (`make eco-views-timing`); the
clean-checkout `make signoff` of both configurations, 30 of 30 steps.

Open for release 1.2:
- the worst data slew rose to 309.8 ps of 320 (97%), at the input of one of
  the ECO's hold buffers, and the worst clock pin slew at TT to 46.4 ps of
  60, at a shadow WHITE register;
- the rows of the centre column are full beside the output stage, so the
  ECO's cells there stand in the second bus stage's strip, whose group they
  join; the clip's paths keep +8.3 ps of setup;
- a control mutant survives in the released guide window: the reset
  condition of `cross_valid` and `cross_last` stuck at 0. By reasoning, not
  proved, it changes no output for any reset of the specified four cycles
  or more, since `cross_valid` then loads `centre_valid`, which reset holds
  at 0, one edge later (Launceston-RMS Interface, section 6). The loss of
  the active WHITE copy's reset, a hand-made mutant, cannot be seen at the
  ports either, because the next accepted frame start loads it from the
  reset shadow copy. No case was added for either;
- `signoff run --release` ran on the working build's files and not again on
  the clean checkout's, which are equal to them byte for byte.

Open:
- one net on a path within 30 ps of failing is still detoured after
  detailed routing (135.9 um over a span of 61.9 um; `make detour-report`),
  and the ECO routes it again (`signoff/pending`). Cause: it carries a bit
  of the raw banks' write data, whose registers stand in the central
  channel, across raw bank 4, where only M5 to M7 are free and M6 is 66 to
  76% used; a fix, spreading the bus's crossing over the banks' height,
  changes the whole layout and was not tried (`runs/open_causes_1_1.rst`);
- the hold margin comes partly from 405 buffers that the flow puts before
  the endpoints that hold repair leaves on global routes; the cause, rows
  packed where repair wants its cells, stands;
- the clock network's power did not fall (13.97 mW against 13.89 mW); the
  tree is 7 to 11 levels deep because its sinks cover the whole die;
- the clock-to-output of `pd_out` in the SS view rose against release
  1.0.1 (`pd_out[0]` by about 145 ps), within its budget. Cause: repair
  sized 25 of the bus's last-stage registers up to drive 4 in 1.0.1
  (`pd_out[0]` with its inverter and output buffer) and none past drive 2
  in 1.1; the clock adds 18 ps
  (`runs/open_causes_1_1.rst`);
- the flow's own timing sessions read the output interfaces 31 to 46 ps
  worse at SS than an OpenROAD session of the kind that agrees with
  sign-off (bus output 10.5 against 56.0 ps of setup), because they count
  the output budgets from another reference register, timed with early
  delays; inputs agree within
  0.4 ps. The flow thus repairs outputs against a harsher budget; the cause
  in the tools was not pursued (`runs/open_causes_1_1.rst`, `make
  port-timing`);
- every SRAM figure rests on a typical-only view; the DRC deck runs on 126
  of 630 windows; the rtl check rests 771 compare points on random cycles;
- `LANES` = 2 is not implemented;
- the design came out at about half the planned size, so the plan's region
  in the middle channel shrank to 4 um (review finding 11 in
  `doc/design_review.rst`).

The RTL is frozen at commit d311dfa (the macros' clock gates), with the outline of 345.06 by 172.53 um
(specification, section 11); release 1.2 changes it only through the patch
in `eco/`.

## Use

The test command is `make ci` (CI runs it through `.ci/run`): sign-off's
function checks, synthesis, the layout flow through detailed routing and the
ECO, the routed-layout check, the equivalence proof, sign-off's early run,
the floorplan check and the project's own checks. `make signoff` rebuilds
everything from a clean checkout, writes the hand-off views, runs the whole
sign-off, holds the views to it (`views-timing`, `views-model`) and runs the
project's own checks, outside CI.
`make bench` runs the testbench alone, `make bench-random-start` runs it
from random start states, `make cases` regenerates the test cases from the
model, and `make views` writes the hand-off views.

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
