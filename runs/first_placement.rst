.. ==========================================================================
.. first_placement.rst : first placement of the partition and the top
.. ==========================================================================

=====================================
First placement, partition and top
=====================================

1 Run
=====

``make -j2 flow`` took both levels from synthesis through placement at full
size, the partition first, and placed the top with the four partitions as
hardened blocks from the partition's placed abstract. The flow SDC of each
level was read at every stage, with 5% derates and 3% setup uncertainty, and
timing was repaired at the slow corner only. Clocks are ideal before the
tree, so these slacks leave out skew and insertion delay. From a clean build
the flow took 46 s with six threads a run, and the whole of ``.ci/run`` took
3 min 33 s.

2 Timing
========

The worst setup slack of each clock and of the recovery checks after
placement is given below. No end misses at either level, so the placement's
target (within about 5% of each period) is met and no failing path is
listed.

==========  ============  ===========  ==============  ========
Level       Group         Period (ns)  Worst (ns)      Failing
==========  ============  ===========  ==============  ========
flk_stream  core_clk            7.692           0.079         0
flk_stream  tx_ls_clk          14.814           2.748         0
flk_stream  asynchronous                        0.171         0
flk_top     core_clk            7.692           0.471         0
flk_top     aclk               15.384           2.902         0
flk_top     rx_ls_clk          14.814           3.515         0
flk_top     tx_ls_clk          14.814           4.082         0
flk_top     asynchronous                        0.840         0
==========  ============  ===========  ==============  ========

The partition's recovery checks start at core_rst_n, whose input delay is
4.6 ns, and pass the scan_mode bypass of the core reset, because the flow
SDC leaves scan_mode free. In the functional mode that path is held off.

An earlier trial of the top, on RTL of this working tree before the top's
flow SDC existed and with a stand-in SDC, missed core_clk by 6.4 ns inside
the register file. Its worst paths read as follows.

.. code-block:: text

   clock      slack_ns  depth  start_unit  end_unit  start -> end
   core_clk     -6.445     60  u_regs      u_regs    u_regs.access_addr_q[5]/Q -> u_regs.group_stream_q[19]/D
   core_clk     -5.787     45  u_regs      u_regs    u_regs.core_state_q[0]/Q -> u_regs.group_stream_q[9]/D
   core_clk     -3.608     28  u_xfifo     u_xfifo   u_xfifo.rd_ptr_q[4]/Q -> u_xfifo.tag_stage_q[2]/D
   core_clk     -1.158     34  u_ref_timer u_ref_timer u_ref_timer.period_q[19]/Q -> u_ref_timer.ref_count[76]/D

The register file and FIFO RTL that this run placed no longer hold these
paths, and the top meets core_clk with 0.47 ns to spare.

3 Floorplan and utilization
===========================

The placed figures are given below. Utilization is the standard-cell area,
without fill, tap or decap, over the core area less the macro area, where
the top counts its partitions as macros.

============  ================  ================  ================  ==================
Level         Cell area (um2)   Free core (um2)   Utilization (%)   Target (%)
============  ================  ================  ================  ==================
flk_stream    337,954           746,744           45.3              66 after routing
flk_top       883,223           1,533,205         57.6              None
============  ================  ================  ================  ==================

The partition stands at 45% because its RTL holds half the planned cells
(first synthesis record). The top's column is fuller than planned, with 6,397
registers, most of them the framer's queue and the FIFO's tags.

scripts/check_floorplan.py passed all 27 items of the partition and all 48 of
the top: outline, keep-outs, pin sides, the line-buffer macros R0 along the
north edge within x = 944 to 2,320 um (review finding R11), the partitions'
stack and channels of 39.8 um, the FIFO slices, routing and supply layers,
and the chains.

4 Scan and power grid
=====================

The chains stitched after the first global placement are given below. The
rst_boundary_q flops and the reset synchronizers' flops stay plain (3 in the
partition, 18 in the top).

==========  =====  ============  ======
Level       Chain  Domain        Flops
==========  =====  ============  ======
flk_stream      0  core_clk       3,011
flk_stream      1  tx_ls_clk        310
flk_top         0  core_clk       2,045
flk_top         1  aclk              97
flk_top         2  rx_ls_clk      4,237
==========  =====  ============  ======

The top's rx_ls_clk chain is longer than the plan's 3,000 flops, because it
holds the framer's queue as well as the FIFO's tags. Both grids passed the
connection check on VDD and VSS (``All shapes on net VDD are connected``).

5 Sign-off checks
=================

``signoff run --early`` on each level's placed DEF passed lock, sdc,
constrained and exceptions, with the verdict SIGNOFF PARTIAL at both levels.
``signoff run --only lock,design,bench`` failed in bench at both levels, since
no bench run passes yet on this RTL.

6 Not checked
=============

Nothing was routed, so overflow, router DRC, hold and the IR drop are not
known. The clock tree, the offset schedule of the SRAM clocks and the fast
corner were not run. Equivalence was not checked.
