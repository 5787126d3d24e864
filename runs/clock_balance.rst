.. ==========================================================================
.. clock_balance.rst : aclk balance, offsets on global routes, diodes
.. ==========================================================================

==========================================
aclk balance and offsets on global routes
==========================================

1 Failure
=========

The first routed top (commit ca018f2, with the crosstalk cures off) missed
hold in the flow's own routed timing on 33 core_clk endpoints, all
configuration registers of u_regs, by up to 0.39 ns:

.. code-block:: text

   Startpoint: u_regs.access_wstrb_q[2]$_DFFE_PP0P_ (clocked by aclk)
   Endpoint:   u_regs.gen_stream[1].nco_q[21]$_DFFE_PP0P_ (clocked by core_clk)
      0.41 ^ u_regs.access_wstrb_q[2]$_DFFE_PP0P_/CLK
      1.77 ^ u_regs.gen_stream[1].nco_q[21]$_DFFE_PP0P_/CLK
     -0.39   slack (VIOLATED)

A first fix, buffers at the aclk port, passed func at sign-off but failed
shift at all three corners (-0.70 ns slow, 255 endpoints, from
u_regs.request_q to u_regs.core_state_q), because scan_clk enters behind
the port. The same sign-off run failed 13 nets into the partitions' in_data
pins on antenna ratio (up to 326 against 200) and two register outputs on
capacitance (312.9 and 301.5 fF against 300). The project's offset check,
timed flat on the routed levels, read the line-buffer macros 1.20 ns and the
FIFO macros 1.22 to 1.28 ns ahead of their registers, against 1.0 +- 0.1 ns.

2 Cause
=======

The top's core_clk registers are balanced to the partitions' pins plus the
partitions' insertion delay, so they sit near 2.35 ns, while the aclk tree
of 101 registers had 0.66 ns. The placement estimate priced the partition's
long wire from the core_clk pin to the macros at 0.47 ns against 0.22 ns on
global routes and in extraction, so the tree stage set the early node 0.2
ns too early. The router's own extraction, timed in the same session,
reported clock buffers up to 40% faster than the same parasitics read back
from SPEF, as sign-off reads them, which hid part of both faults in the
flow's reports. The router's antenna check passed the nets into the
partitions, which the sign-off's check fails.

3 Fix
=====

- Root buffers behind the aclk clock mux bring the aclk registers to the
  mean arrival of u_regs' core_clk registers, in func and shift alike, and
  the clock muxes are no longer copied by the tree builder.
- On the global routes, the offsets and the aclk balance are set again by
  adding or removing root buffers and sizing the early buffer.
- Every net into a partition's input pin gets an sg13g2_antennanp beside
  the pin (904 diodes).
- repair_design keeps 15% of margin on capacitance and slew.
- The routed stage times the layout from its SPEF.

4 Result
========

The figures before and after are given below, the after column from the
flow at commit db9bdea and the sign-off at commit 4a9b9ca. The flow's own
routed timing is at the slow corner.

==========================================  ===============  ===============
Figure                                      Before           After
==========================================  ===============  ===============
Top hold, flow, slow                        -0.387 ns        +0.144 ns
Top hold, sign-off shift, slow              -0.698 ns        +0.210 ns
Top hold, sign-off func, fast               n/a              +0.007 ns
Top antenna nets, sign-off                  13               0
Top slew and capacitance pins, sign-off     2 and 2          0 and 0
Line-buffer offset, flow routed             1.21 ns          0.941 to 0.953 ns
FIFO A_CLK offset, flow routed              1.10 to 1.13 ns  0.957 to 0.959 ns
FIFO B_CLK offset, flow routed              1.20 to 1.22 ns  1.294 to 1.296 ns
==========================================  ===============  ===============

Two steps were added on the way, each for a sign-off failure of its own:
the scan clock's port buffer is made strong and kept from repair (shift
hold of -0.327 ns, core_clk 1.2 ns late behind weak buffers), and the
electrical repair runs again after the timing repair (two pins over their
slew limit and one over its capacitance limit). The early buffer stays at
sg13g2_buf_4 or larger, since sg13g2_buf_2 left the FIFO's B_CLK pins at
0.695 ns of slew.

The FIFO's B_CLK offset is still outside its tolerance. The tune reads the
top's core_clk tree on global routes about 0.3 ns off its routed delay,
more than the 0.1 ns bias that the top's settings allow for, and the
figure moved between 1.0 and 1.3 ns from run to run as the repairs changed
the tree. A tune of the root buffers on the routed layout, by ECO with the
parasitics read from SPEF, is the fix still to write.
