.. =============================================================================
.. build_repeat.rst  Working build and clean rebuild of one commit
.. =============================================================================

========================================
Run: Working Build against Clean Rebuild
========================================

1. What was run
===============

The working build of commit 45ea8fc and the clean-checkout build of the same
flow read hold at FF 5.1 ps apart in the routed-layout check (+2.5 ps and
-2.6 ps), so no figure of a working build could be trusted. Three causes were
found in the build and fixed in commits 2bbe560 and 0b7f311.

=============================================  =================================================
Cause                                          Fix
=============================================  =================================================
The layout stages up to placement ran at       Synthesis runs at a pinned 4 threads and every
``THREADS`` (4 by default, 8 in the working    layout stage at a pinned 8, whatever ``THREADS``
build), and placement results follow the       is. The synthesis stamp includes its make
thread count.                                  include, so a change of thread count reruns it.
The ECO read sign-off's extraction instead     The ECO reads only what the flow writes.
of the router's whenever one was newer than
the routed design, whatever layout it was of.
The own checks took the newest file of any     They read the final stage's DEF, netlist and
stage by modification time, and a SPEF         SPEF by name, and a missing file fails them.
written within five minutes of the DEF.
=============================================  =================================================

The stamps hash the content of each stage's inputs, the previous stage's
stamp among them, so no stamp rests on names or dates.

2. Result
=========

The working build of commit 0b7f311 at 8 threads gave the same final DEF as
the working build of 45ea8fc, which had also run at 8 threads (SHA-256
``600ba498...``), so the thread count alone explains the earlier difference.
Sign-off's slack check on that layout gave exactly the figures of the run
record Recorded Sign-off after the Slew Repair (hold at FF -2.126 ps on 15
endpoints), so that record read a layout built at 8 threads, while CI's
routed-layout check of the same commit had read one built at 4.

After the ECO of commit eaa2c16, the working build and ``make signoff`` in a
fresh clone of commit 19f47ad built the same files byte for byte. The
checksums are listed below.

===================================  ======================================================================
File                                 SHA-256, working build and clean clone alike
===================================  ======================================================================
``build/synth/launceston.v``         ``213594668cba76465030696f7f52ec55377e0ecacdd9fbacbd4a24ac7c13d085``
``build/pnr/launceston.routed.def``  identical (compared with ``cmp``)
``build/pnr/launceston.final.def``   ``d49adfe435f465118296dd4a4f795510d2d55ff0b7e35ffc5085a0fe610b257e``
``build/pnr/launceston.final.v``     ``630baac4b50fc4c8383484376e18fa9466ed09ee56a1196a7efb515cc6372a6b``
``build/pnr/launceston.gds``         ``48084de95573aa15153468df03f6e18530e20462b0831a31e55bbc2eac41956c``
===================================  ======================================================================

Both ECO logs end on the same line, ``ECO: worst setup 7.0 ps, hold 1.8 ps
on sign-off's extraction``, and the clean clone's layout step took 1,467 s.

3. Not checked
==============

Builds on another machine, or with other versions of the tools, were not
compared.
