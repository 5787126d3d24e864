.. ==========================================================================
.. partition_area.rst : trials A1 to A4 of the partitions' utilization
.. ==========================================================================

======================================
Partition area, trials A1 to A4
======================================

1 Cause
=======

After the mends, run R11 gave the partitions a routed utilization of
66.38% (release 2.1) and 66.19% (release 3.2), above the target of 66%,
and release 2.1's placed figure of 64.16% stood above the plan's band of
60 to 64%. The outlines are the releases' own and stay fixed. The cell
areas of R11's partition layouts, counted by master from the DEF of each
stage, showed where the area came from in release 2.1 (stage figures from
the reports' cell area):

==========================================  ==========  ===================
Addition                                    Area (um2)  Stage
==========================================  ==========  ===================
Scan flops in place of plain flops              49,100  Scan
Buffers and inverters of placer and repair      17,600  Placement
Tie cells, one for each constant SRAM pin        3,700  Placement
Port buffers                                     3,800  Placement
Clock tree and the repair after it               9,700  Clock tree
Hold buffers, routing and the ECO                2,300  Global route to ECO
==========================================  ==========  ===================

The placement's additions are 1,059 sg13g2_buf_2 and 1,258 inverters, 444
sg13g2_tielo and 68 sg13g2_tiehi, and 423 port buffers; the tree's leaves
were 575 sg13g2_buf_4.

The repair's buffers split nets above the cells' fanout limit of 8, which
sign-off holds, and the port buffers are sign-off's too. Three additions
had no such cause. Each SRAM has 256 constant pins (BIST, port A's read
and port B's write), and repair gave each pin a tie cell of its own. The
placer and setup repair bought slack far beyond the target, +0.70 ns
routed at 130 MHz, with cell area. The clock tree's leaves drive at most 8
clock pins, by the fanout limit, and were all sg13g2_buf_4.

2 Trials
========

Each trial ran the partition of both releases from R11's databases in a
scratch folder at 4 threads, through global route (A1 to A4) and then
routed (A3, A4), with the flow's own figures (reports 7_place.util,
9_grt.util, 11_eco.util and 11_eco.timing). A trial changes the one before
it.

=====  =====================================  ======  ======  ======  =======  ======  ======  ======  =======
Trial  Change                                 2.1                              3.2
-----  -------------------------------------  -------------------------------  -------------------------------
\      \                                      Placed  Global  Routed  Setup    Placed  Global  Routed  Setup
=====  =====================================  ======  ======  ======  =======  ======  ======  ======  =======
R11    None                                   64.16%  66.20%  66.38%  +0.706   63.56%  65.83%  66.19%  +0.308
A1     Placer's buffering not kept            64.42%  66.48%  -       -        63.65%  66.26%  -       -
A2     R11, with macro ties shared, 8 a cell  63.59%  65.99%  -       -        62.92%  65.42%  -       -
A3     A2, with slack spent on area           63.35%  65.79%  65.95%  +0.341   62.89%  65.02%  65.29%  +0.212
A4     A3, with sg13g2_buf_2 clock leaves     63.35%  65.25%  65.46%  +0.232   62.89%  65.30%  65.47%  +0.207
=====  =====================================  ======  ======  ======  =======  ======  ======  ======  =======

A1 left the placer's own buffering out of the netlist (PLACE_KEEP_RESIZE
0). repair_design then put 1,536 buffers on 442 nets from the final
places, more than the placer had kept, and A1 was dropped. In A2 each tie
cell drives up to 8 neighbouring constant pins of one SRAM, 66 cells for
512 pins, and stands outside the pin edge (flow/common/macro_ties.tcl).
A3 has placement and setup repair spend the slack beyond the target on
area (AREA_RECOVERY). A4 lets the tree builder use sg13g2_buf_2. It took
0.5 points off release 2.1's tree, and in release 3.2 it built a tree of
622 sg13g2_buf_2 and 98 sg13g2_buf_8 of about the same area as A3's, so
3.2 came out 0.18 points above A3. One setting serves both releases, so
A4 was kept. Its routed figures stand 0.53 points below the target at
both grades.

3 Layouts
=========

make flow THREADS=8 at commit 681acca gave A4's partition figures again.
The tops at first shared their macros' tie cells as well (1,016 pins on
132 cells) and kept their slack (AREA_RECOVERY 0).

A first run of sign-off's timing, power and parasitics checks on these
layouts failed power and parasitics: each tie cell and its net had the
same name, which the netlist reader refused and the extraction could not
match. The nets take a name of their own from commit 681acca on.

The release run of flk_top_21 on them then failed drc with 19 M2.b
violations (Metal2 space or notch, 0.21 um), all at x = 151.1 um on the
east edge of the FIFO slices, which stand turned W. The router had joined
neighbouring pins of one shared tie net with short Metal2 jogs, whose
notches its own check passed. The partitions' SRAMs, R0 with their pins
on the south edge, passed drc in both releases. The top keeps a tie cell
for each pin from commit c817c9a on (MACRO_TIE_FANOUT 0); it has no
utilization target. make flow at that commit rebuilt the tops alone:

====================  ==========  ==========  ==========  ==========
Figure                flk_stream  flk_top     flk_stream  flk_top
                      _21         _21         _32         _32
====================  ==========  ==========  ==========  ==========
Placed utilization    63.35%      39.38%      62.89%      39.75%
Routed utilization    65.46%      42.03%      65.47%      43.25%
core_clk setup (ns)   +0.232      +1.179      +0.207      +0.398
core_clk hold (ns)    +0.223      +0.212      +0.184      +0.264
Routed DEF MD5        0431a244    e7cf3560    e6ef653b    3787b422
====================  ==========  ==========  ==========  ==========

The placements moved release 3.2's spare groups to 14 in the partition and
35 at the top (7 narrow), which the spare check now holds. A clone of
commit 9145880 built at THREADS=6, as CI does, gave the same four routed
DEFs as THREADS=8, and its route, equivalence, fault, early, floorplan and
spare steps of CI passed.

4 Sign-off
==========

Run R12 is the release run of both releases, ``signoff run --release``
on the four configurations in the work tree beside the locked limits, with
THREADS=8, the partitions at commit 9145880 and the tops at commit
569935e. The partitions' sources and layouts are the same at both commits.
Before it, ``signoff run --record --only slack,power,size,placement,
routing,sdc,constrained,exceptions,corners,parasitics`` (the tops' with
drc as well) renewed the figures that the layouts moved, in commits
9145880 and 569935e. The first such run of the tops counted the top's own
power alone, since no partition had a whole run of the new layout yet; the
second counted the partitions from their release runs.

=======================  =============  ==========  =============  ==========
Figure                   flk_stream_21  flk_top_21  flk_stream_32  flk_top_32
=======================  =============  ==========  =============  ==========
Verdict                  PASS           PASS        PASS           PASS
Checks passed            30             31          29             31
Setup slack (ns)         +0.251         +1.150      +0.148         +0.405
Hold slack (ns)          +0.052         +0.092      +0.044         +0.077
Coverage, lines          99.0%          99.1%       99.0%          99.1%
Coverage, branches       98.1%          98.2%       98.1%          98.2%
Mutants, all             26 of 30       26 of 30    26 of 30       26 of 30
Mutants, control         15 of 20       20 of 20    15 of 20       20 of 20
Cell area (um2)          351,752        717,225     351,830        738,054
Power, typical (mW)      33.8           161.0       40.4           191.4
Static IR drop           0.09%          0.59%       0.06%          0.14%
=======================  =============  ==========  =============  ==========

The last lines of the four runs::

  SIGNOFF PASS flk_stream_21: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS flk_stream_32: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS flk_top_21: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS flk_top_32: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed in each, 16 of 16 items. The
partitions ran on the bench of commit 3584acc, with reset_core's check of
a transfer cut by a core reset, which run R11's partitions had not.

The own checks (make signoff-checks, REL=21 at THREADS=6 and REL=32 at
THREADS=8, on R12's results) passed 9 of 9 for release 2.1 and 10 of 10
for release 3.2, with no pending row:

====================================  ==============  ==============
Figure                                Release 2.1     Release 3.2
====================================  ==============  ==============
Partition utilization, routed         65.46%          65.47%
Flat setup, func, slow (ns)           +0.250          +0.148
Flat hold, func, fast (ns)            +0.083          +0.057
Skew, partition and hierarchy (ns)    0.136, 0.405    0.119, 0.321
Insertion, pin and port (ns)          1.402, 3.063    1.776, 3.768
Hold buffers, partition and top       0.23%, 1.24%    0.27%, 1.60%
Spare groups, partition and top       none            14, 35
====================================  ==============  ==============

make handoff wrote both releases' views on the same layouts. Its own
timing, on the router's parasitics scaled to each corner, reads the
partition's worst setup 0.10 to 0.12 ns below sign-off's (+0.130 and
+0.051 ns), with no negative slack in any session.

A CI run (.ci/run, THREADS=6) on a clean clone of commit 569935e passed 24
of 24 steps in 81 min.

5 Unmet and open
================

The partitions meet the utilization target with 0.53 points to spare,
and give up setup slack for it: +0.148 ns is left at 150 MHz. Trial A4
was kept over A3 for release 3.2 too, where A3 routed 0.18 points lower,
so that one setting serves both releases. The top keeps a tie cell for
each FIFO slice pin. The README's open items list the rest.
