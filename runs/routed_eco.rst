.. ==========================================================================
.. routed_eco.rst : Liberty revision, routed ECO and partition views
.. ==========================================================================

===========================================
Liberty revision, routed ECO and views
===========================================

1 Cause
=======

The first whole sign-off (commit 4a9b9ca) left three misses in the own
checks: the FIFO B_CLK offsets at 1.287 to 1.290 ns, flat hold at
rx_symbols[23] (-0.022 ns func, -0.029 ns shift, fast), and the partition's
routed utilization at 64.6%. Three causes were found.

- The layout stages and the own checks read the kit's cell Liberty of
  revision 0.1.4, while the sign-off times with the platform's copy of
  revision 0.1.3, whose delay tables differ. Flat timing of the 4a9b9ca
  data with the platform's copy met hold at rx_symbols[23] by +0.009 ns
  (func, fast) against the sign-off's +0.007. In shift the sign-off credits
  0.029 ns of clock reconvergence pessimism that flat timing does not,
  which leaves +0.004 against +0.030.
- The offsets are tuned on global routes, which read the top's core_clk
  tree about 0.3 ns off its routed delay, and the tune's estimate gave new
  nets no wire (GRT-1271).
- The partition's timing views were written with the wires extracted in
  the session but never timed, so their outputs came up to 0.9 ns early at
  the slow corner.

2 Fixes
=======

The flow and the own checks read the platform's Liberty (synthesis gives
the same counts). The partition was narrowed to 1,813.44 um (plan, section
7.5). A routed ECO stage, 11_eco, measures each early group on the SPEF
against the mean of its clock's registers and adds or removes lag buffers,
feeds an early buffer whose pins' slew exceeds 0.4 ns through repeaters,
and puts a hold buffer ahead of each end under 0.06 ns at the fast corner,
each change routed incrementally. The partition's views now read the
routed SPEF. The runs below are sign-off slack runs (--only slack) and the
own checks on the flow of each state, in build folders that are not kept.

=====  ==============================  ========  ========  ========  ========  =================================
Run    State                           Setup     Hold      Setup     Hold      Own checks
                                       stream    stream    top       top
=====  ==============================  ========  ========  ========  ========  =================================
S1     4a9b9ca, whole sign-off         +0.680    +0.040    +1.366    +0.007    B_CLK 1.29, flat hold -0.029
s1     new outline, platform Liberty   +0.524    +0.017    +1.511    +0.021    not run
s3     ECO, hold at 0.06 ns fast       +0.523    +0.041    +1.400    +0.030    7 of 8, B_CLK slew 0.813 ns
s6     repeaters, views from SPEF      +0.523    +0.041    +0.783    +0.039    7 of 8, flat hold -0.057 scan_in
=====  ==============================  ========  ========  ========  ========  =================================

On s6 the offsets are 0.94 to 1.04 ns at every SRAM clock pin, the
partition's utilization is 65.80%, the hold buffers take 0.24% and 1.81%,
and the clock slew passes. Slack is in ns, func, slow for setup and fast
for hold. The top's slow-corner hold margin of the repair fell from 0.1 to
0.05 ns; repair_timing at the fast corner on the routed top had buffered
about 390 ends for one under the margin and pushed the hold buffers to
2.32%, so the ECO inserts one buffer ahead of each end under the margin.

3 Open
======

With the views written from the SPEF the top's core_clk flops now arrive
about 0.5 ns after the partitions' (skew through the hierarchy 0.575 ns
against 0.133), and flat timing, which counts the port budgets from the
mean of all core_clk flops, misses hold from scan_in[0] by 0.057 ns. The
top's own sign-off meets it. The tree is to be balanced again to the new
views; the row flat_hold_scan_in lists it. No whole sign-off was run on
this state.

4 Antennas across partition edges
=================================

The stricter copy of the kit's antenna deck that the sign-off's notes give
for nets across a hardened block's edge ran once, in the background, on
the top's merged GDS of an intermediate layout of this work (the first
version of the ECO stage, partitions merged). It took 20 minutes and its
report holds no violation. It has not run on the final layout.
