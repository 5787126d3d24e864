.. ==========================================================================
.. outline_resize.rst : placement at the outline of the first synthesis
.. ==========================================================================

=========================================
Outline sized to the first synthesis
=========================================

1 Cause
=======

The first outline (3,170 x 1,980 um, partitions of 2,340 x 460 um) was sized
for the planned 130,000 cells. The first synthesis counted 79,564 logic
cells (22,488 in the top and 14,269 in each partition) with
PIXELS_PER_CYCLE at its largest value of 2, so the sizing rule corrects the
planned size (review finding R6), and the partition placed at 45% against
the 66% that it must reach after routing.

2 Fix
=====

The partition is sized for 60% after placement, since the tree, hold
buffers and routing repair add 5 to 10% of the cell area. A
trial at 2,057.28 um measured 346,135 um2 of placed cells (61.2%), which
set the width to 2,084.64 um. Its height of 114 rows (430.92 um) brings the
die nearest 1.6:1 while the east edge still holds its 112 pins eight
tracks apart. The 313 west pins no longer fit three tracks apart and now
lie two tracks (0.84 um) apart.

The column was first kept at 780.8 um. Beside partitions of 423 um the
top's own cells then filled 77% of it, against 70% at the first outline,
and the top's global overflow grew from 98,680 to 152,034. Trials beside
the same partitions, on the RTL of commit 21ce720 (22,488 cells in the top),
gave the figures below. The column is now 860 um wide, which holds it at
about 70%.

==============  ===================  ====================  ==============
Column (um)     Column cells (%)     Global overflow       Over 100% (%)
==============  ===================  ====================  ==============
780.8                        77.0               152,034            35.6
860                          72.7                89,286            25.3
940                          63.4                57,391            22.1
==============  ===================  ====================  ==============

At the first strip width of 9.2 um the placer moved 36 to 81 port buffers of
the densest pin groups into the channels, and the floorplan check failed on
them. The strip is now 14.4 um wide and holds them all.

The outline of both levels is computed in scripts/outline.py from the
partition's size, the column, the channels, the strip and the grids, and
the make settings of both levels take the die, core and partition origins
from it. The macro scripts place the line-buffer banks against the core's
north-east corner and the FIFO slices around the die's mid-height, read
from the layout. The top's power grid moves its TopMetal2 offset from 20 to
13 um, because at 20 um one strap lay along the north edge of u_stream3 and
met 34 of its TopMetal1 pins over slivers too thin for a via (PDN-0110). The floorplan check now reads its targets
from the same script, holds the outline's aspect ratio and area, holds the
partition's placed utilization within 57% to 63%, and bounds the banks by
a quarter of the partition's width (review finding R11).

3 Result
========

Both levels were placed from a clean build by ``make -j2 flow`` (4 threads
a run, 35 s) on the RTL of commit 68c94aa, and the first outline was placed
again on the same RTL for the figures before. The global overflow comes
from a trial global route of each placed level, which the flow does not
run. The figures are given below.

======================================  ====================  ====================
Figure                                  Before                After
======================================  ====================  ====================
Outline (um)                            3,170.00 x 1,980.00   2,999.04 x 1,863.54
Outline area (mm2)                                    6.277                 5.589
Aspect ratio                                          1.601                 1.609
Partition (um)                          2,340.00 x 460.00     2,084.64 x 430.92
Top column width (um)                                 780.8                 860.0
Partition cell area (um2)                           342,477               343,920
Partition utilization (%)                             45.86                 59.61
Top cell area (um2)                                 882,437               959,188
Top utilization (%)                                   57.24                 60.82
Top column utilization (%)                            69.80                 71.40
Partition core_clk WNS (ns)                           0.224                 0.171
Partition tx_ls_clk WNS (ns)                          3.973                 3.532
Partition recovery WNS (ns)                           0.348                 0.377
Top core_clk WNS (ns)                                 0.255                 0.380
Top aclk WNS (ns)                                     4.293                 3.853
Top rx_ls_clk WNS (ns)                                5.405                 3.951
Top tx_ls_clk WNS (ns)                                4.597                 4.383
Top recovery WNS (ns)                                 0.600                 0.500
Partition global overflow                                 0                     0
Top global overflow                                  98,680                92,663
Top gcells over 100% (% of die)                        18.1                  23.2
======================================  ====================  ====================

No end misses at either level, so every clock is within the target of
about 5% of its period and no failing path is listed. The floorplan check
passed 28 of 28 items in the partition and 51 of 51 in the top.

.. code-block:: text

   PASS  placed utilization: 59.61%, allowed 57.0 to 63.0% for 66% after routing
   PASS  u_line_buffer.u_sram_even.u_macro in the east part: x 688.80 to 1374.29 um, plan 521.16 to 2084.64
   PASS  odd bank against the east edge: 19.63 um from it, plan at most 25.0
   PASS  aspect ratio near 1.6:1: 1.609, allowed 1.52 to 1.68
   PASS  channel between partitions: 39.90 um
   INFO  column: standard-cell area 858391 um2 over 1202168 um2 of column core less FIFO slices, utilization 71.40%

``signoff run --early`` passed lock, sdc, constrained and exceptions at both
levels, with the verdict SIGNOFF PARTIAL. Both grids passed the connection
check on VDD and VSS.

4 Open and not checked
======================

The top's global route is congested before and after the resize, worst at
the pin edges of the FIFO macros (up to 1,238% of what detailed routing can
fill) and on TopMetal1, which it asks for at 101% of its capacity. About
40% of the top's placed cell area is buffers that placement and repair add,
and the top's cell area moved between 908,000 and 959,000 um2 in runs of
the same RTL. A wider column lowers the overflow but does not remove it, so
the top is unlikely to route until its buffering and the FIFO pin access
are improved.

Two rails in the channels beside u_stream1 and u_stream2 have no via up
within two strap pitches (PDN-0257), as one did at the first outline. They
hold no cells, and the grid check finds them connected.

Nothing was routed, so routed overflow, router DRC, hold, the clock tree
and the IR drop are not known. The bench, equivalence and the partition's
timing views at the fast corner were not checked in this run. The pictures
doc/flk_top_placed.png and doc/flk_stream_placed.png were drawn from the
placed DEF at 3.5 and 2.5 um per pixel.
