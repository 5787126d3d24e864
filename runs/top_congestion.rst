.. ==========================================================================
.. top_congestion.rst : global-route overflow of the placed top
.. ==========================================================================

=====================================
Global-route overflow of the top
=====================================

1 Failure
=========

A trial global route of the placed top (outline of commit 2f6488e, RTL of
commit 6afbd0c) overflowed by 93,221 tracks, with 22.2% of the die over
capacity and TopMetal1 asked for at 101% of its capacity. The worst gcell,
at (317, 662) um, asked for 1,259% of what detailed routing can fill. The
partition's trial route had no overflow. The final congestion report read
as follows.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          378905        168422           44.45%             0 / 11 / 30532
   Metal3          507237        258382           50.94%             5 /  0 / 3290
   Metal4          436534        266557           61.06%             0 / 22 / 32187
   Metal5          578842        273445           47.24%             3 /  0 / 3692
   TopMetal1          45702         46292          101.29%             0 /  4 / 23520
   Total          1947220       1013098           52.03%             8 / 37 / 93221

2 Cause
=======

Two causes were found, one in the netlist and one in the floorplan.

Buffers made 400,904 um2 (41.5%) of the top's 965,156 um2 of placed cells.
Of these, 27,832 cells and 356,399 um2 were put in by the repair passes
inside timing-driven global placement, which ran while the cells were still
spreading and kept what they added. The wires that they buffered were long
only at that moment. These passes also explain why the cell area of the same
RTL moved between runs.

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 250864.397 um^2 (+43.72%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: 109546.220 um^2 (+13.28%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: -15747.179 um^2 (-1.69%)
   [INFO GPL-1013] Total timing-driven delta area: 344663.44 (+60.07%)

Four fifths of the overflow was vertical over the FIFO slices. A slice
blocks Metal1 to Metal4 except narrow Metal2 gaps, so a wire can cross it
only in those gaps or on TopMetal1. The slices stood R0, R0, MX, MX around
one band at mid-height. The outer slice of each pair had its 370 pins in
the 20 um gap behind the inner slice, and every one of them had to cross
the inner slice to reach the band. The stack also cut the column in two, so
that every wire between its north and south halves crossed four slices or
squeezed through the 110 um east of them. The nets on the overfull gcells
over the slices were, by kind: the slices' read data to the FIFO's read
register (216), the framer's word to the slices' write data (163), tie-off
nets shared by the unused BIST and port B write pins of several slices
(about 270), the distributor's words to u_stream0 and u_stream1 (138), the
AXI read data (64) and scan connections between flops on both sides of the
stack (about 200).

The other suspects were cleared. The 144 rx_symbols pins already lie three
tracks apart over 180 um of the west edge beside the framer. The partition
abstract blocks Metal1 to TopMetal1 over the whole partition, but no top
wire has to cross a partition, because every partition pin but the pixel
and Mvid ports lies on its west edge. Blocking the channels between
partitions to cells raised the overflow (trial B below), since the cells
then crowded the column.

3 Fix
=====

The top keeps none of the placer's own buffering (PLACE_KEEP_RESIZE 0 in
its settings, read by the placement script). repair_design then buffers
from the final places. The partition keeps its earlier placement, because
without these passes it missed core_clk by 0.054 ns.

The FIFO slices now form two facing pairs at the south end of the column.
In each pair an R0 slice stands above an MX slice, with 100 um between
their pin edges for the pair's write and read logic, and the pairs stand
back to back, 20 um apart. The lowest slice stands 8.8 um above the core's
south edge. No slice's pins cross another slice, and the column north of
the FIFO is open from the framer to every partition. Only the nets into the
upper pair's band still cross one slice.

The floorplan check now holds the slices in facing pairs, each band at
least 60 um, and the group within 20 um of the core's south edge. The
placed pictures hide the supply grid, and flow/common/route_trial.tcl runs
the trial route, with the congestion report beside the level's reports.

4 Result
========

The trials that decided the fix are given below, each with the trial route
of its placement. Trials A to D also placed the partition without the
placer's buffering, so their tops saw a slightly different partition.

======  ========================================  ==========  ==========  ==========  ==============  ============
Trial   Change                                    Overflow    Over (%)    Worst (%)   Cells (um2)     core_clk (ns)
======  ========================================  ==========  ==========  ==========  ==============  ============
Before  Outline of commit 2f6488e                     93,221        22.2       1,259         965,156         0.495
A       No buffering inside the placer                62,267        18.1         946         806,621         0.481
B       A, channels between partitions blocked        81,918        20.4       1,439         824,765         0.502
C       A, facing pairs at mid-height                 77,059        18.3       1,429         741,079         0.301
D       A, chains stitched after placement           221,957        25.7       2,855         823,221         0.970
After   A, facing pairs at the south end               3,620         5.9         372         722,200         1.042
======  ========================================  ==========  ==========  ==========  ==============  ============

Three further trials on the final settings tested the margins and were not
adopted. A target density of 0.50 spread the cells and gave 35,571, while
0.65 and 0.70 gave 6,057 and 1,585, with no trend between them, so 0.60
stays. A column of 780.8 um gave 22,808, so the column stays 860 um. Two
runs of the final settings gave the same placement and figures.

The figures of both levels before and after are given below.

======================================  ============  ============
Figure                                  Before        After
======================================  ============  ============
Top global overflow                           93,221         3,620
Top gcells over capacity (% of die)             22.2           5.9
Top worst gcell (%)                            1,259           372
Top TopMetal1 demand (%)                       101.3          37.6
Top cell area (um2)                          965,156       722,200
Top buffer area (um2)                        400,904       148,683
Top column utilization (%)                      72.0          56.4
Top core_clk WNS (ns)                          0.495         1.042
Top aclk WNS (ns)                              3.819         4.649
Top rx_ls_clk WNS (ns)                         4.268         3.418
Top tx_ls_clk WNS (ns)                         3.890         4.261
Top recovery WNS (ns)                          0.806         1.836
Partition global overflow                          0             0
Partition cell area (um2)                    343,395       343,395
Partition core_clk WNS (ns)                    0.189         0.189
======================================  ============  ============

No end misses at either level. With the global-route layer adjustments
for IHP at size (0.65 on Metal2, 0.5 on Metal3 and 0.15 above) the same
placements overflow by 189,332 before and 36,100 after, nearly all of it
vertical in the column and three fifths of it on Metal2.

The floorplan check passed 28 of 28 items in the partition and 52 of 52 in
the top, and ``signoff run --early`` passed lock, sdc, constrained and
exceptions at both levels. Both grids passed the connection check. Both
levels were placed by ``make -j2 flow`` with four threads a run (47 s).

5 Open and not checked
======================

The remaining overflow lies over the upper FIFO slice, which the framer's
write data (130 nets) and some of the read data still cross. Nothing was
routed in detail, so routed overflow, router DRC, hold, the clock tree and
IR drop are not known. Whether the routing stage takes the layer
adjustments above is not decided, and with them the top still overflows by
36,100.

The plan's floorplan text and its table of macro positions still give the
FIFO at mid-height, and the review table has no entry for the new
arrangement. The write and read logic lies mostly north of the slices
rather than in their bands, which was not constrained.
