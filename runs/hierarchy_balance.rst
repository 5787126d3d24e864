.. ==========================================================================
.. hierarchy_balance.rst : the top's tree balanced to the partitions' views
.. ==========================================================================

=======================================================
The top's core_clk tree balanced to the partitions
=======================================================

1 Cause
=======

After the partition views were written from the routed SPEF (run
routed_eco, state s6), flat timing missed fast-corner hold from scan_in[0]
to u_regs.nvid_q[71] by 0.040 ns (func) and 0.043 ns (shift). The own
clock-tree check gave the reason: the top's core_clk registers arrived
about 0.39 ns after the partitions' (skew through the hierarchy 0.575 ns),
and flat timing counts the port budgets from the mean of all core_clk
registers, three quarters of which sit in the partitions.

A probe of the routed top (slow corner, SPEF) read the partitions'
core_clk pins at 1.47 to 1.50 ns and the top's register mean at 3.137 ns,
1.63 ns apart, where a partition's registers lie about 1.20 ns behind its
pin. The tree builder balanced the pins with the views' insertion, but the
tree stage's estimate already left them 1.51 ns apart, and the routes
added 0.12 ns more.

2 Fixes
=======

- Each partition's abstract now also writes its clock insertion: the mean
  arrival at the registers of each clock port, counted from the port, at
  the slow corner on the routed wires, with the constraints' driving cell
  (flk_stream.insertion: core_clk 1.1986 ns, tx_ls_clk 1.3686 ns).
- At the top, the partitions' core_clk pins are taken off the tree like the
  SRAM clock pins, and each hangs on an early node of its own that leads
  the top's register mean by that insertion (BLOCK_EARLY_PINS). At the tree
  stage it is aimed 0.30 ns earlier still (BLOCK_EARLY_BIAS), since the
  routed ECO can only make it later, with lag buffers. The global-route
  tune leaves these groups to the ECO and keeps the root buffers of a tap
  that feeds one. tx_ls_clk has no register at the top and stays on the
  tree builder's tree.
- The router's hold repair at the global route put 1,695 buffers (1,682
  with no margin) on 22 to 78 pixel-port ends whose worst slack was
  0.043 ns under the margin: it is replaced at the top by one buffer ahead
  of each end under the margin, a round at a time (hold_ends.tcl), which
  took 78. The partition keeps the repair command.
- The fast-corner ECO margin rose from 0.06 to 0.11 ns and its rounds from
  3 to 5: at rst_boundary_q[1] to u_stream1 core_rst_n the layout read
  +0.06 ns, the sign-off +0.021 and flat timing -0.023 (state s8).

One attempt was taken back: letting a partition's group add delay on the
registers' side of its tap, for the late u_stream1 pin, took eight buffers
without closing it and left u_stream0's pin 3.3 ns late, with setup at
-1.9 ns in the layout's own report.

3 Runs
======

Sign-off slack runs (--only slack) and the own checks (make
signoff-checks) on the flow of each state, in build folders that are not
kept; setup is func at the slow corner, hold func at the fast corner.

=====  ==============================  ========  ========  =======  ========  ========  =====================
Run    State                           Setup     Hold      Hold     Skew      Hold      Own checks
                                       top       top       flat     hier.     buffers
                                                                              top
=====  ==============================  ========  ========  =======  ========  ========  =====================
s6     before (run routed_eco)         +0.783    +0.039    -0.040   0.575     1.81%     7 of 8
s7     partition pins on early nodes   +1.240    +0.055    +0.018   0.239     2.30%     7 of 8
s8     hold one buffer an end          +1.223    +0.021    -0.023   0.288     0.32%     7 of 8
s9     ECO hold margin 0.11 ns         +1.223    +0.053    +0.010   0.288     0.56%     8 of 8
=====  ==============================  ========  ========  =======  ========  ========  =====================

The partition's figures did not move (setup +0.523, hold +0.041, hold
buffers 0.24%). On s9 the partitions' core_clk pins lead the top's
register mean by 1.201, 1.081, 1.186 and 1.218 ns against 1.199 ns; the
u_stream1 pin stays 0.12 ns late, since its group can only be made later,
and its reset and scan inputs are the tightest hold ends. Every SRAM clock
offset holds within 0.100 ns (FIFO B_CLK 0.92 to 0.95, A_CLK 0.97).

4 A stale netlist
==================

The first whole sign-off from a clean checkout of this state stopped at
the top's global route (GRT-0116: 136 nets into the strip east of
u_stream0 over 57 tracks). Synthesis did not count the cell Liberty among
its inputs, so the work tree's netlists of both levels were still those of
the kit's later cell Liberty, while a clean checkout synthesizes with the
platform's copy that the flow reads since run routed_eco. Runs s6 to s9
timed those stale netlists. Synthesis now counts the cell Liberty too,
and the work tree's netlists equal the clean checkout's.

On the clean netlists the partition's insertion reads 1.472 ns. The early
groups of the top then left the first partition 0.5 ns earlier than aimed,
because the later groups' early buffers load the tree and delay the
registers, and the 0.30 ns aim earlier gave 341 hold ends at the pixel
ports and 1,522 hold buffers at the tree stage, 507 of them in the 14.4 um
strip beside u_stream0. Three changes followed: each partition group is
measured again once every group hangs on the tree and given lag buffers
while it leads by more than 0.05 ns; a group may no longer hang on another
group's early node or lag buffers (u_stream3 hung on u_stream0's node and
moved with its lags); and the aim earlier is 0.15 ns.

=====  ==============================  ========  ========  =======  ========  ========  =====================
Run    State                           Setup     Hold      Hold     Skew      Hold      Own checks
                                       top       top       flat     hier.     buffers
                                                                              top
=====  ==============================  ========  ========  =======  ========  ========  =====================
s10    clean netlists, groups          +0.755    +0.097    +0.059   0.314     1.12%     8 of 8
       measured again
=====  ==============================  ========  ========  =======  ========  ========  =====================

On s10 the partition has setup +0.697 ns, hold +0.055 ns, utilization
65.83% and hold buffers 0.18%; the partitions' core_clk pins lead the
top's register mean by 1.401 to 1.528 ns against 1.472 ns, and the FIFO
offsets read 0.96 (A_CLK) and 1.06 ns (B_CLK) in the layout's own report.
The whole sign-off's figures are those of the README.
