.. =============================================================================
.. handoff_views.rst  Timing of the hand-off views against the block
.. =============================================================================

==================================
Run: Timing of the Hand-off Views
==================================

1. What was run
===============

The layout is that of commit 7317d05, rebuilt from the committed files. Its
functional views came out byte for byte equal to the committed ones, and
``signoff run --only slack`` on it repeated every slack of release 1.0
(setup +8.795 ps at SS, hold +0.357 ps at FF). ``make views``,
``make views-timing`` against that run's report and ``make views-model`` then
ran on it, first with the scripts of release 1.0 and then with those of
commits 0158875 and b0c395f. The paths below were read with
``report_checks -format full_clock_expanded`` in sessions set up as those
scripts set them up, and with OpenSTA's ``report_parasitic_annotation``.

2. Hand-off netlist against sign-off
====================================

With the scripts of release 1.0 the flat session read functional setup at SS
1.384 ps worse than sign-off and shift hold at SS 22.475 ps better. Both
sessions read the same SPEF, and each found 688 drivers unannotated (ports
and tie cells) and none partly annotated, so the netlist and the parasitics
were not the cause. There were two causes, both in the session.

**Reference register.** The flat session ran in ``sta``. There the helper
behind the port budgets has no database, so it cannot tell the SRAMs from
registers, and it counted their sixteen clock pins into the mean clock
arrival. The mean moved from 349.517 to 349.419 ps, and the register nearest
it became another one, whose late arrival is 1.384 ps later. The worst path
is the same in both, ``pd_in[56]`` into ``phase_detect.west_stage[56]``.

==================  ======================================================  =========  =====
Session             Reference register                                      Late (ps)  Setup
==================  ======================================================  =========  =====
Sign-off            ``window_file.middle_guide[139]``                       374.226    8.795
Flat, ``sta``       ``guide_pass[3].estimate.stage1_vertical_estimate[3]``  375.610    7.411
Flat, ``openroad``  ``window_file.middle_guide[139]``                       374.226    8.795
==================  ======================================================  =========  =====

**Clock gates in shift mode.** The kit's ICG cells give their CLK to GCLK
arcs ``when`` conditions on ENA and SE, such as ``(ENA) + (!ENA * SE)``, and
with SE a constant and ENA not, OpenSTA passes no rising edge through the
gate. With ``scan_en`` held at 1 at the port, every register behind a clock
gate therefore had only a falling clock edge (``(pix_clk v)`` at ``stage_gates[4].gate.gate/GCLK``), and its shift
paths were gone. Sign-off times them. The ten worst shift hold paths at SS
after the fix are listed below. Sign-off's report lists the first five, with
the same slack and arrivals to the picosecond. The session of release 1.0
found no path to any of the ten endpoints.

====================================================  ======================================================  ======  =======  =======  ===========
Start                                                 End (SI pin)                                            Slack   Launch   Capture  Release 1.0
====================================================  ======================================================  ======  =======  =======  ===========
``chroma_pass[0].correction.stage4_numerator[17]``    ``chroma_pass[0].correction.stage3_product[0][4]``      7.264   333.380  379.237  no path
``guide_cross.middle_rows[88]``                       ``line_memory.delay[8].row[17]``                        9.137   318.215  384.900  no path
``chroma_pass[3].correction.stage5_product_low[21]``  ``line_memory.guide_bank[0].capture[20]``               11.991  321.107  368.109  no path
``chroma_pass[0].correction.stage4_numerator[0]``     ``chroma_pass[0].correction.stage1_difference[0][11]``  12.931  337.061  379.136  no path
``chroma_pass[1].correction.stage4_numerator[0]``     ``chroma_pass[1].correction.stage3_product[7][3]``      15.320  314.920  379.864  no path
``chroma_pass[2].correction.stage3_product[0][5]``    ``chroma_pass[2].correction.stage2_difference[2][1]``   15.331  340.528  383.364  no path
``chroma_pass[0].correction.stage4_reciprocal[14]``   ``chroma_pass[0].correction.stage3_base[11]``           15.415  323.881  388.097  no path
``chroma_pass[0].correction.stage5_base[1]``          ``line_memory.guide_bank[0].capture[70]``               16.505  318.471  373.665  no path
``chroma_pass[0].correction.stage3_product[4][7]``    ``chroma_pass[0].correction.stage2_difference[3][5]``   17.351  329.407  379.290  no path
``chroma_pass[1].correction.stage4_numerator[7]``     ``chroma_pass[1].correction.stage3_product[1][17]``     17.405  314.809  381.178  no path
====================================================  ======================================================  ======  =======  =======  ===========

Launch and capture are the clock arrivals in ps at the two registers' clock
pins, early at the start and late at the end. The session of release 1.0
instead found 29.739 ps on an SI path between two ungated registers.

**Fix (commit 0158875).** The flat sessions and the hand-off SDC writer run
in ``openroad`` with the kit's LEFs, so that the SRAMs are known as macros.
In shift mode the constraints hold ``scan_en`` at 1 at the SE pins of the
scan flops, and cut its paths to the clock gates' SE pins, which stay free
and pass both edges. The hand-off SDCs are written that way, with the reason
beside the two lines. The comparison with the sign-off report is part of
``make views-timing`` whenever a report is named, and ``make signoff`` names
its own.

=====  ======  =====  ========  =======================  ======================
Mode   Corner  Check  Sign-off  Hand-off, release 1.0    Hand-off, now
=====  ======  =====  ========  =======================  ======================
func   SS      setup  8.795     7.411                    8.795
func   SS      hold   7.264     7.264                    7.264
func   FF      setup  139.174   139.088                  139.174
func   FF      hold   0.357     0.357                    0.357
shift  SS      setup  5675.701  5674.528                 5675.700
shift  SS      hold   7.264     29.739                   7.264
shift  FF      setup  5783.772  5786.646                 5783.772
shift  FF      hold   0.357     2.036                    0.357
=====  ======  =====  ========  =======================  ======================

3. Liberty views against the flat block
=======================================

Timed as one cell in the wrapper, the functional views read every interface
as if the block's clock arrived about 5 ps later than in the flat block. One
endpoint of each interface was set beside the flat path, term by term.

- Reference arrival. The wrapper counts the budgets from the late and early
  arrivals of the hand-off SDC, which are the flat block's own, so this term
  is zero.
- Clock reconvergence pessimism. Both sessions report 0.000 on every port
  path, since the reference pin's clock path earns no credit.
- Derates. The view's clock-to-output arcs are the block's nominal early and
  late delays. At zero slew, the late arc of ``pd_out[61]`` (541.6 ps at
  11.96 fF) equals the flat block's non-derated late arrival (541.35 ps), and
  the wrapper's 5% applies to it once.
- Driver and load at the clock pin. In the flat block ``BUFx4_ASAP7_75t_R``
  drives the routed ``pix_clk`` net, 15.4 fF of wire to the root buffer
  ``clkbuf_0_pix_clk`` about 100 um away. The view offers that net as one
  pin capacitance of 17.6 fF. The driver's delay is about 8 ps shorter into
  the lumped pin.
- Slew at the pin. The view's clock arcs take the pin's slew as a ramp into
  that wire, and grow by 14.2 ps at the 71.8 ps that the driver gives at SS,
  where the flat block's clock path grows by about 1.5 ps over an ideal edge.

===========  =================  ========  ==========================  ==========================  ==========
Interface    Endpoint           Check     Clock pin, flat (ps, slew)  Clock pin, view (ps, slew)  Difference
===========  =================  ========  ==========================  ==========================  ==========
Pixel input  ``in_data[20]``    Setup SS  37.061 early, 77.8          29.809 early, 69.8          +4.486
Bayer out    ``out_data[35]``   Setup SS  42.275 late, 80.2           33.936 late, 71.8           -5.776
Bus input    ``pd_in[56]``      Setup SS  37.061 early, 77.8          29.809 early, 69.8          +3.625
Bus output   ``pd_out[61]``     Setup SS  42.275 late, 80.2           33.936 late, 71.8           -5.881
Pixel input  ``in_data[26]``    Hold FF   23.355 late, 36.6           15.020 late, 32.2           -4.742
Bayer out    ``out_valid``      Hold FF   20.397 early, 35.5          13.213 early, 31.4          +4.106
Bus input    ``pd_in[143]``     Hold FF   23.355 late, 36.6           15.020 late, 32.2           -4.490
Bus output   ``pd_out[1]``      Hold FF   20.397 early, 35.5          13.213 early, 31.4          +3.910
===========  =================  ========  ==========================  ==========================  ==========

The clock pin columns give the driver's delay at the pin and the slew there.
The difference is the view's slack less the flat block's. For ``pd_out[61]``
the view's arrival is 618.123 ps against 612.243, of which -8.339 ps is the
driver and +14.219 ps the arc's growth with slew.

To check that nothing else differs, both sides were timed once more with
``pix_clk`` driven by an ideal edge, the flat block with the functional SDC
less the clock's driving cell and the wrapper likewise, each with its own
reference arrival (349.517 became 308.186 ps at SS). Every interface then
agreed within 0.7 ps.

=============  =============  ========  ==========  ============  =======  ==========
Interface      Setup SS flat  View      Difference  Hold FF flat  View     Difference
=============  =============  ========  ==========  ============  =======  ==========
Pixel input    111.595        111.766   0.171       18.051        18.068   0.017
Bayer output   156.427        155.848   -0.579      48.825        48.839   0.014
Bus input      12.039         11.353    -0.686      5.037         5.266    0.229
Bus output     80.093         79.401    -0.692      61.360        61.179   -0.181
=============  =============  ========  ==========  ============  =======  ==========

The cause is therefore the clock pin itself. A Liberty view gives a pin one
capacitance and its arcs a ramp at the pin, and neither describes a driver
that sees a long distributed wire. Writing the view with the driving cell on
the clock changes none of its arcs, and driving the clock pin ideally in the
wrapper alone moves every interface by about 40 ps, so neither the writer
nor the wrapper can remove the difference without hiding it. A buffer at the
clock pin, which leaves the long wire inside the block on both sides, should
remove it, but that is a layout change. A trial on a copy of the routed
database, which put a ``BUFx12f_ASAP7_75t_L`` beside the pin, was stopped,
since the legalizer found no free site nearer than 72 um. The comparison
stays open with the spec's driver, and ``make views-model`` fails in
``make signoff``.

4. Shift-mode views
===================

``make views`` now writes ``launceston_shift_SS.lib`` and
``launceston_shift_FF.lib`` from the shift constraints with ``scan_en``
free, in a session of their own mode and corner. They carry setup and hold
arcs of ``scan_en`` (for example a hold of 103.7 ps at zero slew at SS),
besides those of ``scan_in`` and ``scan_out``. In the wrapper with tester
budgets of 4 ns at 100 MHz, held to the flat block with the shift
constraints and ``scan_en`` free, they read as below, in ps.

=============  =============  ========  ==========  ============  =======  ==========
Interface      Setup SS flat  View      Difference  Hold FF flat  View     Difference
=============  =============  ========  ==========  ============  =======  ==========
Scan input     5700.448       5704.781  4.333       21.867        17.248   -4.619
Scan enable    4945.487       4947.576  2.089       75.387        72.983   -2.404
Scan output    5675.701       5669.871  -5.830      59.716        63.696   3.980
=============  =============  ========  ==========  ============  =======  ==========

Scan output setup misses the 5 ps bound by 0.83 ps, for the same cause as
section 3. The functional comparison read as before, with pixel input
+4.486/-4.742, Bayer output -5.776/+4.106, bus input +3.625/-4.490 and bus
output -5.881/+3.910 ps.

5. Checks that fail as planned
==============================

``make views-timing-bad`` (a bus output budget raised from 330 to 340 ps)
failed on ``bus_out`` setup, and ``make views-model-bad`` (the SS view in
place of the FF view) failed on hold, both as they must, after the changes
above.

6. Not checked
==============

Flat timing of a top with the block was not run. The shift views were not
timed in a top with scan_en at 1 beside a flat block at 1, only against the
flat block with scan_en free.
