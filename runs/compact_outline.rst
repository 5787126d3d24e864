.. ==========================================================================
.. compact_outline.rst : trials D1 to D5 of release 2.0's compact die
.. ==========================================================================

======================================
Compact outline, trials D1 to D5
======================================

1 Cause
=======

Release 2.0 lays release 1.2's RTL out again on a die of at most 5.6 mm2
near 1.6:1. The partitions keep their core area for 66% after routing, so
the die shrinks in the top's column, from 1,380 um to 936 um. On the
earlier outline of 5.59 mm2, with a column of 860 um, the top's global
route had stopped at 417% near the partitions' pins (run fifo_columns).
The trials below judged each change at the trial global route of the
placed top and confirmed it with a routed layout. Each was one ``make
OUTLINE=compact`` of both levels (trials D1 to D4 in the work tree, D5 in
a scratch copy of it), with the flow's own slow-corner timing on the
extracted wires.

2 Trials
========

The outline of plan section 7.9 (2,981.76 x 1,863.54 um, partitions of
1,991.04 x 430.92 um, commit 3dcde77) routed at the first trial, D1, with
no router violation at either level. Its top took 10.7 min, 7.2 of them in
detailed routing, and the placer had put 180 of the top's logic cells
(FIFO, framer, register file) into the channels between partitions, which
the plan keeps for wires. Soft blockages over the channels (D2) still let
70 in, through the legalizer and the repair, and placement blockages (D3,
commit 1451bef) left none.

The nets across the column's cuts were then counted by kind with
scripts/cut_crossings.py (plan, section 7.9). Scan links came out at 160
to 230 nets a cut, and the buses to the partitions crossed the column's
middle far from the partitions they serve. The cause was in
flow/common/scan_stitch.tcl, which sorts the chain heads by band and then,
as its outer sort, by the serpentine key, so that every chain runs by x
over the whole height:

.. code-block:: tcl

   foreach head [lsort -integer -index 1 [lsort -integer -index 0 $heads]] {

Each link then crossed a random part of the column, and in the
timing-driven placement the links pulled their flops apart. D4 (commit
687678c) sorts by band last (SCAN_ORDER rows) at both compact levels.
Release 1.0 keeps its order, and its layouts rebuilt with the same DEF
MD5s. D5 added, on D4's order, fences beside each partition for the
distributor's registers of that partition and every top register that
drives one of its inputs or captures one of its outputs (about 300 cells
a partition). The fences had to be made after the scan swap, which
replaces the flops. They lowered the area over the router's fill limit
from 1.3% to 0.3%, but the busiest cut stayed at 1,556 nets, and the
tree stage stopped with "early_clock: no tree node times the pins of
_00607_". With the chains in rows the distributor's registers already
stand beside their partitions, so D4 was kept.

The trial routes and routed layouts of the top are compared below.

=====================================  ==========  ==========  ==========  ==========  ==========
Figure (top)                           D1          D2          D3          D4          D5
=====================================  ==========  ==========  ==========  ==========  ==========
Channel blockages                      none        soft        placement   placement   placement
Scan order                             columns     columns     columns     rows        rows
Fences                                 no          no          no          no          yes
Logic cells in the channels            180         70          0           0           not routed
Trial route demand (gcell tracks)      711,872                 807,899     408,579     416,541
Die over the fill limit (%)            10.6                    7.9         1.3         0.3
Nets at the busiest cut                                        2,286       1,557       1,556
core_clk setup, routed (ns)            +0.842                  +0.606      +1.308
Worst hold, routed (ns)                +0.187                  +0.291      +0.244
Router violations                      0           0           0           0
Hold buffers of the routed ECO                                 580         400
Cell area, routed (um2)                728,050                 745,357     700,580
Flow of the top (min)                  10.7        6.0         7.3         2.6
=====================================  ==========  ==========  ==========  ==========  ==========

Fields left empty were not read for that trial. D1's trial route counted
no cut, and D5 was not routed past the tree stage.

3 Result
========

D4's partition routes at 65.56% of its core less the banks (own
utilization check on the routed DEF, band 62.9% to 66.0%), with core_clk
setup +0.699 ns, hold +0.195 ns and no router violation. Both floorplan
checks pass (28 of 28 items in the partition, 54 of 54 at the top). At the
top's busiest cut (y = 1,167 um) the routed wires use 32% of Metal2's
tracks, 66% of Metal4's and 21% of TopMetal1's inside the column. The
partition's sign-off on D1's layout passed every check but the record,
which the configuration had not yet had.

A trial hand-off of D4 timed both levels and the flat hierarchy at every
mode and corner with positive setup and hold (flat: +0.591 ns setup at
the slow corner, +0.051 ns hold at the fast corner in shift), held every
scheduled offset within 0.085 ns of 1.0 ns at the slow corner, and put
hold buffers at 0.23% of the partition's and 1.21% of the top's cell
area.

4 Open and not checked
======================

The FIFO slices' A_CLK offset is the closest to its tolerance: the routed
ECO left it 1.057 ns early on the flow's wires, and the trial hand-off
read 1.085 ns flat with the maximum parasitics, against 1.0 +- 0.1. The
ECO's lag buffers step by more than the error, so its three rounds did
not move it. Sign-off and the own checks on the final layouts are
recorded in runs/release_2_0.rst.
