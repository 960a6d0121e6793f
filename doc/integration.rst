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
the top's grid and the top's own wiring. From release 2.0 one layout serves
two speed grades, 1.5 GHz and 1.6 GHz (Launceston-RMS Functional
Specification, section 13). Section 9 gives the status of its sign-off.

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
``launceston_func_SS.sdc``           Hand-off constraints, functional mode at SS, 1.5 GHz      No
``launceston_func_FF.sdc``           Hand-off constraints, functional mode at FF, 1.5 GHz      No
``launceston_shift_SS.sdc``          Hand-off constraints, scan shift mode at SS               No
``launceston_shift_FF.sdc``          Hand-off constraints, scan shift mode at FF               No
``launceston_1600_func_SS.sdc``      Hand-off constraints, functional mode at SS, 1.6 GHz      No
``launceston_1600_func_FF.sdc``      Hand-off constraints, functional mode at FF, 1.6 GHz      No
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

One LEF, one set of Liberty views (SS and FF in both modes) and one pin
order serve both grades. The outline, the pins and the pin order equal those
of release 1.2, whose LEF and pin order stay under ``views/release_1_2``, and
``make check-pins`` compares the built abstract and pin order with them. Only
the functional hand-off constraints differ between the grades, in the clock
period alone. The top uses the hand-off constraints in ``build/views`` as
listed below.

=========  ===========================================================  ===========================================================
Grade      Functional mode, SS and FF                                   Scan shift mode, SS and FF
=========  ===========================================================  ===========================================================
1.5 GHz    ``launceston_func_SS.sdc``, ``launceston_func_FF.sdc``       ``launceston_shift_SS.sdc``, ``launceston_shift_FF.sdc``
1.6 GHz    ``launceston_1600_func_SS.sdc``,                             ``launceston_shift_SS.sdc``, ``launceston_shift_FF.sdc``
           ``launceston_1600_func_FF.sdc``
=========  ===========================================================  ===========================================================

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
registers' mean arrival, as the hand-off SDCs give them, are listed below.
They are the same in both modes and at both grades, since the grades share
the layout and the modes its clock tree.

======  ==========================================================================  =========  ==========  =========
Corner  Reference register                                                          Late (ps)  Early (ps)  Mean (ps)
======  ==========================================================================  =========  ==========  =========
SS      ``window_file.lanes[0].ports[1].sites[20].reachable.select$_SDFF_PP0_``     368.133    316.108     342.122
FF      ``window_file.newest_raw[120]$_DFF_P_``                                     227.206    196.400     211.801
======  ==========================================================================  =========  ==========  =========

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
at the workload, from the sign-off runs of both grades on the routed layout
(section 9), are listed below. Power and drop are estimates, because the macros'
power comes from their Liberty view and the specified 2 mW each.

===============================  ==========================================  ==========================================
Figure                           1.5 GHz                                     1.6 GHz
===============================  ==========================================  ==========================================
Static drop, worst rail          0.47% (3.28 mV at 0.70 V, TT, VSS)          0.50% (3.50 mV at 0.70 V, TT, VSS)
Share allowed                    2%                                          2%
Power at the workload, TT        109.65 mW, of which the SRAMs 55.6 mW       114.72 mW, of which the SRAMs 57.0 mW
                                 (32.0 mW of it the specified 2 mW each)     (32.0 mW of it the specified 2 mW each)
                                 and the clock tree and gates 12.0 mW        and the clock tree and gates 12.8 mW
===============================  ==========================================  ==========================================

3. Clock
========

``pix_clk`` enters on M5 at the middle of the north edge, at x = 172.812 um.
Its pin drives one clock entry buffer (BUFx16f) fixed 1.6 um away, so the
top sees a pin capacitance of one cell input and a few micrometres of wire.
The block's tree reaches its registers at the mean arrival listed below, from
the clock pin. The top must give the block's pin a clock that is early by
that latency against its own registers, because the port budgets of section
4 count from the clock arrival at the block's reference register, which is
nearest that mean, and the timing views include the latency in every arc.
The arrivals are the same at both grades.

=======  ======================
Corner   Mean arrival (ps)
=======  ======================
SS       342.1
TT       258.5
FF       211.8
=======  ======================

The registers' arrivals spread by 52.7 ps at SS, and the clock slew at the
registers is at most 56.9 ps at TT. The port registers stand within 25.1 ps
of the mean arrival at SS. Each SRAM is clocked through its own clock gate
beside its clock pin, tapped so that the pin leads the registers' mean by
45 ps at FF, which covers the macros' input hold.

4. Port timing
==============

The port budgets of the specification hold at the block's side of the
boundary. They count from the clock arrival at the reference register of
section 1, its late arrival for setup and its early arrival for hold. Every
input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded
by 4 fF. The budgets are the same at both grades and are listed below.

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
mode and corner at both grades, once with the project's constraints and once
with the hand-off constraints, in an OpenROAD session with the kit's LEFs as
sign-off times the layout. The worst setup and hold slack of every interface (pixel
input, Bayer output, bus input, bus output, scan input, scan enable and scan
output) must agree within 1 ps, and the worst slack of each mode and corner
must agree with the sign-off run's within 1 ps. ``make signoff`` runs it
after the whole sign-off runs of both grades, against each run's report. On
release 2.0's layout it passes at both grades with the figures below, in ps.
The largest difference on any interface is 0.001 ps, and every worst slack
equals the sign-off run's within 0.001 ps.

=====  =======  ======  =============  ==============  ============  =============
Mode   Grade    Corner  Setup project  Setup hand-off  Hold project  Hold hand-off
=====  =======  ======  =============  ==============  ============  =============
func   1.5 GHz  SS      43.116         43.116          6.963         6.963
func   1.5 GHz  FF      157.233        157.233         6.818         6.818
func   1.6 GHz  SS      1.516          1.516           6.963         6.963
func   1.6 GHz  FF      115.633        115.633         6.818         6.818
shift  both     SS      5687.674       5687.673        6.963         6.963
shift  both     FF      5806.150       5806.150        6.818         6.818
=====  =======  ======  =============  ==============  ============  =============

Seen from the pins, with the clock latency of section 3 inside, the
committed views ``views/launceston_SS.lib`` and ``views/launceston_FF.lib``
give the figures below for the first bit of each group. They are read at
zero input slew and at the least output load of each table, which is
0.05 fF for ``out_data[0]``, 3.98 fF for ``pd_out[0]`` and 0.31 fF for
``scan_out[0]``. Setup and hold are the larger of the rise and fall values.
The late clock-to-output is the larger of the two edges, and the early one,
which the views give in the arcs with an ``sdf_cond``, the smaller. A negative
setup time means that data may arrive after the clock edge at the pin. The
shift views give the same figures for these pins.

=====================  ==============================  ===============  ===============
Pin                    Figure                          SS (ps)          FF (ps)
=====================  ==============================  ===============  ===============
``in_data[0]``         Setup, hold                     -96.60, 203.77   -101.36, 160.62
``rst_n``              Setup, hold                     -96.20, 203.73   -101.02, 160.39
``pd_in[0]``           Setup, hold                     -139.03, 233.17  -116.95, 175.35
``scan_in[0]``         Setup, hold                     -98.50, 220.91   -65.50, 133.41
``out_data[0]``        Clock to output, late, early    464.75, 440.09   268.67, 257.25
``pd_out[0]``          Clock to output, late, early    494.87, 469.08   294.93, 283.25
``scan_out[0]``        Clock to output, late, early    523.70, 497.54   335.04, 320.25
=====================  ==============================  ===============  ===============

The hold times at the pins follow from the block's clock latency. A top that
clocks its launching registers at the block's register arrival sees them as
the block's internal hold of a few picoseconds.

The clock-to-output arcs of the views are nominal, while their setup and hold
arcs already include the block's 5% derates. The top must therefore derate
the block's cell like any other cell. A cell delay derate leaves setup and
hold arcs alone, so the block's derates are counted once on every path. Over
their tables the four setup and hold arcs of ``in_data[0]`` span 98.2 to
101.7 ps at SS and 46.9 to 62.0 ps at FF from their least to their largest
entry, since the clock and data paths inside them follow the slews.

``make views-model`` checks the views against the block, and ``make
signoff`` runs it. Each view stands as one cell in a wrapper with the
specification's budgets, counted from the reference arrivals of the hand-off
constraints, and with the top's 5% derates applied to the cell. Setup is
timed with the SS view and hold with the FF view. The worst slack of each
interface must agree with the flat block's, from the hand-off netlist and
SPEF, within 5 ps. The functional views are held to the flat block with the
project's functional constraints of each grade, and the shift views, on the
scan ports, to the flat block with the shift constraints and ``scan_en``
free. A derate counted twice or left out would move these figures by more
than 10 ps. On release 2.0's layout the figures are those below, in ps. The
difference is the view's slack less the flat block's, so a negative
difference means that the view is pessimistic. The functional interfaces are
listed at both grades; hold is the same at both, since it does not depend
on the period.

=============  =======  =============  ========  ==========  ============  =======  ==========
Interface      Grade    Setup SS flat  View      Difference  Hold FF flat  View     Difference
=============  =======  =============  ========  ==========  ============  =======  ==========
Pixel input    1.5 GHz  65.535         65.529    -0.006      21.518        21.454   -0.064
Pixel input    1.6 GHz  23.935         23.929    -0.006      21.518        21.454   -0.064
Bayer output   1.5 GHz  155.266        154.781   -0.485      47.679        47.544   -0.135
Bayer output   1.6 GHz  113.666        113.181   -0.485      47.679        47.544   -0.135
Bus input      1.5 GHz  43.116         41.891    -1.225      8.691         8.742    0.051
Bus input      1.6 GHz  1.516          0.291     -1.225      8.691         8.742    0.051
Bus output     1.5 GHz  109.025        108.786   -0.239      70.018        69.803   -0.215
Bus output     1.6 GHz  67.425         67.186    -0.239      70.018        69.803   -0.215
Scan input     shift    5687.674       5687.648  -0.026      17.653        17.648   -0.005
Scan enable    shift    4972.384       4966.758  -5.626      87.527        92.078   4.551
Scan output    shift    5739.900       5739.418  -0.482      59.055        58.883   -0.172
=============  =======  =============  ========  ==========  ============  =======  ==========

Every functional interface agrees within 1.3 ps at both grades, and the
check passes for them. The shift view reads the setup of ``scan_en`` at SS
5.6 ps below the flat block, over the 5 ps bound, so the check fails on that
item, which is listed open; the view is pessimistic there, by 5.6 ps of
about 4.97 ns of slack.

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
0, 2, 4, 6, 9, 11, 13                      791 each   Inverted
1, 3, 5, 7, 8, 10, 12, 14, 15              792 each   Not inverted
=========================================  =========  ===========================

The 12,665 flops shift out after 792 edges at most. Each chain ends on a
register that reset clears, so ``scan_out`` is known from the reset on. The
scan ports stand on the north edge with the pixel input and carry its budgets
in functional mode. The shift views of section 1 time the scan ports and
``scan_en`` at 100 MHz.

7. Reset and blanking
=====================

``rst_n`` is synchronous and active low. The top must reset the block, with
``pix_clk`` running, before it uses the output stream, since before the first
reset every output but ``pd_out`` is undefined. ``rst_n`` is sampled by a
port register and timed as a pixel input, with the budget of section 4. It
must stay low for at least four consecutive samples, and the ports behave in
each edge of entry and recovery as the Launceston-RMS Interface, section 6,
gives. Input is accepted again from the second edge after ``rst_n`` is first
sampled high.
The phase-detect bus is not reset and passes data through reset.

The sensor's vertical blanking must be at least the minimum of the
Launceston-RMS Functional Specification, section 10; the Launceston-RMS
Interface, section 2.3, gives what less costs.

8. White level
==============

From release 1.2 the block clips every output pixel at a programmable white
level. Near saturated highlights the chroma pass can form a red or blue output
above the code at which the sensor's raw pixels saturate, and the clip keeps
such codes from the image pipeline after the CSI-2 packer. The level is
register WHITE, written by a configuration packet like the other registers
(Launceston-RMS Interface, section 5). What the top sees of it is listed below.

=============================  ================================================
Item                           Value
=============================  ================================================
Address and field              0x06, bits 9:0, with bits 31:10 ignored
Default, also after reset      1023, which changes no output
Takes effect                   At the next accepted frame start, for the whole
                               frame and its flush
Ports, pin order, latency      Unchanged, four row times plus 28 cycles
=============================  ================================================

The value to write is the code at which the sensor's raw pixels saturate.
Reset loads 1023, so the configuration that the sensor sends after a reset of
the block must write WHITE again with the other registers that it sets. The
same packets serve every release. Release 1.1 has no register at 0x06 and
writes nothing there, so its output is the unclipped output, which release 1.2
gives at WHITE = 1023.

9. Status
=========

The figures in these notes are those of release 2.0, whose design, layout
and views are commit cb908ed. Its whole sign-off of both grades ran with
``make signoff`` on a fresh clone of that commit and ended in SIGNOFF PASS at
both grades, and ``signoff run --release`` then passed for both
configurations on the same files (Release 2.0 run record, sections 7 and 10).
The pin figures of section 4 are those of the views committed in cb908ed,
which sign-off's rebuilt check found equal to the ones that run built. The
supply and clock figures, the reference registers, and the ``views-timing``,
``views-model`` and scan chain figures come from ``make signoff`` on a fresh
clone of commit 22b46b3, which rebuilt the same layout, with its final DEF
and views equal to the release's byte for byte, and ended in SIGNOFF PASS at
both grades (Release 2.0 run record, section 11).

Hold at FF is met with 6.8 ps to spare inside the block, which keeps the 4 to
6 ps by which a block's hold has read worse when timed flat inside a top on
this kit. ``make top-hold`` times the hand-off netlist flat inside a small top
that drives ``pix_clk`` through a buffer tree of its own, in shift mode and
with the functional hand-off constraints of each grade, and reports the
block's worst internal hold there beside sign-off's. On release 2.0's
layout it reads +6.818 ps inside the top and alone, in both modes and at both
grades, and no endpoint's hold changes by more than 0.001 ps.

The figures that rest on the SRAM's typical view are estimates: every path
through a macro, the power and the static drop. The DRC deck ran on 126 of
the die's 630 windows.
