.. ==========================================================================
.. integration.rst : chip integration notes for Bansko-FLK
.. ==========================================================================

==============================
Bansko-FLK integration notes
==============================

1 Block
=======

Bansko-FLK is delivered as one hard block, flk_top, which contains its four
stream partitions (u_stream0 to u_stream3, module flk_stream) and 12 SRAM
macros. It has no pads. Its ports, link format and registers are specified
in Bansko-FLK ports and registers, and its floorplan and clocking in
Bansko-FLK plan. Every measured figure in these notes is marked with the run
that gave it, and the runs are listed in section 13. Sections 1 to 15
describe the die of releases 1.0 to 1.2. Release 2.0, which ships, puts the
same function on a compact die of 5.557 mm2, and section 16 gives what
changes for it. The block of releases 1.0 to 1.2 is described below.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Outline                     3,247.68 x 2,029.86 um, origin at the lower left
Area                        6.592 mm2
Aspect ratio                1.600:1
Core of the top             (4.80, 3.78) to (3,246.72, 2,026.08) um
Signal layers               Metal1 to TopMetal1
Power layer                 TopMetal2
Kit                         IHP SG13G2, 1.20 V core supply
Logic cells                 87,160 (26,708 in the top, 15,113 in each partition),
                            as synthesized (R4)
Standard-cell area          723,218 um2 in the top, 353,919 um2 in each
                            partition, routed (R4)
==========================  ====================================================

The outline is fixed at RTL freeze. The block uses every routing layer of
the kit, with TopMetal2 for its power straps, so no chip wire can pass over
it.

2 Floorplan
===========

The top's own logic and the crossing FIFO fill a column along the west
edge, and the four partitions are stacked in the east with u_stream0 at the
north. The pixel and Mvid pins of each partition face the block's east edge
across a strip of 14.40 um, which holds the top's port buffers. The places
are given below as lower-left corners in die coordinates, and every
instance listed is fixed (R1).

=============================================  ===========  ==========  ==========  ====================
Instance                                       Orientation  x (um)      y (um)      Size (um)
=============================================  ===========  ==========  ==========  ====================
u_stream0                                      R0             1,419.84    1,547.28  1,813.44 x 472.50
u_stream1                                      R0             1,419.84    1,034.88  1,813.44 x 472.50
u_stream2                                      R0             1,419.84      522.48  1,813.44 x 472.50
u_stream3                                      R0             1,419.84       10.08  1,813.44 x 472.50
u_xfifo.gen_slice[0].u_sram_slice.u_macro      R90               14.40      746.34  136.97 x 702.83
u_xfifo.gen_slice[1].u_sram_slice.u_macro      R90               14.40       23.52  136.97 x 702.83
u_xfifo.gen_slice[2].u_sram_slice.u_macro      R90              191.52      746.34  136.97 x 702.83
u_xfifo.gen_slice[3].u_sram_slice.u_macro      R90              191.52       23.52  136.97 x 702.83
=============================================  ===========  ==========  ==========  ====================

The channels are 39.90 um wide between the partitions and 39.84 um between
the column and the partitions, and they hold only the top's wires,
repeaters and clock buffers. Inside each partition the line-buffer macros
u_line_buffer.u_sram_even.u_macro and u_line_buffer.u_sram_odd.u_macro
stand R0 at (417.60, 248.64) and (1,108.32, 248.64) um in partition
coordinates, against the partition's north edge.

3 Pins
======

3.1 Block pins
--------------

Every signal pin is a 0.72 um deep rectangle of 0.20 um width on the die
edge, on Metal3 on the west and east edges and on Metal2 on the north and
south edges. The pin groups are given below (R1). Bus bits run from bit 0 at
the south end of a vertical edge and from bit 0 at the east end of a
horizontal edge.

======  ======  ==============================================  ========================  ==========
Edge    Layer   Ports                                           Span (um)                 Pitch (um)
======  ======  ==============================================  ========================  ==========
West    Metal3  rx_symbols[143:0]                               y 1,649.76 to 1,829.94          1.26
North   Metal2  s_axi_*, from s_axi_awaddr to s_axi_rvalid      x 595.68 to 749.76              1.44
North   Metal2  master_vsync, resets, scan_mode, scan_en,       x 753.60 to 777.12              1.44
                clocks
South   Metal2  scan_in[10:0]                                   x 674.88 to 689.28              1.44
South   Metal2  scan_out[10:0]                                  x 690.72 to 705.12              1.44
East    Metal3  pix0_*, dptx0_*                                 y 1,598.52 to 1,971.90          3.36
East    Metal3  pix1_*, dptx1_*                                 y 1,086.12 to 1,459.50          3.36
East    Metal3  pix2_*, dptx2_*                                 y 573.72 to 947.10              3.36
East    Metal3  pix3_*, dptx3_*                                 y 61.32 to 434.70               3.36
======  ======  ==============================================  ========================  ==========

The single control pins on the north edge lie at the x positions below
(centres, R1).

============  ==========  ============  ==========
Pin           x (um)      Pin           x (um)
============  ==========  ============  ==========
master_vsync      753.60  scan_en           767.52
core_rst_n        757.44  core_clk          771.36
aresetn           758.88  aclk              772.80
rx_rst_n          760.32  rx_ls_clk         774.24
tx_rst_n          761.76  tx_ls_clk         775.68
scan_mode         766.08  scan_clk          777.12
============  ==========  ============  ==========

Fifteen inputs are not connected inside the block: the K flags of lanes 1
to 3 (rx_symbols bits 53, 62, 71, 80, 89, 98, 107, 116, 125, 134 and 143)
and bits 1:0 of s_axi_awaddr and s_axi_araddr. They may be driven or tied.
Every other input drives one buffer, except aclk, which drives its clock
mux directly, and every output is driven by one buffer.

3.2 Partition pins
------------------

The partition's pins are all on Metal3, 0.72 um deep, as given below in
partition coordinates (R1). Its supply pins are described in section 9.1.

======  ==========================================  ========================
Edge    Ports                                       Span (um)
======  ==========================================  ========================
West    in_valid, in_tag, in_data                   y 265.44 to 377.16
West    core_clk, core_rst_n, tx_ls_clk, tx_rst_n   y 259.14 to 261.66
West    scan_mode, scan_en, scan_in, scan_out       y 250.74 to 254.94
West    ref_strobe, ref_count                       y 226.80 to 246.96
West    cfg_*                                       y 172.20 to 222.60
West    sts_*                                       y 99.54 to 168.42
East    pix_*                                       y 212.94 to 424.62
East    dptx_mvid, dptx_nvid                        y 51.24 to 209.16
======  ==========================================  ========================

4 Port budgets
==============

4.1 Block ports
---------------

The block's budgets are given below. The block assumes sg13g2_buf_4
driving every input and 20 fF on every output, and every minimum delay is 0
ns. In shift the functional ports keep these budgets on the scan clock of
their domain.

=====================  ==========  ===========================  ==========================
Ports                  Clock       Func (ns)                    Shift (ns)
=====================  ==========  ===========================  ==========================
rx_symbols[143:0]      rx_ls_clk   Input 6.7                    Input 6.7 on scan_clk_rx
s_axi_*                aclk        Input 6.9, output 6.9        Same, on scan_clk_aclk
pix{n}_*               core_clk    Output 3.5                   Output 3.5 on scan_clk_core
dptx{n}_*              tx_ls_clk   Output 5.9                   Output 5.9 on scan_clk_tx
scan_in, scan_out      Chain's     The budget of the chain's    Input 20.0, output 20.0
                       domain      domain, 3.5 on core_clk
master_vsync           None        Two-flop synchronizer        Two-flop synchronizer
Resets                 None        Asynchronous (section 8)     Held high (section 7)
=====================  ==========  ===========================  ==========================

Each budget counts from the mean clock arrival at the top's own registers
of its clock. The tx_ls_clk ports are the exception, because the top holds
no tx_ls_clk register of its own, so their budgets count from the tx_ls_clk
edge at the block port. The mean arrivals are given below (M1). For
example, rx_symbols may arrive up to 6.7 ns after the rx_ls_clk edge reaches
the registers, which is 1.991 + 6.7 = 8.691 ns after the edge at the port
at the slow corner, and it must hold until 0.839 ns after the edge at the
port at the fast corner.

=============  ==========  ==========  ===============================
Clock          Slow (ns)   Fast (ns)   Registers
=============  ==========  ==========  ===============================
core_clk            3.085       1.193  Top's own core_clk registers
aclk                2.570       1.078  AXI4-Lite slave registers
rx_ls_clk           1.991       0.839  Framer and FIFO write side
tx_ls_clk           0.000       0.000  None, the port edge
=============  ==========  ==========  ===============================

In shift the same registers are clocked by scan_clk through the clock
muxes, whose paths to the registers are those of the functional clocks
behind the mux; their means in shift and the typical corner were not
measured for this run.

4.2 Partition ports
-------------------

The partition is timed against the budgets below, derived in Bansko-FLK
plan, section 6.3. They count from the mean clock arrival at the
partition's own registers, which lies 1.287 to 1.397 ns (core_clk) and
1.380 to 1.400 ns (tx_ls_clk) after its clock pins at the slow corner in
flat timing of the four copies (M1). The top's timing of the partition
through its Liberty views rests on these budgets.

================================  ==========  ==================
Ports                             Clock       Budget (ns)
================================  ==========  ==================
in_*, ref_*, cfg_*, core_rst_n    core_clk    Input 4.6
sts_*                             core_clk    Output 4.6
pix_*                             core_clk    Output 4.5
dptx_*                            tx_ls_clk   Output 6.9
scan_in, scan_out in shift        scan clock  Input 21.0, output 21.0
tx_rst_n                          None        Synchronized inside
================================  ==========  ==================

5 Clocks
========

5.1 Sources and relations
-------------------------

The clock ports are listed below with what the block expects of them. Every
clock is timed with a 50% duty cycle.

=========  =========  ===================  ==================================================
Port       Frequency  Source               Requirement
=========  =========  ===================  ==================================================
core_clk   130 MHz    Hub PLL              Main clock
aclk       65 MHz     Hub PLL, divided     core_clk divided by 2 and edge aligned with it at
                      by 2                 the block's ports (section 5.2)
rx_ls_clk  67.5 MHz   Upstream PHY         Any phase, asynchronous to all others
tx_ls_clk  67.5 MHz   Downstream TX PLL    Any phase, shared by the four downstream ports
scan_clk   20 MHz     Tester               Used only while scan_mode is high
=========  =========  ===================  ==================================================

aclk is constrained as a clock generated from core_clk at the aclk port,
and the AXI transfer between aclk and core_clk registers is timed. The
block's aclk tree is delayed behind its clock mux so that its registers
meet the core_clk registers of the register file, in func and in shift; on
the routed layout they lead them by 0.524 ns at the slow corner (section
6.3).
rx_ls_clk and tx_ls_clk meet the other domains only through synchronizers,
Gray-coded pointers and the Gray-coded Mvid count. The clock muxes at the
roots of the trees are plain multiplexers, so scan_mode must change only
while the clocks are stopped or the domains are held in reset.

5.2 aclk against core_clk
-------------------------

The block is timed with no skew between the aclk and core_clk ports, so any
skew between them at the chip is taken from the margins below (M1). The
chip must deliver aclk within 0.10 ns of core_clk at the block's ports,
either way, at every corner.

==============================  ====================  ============  ============
aclk at the port                Path that limits it   Slow (ns)     Fast (ns)
==============================  ====================  ============  ============
Later than core_clk             core_clk to aclk,            1.031         0.285
                                hold
Later than core_clk             aclk to core_clk,            1.116         5.087
                                setup
Earlier than core_clk           aclk to core_clk,            0.420         0.212
                                hold
Earlier than core_clk           core_clk to aclk,            3.208         5.708
                                setup
==============================  ====================  ============  ============

5.3 Insertion delay and skew
----------------------------

The insertion delay from the block port to the registers and the skew are
given below, timed flat, with the worst of the four partition copies (C1).
The limits are 5.1 ns from the block port,
2.7 ns below a partition pin, 0.6 ns of skew within a partition and 0.8 ns
through the hierarchy, and the scheduled offsets of section 6 are left out
of the skew.

===========  ==================  ===========  ===========  ===========  ===========
Clock        Figure              Slow (ns)    Fast (ns)    Limit (ns)   Run
===========  ==================  ===========  ===========  ===========  ===========
core_clk     From block port           3.153        1.259          5.1  C1
core_clk     From partition pin        1.455        0.643          2.7  C1
core_clk     Skew, hierarchy           0.314        0.091          0.8  C1
core_clk     Skew, partition           0.084        0.037          0.6  C1
aclk         From block port           2.575        1.081          5.1  C1
aclk         Skew                      0.015        0.007          0.8  C1
rx_ls_clk    From block port           2.081        0.886          5.1  C1
rx_ls_clk    Skew                      0.148        0.085          0.8  C1
tx_ls_clk    From block port           2.756        1.167          5.1  C1
tx_ls_clk    From partition pin        1.411        0.604          2.7  C1
tx_ls_clk    Skew, hierarchy           0.141        0.059          0.8  C1
tx_ls_clk    Skew, partition           0.034        0.018          0.6  C1
===========  ==================  ===========  ===========  ===========  ===========

The largest slew on any clock pin is 0.137 ns at the slow corner, at a FIFO
macro's B_CLK against its limit of 0.595 ns, and 0.066 ns at the fast
corner, in func and shift alike (C1).

6 Offset schedule
=================

6.1 Scheduled offsets
---------------------

Every intended clock offset of the block is listed below. The SRAM clock
pins are joined to an earlier node of their tree, so that each macro is
clocked 1.0 ns ahead of the mean arrival at the flops of its clock in its
own level copy at the slow corner, as planned in Bansko-FLK plan, sections
8.2 and 8.4. The offset is held within 0.10 ns at the slow corner, and the
same node gives about 0.4 ns at the fast corner, which is reported without
a limit. A negative offset is early. The hold margin is the worst hold
slack at the fast corner of the paths into the macro's pins on that side,
or out of its data outputs where that is smaller. The four partition
copies are given as one row, with the range of the four, and the macros
are named by their instance in the partition or the top. All figures are
from flat routed timing (M1); the own offset check of run C1 judges the
same offsets.

=====================================  ========  ================  ================  =========  ====  ===============================================
Clock pin                              Planned   Slow (ns)         Fast (ns)         Hold fast  Run   Path that needs the offset
                                       (ns)                                          (ns)
=====================================  ========  ================  ================  =========  ====  ===============================================
u_line_buffer.u_sram_even A_CLK          -1.000  -1.036 to -1.029  -0.413 to -0.404      0.121  M1    Hold of A_DIN, A_ADDR and the enables from the
                                                                                                      write registers (1.03 ns macro hold at slow)
                                                                                                      without hold buffers
u_line_buffer.u_sram_odd A_CLK           -1.000  -1.036 to -1.030  -0.414 to -0.404      0.109  M1    As above
u_line_buffer.u_sram_even B_CLK          -1.000  -1.035 to -1.029  -0.413 to -0.403      0.419  M1    B_DOUT (6.62 ns at slow) into the read capture
                                                                                                      flops, and hold of B_ADDR from the read-pointer
                                                                                                      loop
u_line_buffer.u_sram_odd B_CLK           -1.000  -1.036 to -1.030  -0.414 to -0.404      0.169  M1    As above
u_xfifo.gen_slice[0] A_CLK               -1.000  -0.959            -0.396                0.109  M1    Hold of A_DIN and A_ADDR from the framer's write
                                                                                                      registers on rx_ls_clk
u_xfifo.gen_slice[1] A_CLK               -1.000  -0.963            -0.399                0.265  M1    As above
u_xfifo.gen_slice[2] A_CLK               -1.000  -0.958            -0.395                0.147  M1    As above
u_xfifo.gen_slice[3] A_CLK               -1.000  -0.962            -0.399                0.280  M1    As above
u_xfifo.gen_slice[0] B_CLK               -1.000  -1.039            -0.370                0.357  M1    B_DOUT (5.32 ns at slow) into the FIFO's read
                                                                                                      capture, and hold of B_ADDR from the read pointer
u_xfifo.gen_slice[1] B_CLK               -1.000  -1.041            -0.371                0.356  M1    As above
u_xfifo.gen_slice[2] B_CLK               -1.000  -1.038            -0.369                0.353  M1    As above
u_xfifo.gen_slice[3] B_CLK               -1.000  -1.040            -0.370                0.351  M1    As above
=====================================  ========  ================  ================  =========  ====  ===============================================

Every scheduled offset lies within 0.041 ns of its plan at the slow
corner.

The partitions' core_clk pins are clocked apart on purpose too: at the
top each hangs on a node of its own that leads the top's core_clk
registers by the partition's insertion, which its abstract measures at
1.472 ns (Bansko-FLK plan, section 8.1), so that the registers on both
sides of the partition boundary meet. Their lead on the top's register
mean, and the partition's own insertion below the pin in flat timing, are
given below (M1); no register at a port of the block is clocked apart by
it, since the partition's registers then lie within the skew limit of the
top's.

==========  ======================  ======================  ==========================
Pin         Lead, slow (ns)         Lead, fast (ns)         Insertion below, slow (ns)
==========  ======================  ======================  ==========================
u_stream0   1.397                   0.498                   1.287
u_stream1   1.618                   0.625                   1.397
u_stream2   1.505                   0.571                   1.311
u_stream3   1.501                   0.530                   1.308
==========  ======================  ======================  ==========================

The abstract's figure, taken with the constraints' ideal driving cell,
reads 0.08 to 0.19 ns above the insertion that flat timing finds below
the pins, so the partitions' core_clk registers arrive 0.110 ns before the
top's on the mean at the slow corner (2.975 ns against 3.085 ns, M1),
inside the 0.8 ns skew limit through the hierarchy.

6.2 Margins of the scheduled paths
----------------------------------

The worst setup slack at the slow corner of each path that an offset
serves is given below (M1), for the partition's two banks in all four
copies and for the four FIFO slices together.

=========================================  ==================  ==================
Path                                       Line buffer (ns)    FIFO (ns)
=========================================  ==================  ==================
Write registers into A_* pins              2.068 to 2.761      9.368 to 9.548
Read registers into B_* pins               1.363 to 1.524      2.827 to 3.506
B_DOUT into the read capture flops         1.135 to 1.146      1.609 to 1.867
=========================================  ==================  ==================

6.3 Loop registers and balanced clocks
--------------------------------------

The read-pointer loop (rd_ptr_q, wr_ptr_q, count_q, reading_q and
anchored_q of u_line_buffer, 30 flops) and the phase accumulator (phase_q
and pix_enable of u_clock_recovery, 41 flops) have no offset in this
schedule, so their registers are held to the skew limits. The aclk
registers are balanced against the core_clk registers of the register file
(u_regs). Their measured positions against the mean of their reference
flops are given below, as the mean and the range over the group in all four
partitions, with the worst hold slack at the fast corner into the group
(M1).

=========================  ========  ===========================  ===========================  =========
Group                      Planned   Slow (ns)                    Fast (ns)                    Hold fast
                           (ns)                                                                (ns)
=========================  ========  ===========================  ===========================  =========
Read-pointer loop             0.000  -0.004 (-0.019 to +0.008)    -0.002 (-0.009 to +0.001)        0.175
Phase accumulator             0.000  -0.012 (-0.022 to +0.018)    -0.003 (-0.009 to +0.005)        0.178
aclk registers, against       0.000  -0.524                       -0.117                           0.111
u_regs core_clk registers
=========================  ========  ===========================  ===========================  =========

The aclk balance is set on the global routes and is not tuned again on the
routed layout, which leaves the aclk registers 0.524 ns ahead at the slow
corner. The paths between the two clocks still meet setup and hold with the
margins of section 5.2.

6.4 Port registers
------------------

No register on a port path of the block is clocked apart on purpose. The
scheduled offsets lie on SRAM clock pins, which no port path reaches, and
every register at a block port lies within 0.090 ns of the mean arrival of
its clock in the top at the slow corner (0.047 ns at the fast corner, M1).
The partition's port registers were not measured separately for this run;
its clock-tree skew is 0.084 ns at most (C1).

7 Modes and scan
================

7.1 Modes
---------

The modes are set by two static ports, as given below. In shift, scan_clk
drives every domain through the clock muxes, and the reset synchronizers
and the core reset flops at the partition boundaries pass the reset ports
straight to the flops. The tester must therefore hold all four reset ports
high (inactive) for the whole of shift, and the shift constraints time the
block with the resets held at 1.

=======  =========  =======  ============================================================
Mode     scan_mode  scan_en  Expected of the chip
=======  =========  =======  ============================================================
func     0          0        Functional clocks on core_clk, aclk, rx_ls_clk and tx_ls_clk
shift    1          1        scan_clk at 20 MHz or slower, the four resets held high,
                             scan_in and scan_out within their 20 ns budgets
=======  =========  =======  ============================================================

Capture with scan_mode high and scan_en low is not constrained, and no test
patterns are produced (section 14).

7.2 Scan chains
---------------

The block has 11 chains, one bit of scan_in and scan_out each, numbered as
in Bansko-FLK ports and registers, section 1.6. No chain crosses a clock
domain and the block contains no lockup latches, so all chains shift
together. The reset synchronizer flops and the core reset flops at the
partition boundaries are kept out of the chains, so shifting cannot reset a
partition. The chains are given below, with their lengths from the scan
shift simulation of run C4 on release 1.2, which passed a pattern through
every chain unchanged. Release 1.1 added 3 flops to each partition's
core_clk chain and release 1.2 one more.

=====  ========  ==========================  ==============  ==========
Chain  Ports     Flops of                    Shift clock         Length
=====  ========  ==========================  ==============  ==========
0      bit 0     Top, core_clk               scan_clk_core        2,176
1      bit 1     Top, aclk                   scan_clk_aclk           97
2      bit 2     Top, rx_ls_clk              scan_clk_rx          4,258
3      bit 3     u_stream0, core_clk         scan_clk_core        3,032
4      bit 4     u_stream0, tx_ls_clk        scan_clk_tx            310
5      bit 5     u_stream1, core_clk         scan_clk_core        3,032
6      bit 6     u_stream1, tx_ls_clk        scan_clk_tx            310
7      bit 7     u_stream2, core_clk         scan_clk_core        3,032
8      bit 8     u_stream2, tx_ls_clk        scan_clk_tx            310
9      bit 9     u_stream3, core_clk         scan_clk_core        3,032
10     bit 10    u_stream3, tx_ls_clk        scan_clk_tx            310
=====  ========  ==========================  ==============  ==========

The chains hold 19,899 flops. The longest, chain 2 with the FIFO tags,
takes 213 us to load at 20 MHz.

8 Resets
========

Each reset is active low and asserted asynchronously, at any time. It must
be held for at least 0.5 us while its clocks run, and it is released
through a synchronizer in its own domain. The delay from each reset port to
its synchronizers is bounded to one core_clk period inside the block, and
the release latencies are given below.

==========  ==========  ==========================================================
Port        Domain      Release after the port rises
==========  ==========  ==========================================================
core_rst_n  core_clk    2 cycles in the top, and 2 more in the partitions, which
                        all leave reset in the same cycle
aresetn     aclk        2 cycles
rx_rst_n    rx_ls_clk   2 cycles
tx_rst_n    tx_ls_clk   2 cycles, synchronized in each partition
==========  ==========  ==========================================================

The resets are independent, so no order of release is required. At power-up
aresetn and core_rst_n must be held low together for at least 0.5 us,
because the core side of the register handshake is reset only while both are
asserted. The order below is recommended at power-up.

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
rx_ls_clk. The AXI4-Lite slave's ready outputs change only at aclk edges,
but at aresetn. After core_rst_n is asserted they are low from the fourth
aclk edge until the release, and a transfer accepted at one of the first
edges is answered with SLVERR and not performed. An access that the slave
has accepted always completes, with SLVERR when a core reset interrupted it.
The Mvid ports read 0 until five samples (about 607 us) after a reset of
core_clk or tx_ls_clk. master_vsync must stay high and low for at least two
core_clk cycles (15.4 ns) each, so that its synchronizer sees every rising
edge.

9 Power
=======

9.1 Supply pins and straps
--------------------------

The supplies are VDD and VSS, and the macros' array supply is joined to VDD
inside the block. The block's supply pins are its TopMetal2 straps, which
run from west to east across the whole die and end on its west and east
edges. The chip grid must join them at those ends. The straps are given
below by their lower edges (R1, the routed DEF).

=====  =========  ==========  ==========  ========================  ======
Net    Layer      Width (um)  Pitch (um)  Lower edges, y (um)       Straps
=====  =========  ==========  ==========  ========================  ======
VSS    TopMetal2        6.00       60.00  20.78 to 2,000.78             34
VDD    TopMetal2        6.00       60.00  50.78 to 1,970.78             33
=====  =========  ==========  ==========  ========================  ======

Each partition's supply pins are its TopMetal1 straps, 4.00 um wide at a
pitch of 60.00 um, running from its south to its north edge, with VSS at x
= 22.80 + 60k um (31 straps) and VDD at x = 52.80 + 60k um (30 straps) in
partition coordinates. The top joins them from its TopMetal2 straps.

9.2 Static drop
---------------

The static drops of the two levels add, so the 3% limit per rail is shared
as given below, with the worst drop measured in each level (R1).

=========  ===========  ===============  =========================  =============================
Level      Share (%)    At 1.20 V (mV)   Measured, worst rail (%)   Fed from
=========  ===========  ===============  =========================  =============================
Top              1.5                18   0.903 (VSS, 10.8 mV)           TopMetal2 straps
Partition        1.5                18   0.040 (VDD, 0.47 mV)       Its TopMetal1 pins
Block            3.0                36   0.943, sum of both
=========  ===========  ===============  =========================  =============================

The chip is assumed to feed the block at the ends of its TopMetal2 straps
on the west and east edges, and the drop of the chip grid up to those ends
is not part of the block's share. The measured figures assume ideal
supplies over the whole length of every TopMetal2 strap, not only at their
ends (section 14).

9.3 Power
---------

The block takes 162.1 mW at the typical corner on the activity of the
testbench's workload run with all four streams busy, of which each
partition takes 33.69 mW (R4). No other corner has been measured.

10 Antenna protection
=====================

The router's antenna check passes wires into a partition's pins that the
sign-off's check fails, so the top places one sg13g2_antennanp diode beside
every signal input pin of each partition (226 per partition, 904 in all).
The router adds further diodes where its own check asks for them (12 in the
top and 112 in each partition, R1). Both levels pass the antenna check of the
sign-off (R1), and the stricter antenna deck that the sign-off's notes give
for nets across a hardened block's edge found no violation on the top's
merged GDS (A1). At the block's own ports each input drives one buffer beside its pin,
and the block's LEF gives the gate and metal areas of every pin, which the
chip's router must take into account for the wires that it adds.

11 Hand-off views
=================

The views below are built by make handoff from the routed and extracted
databases of both levels, into one folder per level. make handoff takes
release 2.0's layouts (section 16) and then the 150 MHz grade's (section
17), and make handoff HANDOFF_OUTLINE= takes
release 1.2's, whose figures this section gives. None of them is
committed. The top's views hold the partitions as blocks, and the
partition's views describe one flk_stream, which stands four times in the
top.

==========================  ============  ===========================  ========================================
View                        Target        Corner and mode              Use of the partition's view at the top
==========================  ============  ===========================  ========================================
Routed database (and DEF)   make handoff  None                         The top's database holds each
                                                                       partition as a fixed block
GDS                         make handoff  None                         The top's GDS is merged with the
                                                                       partitions', the cells' and the SRAMs'
LEF                         make handoff  None                         The partition's LEF places its pins and
                                                                       obstructions in the top's route
Liberty                     make handoff  Slow, typical and fast,      The partition's Liberty times it as a
                                          each from one corner and     cell in the top's sign-off, in func
                                          the flow's constraints       and shift
Netlist                     make handoff  With and without supply      The top's netlist instantiates
                                          pins                         flk_stream, whose netlist is separate
SPEF                        make handoff  Maximum RC (slow) and        The partition's SPEF is read for each
                                          minimum RC (fast)            instance in flat timing
SDC                         make handoff  func and shift               The partition's crossing constraints
                                                                       are read in each instance when flat
Timing summary              make handoff  func and shift, slow and     Levels and flat, as in section 12
                                          fast
Hold-buffer report          make handoff  None                         One report per level
==========================  ============  ===========================  ========================================

The SRAM Liberty of the fast corner is characterized at -55 C, while the
cells' fast corner is at -40 C, and the block's fast views use both as
given. The hold buffers of the routed levels are given below against their
limit of 2% of the level's standard-cell area, with the groups of paths
that took them (H1, the same figures as the own check of run C1).

==========  =====  ==========  ==========
Level       Cells  Area (um2)  Share (%)
==========  =====  ==========  ==========
flk_stream     70         635        0.18
flk_top       894       8,110        1.12
==========  =====  ==========  ==========

==========  ===========================  =====  ==========  ==========
Level       Group                        Cells  Area (um2)  Share (%)
==========  ===========================  =====  ==========  ==========
flk_stream  Partition inputs                70         635       0.180
flk_top     Link inputs (rx_symbols)       370       3,357       0.464
flk_top     aclk and core_clk crossings      4          36       0.005
flk_top     Macro inputs                     5          45       0.006
flk_top     Partition inputs                51         463       0.064
flk_top     Other                          464       4,209       0.582
==========  ===========================  =====  ==========  ==========

Of the top's other hold buffers, 360 lie on paths from the partitions to
the block's output ports, 51 on AXI inputs into aclk registers, 29 on
partition outputs into the top's core_clk registers and the rest on paths
inside one clock.

12 Timing
=========

The worst slack of each level and of both levels timed flat is given below,
from the timing summary of make handoff on release 1.2 (H4), which times
the hand-off netlists with their SPEF at maximum RC (slow) and minimum RC
(fast). TNS and the failing endpoints count setup and hold together. The
sign-off's own timing of release 1.2 (run R6) reads setup +0.697 ns and
hold +0.056 ns for the partition and setup +0.755 ns and hold +0.097 ns for
the top, with its own extraction, at every corner and in both modes;
recovery and removal pass at every corner.

==========  =====  ======  ===========  ===========  ========  ==========  ====
Level       Mode   Corner  Setup (ns)   Hold (ns)    TNS (ns)  Failing     Run
==========  =====  ======  ===========  ===========  ========  ==========  ====
flk_stream  func   slow          0.601        0.215     0.000           0  H4
flk_stream  func   fast          2.232        0.060     0.000           0  H4
flk_stream  shift  slow          6.325        0.215     0.000           0  H4
flk_stream  shift  fast          7.215        0.060     0.000           0  H4
flk_top     func   slow          0.691        0.229     0.000           0  H4
flk_top     func   fast          2.901        0.083     0.000           0  H4
flk_top     shift  slow          3.140        0.229     0.000           0  H4
flk_top     shift  fast          6.135        0.102     0.000           0  H4
Flat        func   slow          0.601        0.207     0.000           0  H4
Flat        func   fast          2.852        0.061     0.000           0  H4
Flat        shift  slow          3.140        0.201     0.000           0  H4
Flat        shift  fast          6.135        0.061     0.000           0  H4
==========  =====  ======  ===========  ===========  ========  ==========  ====

The own flat-timing check of run C4 on release 1.2, on the sign-off's
extraction, gives setup +0.697 ns (func, slow) and hold +0.059 ns (fast,
func and shift).

13 Runs
=======

The runs that the figures come from are listed below. All of them time the
same routed layouts: a clean checkout of commit 1c6f625, cf85529 or 5e47ca2
builds routed DEFs equal at both levels to those of the work tree (same
MD5). Release 1.0.1 changes the build only: the Makefile passes its
settings to the flow's scripts under the prefix ``FLK_`` and no longer into the
sign-off's simulation builds, so make signoff runs in full. Every view of
1.0 is handed off unchanged, and the figures of this document hold for both
releases.

====  ============================================================================
Run   Content
====  ============================================================================
R1    make signoff --record from a clean checkout of commit 1c6f625: the
      partition's whole sign-off, SIGNOFF PASS (repeated in the same checkout
      after a stale output folder stopped the first). Its top run is not used:
      the partition's output folder was emptied while the top read it
C1    The project's own checks (make signoff-checks) of run R1, 8 of 8 passing
R2    In a clean checkout of commit cf85529 beside the locked limits: signoff
      run --release of the partition, SIGNOFF PASS with every recorded figure
      matched, then signoff run --record of the top: SIGNOFF PASS, 30 checks
      passed, and with its figures committed (e799038) signoff run --release
      of the top: SIGNOFF PASS, 31 checks passed. This is release 1.0
R3    Release 1.0.1: make signoff THREADS=8 SIGNOFF_FLAGS=--release in a
      clean checkout of commit 5e47ca2 beside the locked limits, SIGNOFF PASS
      at both levels (30 and 31 checks passed, record 16 of 16 each) and the
      own checks 8 of 8 (runs/release_1_0_1.rst)
M1    make schedule-margins on the sign-off results of the same layouts: the
      offset figures, path margins, loop and balanced registers, mean
      arrivals and port registers, flat, func, slow and fast
H1    make handoff on the same layouts: views, timing summary and hold-buffer
      report
A1    The stricter antenna deck of the sign-off's notes on the top's merged
      GDS (runs/antenna_strict.rst)
R4    Release 1.1: make signoff THREADS=8 SIGNOFF_FLAGS=--release in a clean
      checkout of commit 4c5fa42 beside the locked limits, SIGNOFF PASS at both
      levels (runs/release_1_1.rst)
C2    The project's own checks of run R4 (make signoff-checks inside it)
R5    Release 1.1.1: make signoff THREADS=7 SIGNOFF_FLAGS=--release in a clean
      checkout of commit d1c0a96 beside the locked limits, SIGNOFF PASS in
      the four configurations (runs/release_1_1_1.rst)
C3    The project's own checks of both releases in run R5
H3    make handoff on the build of commit d1c0a96, which takes the ECO's
      views: timing summary equal to H2's
H2    make handoff on the layouts of release 1.1: views, timing summary and
      hold-buffer report
R6    Release 1.2: make signoff THREADS=7 SIGNOFF_FLAGS=--release in a clean
      checkout of commit b584b1f beside the locked limits, SIGNOFF PASS in
      the six configurations (runs/release_1_2.rst)
C4    The project's own checks of the three releases in run R6
H4    make handoff on the build of commit b584b1f, which takes release 1.2's
      views: views, timing summary and hold-buffer report
D4    Trial D4 of the compact outline, the layouts that release 2.0 keeps
      (runs/compact_outline.rst)
R7    Release 2.0: make signoff THREADS=7 SIGNOFF_FLAGS=--release in a clean
      checkout of commit 6761f54 beside the locked limits, SIGNOFF PASS in
      the eight configurations (runs/release_2_0.rst)
C5    The project's own checks of the four releases in run R7
H5    make handoff on the build of commit 6761f54, which takes release 2.0's
      views: views, timing summary, hold-buffer report and offset schedule
M2    make schedule-margins OUTLINE=compact on the sign-off results of
      release 2.0's layouts
A2    The stricter antenna deck of run A1 on release 2.0's merged top GDS,
      0 items in 31 categories (runs/antenna_strict.rst)
G5    Trial G5 of the 150 MHz grade, the layouts that release 3.0 keeps
      (runs/grade_150_trials.rst)
R8    Release 3.0: make signoff THREADS=8 SIGNOFF_FLAGS=--release in a clean
      checkout of commit c71c44f beside the locked limits, SIGNOFF PASS in
      nine configurations; flk_top_150 run by hand in the same checkout
      with the same command, SIGNOFF PASS (runs/release_3_0.rst)
C6    The project's own checks of the five releases in run R8, those of
      releases 2.0 and 3.0 by hand in its checkout
H6    make handoff GRADE=150 on the layouts of trial G5, which R8 rebuilds
      with the same MD5: the grade's views, timing summary, hold-buffer
      report and offset schedule
M3    make schedule-margins GRADE=150 on the sign-off results of the grade's
      record runs, on the same layouts
R9    Release 3.0: make signoff THREADS=8 SIGNOFF_FLAGS=--release in a clean
      checkout of commit 612513b beside the locked limits, SIGNOFF PASS in
      the ten configurations, every figure equal to R8's
      (runs/release_3_0.rst)
C7    The project's own checks of the five releases in run R9, equal to C6
H7    make handoff on the build of commit e2da953, whose flat sessions take
      the top session's port references: release 2.0's and the grade's
      timing summaries, with every level session equal to H5's and H6's
T1    Trials S1 to S4 and B of release 3.1 (runs/rel31_trials.rst)
H8    make handoff REL=31 on the build of commit 218aa5f: release 3.1's
      views, timing summary, hold-buffer report, offset schedule and spare
      groups
R10   Release 3.1: make signoff THREADS=8 SIGNOFF_FLAGS=--release in a clean
      checkout of commit 7bdc2e5 beside the locked limits, SIGNOFF PASS in
      the twelve configurations (runs/release_3_1.rst)
C8    The project's own checks of the six releases in run R10
M4    make schedule-margins REL=31 on the sign-off results of release 3.1's
      record runs, on the same layouts
====  ============================================================================

Runs R1 to A1 time release 1.0's layouts. Releases 1.1 and 1.2 change only
the partition, by the 13 and 5 cells of their functional ECOs (section
15), and the figures of sections 1 to 11 hold for them unless section 15
or the run named gives a new one. Run R6 signs off the layouts of all three
releases, whose routed DEFs for 1.0 and 1.1 equal those of R3, R4 and R5.

14 Open items
=============

Both levels of releases 2.1 and 3.2 are signed off: SIGNOFF PASS in the four
configurations in release run R12, with the release bars, and the own checks
of both releases passing. Releases 1.0 to 3.1 were signed off in run R10 and
stay as released. The items below remain open or are limits of what was
measured.



- The static drop was measured with ideal supplies over the whole of every
  TopMetal2 strap. The drop with the block fed only at its strap ends is not
  measured.
- Capture in scan mode is not constrained, and no test patterns are
  produced.
- The aclk registers lead the register file's core_clk registers by 0.524
  ns at the slow corner on release 1.2's routed layout, since the balance
  is not tuned again after routing there. With the chip's 0.10 ns budget of
  section 5.2, aclk arriving early leaves 0.112 ns of hold margin at the
  fast corner. Release 3.1 tunes it on the routed layout (section 18.3).
- The partitions' insertion that the top's tree aims at comes from the
  abstract with the constraints' driving cell and reads up to 0.19 ns above
  flat timing's, so the partitions' registers lie about 0.11 ns before the
  top's (section 6.1).
- The power is measured at the typical corner only.
- A lost line realigns even when the output is still in place, and a
  frame's lost last line makes the next frame realign (design review S9,
  Bansko-FLK ports and registers, section 3.5). Releases 1.0 and 1.1 also
  leave two lines cut in a row whose pairs add up to one line one line
  behind (S7), which release 1.2 fixes.
- The ECOs' top configurations have no frozen table, because the
  sign-off's frozen check refuses a start equal to the final layout. An own
  check compares each ECO's top DEF with release 1.0's instead.
- Release 2.0's FIFO A_CLK offset is the nearest to its bound (1.070 ns
  against 1.0 +- 0.1 ns).
- Release 3.0's core_clk reaches the top's registers 0.67 ns later than
  release 2.0's, its aclk registers lead the register file's core_clk
  registers by 0.717 ns, and its top's hold buffers take 1.66% of the
  cell area (section 17). Release 3.1 balances aclk on the routed layout
  and takes 1.25% at a margin of 0.11 ns, but keeps the cause of the late
  core_clk, the offsets' repeaters on the trunk below core_clk's mux.
- Release 3.1's spares serve an ECO path with about 1.25 ns of routed
  slack within their 300 um reach, and the top's east strip has no spare
  flop within reach (section 18.2).

15 Releases
===========

The releases and what each changed are given below. A release is named by
the commit that its release run was made on, in a clean checkout, since a
checkout of the repository carries no tags.

=======  ==========  ====  ======================================================
Release  Built from  Run   Change
=======  ==========  ====  ======================================================
1.0      cf85529     R2    First release
1.0.1    5e47ca2     R3    Build only. The Makefile no longer exports its
                           settings into the sign-off's simulation builds. The
                           layout and every view are those of 1.0
1.1      4c5fa42     R4    Functional ECO of the partition: a LINE or FRAME word
                           lost at a full input queue now leaves the next line's
                           first pair without its line-start flag, so the output
                           realigns and restarts at a frame instead of running
                           one line behind
1.1.1    d1c0a96     R5    The layouts of 1.1, kept as an ECO on the frozen
                           design of 1.0, with sign-off configurations of its own
1.2      b584b1f     R6    Second functional ECO of the partition, on 1.1's: a
                           pair read that is not where the output line expects
                           it realigns, so two lines cut in a row whose pairs
                           add up to one line no longer leave the output one
                           line behind
2.0      6761f54     R7    Derivative die: release 1.2's RTL laid out anew at
                           both levels on a compact outline of 5.557 mm2
                           (section 16)
3.0      612513b     R9    150 MHz speed grade of release 1.2's design, 300
                           Mpx/s a stream, on release 2.0's die and pins
                           (section 17). Run R8 on c71c44f gave the same
                           layouts and figures, with the grade's top by hand
3.1      7bdc2e5     R10   Release 3.0's design laid out again with spare cells
                           at both levels, aclk balanced on the routed top and
                           hold repaired to 0.11 ns, on release 3.0's die and
                           pins (section 18)
2.1      569935e     R12   Release 2.0's die, pins and settings with the six
                           mends of the RTL, laid out anew (section 19)
3.2      569935e     R12   Release 3.1's die, pins, settings and spare-cell
                           plan with the six mends of the RTL, laid out anew
                           (section 19)
=======  ==========  ====  ======================================================

Each run's records were committed after it: those of 1.0 in e799038, of
1.0.1 in ea1dcbc, of 1.1 in eda5c70, of 1.1.1 in 0b291fa, of 1.2 in the
commit that adds runs/release_1_2.rst, and of 2.0 in the commit that adds
runs/release_2_0.rst, and of 3.0 in the commit that adds
runs/release_3_0.rst and in the one that adds run R9 to it, and of 3.1 in
the commit that adds run R10 to runs/release_3_1.rst. The records of 2.1 and
3.2 are in the commit that adds run R12 to runs/partition_area.rst. The
recorded figures of releases 2.0, 3.0 and 3.1 were written before their
release runs, by signoff run --record on the same layouts (commits 6761f54,
c71c44f and 7bdc2e5), and those of 2.1 and 3.2 by signoff run --record
--only on the checks whose figures the layouts moved (commits 9145880 and
569935e). Run R12 was made in the work tree, on the build and sources of
commit 569935e (the partitions' runs at 9145880, whose partition is the
same), not in a clean checkout.

Release 1.1 closes the erratum of release 1.0 in which a LINE or FRAME word
lost at a full input queue shifted every later output line by one (design
review S6, Bansko-FLK ports and registers, section 3.5). The fix was made
on the routed partition, as the plan's section 7.7 describes: 3 flops and
10 gates were added, no cell was removed, resized or moved, 48 nets were
routed again, and the partition's pins and outline are unchanged. The top's
layout is not rebuilt: it was laid out with the partition's views of
release 1.0, and the views of release 1.1 differ from them by less than 1
ps (the core_clk insertion reads 1.4709 ns against 1.4717 ns), so the top's
routed database, DEF, netlist and SPEF are those of release 1.0. The views
that change are given below.

==========================  ============================================================
View                        Change in release 1.1
==========================  ============================================================
flk_stream database, DEF    13 new cells and 48 routed nets
flk_stream GDS              The same, and the top's GDS, which merges it
flk_stream netlists         3 flops (u_unpacker.lost_q, u_unpacker.wr_line_lost,
                            u_line_buffer.wr_line_lost_q) and 10 gates
flk_stream SPEF             The 48 nets
flk_stream Liberty          Arcs within 1 ps of release 1.0's
flk_stream LEF              Unchanged
Scan chains                 Each partition's core_clk chain gains the 3 flops
flk_top views               Unchanged but the GDS and the timing views, which time
                            the partitions through their Liberty
==========================  ============================================================

From release 1.1.1 on, the repository keeps the fix in the form of an ECO.
rtl/, tb/, model/ and tests/ hold release 1.0's design, and
signoff/flk_stream.toml and signoff/flk_top.toml sign off its layout. The
change stands in eco/ as patches, which make applies to a copy of the
sources, and as the script of stage 12_fix. signoff/flk_stream_eco1.toml
and signoff/flk_top_eco1.toml sign off the released layout: the partition
of build/flk_stream_eco1 and the top's GDS of build/flk_top_eco1. The
views above are those of that ECO.

Release 1.2 closes design review S7 and S8 (Bansko-FLK ports and registers,
section 3.5). The line buffer realigns on any pair read that is not where
the output line expects it, and it marks each line start that it stores
without the flag in the odd bank's bit 31. The change was made on release
1.1's routed partition, as the plan's section 7.8 describes: 5 cells were
added, no cell was removed, resized or moved, 16 nets were routed again,
and the partition's pins, outline and LEF are unchanged. The top's layout
is again release 1.0's, and its sign-off with release 1.2's partition views
passes (run R6). The views that change are given below.

==========================  ============================================================
View                        Change in release 1.2
==========================  ============================================================
flk_stream database, DEF    5 new cells and 16 routed nets
flk_stream GDS              The same, and the top's GDS, which merges it
flk_stream netlists         1 flop (u_line_buffer.odd_mark_q) and 4 gates
flk_stream SPEF             The 16 nets
flk_stream Liberty          Written from the new layout; the core_clk insertion
                            reads 1.4711 ns against 1.4709 ns
flk_stream LEF              Unchanged
Scan chains                 Each partition's core_clk chain gains the new flop
flk_top views               Unchanged but the GDS and the timing views, which time
                            the partitions through their Liberty
==========================  ============================================================

Release 1.2's patches stand in eco/eco2 and are applied after release
1.1's, and its script of stage 12_fix starts from release 1.1's routed
partition. signoff/flk_stream_eco2.toml and signoff/flk_top_eco2.toml sign
off the released layout: the partition of build/flk_stream_eco2 and the
top's GDS of build/flk_top_eco2. make handoff takes these views.

16 Release 2.0
==============

16.1 Die
--------

Release 2.0 puts release 1.2's RTL on a compact die. Both levels are laid
out anew from synthesis. The function, ports, registers, clocks, modes,
resets and scan chains are those of release 1.2, and sections 5, 7 and 8
apply unchanged. The die is described below (R7).

==========================  ====================================================
Item                        Value
==========================  ====================================================
Outline                     2,981.76 x 1,863.54 um, origin at the lower left
Area                        5.557 mm2, 1.036 mm2 (15.7%) less than release 1.2
Aspect ratio                1.600:1
Core of the top             (4.80, 3.78) to (2,980.80, 1,859.76) um
Partition                   1,991.04 x 430.92 um, core 1,980.96 x 423.36 um
Partition origins           x = 976.32 um; y = 1,422.54 (u_stream0), 951.72,
                            480.90 and 10.08 um (u_stream3)
FIFO slices                 R90 at x = 14.40 and 191.04 um, y = 23.52 and
                            746.34 um, as in release 1.2
Signal layers               Metal1 to TopMetal1
Power layer                 TopMetal2
Logic cells                 87,368 (26,708 in the top, 15,165 in each partition),
                            as synthesized
Standard-cell area          700,580 um2 in the top, 352,291 um2 in each
                            partition, routed
==========================  ====================================================

The channels between partitions are 39.90 um and hold no cell, and the
channel between the top's column and the partitions is 39.84 um.

16.2 Pins
---------

The block's pins keep their layers, order and pitch (section 3.1) on the
shorter edges. The pin groups of release 2.0 are given below (R7).

======  ======  ==============================================  ========================  ==========
Edge    Layer   Ports                                           Span (um)                 Pitch (um)
======  ======  ==============================================  ========================  ==========
West    Metal3  rx_symbols[143:0]                               y 1,483.44 to 1,663.62          1.26
North   Metal2  s_axi_*, from s_axi_awaddr to s_axi_rvalid      x 373.92 to 528.00              1.44
North   Metal2  master_vsync, resets, scan_mode, scan_en,       x 531.84 to 555.36              1.44
                clocks
South   Metal2  scan_in[10:0]                                   x 453.12 to 467.52              1.44
South   Metal2  scan_out[10:0]                                  x 468.96 to 483.36              1.44
East    Metal3  pix0_*, dptx0_*                                 y 1,452.78 to 1,826.58          3.36
East    Metal3  pix1_*, dptx1_*                                 y 981.96 to 1,355.76            3.36
East    Metal3  pix2_*, dptx2_*                                 y 511.14 to 884.94              3.36
East    Metal3  pix3_*, dptx3_*                                 y 40.32 to 414.12               3.36
======  ======  ==============================================  ========================  ==========

The single control pins on the north edge keep their order at x = 531.84
(master_vsync), 535.68, 537.12, 538.56 and 540.00 (core_rst_n, aresetn,
rx_rst_n, tx_rst_n), 544.32 and 545.76 (scan_mode, scan_en), and 549.60,
551.04, 552.48, 553.92 and 555.36 um (core_clk, aclk, rx_ls_clk,
tx_ls_clk, scan_clk). The partition's pins, in partition coordinates, are
given below.

======  ==========================================  ========================
Edge    Ports                                       Span (um)
======  ==========================================  ========================
West    in_valid, in_tag, in_data                   y 244.86 to 356.58
West    core_clk, core_rst_n, tx_ls_clk, tx_rst_n   y 238.14 to 240.66
West    scan_mode, scan_en, scan_in, scan_out       y 230.16 to 234.36
West    ref_strobe, ref_count                       y 205.80 to 225.96
West    cfg_*                                       y 151.62 to 202.02
West    sts_*                                       y 78.54 to 147.42
East    pix_*                                       y 192.36 to 404.04
East    dptx_mvid, dptx_nvid                        y 30.24 to 188.16
======  ==========================================  ========================

16.3 Views and timing
---------------------

make handoff builds release 2.0's views, the same set as section 11, with
the offset schedule beside them (H5). Its timing summary is given below,
from the hand-off netlists with their SPEF at maximum RC (slow) and
minimum RC (fast). The flat rows come from H7, whose flat session counts
the port budgets from the top's own reference registers (section 18.4),
and every other row is equal in H5 and H7.

==========  =====  ======  ===========  ===========  ========  ==========  ====
Level       Mode   Corner  Setup (ns)   Hold (ns)    TNS (ns)  Failing     Run
==========  =====  ======  ===========  ===========  ========  ==========  ====
flk_stream  func   slow          0.591        0.211     0.000           0  H5
flk_stream  func   fast          2.388        0.058     0.000           0  H5
flk_stream  shift  slow          6.913        0.211     0.000           0  H5
flk_stream  shift  fast          7.382        0.058     0.000           0  H5
flk_top     func   slow          0.947        0.202     0.000           0  H5
flk_top     func   fast          3.158        0.107     0.000           0  H5
flk_top     shift  slow          4.273        0.238     0.000           0  H5
flk_top     shift  fast          6.463        0.099     0.000           0  H5
Flat        func   slow          0.591        0.202     0.000           0  H7
Flat        func   fast          3.144        0.061     0.000           0  H7
Flat        shift  slow          4.273        0.210     0.000           0  H7
Flat        shift  fast          6.463        0.061     0.000           0  H7
==========  =====  ======  ===========  ===========  ========  ==========  ====

The sign-off's own timing of release 2.0 (R7) reads setup +0.686 ns and
hold +0.058 ns for the partition and setup +0.948 ns and hold +0.096 ns for
the top, at every corner and in both modes. The own flat-timing check (C5)
gives setup +0.685 ns (func, slow) and hold +0.062 ns (fast, func and
shift).

The scheduled offsets lie between 0.953 and 1.070 ns at the slow corner on
the sign-off's extraction (C5, M2), all within 0.10 ns of 1.0 ns. The
FIFO slices' A_CLK pins are nearest the bound, at 1.070 ns (C5) and at
1.085 ns on the hand-off's maximum RC (H5). The aclk registers lead the
register file's core_clk registers by 0.493 ns at the slow corner, and the
partitions' mean core_clk arrival lies 0.20 to 0.26 ns before the top's
(M2). The hold buffers take 88 cells (0.23% of the cell area) in the
partition and 935 (1.21%) in the top, of which 270 serve the link inputs
(H5).

16.4 Supply
-----------

The grids of section 9 are kept with the same widths and pitches. The
sign-off measures a static drop of 0.04% in the partition and 0.71% in the
top, fed at every top strap, and a workload power of 33.6 mW a partition
and 160.0 mW in the top at the typical corner (R7).

The sign-off's antenna check passes at both levels (R7), and the stricter
deck of section 10 finds no item on the merged top GDS (A2).

17 Release 3.0, the 150 MHz grade
=================================

17.1 Clocks
-----------

Release 3.0 is the 150 MHz speed grade of release 1.2's design, laid out on
release 2.0's die (Bansko-FLK plan, section 16). The die, the pins, the
partition's outline and pins, the supply pins and every port budget of the
block are those of section 16. The clocks that change are given below, and
rx_ls_clk, tx_ls_clk and scan_clk keep theirs.

==========  =====================  ======================  ======================
Clock       Period (ns)            Setup uncertainty (ns)  Release 2.0 (ns)
==========  =====================  ======================  ======================
core_clk    6.667 (150 MHz)        0.200                   7.692
aclk        13.333 (core_clk / 2)  0.400                   15.384
==========  =====================  ======================  ======================

The grade's constraints declare core_clk at 6.6665 ns so that aclk, twice
that period, stays within 13.333 ns, and the testbench runs core_clk at
6.666 ns. Inside the partition the core_clk ports are budgeted at 4.0 ns
outside (60% of the period), and pix_* at 4.5 ns as before.

The grade's clocks arrive later than release 2.0's, because the line-buffer
macros are clocked 1.2 ns early, and the partition's registers must then lie
1.2 ns plus an early buffer behind the node that the macros hang on. The
insertion delays at the slow corner are given below (C6).

===============================================  ===========  ===========
Figure (ns)                                      Release 3.0  Release 2.0
===============================================  ===========  ===========
core_clk from the block port, latest register          3.812        3.146
core_clk from a partition pin, latest register         1.747        1.396
aclk from the block port                               3.004        2.593
Skew through the hierarchy, core_clk                   0.398        0.378
Skew within a partition, core_clk                      0.091        0.094
===============================================  ===========  ===========

A chip that balanced its clock to release 2.0 must allow for the later
arrival: the timing views of the grade give the partitions' insertion, and
the top's registers sit 0.67 ns later at the slow corner. The aclk
registers lead the register file's core_clk registers by 0.717 ns at the
slow corner (M3), against 0.493 ns in release 2.0, which the hold buffers
on those paths cover.

17.2 Software
-------------

Every count in core cycles is kept, so it lasts 13% less time. What
software sees differently (the NCO increment for a given Mvid and Nvid,
REF_PERIOD in 150 MHz cycles, a full-scale rate of 300 Mpx/s) is given in
Bansko-FLK ports and registers, section 6. A 2560 x 1600 stream at 60 Hz
with reduced blanking (268.5 MHz, 8 bpc in 48 slots) runs with the loop
closed and framelock on (run grade_150_bench).

17.3 Views and timing
---------------------

make handoff builds the grade's views, the same set as section 11 with the
offset schedule, in build/handoff_150 after release 2.0's (H6). Each
mode's constraints are handed off as one file, with the grade's settings
ahead of release 2.0's constraints. The timing summary is given below. The
flat rows come from H7, and every other row is equal in H6 and H7.

==========  =====  ======  ===========  ===========  ========  ==========  ====
Level       Mode   Corner  Setup (ns)   Hold (ns)    TNS (ns)  Failing     Run
==========  =====  ======  ===========  ===========  ========  ==========  ====
flk_stream  func   slow          0.261        0.194     0.000           0  H6
flk_stream  func   fast          1.537        0.052     0.000           0  H6
flk_stream  shift  slow          5.826        0.194     0.000           0  H6
flk_stream  shift  fast          6.343        0.052     0.000           0  H6
flk_top     func   slow          0.530        0.132     0.000           0  H6
flk_top     func   fast          2.177        0.076     0.000           0  H6
flk_top     shift  slow          2.923        0.191     0.000           0  H6
flk_top     shift  fast          5.355        0.072     0.000           0  H6
Flat        func   slow          0.261        0.132     0.000           0  H7
Flat        func   fast          2.163        0.055     0.000           0  H7
Flat        shift  slow          2.923        0.164     0.000           0  H7
Flat        shift  fast          5.355        0.060     0.000           0  H7
==========  =====  ======  ===========  ===========  ========  ==========  ====

In H6 the flat session read hold -0.031 ns (func) and -0.038 ns (shift) at
the slow corner from the scan_in[0] port into the scan data pin of
u_xfifo.rd_data[100], the first flop of the top's core_clk chain. It had
counted the port's delay from the mean core_clk arrival over the whole
hierarchy, which the partitions' registers pull up to 0.28 ns earlier than
the top's own. The own flat-timing check loads the hierarchy in the same
way and picks a partition register too, but on the sign-off's extraction
the path kept +0.085 ns at the slow corner (C6). Since H7 the flat session
takes the reference registers of the top's session, which times the top
with the partitions' views as the sign-off does (section 18.4), and
scan_in[0] keeps +0.229 ns (func) and +0.221 ns (shift) at the slow corner
and +0.089 and +0.086 ns at the fast one. Against exactly the top's mean
arrival, the chip's reference of section 6, it keeps +0.216 ns and +0.084
ns in shift, so no delay is needed on that path.

The sign-off's own timing of release 3.0 (R8, R9) reads setup +0.266 ns and
hold +0.057 ns for the partition and setup +0.459 ns and hold +0.075 ns for
the top, at every corner and in both modes.

17.4 Offsets and hold buffers
-----------------------------

The offsets of the grade's schedule (Bansko-FLK plan, section 16.4) are
given below at the slow corner, on the sign-off's extraction (C6) and on
the hand-off's maximum RC (H6).

================================  =========  ==================  ==================
Clock pins                        Schedule   Sign-off (C6)       Hand-off (H6)
================================  =========  ==================  ==================
A_CLK, B_CLK, line-buffer macros       -1.2  -1.151 to -1.156    -1.189 to -1.190
A_CLK, FIFO macros                     -1.0  -1.003 to -1.007    -1.012 to -1.015
B_CLK, FIFO macros                     -1.0  -0.995 to -1.002    -1.032 to -1.036
================================  =========  ==================  ==================

The read from a line-buffer macro into its capture flops keeps 0.235 to
0.259 ns at the slow corner, and the macros' input pins keep 0.41 ns of
hold or more (M3). The read-pointer loop's and the phase accumulator's
registers lie within 0.03 ns of their partition's mean arrival. The hold
buffers take 101 cells (0.26% of the cell area) in the partition and 1,302
(1.66%) in the top, of which 260 serve the link inputs, 157 the paths
between aclk and core_clk and 426 the paths from the partitions to the
block's pixel and Mvid ports (H6).

17.5 Supply
-----------

The grids of section 9 are kept, and the top adds a Metal4 supply pair in
the 40 um channel between the FIFO slice columns, joined to the rails and
to TopMetal2, because no VSS TopMetal1 strap lands there. The sign-off
measures a workload power of 39.9 mW a partition and 189.2 mW in the top at
the typical corner, and a static drop of 0.06% in the partition and
0.15% in the top (R8), against 0.71% in release 2.0's top without the
pair.

18 Release 3.1
==============

18.1 Changes from release 3.0
-----------------------------

Release 3.1 is release 3.0's design laid out again with spare cells at both
levels, with the top's aclk tree balanced on the routed layout and its hold
repaired to 0.11 ns (Bansko-FLK plan, section 17). The RTL, the registers,
the clocks, the die, the partition's outline and every pin of both levels
are release 3.0's, so release 3.1 drops into release 3.0's place, and
sections 17.1, 17.2 and 17.5 hold for it. What differs is given below
(H8 and the flow's reports of the same layouts).

====================================================  ===========  ===========
Figure                                                Release 3.1  Release 3.0
====================================================  ===========  ===========
Spare groups, partition                                        13            0
Spare groups, top                                              33            0
Spare cell area, partition (um2)                          2,879.5            0
Spare cell area, top (um2)                                6,521.0            0
Partition utilization, routed, spares counted              65.39%       64.93%
Hold repair margin of the top's routed ECO (ns)              0.11         0.08
Hold buffers, partition, share of the cells                 0.43%        0.26%
Hold buffers, top, share of the cells                       1.25%        1.66%
Hold buffers between aclk and core_clk, top                     9          157
====================================================  ===========  ===========

The hold-buffer shares are taken against each level's cells without the
spares.

18.2 Spare cells
----------------

Each group holds two sg13g2_inv_1, one sg13g2_buf_2, one sg13g2_buf_4, two
sg13g2_nand2_1, two sg13g2_nor2_1, one each of sg13g2_and2_1,
sg13g2_or2_1, sg13g2_mux2_1 and sg13g2_xor2_1, and one sg13g2_sdfrbpq_1.
A control group has a second sg13g2_sdfrbpq_1, and a narrow group, in the
top's east strip, has no flop. Every input (the flops' clock and reset
included) is tied low by the group's own sg13g2_tielo cells, at most 8
inputs each, and every output is open. The cells are named
spare_gNNN_KIND_K and the ties spare_gNNN_tie_T, on nets spare_gNNN_lo_T.
No spare is in a scan chain, and the spare flops are held in reset.

The groups are listed below by the centre of their cells, in each level's
own coordinates, from the hand-off's spare report (H8). The partition's
groups stand in each of u_stream0 to u_stream3, whose origins lie at x =
976.32 um and y = 1,422.54, 951.72, 480.90 and 10.08 um in the top, all
unturned. Every standard cell lies within 300 um of a group's centre
(Manhattan) in both levels.

==========  =====  =========  =========  =======
Level       Group     x (um)     y (um)  Kind
==========  =====  =========  =========  =======
Partition       0      260.3      276.8  Control
Partition       1      765.4       93.9  Control
Partition       2     1622.9      117.4  Control
Partition       3     1209.7      116.7  Base
Partition       4       59.3      176.8  Base
Partition       5      459.0      173.7  Base
Partition       6     1957.6      173.2  Base
Partition       7      917.9      116.5  Base
Partition       8     1381.5       14.5  Base
Partition       9      353.3       22.5  Base
Partition      10      290.0      406.5  Base
Partition      11      345.5      346.9  Base
Partition      12     1624.5       25.6  Base
Top             0      688.8     1331.0  Control
Top             1      488.9     1120.1  Control
Top             2      913.4     1025.6  Control
Top             3      406.1     1557.1  Base
Top             4      580.7      804.5  Base
Top             5      575.6      346.6  Base
Top             6      804.3     1670.8  Base
Top             7      801.3      290.8  Base
Top             8      343.4      633.9  Base
Top             9      175.8     1556.7  Base
Top            10      344.3      116.7  Base
Top            11      867.5      596.6  Base
Top            12      347.4     1096.0  Base
Top            13      460.3     1780.4  Base
Top            14      923.5     1383.0  Base
Top            15      165.7     1027.0  Base
Top            16     2973.0     1554.1  Narrow
Top            17     2972.7      348.5  Narrow
Top            18     2972.9      982.8  Narrow
Top            19      166.2      403.6  Base
Top            20      805.7      113.0  Base
Top            21      807.3      983.5  Base
Top            22     2972.9      517.6  Narrow
Top            23      953.6      639.5  Base
Top            24      170.0     1326.1  Base
Top            25      517.2      460.3  Base
Top            26     2972.7     1095.9  Narrow
Top            27     2973.0       60.5  Narrow
Top            28      341.9      750.7  Base
Top            29      747.2     1782.4  Base
Top            30       18.1     1500.7  Base
Top            31      249.9        5.1  Base
Top            32     2972.9     1613.8  Narrow
==========  =====  =========  =========  =======

An ECO that takes a spare disconnects its inputs from the tie net, renames
the cell so that it is no longer counted as a spare, and lists it. A
metal-only ECO changes only signal routing: Metal1 to Metal5 in the
partition and Metal1 to TopMetal1 at the top, with no supply strap, no new
cell and no fill placed again. The base layers (Activ, GatPoly, NWell,
PWell, nSD, pSD, nBuLay, ThickGateOx, SalBlock and Cont) stay as handed
off.

18.3 Clocks and hold
--------------------

Release 3.0's routed ECO hung the offsets' repeaters on the core_clk trunk,
which made the top's core_clk registers 0.535 ns later than the global
routes had them, while aclk stayed, so aclk led the register file's
core_clk registers by 0.717 ns at the slow corner. Release 3.1's routed ECO
balances aclk again on the extracted wires to a lead of 0.20 ns, within
the window in which the paths between the two clocks keep 0.11 ns of hold
at both corners. On the sign-off's extraction the lead is 0.171 ns at the
slow corner, and at the fast corner aclk arrives 0.001 ns after the
register file's core_clk registers (M4). The insertion delays at the slow
corner are given below (C8).

===============================================  ===========  ===========
Figure (ns)                                      Release 3.1  Release 3.0
===============================================  ===========  ===========
core_clk from the block port, latest register          3.567        3.812
core_clk from a partition pin, latest register         1.712        1.747
aclk from the block port                               3.300        3.004
Skew through the hierarchy, core_clk                   0.400        0.398
Skew within a partition, core_clk                      0.100        0.091
===============================================  ===========  ===========

The latest core_clk register is reached 0.245 ns earlier than in release
3.0, a result of the new placement rather than a change of the tree's
design, and the aclk registers 0.296 ns later, from the balance. A chip balanced to release 3.0
must take the new figures from release 3.1's timing views. The scheduled
offsets read 1.213 to 1.217 ns against 1.2 ns at the line-buffer macros and
1.005 to 1.045 ns against 1.0 ns at the FIFO macros (C8).

18.4 Views and timing
---------------------

make handoff builds release 3.1's views, the same set as section 11 with
the offset schedule and the spare report, in build/handoff_31 after the
grade's (H8). Its timing summary is given below. No session of releases
2.0, 3.0 or 3.1 shows negative slack in either mode at either corner.

==========  =====  ======  ===========  ===========  ========  ==========  ====
Level       Mode   Corner  Setup (ns)   Hold (ns)    TNS (ns)  Failing     Run
==========  =====  ======  ===========  ===========  ========  ==========  ====
flk_stream  func   slow          0.197        0.225     0.000           0  H8
flk_stream  func   fast          1.533        0.060     0.000           0  H8
flk_stream  shift  slow          5.833        0.225     0.000           0  H8
flk_stream  shift  fast          6.343        0.060     0.000           0  H8
flk_top     func   slow          0.533        0.246     0.000           0  H8
flk_top     func   fast          2.208        0.073     0.000           0  H8
flk_top     shift  slow          3.314        0.246     0.000           0  H8
flk_top     shift  fast          5.483        0.087     0.000           0  H8
Flat        func   slow          0.197        0.221     0.000           0  H8
Flat        func   fast          2.195        0.024     0.000           0  H8
Flat        shift  slow          3.314        0.221     0.000           0  H8
Flat        shift  fast          5.483        0.062     0.000           0  H8
==========  =====  ======  ===========  ===========  ========  ==========  ====

Each flat session counts the port budgets from the registers that the
top's session of its mode and corner takes, which times the top with the
partitions' views as the sign-off does. A clock with no register at the
top (tx_ls_clk) counts from its edge at the port. The worst flat hold,
+0.024 ns at the fast corner in func, runs from scan_in[6] into the first
flop of u_stream1's tx_ls_clk chain, counted from that edge.

The sign-off's own timing of release 3.1 (R10) reads setup +0.297 ns and
hold +0.059 ns for the partition and setup +0.619 ns and hold +0.069 ns for
the top, at every corner and in both modes. The own flat-timing check (C8)
gives setup +0.297 ns (func, slow) and hold +0.051 ns (fast, func and
shift). The sign-off measures a workload power of 39.9 mW a partition and
189.0 mW in the top at the typical corner, and a static drop of 0.06% in
the partition and 0.11% in the top (R10).

19 Releases 2.1 and 3.2
=======================

19.1 Changes
------------

Release 2.1 replaces release 2.0 at 130 MHz and release 3.2 replaces
release 3.1 at 150 MHz. Each keeps its predecessor's die, partition
outline, pins, clocks, modes and flow settings, release 3.2 its spare-cell
plan as well, so each drops into its predecessor's place. The RTL of both
carries six mends, which change what software and the chip see in the
cases below (Bansko-FLK ports and registers, at the sections named).

======================================  ==================================================
Case                                    Behaviour of releases 2.1 and 3.2
======================================  ==================================================
Line lost or delayed whole before the   S_EVENTS[3] (realignment) is set and the output
line buffer, at a loss of MTP lock, an  restarts in place at a frame (section 3.5).
rx_ls_clk reset or a source pause       Software that counts realignments as errors sees
                                        them after such resets too
MASTER_SEL = 1                          A frame start of stream 0 that the predicted
                                        strobe does not meet gets a strobe of its own;
                                        with no frame start of stream 0 the timer runs
                                        on at the mean period (section 4.2)
Clock recovery                          The fill error is the mean fill over 128 core
                                        cycles from each output line start; new terms
                                        are in use 198 and 200 cycles after the line
                                        start (section 3.3)
VCPT_CTRL.LOAD and the reload after an  Taken at the first MTP boundary at least three
rx_ls_clk reset                         rx_ls_clk cycles after the request has crossed,
                                        up to two cycles later than before (section 4.1)
Core reset at a table take              The live copy keeps its table or takes the whole
                                        pending copy, never a cleared one (section 4.1)
AXI readies                             Change only at aclk edges but at aresetn; low
                                        from the fourth aclk edge after core_rst_n is
                                        asserted, and a transfer taken before that is
                                        answered SLVERR and not performed (section 4.3)
aresetn during a write                  The write is performed in full or not at all
                                        (section 4.3)
Power-up                                aresetn and core_rst_n must be asserted together
                                        (section 8)
======================================  ==================================================

The one-cycle acceptance of section 4.4 holds for a write offered after
the fourth aclk edge that follows a release of aresetn or core_rst_n; one
offered earlier is taken by the sixth edge.

19.2 Layouts and views
----------------------

Both releases are laid out anew from their RTL with their predecessors'
settings. The figures of sections 16 and 17 that depend on the routed layout
change as given below (run R12 and the flow's reports of the same layouts);
the views of make handoff are written into build/handoff_21/ and
build/handoff_32/, and release 3.2's spare groups, placed anew, are listed
by position and kind in build/handoff_32/spare_groups.txt. The table of
section 18.2 is release 3.1's.

====================================================  ===========  ===========
Figure                                                Release 2.1  Release 3.2
====================================================  ===========  ===========
Partition utilization, routed                              65.46%       65.47%
Spare groups, partition and top                              0, 0       14, 35
Hold buffers, partition, share of the cells                 0.23%        0.27%
Hold buffers, top, share of the cells                       1.24%        1.60%
Flat setup slack, func, slow (ns)                          +0.130       +0.051
Flat hold slack, func, fast (ns)                           +0.074       +0.054
====================================================  ===========  ===========

The hold-buffer shares and the flat slacks are the hand-off's (make handoff
on the layouts of run R12, build/handoff_21 and build/handoff_32), with the
spares left out of the shares. Release 3.2's top has 7 narrow groups without
a flop in the east strip, as release 3.1's. The hand-off times with the
router's parasitics scaled to each corner, and reads the partition's worst
setup path 0.10 to 0.12 ns below sign-off's own extraction (+0.051 against
+0.148 ns at 150 MHz). The partition's flow spends the slack beyond the
target on area (Bansko-FLK plan, section 18.6), so little more than that
difference is left.
