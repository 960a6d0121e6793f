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

The picture shows the routed layout of commit 7317d05, which release 1.0.1 keeps (`make layout-image`).

Release 1.0.1 (commit d609804) is the signed-off release. Main holds the
release 1.1 candidate: each line-buffer macro clocked through its own clock
gate, a clock entry buffer at the pin, scan chains ordered by clock arrival
and the scan enable tree built again after the clock tree. In a fresh clone
of commit 8b862a3, `make signoff` passed every step but the whole sign-off
run, which failed only its `rebuilt` check because the views of 1.0.1 were
still committed; the views of that layout are committed since (bb18989).
That run measured power 111.8 mW at the workload (157.9 in 1.0.1), setup
+1.4 ps at SS, hold +3.1 ps at FF, 9,104 um2 of cells (9,353 in 1.0.1);
`views-model` and `top-hold` passed (run record `runs/release_1_1.rst`).
The whole run has not yet passed on the committed views, and
`signoff run --release` was not run.

## Releases

Each release is named by the commit of its design, layout and views, the
commit of its documents, and the run record of its sign-off.

| Release | Design, layout and views | Documents | Sign-off record |
|---|---|---|---|
| 1.0 | 7317d05 | 9ddb277 | `runs/signoff_routed_5.rst` (`--release`: `SIGNOFF PASS launceston: 30 passed`) |
| 1.0.1 | d609804 | d428ab1 | `runs/release_1_0_1.rst` (`make signoff`: `SIGNOFF PASS launceston: 29 passed`) |

The figures in this README come from commit d428ab1's documents and the runs
they name. Release 1.0.1 keeps the RTL, netlist and routed layout of 1.0. It corrects
the hand-off timing sessions and constraints, adds timing views of the shift
mode, and records with a proof why the one surviving mutant (the guide
window's centre-valid flag) changes no output in functional mode
(`doc/design_review.rst`, section 5).

## Targets and results

The results below are from the sign-off run of release 1.0.1 on the layout
of commit 7317d05, rebuilt byte for byte at commit d609804, and the own
checks from the same run, unless the row names another run. The sign-off
figures equal those of release 1.0. The SRAM
has a typical timing view only, so every figure through a macro, power and
drop are estimates.

| Target | Specification | Result | Status |
|---|---|---|---|
| Clock | 1.5 GHz (666.6 ps) at SS, 0.63 V, 100 C, 5% OCV | setup +8.8 ps at SS, +100.8 at TT, +139.2 at FF | met |
| Hold | met at SS and FF | +7.3 ps at SS, +0.4 ps at FF, no endpoint missing | met |
| Shift mode | 100 MHz | setup +5.68 ns at SS; hold as in functional mode | met |
| Throughput | 4 pixels a cycle, 2,160 cycles a full row | `row_cycles` 2,160 at 4 lanes (bench, `test=workload`) | met |
| Latency | at most four row times plus 40 cycles | four row times plus 28 (8,668 cycles) | met |
| Window read | phase address to lane register in one cycle | +13.5 ps at SS (`make class-paths`) | met |
| Phase-detect latency | three cycles | three flops, no logic (`make check-pd`) | met |
| Skew, bus and port registers | 60 ps spread, 30 ps from the mean | 31.7 ps spread, 17.8 ps from the mean at SS (`make check-skew`); sign-off's port register skew 18.0 ps | met |
| Static IR drop | 2% per rail | 0.58% (4.06 mV) | met |
| SLVT share | at most 25% of instances | 21.3% of logic cells, 15.9% of all instances (`make check-vt`) | met |
| Starting utilization | 56% | 56.6% (`make check-floorplan`; core 343.98 x 171.99 um, die 345.06 x 172.53 um, exactly 2:1) | met |
| Size | about 82,000 instances planned | 44,021 synthesized cells, 60,514 placed | smaller than planned |
| Slew | Liberty's limit (320 ps at SS), clock pins 60 ps at TT | no pin over, clock pins 54.0 ps | met |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS clean | met |
| Scan | full scan, 16 chains | 12,645 flops in 16 chains of 790 or 791, shift simulation through every chain passes | met |
| Coverage, mutants | sign-off's bars | lines and branches 100%, mutants 96.7%; the survivor changes no output in functional mode (proof, `make proof-centre-valid`) | met |
| Power | estimate, 2 mW per SRAM | 157.9 mW at the workload, TT | reported |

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

Open:
- release 1.1: the whole sign-off run on the committed views of commit
  8b862a3's layout, and `signoff run --release`, were not run;
- hold at FF is +3.1 ps at sign-off, short of the +6 ps that the block is to
  keep for flat timing in a top (`signoff/pending`);
- the Liberty views, timed as one cell with the specification's budgets,
  read the block's clock about 5.9 ps late and miss the project's 5 ps bound
  on the setup of the Bayer output, the bus output and the scan output by up
  to 0.88 ps (`make views-model`, which `make signoff` runs and which fails).
  The cause is the clock pin, which drives 15.4 fF of wire straight into the
  root buffer; with an ideal clock edge every interface agrees within 0.7 ps.
  A buffer at the clock pin, a layout change, is needed
  (`runs/handoff_views.rst`, `doc/integration.rst`, section 4);
- hold at FF has 0.4 ps of margin;
- every SRAM figure rests on a typical-only view; the DRC deck runs on 126
  of 630 windows; the rtl check rests 789 compare points on random cycles;
- `LANES` = 2 is not implemented;
- the design came out at about half the planned size, so the plan's region
  in the middle channel shrank to 4 um (review finding 11 in
  `doc/design_review.rst`).

The RTL is frozen at commit 61ce0b1, with the outline of 345.06 by 172.53 um
(specification, section 11).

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
