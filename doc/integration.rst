.. =============================================================================
.. integration.rst  What the top level must provide for launceston
.. =============================================================================

==================================
Launceston-RMS Integration Notes
==================================

1. Block
========

``launceston`` is a hardened ASAP7 block of 345.06 by 172.53 um with sixteen
SRAM macros, placed once on the die. Its signals and its clock route on M1 to
M7, and its supply pins are M7 straps. M8 and M9 over the block are free for
the top's grid and the top's own wiring. The block is signed off (section 8).

The hand-off views are written by ``make views`` into ``build/views`` from the
final database of the routed layout after the ECO. The abstract, the four
timing views and the pin order are also committed in ``views/`` as the
release views. Each of them carries a first line that marks it as generated
by ``make views``, and sign-off compares the committed copies with the ones
that ``make signoff`` builds before its whole run. The GDS, the netlist,
the parasitics and the constraints are built and never committed. The files
are listed below.

===================================  ========================================================  ==========
File                                 Content                                                   In views/
===================================  ========================================================  ==========
``launceston.gds``                   Layout, with the kit's cells as instances                 No
``launceston.lef``                   Abstract with pins, supply straps and obstructions        Yes
``launceston_SS.lib``                Timing view, functional mode at SS, 0.63 V, 100 C         Yes
``launceston_FF.lib``                Timing view, functional mode at FF                        Yes
``launceston_shift_SS.lib``          Timing view, scan shift mode at SS                        Yes
``launceston_shift_FF.lib``          Timing view, scan shift mode at FF                        Yes
``launceston.v``                     Scan-inserted netlist, without taps, fillers and decaps   No
``launceston.spef``                  Parasitics of the routed wires                            No
``launceston_func_SS.sdc``           Hand-off constraints, functional mode at SS               No
``launceston_func_FF.sdc``           Hand-off constraints, functional mode at FF               No
``launceston_shift_SS.sdc``          Hand-off constraints, scan shift mode at SS               No
``launceston_shift_FF.sdc``          Hand-off constraints, scan shift mode at FF               No
``launceston_pd_pin_order.csv``      Phase-detect pin order (section 5)                        Yes
===================================  ========================================================  ==========

The parasitics are extracted from the final DEF in a session of their own,
with the extractor and the via resistances that sign-off uses. Each timing
view is written from the final database and this SPEF in a session of its
own mode and corner, without driving cells at the inputs, so that no arc
carries the driver's delay and the fast view keeps the fast corner's
clock-to-output. The functional views are written from the functional
constraints, where ``scan_en`` is held at 0 and has no arc. The shift views are
written from the shift constraints with ``scan_en`` left free, so that they
carry its setup and hold arcs to the scan flops and the clock gates, besides
the arcs of ``scan_in`` and ``scan_out``. The top uses the views as listed
below. The SRAM has a typical view only, so every arc through a macro is an
estimate.

=========================================  ==========================================
Top-level mode                             Timing views
=========================================  ==========================================
Functional, ``scan_en`` at 0               ``launceston_SS.lib``, ``launceston_FF.lib``
Scan shift at 100 MHz                      ``launceston_shift_SS.lib``, ``launceston_shift_FF.lib``
Scan enable to the clock, either edge      ``launceston_shift_SS.lib``, ``launceston_shift_FF.lib``
=========================================  ==========================================

Each hand-off SDC holds the project's constraints of its mode at one corner
and stands alone. It needs no helper script of the sign-off environment and
times the hand-off netlist with its SPEF, with the clock propagated. The port
budgets count from the clock arrival at one reference register, the one whose
arrival is nearest the mean arrival of the block's registers at that corner.
The file gives that register's late and early arrival as two figures
(``clock_arrival_late`` and ``clock_arrival_early``). Input delays add the late
arrival for setup and the early arrival for hold, and output delays subtract
them. The mean leaves out the SRAM clock pins, as sign-off does.

In shift mode the hand-off SDCs hold ``scan_en`` at 1 at the SE pins of the
scan flops, not at the port, and cut its paths to the clock gates' SE pins.
The kit's ICG cells give their CLK to GCLK arcs ``when`` conditions on ENA
and SE, and with SE a constant OpenSTA passes no rising edge through them, so
with the constant at the port every register behind a clock gate would lose
its clock edge and its shift paths. A top that times the block flat in
shift mode must do the same. The reference registers, their arrivals and the
registers' mean arrival, as the four files give them, are listed below.

=====  ======  ================================================================  =========  ==========  ==============
Mode   Corner  Reference register                                                Late (ps)  Early (ps)  Mean (ps)
=====  ======  ================================================================  =========  ==========  ==============
func   SS      ``window_file.middle_guide[139]$_DFF_P_``                         374.226    324.809     349.517
func   FF      ``line_memory.raw_bank[3].capture[207]$_DFF_P_``                  224.933    194.715     209.823
shift  SS      ``window_file.middle_guide[139]$_DFF_P_``                         374.226    324.809     349.517
shift  FF      ``line_memory.raw_bank[3].capture[207]$_DFF_P_``                  224.933    194.715     209.823
=====  ======  ================================================================  =========  ==========  ==============

2. Supply
=========

The block's supply pins are M7 straps over the full core height, 0.544 um
wide. The straps of each net repeat every 5.40 um, VDD and VSS half a pitch
apart, as listed below.

======  =============================  =========================  ============
Net     First strap centre x (um)      Pitch (um)                 Straps
======  =============================  =========================  ============
VSS     1.890                          5.40                       64
VDD     4.590                          5.40                       63
======  =============================  =========================  ============

The top must run M8 straps of each net across the block at a pitch of at most
10.8 um, with a via stack to every M7 strap of the same net that it crosses.
The block's grid was sized for, and signed off with, the crossings listed
below. A top grid that is sparser needs the block's grid derived again.

======  ==================================  ==========  ====================
Net     M8 strap centre y (um)              Pitch (um)  Crossings fed
======  ==================================  ==========  ====================
VDD     2.970, then every 10.80 to 164.97   10.80       1,008
VSS     8.370, then every 10.80 to 170.37   10.80       1,024
======  ==================================  ==========  ====================

The static drop limit of 2% of the supply on each rail is the block's own
share, measured from its M7 pins. The drop of the top's grid from the bumps to
those pins adds to it and belongs to the top-level budget. The block's figures
at the workload, from the recorded sign-off run on the routed layout, are
listed below. Power and drop are estimates, because the macros' power comes from
their Liberty view and the specified 2 mW each.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Static drop, worst rail          0.58% (4.06 mV at 0.70 V, TT)
Share allowed                    2%
Power at the workload, TT        157.9 mW, of which the SRAMs 100.9 mW and
                                 the clock 13.9 mW
===============================  ==========================================

3. Clock
========

``pix_clk`` enters on M5 at the middle of the north edge, at x = 172.812 um.
The block's tree reaches its registers at the mean arrival listed below, from
the clock pin. The top must give the block's pin a clock that is early by
that latency against its own registers, because the port budgets of section
4 count from the clock arrival at the block's reference register, which is
nearest that mean, and the timing views include the latency in every arc.

=======  ======================
Corner   Mean arrival (ps)
=======  ======================
SS       349.5
TT       259.5
FF       209.8
=======  ======================

The registers' arrivals spread by 48.9 ps, and the clock slew at the
registers is at most 54.0 ps at TT. The port registers stand within 18.0 ps
of their mean arrival. At the clock tree stage the SRAM clock pins led the registers'
mean by 22 to 70 ps at FF, which covers the macros' input hold.

4. Port timing
==============

The port budgets of the specification hold at the block's side of the
boundary. They count from the clock arrival at the reference register of
section 1, its late arrival for setup and its early arrival for hold. Every
input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded
by 4 fF. The budgets are listed below.

==============================================================  ===========  ============  =====
Ports                                                           Input delay  Output delay  Mode
==============================================================  ===========  ============  =====
``in_valid``, ``in_sof``, ``in_sol``, ``in_data``, ``rst_n``    300 ps                     func
``scan_in``                                                     300 ps                     func
``out_valid``, ``out_sof``, ``out_sol``, ``out_data``                        270 ps        func
``scan_out``                                                                 270 ps        func
``pd_in``                                                       350 ps                     func
``pd_out``                                                                   330 ps        func
Every port                                                      4.0 ns       4.0 ns        shift
==============================================================  ===========  ============  =====

``make views-timing`` times the hand-off netlist with its SPEF flat in each
mode and corner, once with the project's constraints and once with the
hand-off constraints, in an OpenROAD session with the kit's LEFs as sign-off
times the layout. The worst setup and hold slack of every interface (pixel
input, Bayer output, bus input, bus output, scan input, scan enable and scan
output) must agree within 1 ps, and the worst slack of each mode and corner
must agree with the sign-off run's within 1 ps. ``make signoff`` runs it
after the whole sign-off run, against that run's report. On the layout of
commit 7317d05 it passes with the figures below, in ps.

=====  ======  =============  ==============  ============  =============  ========
Mode   Corner  Setup project  Setup hand-off  Hold project  Hold hand-off  Sign-off
=====  ======  =============  ==============  ============  =============  ========
func   SS      8.795          8.795           7.264         7.264          equal
func   FF      139.174        139.174         0.357         0.357          equal
shift  SS      5675.701       5675.700        7.264         7.264          equal
shift  FF      5783.772       5783.772        0.357         0.357          equal
=====  ======  =============  ==============  ============  =============  ========

Seen from the pins, with the clock latency of section 3 inside, the
committed views ``views/launceston_SS.lib`` and ``views/launceston_FF.lib``
give the figures below for the first bit of each group. They are read at
zero input slew and at the least output load of each table, which is
0.19 fF for ``out_data[0]``, 6.37 fF for ``pd_out[0]`` and 0.59 fF for
``scan_out[0]``. Setup and hold are the larger of the rise and fall values.
The late clock-to-output is the larger of the two edges, and the early one,
which the views give in the arcs with an ``sdf_cond``, the smaller. A negative
setup time means that data may arrive after the clock edge at the pin.

=====================  ==============================  ===============  ===============
Pin                    Figure                          SS (ps)          FF (ps)
=====================  ==============================  ===============  ===============
``in_data[0]``         Setup, hold                     -122.38, 208.97  -102.97, 157.56
``rst_n``              Setup, hold                     -112.61, 212.69  -98.77, 157.67
``pd_in[0]``           Setup, hold                     -84.28, 181.60   -91.76, 151.50
``out_data[0]``        Clock to output, late, early    452.31, 425.50   267.13, 253.80
``pd_out[0]``          Clock to output, late, early    435.17, 417.19   280.23, 270.25
``scan_out[0]``        Clock to output, late, early    495.05, 475.40   319.24, 306.34
=====================  ==============================  ===============  ===============

The hold times at the pins follow from the block's clock latency. A top that
clocks its launching registers at the block's register arrival sees them as
the block's internal hold of a few picoseconds.

The clock-to-output arcs of the views are nominal, while their setup and hold
arcs already include the block's 5% derates. The top must therefore derate
the block's cell like any other cell. A cell delay derate leaves setup and
hold arcs alone, so the block's derates are counted once on every path. The
setup and hold arcs of ``in_data[0]`` span 74.7 to 86.6 ps at SS and 45.6 to
51.1 ps at FF, against 22.9 to 28.0 ps and 9.1 to 12.1 ps for the setup and
hold of its port register (``SDFHx1_ASAP7_75t_R``) at the least slew, which
shows the derated spread of the clock and data paths inside them.

``make views-model`` checks the views against the block, and ``make
signoff`` runs it. Each view stands as one cell in a wrapper with the
specification's budgets, counted from the reference arrivals of the hand-off
constraints, and with the top's 5% derates applied to the cell. Setup is
timed with the SS view and hold with the FF view. The worst slack of each
interface must agree with the flat block's, from the hand-off netlist and
SPEF, within 5 ps. The functional views are held to the flat block with the
project's functional constraints, and the shift views, on the scan ports, to
the flat block with the shift constraints and ``scan_en`` free. A derate
counted twice or left out would move these figures by more than 10 ps. On
the layout of commit 7317d05 the check fails, with the figures below, in ps.
The difference is the view's slack less the flat block's, so a negative
difference means that the view is pessimistic.

=============  =============  ========  ==========  ============  =======  ==========
Interface      Setup SS flat  View      Difference  Hold FF flat  View     Difference
=============  =============  ========  ==========  ============  =======  ==========
Pixel input    108.354        112.840   4.486       15.797        11.055   -4.742
Bayer output   154.910        149.134   -5.776      49.578        53.684   4.106
Bus input      8.795          12.420    3.625       2.852         -1.638   -4.490
Bus output     78.584         72.703    -5.881      62.113        66.023   3.910
Scan input     5700.448       5704.781  4.333       21.867        17.248   -4.619
Scan enable    4945.487       4947.576  2.089       75.387        72.983   -2.404
Scan output    5675.701       5669.871  -5.830      59.716        63.696   3.980
=============  =============  ========  ==========  ============  =======  ==========

With the clock pin driven by an ideal edge in the wrapper and in the flat
block alike, every functional interface agrees within 0.7 ps, so the
difference comes from the clock pin alone.
``pix_clk`` drives 15.4 fF of wire straight into the root buffer of the tree,
about 100 um away. In the flat block the top's driver sees that wire as a
distributed load, while a Liberty view offers it as one pin capacitance of
17.6 fF and takes the slew at the pin as a ramp into the wire. At SS the
driver's delay is 8.3 ps shorter in the wrapper, and the view's clock arcs
are 14.2 ps longer for the slew that it gets, so the views read the block's
clock about 5.9 ps late. Outputs then lose setup and gain hold, and inputs
gain setup and lose hold. The setup of the Bayer output, the bus output and
the scan output exceeds the limit by up to 0.88 ps, and this comparison stays
open. No writer setting removes it, since it needs a buffer at the clock pin,
which is a layout change. The top must allow for it where it times the block
through the views. With the specification's budgets the FF view gives the
bus input a hold slack of -1.6 ps, where the flat block holds 2.9 ps, so the
bus input hold at FF is to be taken from the flat block with the hand-off
constraints.

5. Pin order
============

The phase-detect bus runs on M6. ``pd_in`` is spread over the west edge and
``pd_out`` over the east edge, bit 0 southmost and the bits ascending to the
north. Each bit takes the free M6 track nearest its even share of the edge,
clear of the M6 supply straps, so neighbouring bits stand 0.256 to 0.832 um
apart, 0.539 um on average. Bit 0 is at y = 0.272 um and bit 319 at
y = 172.240 um on both edges, so each bit leaves the block at the height at
which it enters.

``make views`` writes the position of every bit to
``launceston_pd_pin_order.csv`` from the final database of the routed layout,
and the release copy stands in ``views/``. After a comment line that marks it
as generated, the file holds a header line and one line for each bit, with
the columns listed below.

=========  ==================================================================
Column     Content
=========  ==================================================================
``port``   ``pd_in`` or ``pd_out``
``bit``    Bit index, 0 to 319
``edge``   ``west`` for ``pd_in``, ``east`` for ``pd_out``
``layer``  Pin layer, ``M6`` for every bit
``x_um``   x of the pin shape's centre in um, 0.035 west and 345.025 east
``y_um``   y of the pin shape's centre in um
=========  ==================================================================

The pixel input, clock, reset and scan pins are on M5 at the middle of the
north edge, and the Bayer output pins on M5 at the middle of the south edge,
as given in the Launceston-RMS Physical Design, section 3.

6. Scan
=======

Every flop is a scan flop in one of sixteen chains, chain i from
``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` high selects shift, at a clock of
up to 100 MHz, and must be held low in functional mode. Clock gates take
``scan_en`` as their test enable, so every register shifts in shift mode. The
kit's scan flops have only an inverted output, so a chain inverts once for
each flop. The chains, as the scan shift simulation of the routed netlist
traced them, are listed below.

=========================================  =========  ===========================
Chains                                     Flops      From scan_in to scan_out
=========================================  =========  ===========================
3, 6, 9, 12, 15                            791 each   Inverted
0, 1, 2, 4, 5, 7, 8, 10, 11, 13, 14        790 each   Not inverted
=========================================  =========  ===========================

The 12,645 flops shift out after 791 edges at most. Each chain ends on a
register that reset clears, so ``scan_out`` is known from the reset on. The
scan ports stand on the north edge with the pixel input and carry its budgets
in functional mode. The shift views of section 1 time the scan ports and
``scan_en`` at 100 MHz.

7. Reset
========

``rst_n`` is synchronous and active low. It is sampled by a port register
and timed as a pixel input, with the budget of section 4. It must stay low for
at least four consecutive samples, and the ports behave in each edge of
entry and recovery as the Launceston-RMS Interface, section 6, gives. Input is
accepted again from the second edge after ``rst_n`` is first sampled high.
The phase-detect bus is not reset and passes data through reset.

8. Status
=========

The supply and clock figures above are those of the recorded sign-off run of
``make signoff`` on a fresh clone of commit 7317d05, which ended in SIGNOFF
PASS, and the pin figures those of the views committed in that commit, which
sign-off's rebuilt check found equal to the ones that run built (run record
Hold Closure and Clean-checkout Sign-off). The hand-off timing figures of
section 4 are from the same layout (run record Timing of the Hand-off Views).
Hold at FF is met with 0.4 ps to spare, inside the block with its own
extraction. Flat timing across a top was not run here. A top that times the
block flat should allow for a few picoseconds of hold more than the block
alone reads, and take bus input hold at FF from the flat block rather than
from the FF view (section 4).

The figures that rest on the SRAM's typical view are estimates: every path
through a macro, the power and the static drop. The DRC deck ran on 126 of
the die's 630 windows. The views-model comparison of section 4 is open,
because of the clock pin's wire.
