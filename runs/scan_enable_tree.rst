.. =============================================================================
.. scan_enable_tree.rst  Scan enable buffer tree by location
.. =============================================================================

============================
Run: Scan Enable Tree
============================

1. Cause
========

The scan swap connects ``scan_en`` to the scan enable pin of 12,668 flops and
clock gates. Left to electrical repair, this net grew into 824 repeaters over
23 levels, whose insertion delay and spread would have set the shift mode's
hold and the enable's timing in capture.

2. Fix
======

Commit 7d1c35c builds the scan enable tree by location in the scan stage. The
enable pins are gathered in 6 um tiles with a leaf buffer at the centre of
each, and those buffers in turn in tiles four and sixteen times as wide. The
starting utilization is reported after the tree stands, so the core of 637
rows counts its area.

3. Before and after
===================

The tree before and after is listed below.

============================  ======================  ======================
Figure                        Repair alone            Tree by location
============================  ======================  ======================
Buffers on ``scan_en``        824                     601 (8, 73 and 520)
Levels                        23                      3
Starting utilization          56.7%                   55.9% (637 rows)
============================  ======================  ======================

The scan stage reports the tree as follows.

.. code-block:: text

   scan enable: 520 leaf, 73 branch and 8 trunk buffers

4. Not checked
==============

The shift mode's timing with a built clock tree and the shift simulation
through every chain wait for later stages.
