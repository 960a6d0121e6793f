# Launceston-RMS

Launceston-RMS is a Quad-Bayer-to-Bayer remosaic engine with guided chroma
correction for the logic die of a stacked 50 MP sensor. It takes four 10-bit
raw pixels a cycle, computes a 12-bit green guide at every site, and replaces
each site whose Bayer colour differs from its raw colour by the guide plus a
similarity-weighted mean of colour minus guide. It is hardened as one flat
ASAP7 block, `launceston`, at 1.5 GHz, with sixteen 256x256 SRAM macros as its
line buffer and a 320-bit phase-detect bus that crosses it through three
register stages.

![Routed block](doc/images/layout.png)

The block is **not signed off**. The last whole sign-off run on the routed
layout (commit 45ea8fc's flow, run record `runs/signoff_routed_4.rst`) passed
26 checks and missed hold at FF by 2.1 ps on 15 endpoints, the one row in
`signoff/pending`. Its two other failures came from pending rows that no
longer failed, and those rows went.

## Targets and results

The results below are from the recorded sign-off run on the routed layout of
commit 45ea8fc (run record `runs/signoff_routed_4.rst`, recorded in
`runs/signoff.csv`) unless the row names another run. The SRAM has a typical timing view only, so
every figure through a macro, power and drop are estimates.

| Target | Specification | Result | Status |
|---|---|---|---|
| Clock | 1.5 GHz (666.6 ps) at SS, 0.63 V, 100 C, 5% OCV | setup +9.1 ps at SS | met |
| Hold | met at SS and FF | -2.1 ps at FF (15 of 28,991 endpoints, four of the five worst `pd_in` into the first bus stage) | open |
| Shift mode | 100 MHz | setup met; hold as in functional mode | open (hold) |
| Throughput | 4 pixels a cycle, 2,160 cycles a full row | `row_cycles` 2,160 at 4 lanes (bench, `test=workload`) | met |
| Latency | at most four row times plus 40 cycles | four row times plus 28 (8,668 cycles) | met |
| Phase-detect latency | three cycles | three flops, no logic (`make check-pd`) | met |
| Skew, bus and port registers | 60 ps spread, 30 ps from the mean | 38.9 ps spread, 19.5 ps from the mean at SS (`make check-skew`, layout of commit dbbe81c); sign-off's port register skew 17.7 ps | met |
| Static IR drop | 2% per rail | 0.58% (4.06 mV) | met |
| SLVT share | at most 25% of instances | 21.3% of logic cells (`make check-vt`, layout of commit 45ea8fc) | met |
| Starting utilization | 56% | 55.9% (core 343.98 x 171.99 um, exactly 2:1) | met |
| Size | about 82,000 instances planned | 44,021 synthesized cells | smaller than planned |
| Slew | Liberty's limit (320 ps at SS) | no pin over | met |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS clean | met |
| Scan | full scan, 16 chains | 12,645 flops in 16 chains of 790 or 791, stitched after detailed placement, shift simulation passes | met |
| Coverage, mutants | 90% lines and branches; sign-off's mutant bars | pass | met |

## What is closed and what is open

Closed: the specification, reference model and cases; the full RTL at
`LANES` = 4, passing the bench bit-exact and cycle-exact in all seven runs in
both simulators; synthesis, floorplan, power grid, scan, placement, clock
tree, routing, ECO and GDS at full size; the equivalence proof of the final
netlist against the RTL; the hand-off views (`make views`).

Open:
- hold at FF by 2.1 ps on 15 endpoints, in `signoff/pending`; the flow's
  own estimate reads +2.5 ps on these paths;
- a working build and CI's fresh-clone build of the same flow commit gave
  different hold figures at FF (+2.5 and -2.6 ps in the flow), not yet
  explained;
- the design came out at about half the planned size, so the plan's
  region in the middle channel shrank to 4 um (review finding 11 in
  `doc/design_review.rst`).

The RTL is frozen at commit 61ce0b1, with the outline of 345.06 by 172.53 um
(specification, section 11).

## Use

The test command is `make ci` (CI runs it through `.ci/run`): sign-off's
function checks, synthesis, the layout flow through detailed routing and the
ECO, the routed-layout check, the equivalence proof, sign-off's early run,
the floorplan check and the project's own checks. `make signoff` rebuilds
everything from a clean checkout and runs the whole sign-off, outside CI.
`make bench` runs the testbench alone, `make cases` regenerates the test
cases from the model, and `make views` writes the hand-off views.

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
