.. ==========================================================================
.. fifo_columns.rst : FIFO columns and the 1.6:1 outline
.. ==========================================================================

======================================
FIFO columns and the 1.6:1 outline
======================================

1 Failure
=========

The first global route of the top behind its clock tree (outline and FIFO
pairs of commit a22e3e5) stopped with GRT-0116. The router reported:

.. code-block:: text

   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill,
     up to 417% near (547.2, 748.8) um. With 11378 tracks over 115% and 6216 gcell
     edges short of free tracks (1.3 tracks a crowded gcell), it is unlikely to close
   [WARNING GRT-1285] 1944 nets must cross the edge of the area from (0.0, 511.2)
     to (907.2, 770.4) um, but at these settings the router counts 1067 tracks
     across it

Setting every layer adjustment to 0 left the same picture (415% at the same
place), so the fault was not the adjustments of the routing step.

2 Cause
=======

The four FIFO slices (702.83 x 136.97 um) lay long side across the 860 um
column, in two facing pairs over the south 42% of its height. Cells and
wires to u_stream2 and u_stream3 then shared a channel of about 150 um east
of the slices and TopMetal1 over them. Turned R90 in two columns against
the west edge, the slices left 520 um of the column free over its whole
height, and the hot spot moved into that free part (421% near the
partitions' pins, 2,528 gcell edges short). The router's own message then
asked for a larger die, and the vertical demand through the column was
about twice what it offered.

3 Fix
=====

The slices stand R90 in two columns of two against the west edge, 20 um
above the core's south edge and below the link pins, with a 40 um channel
before the western column's pins. The outline now follows the partition at
its routed target of 66% (1835.52 x 472.50 um, 123 rows) and a 1.6:1 die,
which gives a column of 1358 um (plan, section 7). The floorplan check
holds the new arrangement.

4 Result
========

The routed figures of both levels at commit 513534d, from the flow's own
slow-corner timing on extracted wires, are given below.

======================  =================  =================
Figure                  flk_stream         flk_top
======================  =================  =================
Die (um)                1835.52 x 472.50   3247.68 x 2029.86
Placed utilization (%)  62.91              27.19
Routed utilization (%)  65.09              36.06
core_clk setup (ns)     +1.042             +1.082
Worst hold (ns)         +0.104             +0.090
Router violations       0                  0
Antenna violations      0                  0
======================  =================  =================

Global routing of the top now finishes, with 4,718 gcell edges over the
adjusted capacity, all with free tracks. Its repair on the global routes
added 11,623 buffers and its hold repair 1,751 hold buffers, which the
hold-buffer budget of 2% of cell area must still be checked against. The
die grew from 5.59 to 6.59 mm2, within the 7 mm2 limit. Sign-off had not
been run on these layouts when this record was written.
