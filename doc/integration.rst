.. ==========================================================================
.. integration.rst : chip integration notes for Bansko-FLK
.. ==========================================================================

==============================
Bansko-FLK integration notes
==============================

1 Block
=======

Bansko-FLK is delivered as one hard block, flk_top, which contains its four
stream partitions and 12 SRAM macros. It has no pads. Its ports, link
format and registers are specified in Bansko-FLK ports and registers, and
its floorplan and clocking in Bansko-FLK plan. The outline is given below.

==========================  ================================================
Item                        Value
==========================  ================================================
Outline                     2,999.04 x 1,863.54 um, origin at the lower left
Area                        5.59 mm2
Aspect ratio                1.61:1
Signal layers               Metal1 to TopMetal1
Power layer                 TopMetal2
Kit                         IHP SG13G2, 1.20 V core supply
==========================  ================================================

The outline is fixed at RTL freeze. The block uses every routing layer,
with TopMetal2 for its power straps, so no chip wire is planned over it.

2 Ports and budgets
===================

The port groups and their budgets are listed below. Delays count from the
mean clock arrival at the block's registers, and their minimum is 0 ns. The
block assumes sg13g2_buf_4 driving every input and 20 fF on every output.
Every output is driven from a register, except scan_out, which comes from
the last flop of a chain.

=====================  =====  ==========  =========================================
Ports                  Edge   Clock       Budget
=====================  =====  ==========  =========================================
rx_symbols[143:0]      West   rx_ls_clk   Input 6.7 ns
s_axi_*                North  aclk        Input 6.9 ns, output 6.9 ns
master_vsync           North  None        Asynchronous, two-flop synchronizer
The four resets        North  None        Asynchronous assertion, see section 4
scan_mode, scan_en     North  None        Static in each mode, see section 5
scan_in, scan_out      South  scan_clk    Input 20 ns, output 20 ns, shift only
pix{n}_*               East   core_clk    Output 3.5 ns
dptx{n}_*              East   tx_ls_clk   Output 5.9 ns
=====================  =====  ==========  =========================================

The east pins of port n lie on the 431 um of the east edge beside
u_stream{n}, with u_stream0 at the north (y = 1,422.54 to 1,853.46 um).
master_vsync must stay high and low for at least two core_clk cycles (15.4
ns) each, so that its synchronizer sees every rising edge.

3 Clocks
========

The clock ports are listed below with what the block expects of them.

=========  =========  ===================  ===================================================
Port       Frequency  Source               Requirement
=========  =========  ===================  ===================================================
core_clk   130 MHz    Hub PLL              Main clock
aclk       65 MHz     Hub PLL, divided     Edge aligned with core_clk. The block is timed with
                      by 2                 no skew between the two ports, so any skew between
                                           their arrivals must be timed at the chip
rx_ls_clk  67.5 MHz   Upstream PHY         Any phase
tx_ls_clk  67.5 MHz   Downstream TX PLL    Any phase, shared by the four downstream ports
scan_clk   20 MHz     Tester               Used only while scan_mode is high
=========  =========  ===================  ===================================================

The insertion delay from a clock port to the block's registers is at most
5.1 ns. The clock muxes at the roots of the trees are plain multiplexers,
so scan_mode must change only while the clocks are stopped or the domains
are held in reset.

4 Resets
========

Each reset is active low and asserted asynchronously, at any time. It must
be held for at least 0.5 us while its clocks run, and it is released
through a synchronizer in its own domain. The resets are independent, so no
order of release is required. The order below is recommended at power-up.

=====  ===========================================================================
Step   Action
=====  ===========================================================================
1      Hold all four resets low and start core_clk, aclk and tx_ls_clk
2      Release core_rst_n and aresetn after at least 0.5 us
3      Release tx_rst_n once the downstream TX PLL is locked and 0.5 us has passed
4      Release rx_rst_n once the upstream PHY's clock is stable and 0.5 us has passed
=====  ===========================================================================

rx_rst_n should be held low, or applied again, whenever the upstream PHY
loses its clock, because the framer and the FIFO write side run on
rx_ls_clk. The AXI4-Lite slave holds its ready outputs low while core_clk
is in reset, and an access that it has accepted always completes, with
SLVERR when a core reset interrupted it. The Mvid ports read 0 until five
samples (about 607 us) after a reset of core_clk or tx_ls_clk.

5 Scan
======

The modes are set by two static ports, as given below.

=======  =========  =======  ==========================================================
Mode     scan_mode  scan_en  Use
=======  =========  =======  ==========================================================
func     0          0        Normal operation
shift    1          1        Every domain on scan_clk at 20 MHz, the chains shift
=======  =========  =======  ==========================================================

The block has 11 chains, one bit of scan_in and scan_out each, numbered as
in Bansko-FLK ports and registers, section 1.6. No chain crosses a clock
domain and the block contains no lockup latches, so all chains can shift
together on one scan_clk. The longest chains are planned at about 3,000
flops. While scan_mode is high the reset ports reach the flops without
their synchronizers, so the four resets must be held high during shift. The
core reset flops at the partition boundaries are kept out of the chains, so
shifting cannot reset a partition.

6 Power
=======

The supply pins are VDD and VSS, drawn as TopMetal2 straps that run from
west to east across the whole block and end on its west and east edges. The
chip grid must join them at those ends. The macros' array supply is joined
to VDD inside the block.

The static drop budget of 3% per rail covers the block from its TopMetal2
strap ends, shared as given below. The drop of the chip grid up to the
strap ends is not part of it.

=========  ===========  ==================
Level      Share (%)    At 1.20 V (mV)
=========  ===========  ==================
Top              1.5                  18
Partition        1.5                  18
Block            3.0                  36
=========  ===========  ==================

The power of the block will be taken from the activity of the workload run
of the testbench, with all four streams busy.

7 Hand-off views
================

The views below are handed over from the routed top with its four
partitions. They are to be built by make from a clean checkout.

=========  ==========================================================  =================================
View       Content                                                     Variants
=========  ==========================================================  =================================
GDS        Merged layout of the top, the partitions and the SRAMs
LEF        Outline, pins, TopMetal2 power pins, obstructions up to
           TopMetal1
Liberty    Timing model of the block's ports                           Slow (1.08 V, 125 C) and fast
                                                                       (1.32 V, -40 C), each written
                                                                       from one corner alone
Netlist    Verilog of the routed top, with the partitions' netlists
SPEF       Extracted parasitics of the top and of the partition        Maximum RC (slow), minimum RC
                                                                       (fast)
SDC        Block constraints                                           func and shift
=========  ==========================================================  =================================

8 Not done yet
==============

This is the first version. The items below are still open, and the
figures in this document are planned values until they are measured.

- No view of section 7 has been built yet, and the make target that builds
  them is not in place.
- Cell counts, placed utilization and placed timing are recorded. Routed
  timing, the clock tree's insertion delay and skew, the static IR drop and
  the power are not yet measured.
- The offsets of the read-pointer loop and phase accumulator registers are
  set only after the first placed timing.
- The skew between the core_clk and aclk ports at the chip is not yet
  budgeted.
- No test patterns are produced, and only the shift mode is timed for scan.
- The block is not signed off.
