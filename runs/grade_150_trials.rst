.. ==========================================================================
.. grade_150_trials.rst : trials G1 to G5 of the 150 MHz grade
.. ==========================================================================

==================================
150 MHz grade, trials G1 to G5
==================================

1 Cause
=======

The 150 MHz grade lays release 1.2's RTL, with the core clock at 6.667 ns,
out on release 2.0's compact outline with release 2.0's floorplan scripts.
Each trial was one ``make GRADE=150`` of the partition and then of the top,
with 8 threads, judged on the flow's own reports, on the worst path of each
unit and loop (flow/common/unit_paths.tcl) and on ``signoff run --only``
of the timing, logic and layout groups (the bench patch did not exist yet).
A whole trial of both levels took under two minutes.

2 Trials
========

**G1, release 2.0's schedule.** The partition routed with the flow's WNS at
+0.062 ns, but the worst path read from the routed wires was the 512x32
read into even_pixel_q[12] at -0.015 ns. The macros' routed offset was
0.902 ns against 1.0: the tune on the global routes had stepped from
+0.099 to -0.080 ns of error and kept the smaller error, and the routed ECO
only adds lag buffers, so it could not bring the offset back. The
partition's sign-off run gave setup +0.010 ns, and the partition's slow
view carried a minimum period of 6.673 ns at core_clk, which the top's run
failed (min_period -0.006 ns at u_stream0/core_clk to u_stream3/core_clk).
The top's tree stage first stopped:

::

  early_clock: _00607_ root delay 3, offset 0.975 from _00607_
  Error: cts.tcl, 54 early_clock: no tree node times the pins of _00607_

After the FIFO's B_CLK group, which had taken three root delays, the first
partition pin needed a node 0.397 ns after the root, and the root itself
came later. The early clock script now delays the registers behind the
root in that case, as for a root that is too late (commit a0f664b), and
the top then routed with core_clk at +0.519 ns.

**G2, line-buffer macros 1.2 ns early.** With EARLY_CLOCK_OFFSET 1.2 and
the global routes aiming 0.1 ns past it (CLOCK_TUNE_BIAS -0.10), the
routed offset came to 1.223 ns and the read to capture to +0.283 ns. The
partition's sign-off gave setup +0.320 ns and hold +0.052 ns, and its view
a minimum period of 6.395 ns. The top's sdc check failed:

::

  fail period/func: aclk: 13.334 ns (at most 13.333, [[timing.clock]] period_ns)

aclk is generated from core_clk with a ratio of 2. The grade's constraints
now declare core_clk at 6.6665 ns, which keeps aclk at 13.333 ns.

**G3, core_clk at 6.6665 ns.** The partition's sign-off gave setup +0.254
ns and hold +0.040 ns, and failed one electrical item:

::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_rst_n

Setup repair at placement had rebuffered tx_rst_n's path to the output
stage's reset synchronizer, which is bounded to one core period, and taken
its port buffer out. PORT_BUFFERS_KEPT holds the input port buffers with
set_dont_touch from buffer_ports on (commit 39e3ddb), and the
rebuilt partition's tx_rst_n drives its buffer alone. The top's run on G3
gave setup +0.632 ns and hold +0.015 ns.

**G4, a supply pair between the FIFO slice columns.** The top's first
whole sign-off run with the grade's bench failed static IR drop on VSS:

::

  fail drop/VSS: 1.6887 % (at most 1.5), 20.3 mV at clkbuf_6_6__f__00607_ (175.44, 956.729)

Every node of the rows at x = 153.6 to 189.1 um between the two columns of
FIFO slices read about 20 mV, against 0.34 mV on average. The top's
TopMetal1 straps alternate VDD and VSS every 30 um, and in that 40 um
channel only a VDD strap lands (x = 174.8 um), while the VSS straps at
144.8 and 204.8 um lie on the slices, where no via reaches a rail. The
channel's VSS rails were therefore fed through the slices' own pins.
Release 2.0 has the same weakness, with 0.71% at the same place (run R7).
At 150 MHz the channel holds the read-data flops and a core_clk leaf
buffer, which more than doubled the drop. PDN_FIFO_CHANNEL_PAIR puts a 1 um Metal4
pair 8 um into the channel, joined to the rails and to TopMetal2 as the
east strip's is, for the grade only (commit 1259a6d). Release
2.0's layout keeps its grid. The top's drop then read 0.15% on VSS and
0.07% on VDD.

**G5, the top's hold margin.** With the supply pair, the top's own check
of the hold-buffer area failed:

::

  FAIL  flk_top hold buffers pct                             2.12  limit 2.0, 1674 cells of 15187 um2 in 715841 um2 of standard cells

The routed ECO's hold stage, with release 2.0's margin of 0.11 ns, found
433 endpoints under it, most of them the register file's core_clk
registers fed from the aclk access registers, and added 843 buffers. The
margin covers the 44 ps by which flat timing reads the partitions' reset
pins under the sign-off's views (run hierarchy_balance) with about 65 ps to
spare. A margin of 0.08 ns (flow/flk_top/grade150.mk, commit 38b03bb) left
279 endpoints under it and 471 buffers, 1.66% of the top's cell area, and
the sign-off's fast-corner hold stayed at +0.075 ns.

3 Figures
=========

The trials' figures are given below. Setup and hold are the sign-off's at
the slow and fast corners, the offset is the flow's routed figure, and the
hold buffers are the own check's on the routed DEF.

========================================  ==========  ==========  ==========
Figure                                    G1          G2          G3
========================================  ==========  ==========  ==========
Partition setup (ns)                          +0.010      +0.320      +0.254
Partition hold (ns)                           +0.058      +0.052      +0.040
Read to capture, routed (ns)                  -0.015      +0.283      +0.253
Line-buffer offset, routed (ns)                0.902       1.223       1.185
Insertion below the partition pin (ns)         1.434       1.704       1.827
Top setup (ns)                                     -      +0.749      +0.632
Top hold (ns)                                      -      +0.059      +0.015
Top hold buffers (% of cell area)                  -        1.76        1.84
Partition hold buffers (%)                         -        0.35        0.26
Partition utilization, routed (%)              64.60       64.78       64.78
========================================  ==========  ==========  ==========

The top's hold buffers rose from release 2.0's 1.21%. Most of them sit on
the register file's paths between aclk and core_clk, on the framer's
inputs and on the pixel ports, whose clocks now arrive 3.5 ns after the
port instead of 3.0 ns, with more on-chip variation on each side.

4 Not checked
=============

The trials ran no bench, power, IR, DRC or LVS, and no own check besides
the hold-buffer area and utilization.
