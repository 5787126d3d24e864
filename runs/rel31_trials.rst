.. ==========================================================================
.. rel31_trials.rst : trials S1 to S4 and B of release 3.1
.. ==========================================================================

==================================
Release 3.1, trials S1 to S4 and B
==================================

1 Cause
=======

Release 3.1 lays release 3.0's RTL out again with spare cells at both
levels and with the top's hold repaired to 0.11 ns instead of 0.08 ns
(plan, section 17). Each spare trial was one ``make REL=31`` of the
partition and then of the top with 8 threads, from the placement stage on,
judged on the flow's reports, on the groups that the placement reported
(reports/spares.txt) and on the own spare check on the routed layouts. A
placement of either level took under 15 s and a whole layout of both levels
under three minutes. Trial B was the routed ECO alone, on release 3.0's
routed top.

2 Trials
========

**S1, one group a grid square.** The first script cut the core into
squares of about 250 um, put a group at the centroid of the cells in each
square that held logic, and added groups where a cell lay beyond 230 um.
The partition got 13 groups and routed clean. Its sign-off failed the
structure check:

::

  fail undriven: 16 undriven nets and pins not listed under [[allow]] what = "undriven":
       spare_g000_sdfrbpq_1_0.CLK, spare_g001_sdfrbpq_1_0.CLK, ...

The flops' clock pins had no net. The script tied only pins whose type in
the database was SIGNAL, and the database marks a flop's clock pin CLOCK.
It now ties every input but the supplies, and the partition's sign-off
then passed every check up to and with the gate-level runs (the run was
stopped after them, for a new layout). Equivalence, RTL, structure, slack,
electrical and constrained accepted the spares with no entry.

**S2, the top.** On the top the same script gave 45 groups, 15 of them
added for the reach, 8 of those in the east strip, 1.3% of the cells. A
staggered grid gave 41. The groups are therefore now chosen from the
points of a 57.6 um grid, one at a time, each the point that serves the
most cells not yet served (plan, section 17.3). At a reach of 250 um this
gave 39 groups and at 300 um, which section 17.2 allows, 30 groups. In the
routed top, the strip's groups stood 2,019 um wide: the strip's rows are
11.04 um long, the 16.8 um flop fits none of them, and the legalizer
carried the cells that did not fit along the row to the column's edge.
Groups now stand in blocks of rows at most 19.2 um wide, and a group whose
row segment is narrower than 19.2 um leaves the flop out.

**S3, 20 um for legalization.** With blocks and narrow groups, the spare
check read the reach beyond its 300 um:

::

  FAIL  flk_stream spare reach um    350.4  limit 300, output337 at (583.9 402.6) from spare_g005
  FAIL  flk_top spare reach um       401.3  limit 300, output468 at (2979.6 1827.6) from spare_g019

The partition's pix_valid port buffer stood at (515.5, 393.1) when the
spares were placed, and the tree stage's timing repair moved it 68 um. At
the top, the strip's groups were still the first script's. The groups now
also serve the ports and the pins of the macros and partitions, and the
cover keeps 40 um of room for later moves.

**S4, 40 um of room.** The partition got 13 groups and the top 33, 7 of them
narrow in the strip, and every item of the spare check passed, with the
worst reach 280.6 um in the partition and 259.3 um at the top. The figures
are listed below, the aclk lead (aclk ahead of the register file's core_clk
registers) on the flow's extraction, and the hold ends those under the
routed ECO's margin before its repair.

=============================  ===========  ===========  ===========  ===========
Figure                          3.0 part.    3.1 part.    3.0 top      3.1 top
=============================  ===========  ===========  ===========  ===========
Spare groups                            --           13           --           33
Spare area (um2)                        --      2,879.5           --      6,521.1
Spare share of the cells                --        0.83%           --        0.92%
Utilization, routed                 64.93%       65.39%           --           --
Hold buffers                         0.26%        0.43%        1.66%        1.25%
Routed hold margin (ns)               0.06         0.06         0.08         0.11
Hold ends under it, routed             71          131          279          242
aclk lead, slow (ns)                    --           --        0.688        0.168
Worst setup, flow (ns)               0.267        0.287        0.647        0.651
=============================  ===========  ===========  ===========  ===========

**B, aclk balanced on the routed top.** On release 3.0's routed top, before
its routed ECO, aclk led the register file's core_clk registers by 0.149
ns. The ECO of the offsets hangs sg13g2_buf_16 repeaters on the core_clk
trunk (the mux output from 0.016 to 0.091 pF, +0.171 ns), so every top
core_clk register arrives 0.535 ns later, and the lead became 0.688 ns on
the flow's extraction. A balance step after the offsets
(flow/common/eco_balance.tcl) measures the lead on the extracted wires and
moves delay buffers behind aclk's mux. The results on release 3.0's routed
top are listed below (lead slow and fast on the flow's extraction, ends
under the hold margin before repair).

==============================  ======  ===============  ====  =======  ==========
Run                             Margin  Lead (ns)        Ends  Buffers  Hold area
==============================  ======  ===============  ====  =======  ==========
Release 3.0 as built            0.08    0.688 / 0.265     279      471       1.66%
Release 3.0, margin only        0.11    0.688 / 0.265     433      843       2.12%
Balance, no offset              0.11    0.049 / -0.004    309      614       1.84%
Balance, offset 0.20 ns         0.11    0.170 / 0.048     304      604       1.82%
==============================  ======  ===============  ====  =======  ==========

With the balance no path between aclk and core_clk was under 0.11 ns
before repair (132 were), and the ends left were the link inputs (132),
the partitions' outputs to the pixel ports and status registers (about
112), the AXI inputs (44) and two tx_ls_clk ends. Release 3.1's own top
balanced in one round, to 0.168 ns slow and 0.049 ns fast on the flow's
extraction, with 972 hold buffers at 1.25% of its cells. Release 3.0's
routed ECO, run again with the balance step left out, gave the same DEF.

3 Not run
=========

The trials ran the sign-off only for S1's partition. The sign-off figures
of release 3.1 are those of its release run (Release 3.1 record).
