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
layout ended with SIGNOFF FAIL on two open items (setup at SS by 4.6 ps on
three port paths, and slew on the scan enable tree), listed in
`signoff/pending` with their figures.

## Targets and results

The results below are from the recorded sign-off run on the routed layout
(run record `runs/signoff_routed_2.rst`, layout of commit 489f630) unless
the row names another run. The SRAM has a typical timing view only, so
every figure through a macro, power and drop are estimates.

| Target | Specification | Result | Status |
|---|---|---|---|
| Clock | 1.5 GHz (666.6 ps) at SS, 0.63 V, 100 C, 5% OCV | setup -4.6 ps at SS (3 of 28,991 endpoints), +85.6 ps TT, +127.0 ps FF | open |
| Hold | met at SS and FF | +11.5 ps SS, +5.6 ps FF | met |
| Shift mode | 100 MHz | met (over 5.6 ns setup slack in the flow) | met |
| Throughput | 4 pixels a cycle, 2,160 cycles a full row | `row_cycles` 2,160 at 4 lanes (bench, `test=workload`) | met |
| Latency | at most four row times plus 40 cycles | four row times plus 28 (8,668 cycles) | met |
| Phase-detect latency | three cycles | three flops, no logic (`make check-pd`) | met |
| Skew, bus and port registers | 60 ps spread, 30 ps from the mean | 38.9 ps spread, 19.5 ps from the mean at SS (`make check-skew`, flow layout of commit dbbe81c) | met |
| Static IR drop | 2% per rail | 0.53% (3.73 mV) | met |
| SLVT share | at most 25% of instances | 18.0% of logic cells | met |
| Starting utilization | 56% | 55.9% (core 343.98 x 171.99 um, exactly 2:1) | met |
| Size | about 82,000 instances planned | 44,021 synthesized cells, 61,953 placed logic cells | smaller than planned |
| Slew | Liberty's limit (320 ps at SS) | 252 pins over, 240 of them scan enable pins | open |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS clean | met |
| Scan | full scan, 16 chains | 12,645 flops in 16 chains of 790 or 791, shift simulation passes | met; 38 long hops open |
| Coverage, mutants | 90% lines and branches; sign-off's mutant bars | pass | met |

## What is closed and what is open

Closed: the specification, reference model and cases; the full RTL at
`LANES` = 4, passing the bench bit-exact and cycle-exact in all seven runs in
both simulators; synthesis, floorplan, power grid, scan, placement, clock
tree, routing, ECO and GDS at full size; the equivalence proof of the final
netlist against the RTL; the hand-off views (`make views`).

Open, each in `signoff/pending`:
- setup at SS on `pd_in[53]`, `rst_n` and `pd_in[226]` into their first
  register, by 4.6, 0.9 and 0.7 ps, where hold buffers of the fast corner
  eat the setup margin;
- slew on the leaf nets of the scan enable tree after routing;
- 38 scan chain hops longer than one macro's width and height;
- `scan_out` unknown after reset in the four-state netlist simulation,
  because every chain ends on a datapath flop;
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
