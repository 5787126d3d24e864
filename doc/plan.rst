.. ==========================================================================
.. plan.rst : specification, floorplan and clocking of Bansko-FLK
.. ==========================================================================

=================
Bansko-FLK plan
=================

1 Design
========

Bansko-FLK is the stream framelock unit of an automotive DisplayPort MST
hub, built in IHP SG13G2 at a 130 MHz core clock. It receives one four-lane
HBR link from the head unit, separates up to four streams and drives four
cockpit displays whose frames start together. Each stream is rebuilt as a
pixel port on core_clk, with a recovered pixel rate and a frame start that
follows a common reference. What is seen at the ports and registers is
specified in Bansko-FLK ports and registers.

The block consists of one top level and four identical hardened partitions,
as listed below.

=========  ==========  ======================  ===============  =======================================
Level      Module      Instances               Planned cells    SRAM macros
=========  ==========  ======================  ===============  =======================================
Top        flk_top     1                        22,488          4 x RM_IHPSG13_2P_256x32_c2_bm_bist
Partition  flk_stream  u_stream0 to u_stream3   14,269 each     2 x RM_IHPSG13_2P_512x32_c2_bm_bist
Block                                           79,564          12
=========  ==========  ======================  ===============  =======================================

Planned cells are logic cells, buffers and ties aside, with
PIXELS_PER_CYCLE at 2. They are the counts of the first synthesis, which
corrected the first plan of 130,000 cells (section 11). A partition moves 2
pixels per core cycle, which gives 260 Mpx/s per stream, enough for 2560 x
1440 at 60 Hz with reduced blanking (241.5 MHz). The top takes one 144-bit
symbol word per rx_ls_clk cycle. The partition is verified where it stands, as
u_stream0 in the top's testbench. The review findings cited as R1 to R11
and S1 to S5 are listed in Bansko-FLK design review.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The clocks are listed below. Setup uncertainty is 3% of each period, and
hold uncertainty is 0.050 ns on every clock.

=========  =========  ===========  ===========  ===================  =============================
Clock      Frequency  Period (ns)  Setup        Source               Relation
                                   uncertainty
                                   (ns)
=========  =========  ===========  ===========  ===================  =============================
core_clk   130 MHz          7.692        0.231  Hub PLL              Main clock
aclk       65 MHz          15.384        0.462  Hub PLL, divided     core_clk / 2, edge aligned,
                                                by 2                 paths to core_clk timed
rx_ls_clk  67.5 MHz        14.814        0.445  Upstream PHY         Asynchronous
tx_ls_clk  67.5 MHz        14.814        0.445  Downstream TX PLL    Asynchronous to all others
scan_clk   20 MHz          50.000        1.500  Tester               Shift mode only
=========  =========  ===========  ===========  ===================  =============================

aclk is constrained as a clock generated from core_clk with a ratio of 2 on
the aclk port, so that the AXI4-Lite transfer into the register file is a
timed path. rx_ls_clk and tx_ls_clk meet the other domains only through
synchronizers, the FIFO's Gray pointers and the Gray-coded Mvid count.

2.2 Modes
---------

Two modes are signed off, with the settings below.

=====  =========  =======  ====================================================
Mode   scan_mode  scan_en  Clocks
=====  =========  =======  ====================================================
func   0          0        core_clk, aclk, rx_ls_clk, tx_ls_clk
shift  1          1        scan_clk on every domain, through the clock muxes
=====  =========  =======  ====================================================

The top has one clock mux per domain (flk_clock_mux, instances u_cmux_core,
u_cmux_aclk, u_cmux_rx and u_cmux_tx) at the root of each tree, which
selects scan_clk while scan_mode is high. The partitions take core_clk and
tx_ls_clk from the outputs of u_cmux_core and u_cmux_tx.

The shift constraints declare one clock generated from scan_clk at each mux
output (scan_clk_core, scan_clk_aclk, scan_clk_rx and scan_clk_tx). The rx
and tx trees are not balanced to the core tree, so these clocks are kept
apart in the shift mode as the domains are in func, and their crossings
keep the same bounds. No chain crosses a domain, so no shift path is lost
by this. Crossing exceptions are written on pins (each synchronizer's first
stage and the FIFO's tag and data capture), so that the same lines serve
both modes (review finding R9). The partition has no scan_clk port, and its
shift constraints declare scan_clk_core on core_clk and scan_clk_tx on
tx_ls_clk. scan_mode and scan_en are set by case analysis in each mode.

2.3 Reset ports
---------------

Each domain has its own active-low reset port, asserted asynchronously and
released through a reset synchronizer (flk_reset_sync, two stages) in its
own domain. The synchronizers pass the port straight through while
scan_mode is high. The release latency of each reset is given below.

==========  =========  ===============  ================================================
Port        Domain     Synchronized in  Release after the port rises
==========  =========  ===============  ================================================
core_rst_n  core_clk   Top              2 cycles in the top. 2 more cycles in the
                                        partitions, through one rst_boundary_q flop on
                                        each side of the boundary, so that all four
                                        partitions leave reset in the same cycle
aresetn     aclk       Top              2 cycles
rx_rst_n    rx_ls_clk  Top              2 cycles
tx_rst_n    tx_ls_clk  Each partition   2 cycles
==========  =========  ===============  ================================================

The two rst_boundary_q flops are treated as further synchronizer stages.
They are cleared asynchronously, kept out of the scan chains, and bypassed
by scan_mode after the partition's flop, so that shifting can never reset a
partition (review finding R3).

2.4 Reset of one domain
-----------------------

A reset of one domain leaves the others running, and no port accepts a
transfer while the logic behind it is in reset. The AXI slave's aclk side
stays out of a core reset, and a transfer that it accepts in the first aclk
cycles of one is answered with SLVERR and not performed. The effect on the
registers and ports is specified in Bansko-FLK ports and registers, section
4.3, with the VC payload table in section 4.1 and the Mvid ports in section
3.6. The work that each reset causes in the other domains is listed below.

==========  ==========  ===========================================================
Reset       Far domain  Action
==========  ==========  ===========================================================
core_rst_n  rx_ls_clk   The FIFO write side is flushed while the synchronized core
                        reset is seen. The framer keeps its live VC payload table
core_rst_n  tx_ls_clk   The count-valid flag that travels with the Gray pixel count
                        drops, so that no Mvid sample spans the reset
core_rst_n  aclk        An access that the slave has accepted is answered with
                        SLVERR. The ready signals fall at an aclk edge, the
                        fourth after the assertion at the latest, and stay low
                        until release
rx_rst_n    core_clk    The FIFO read side is flushed. After release the framer
                        reloads its live table from the active copy
aresetn     core_clk    A transfer that the core side has started is performed in
                        full, and one that it has not started is dropped
tx_rst_n    None        The Mvid ports read 0 until five samples after release
==========  ==========  ===========================================================

2.5 Minimum reset length
------------------------

Every reset must be held for at least 0.5 us while its clocks run
(Bansko-FLK ports and registers, section 4.3). The assertion clears the
local pipelines at once, so the length is set by the actions of section
2.4, which must be complete before the near side leaves reset. A
synchronized action takes three cycles of the far clock: two synchronizer
stages and the register that applies it. The longest chain of each reset is
derived below.

==========  ========================================  ======  =========  =========
Reset       Longest chain while held                  Cycles  Clock      Time (ns)
==========  ========================================  ======  =========  =========
core_rst_n  FIFO write side flushed                        3  rx_ls_clk       44.4
core_rst_n  Count-valid flag seen low                      3  tx_ls_clk       44.4
core_rst_n  Ready signals low, SLVERR decided              4  aclk            61.5
rx_rst_n    FIFO read side flushed                         3  core_clk        23.1
aresetn     Transfer not yet started dropped               1  aclk            15.4
tx_rst_n    Reset synchronizer and sample counters         2  tx_ls_clk       29.6
==========  ========================================  ======  =========  =========

The longest chain is 61.5 ns, the four aclk edges that take a core reset to
the ready signals. The specified 0.5 us is about eight times that, and it
holds the three-cycle chains for a clock that runs as slowly as 6 MHz, for
example a recovered rx_ls_clk while the upstream PHY trains. No order of
release is required. At power-up aresetn and core_rst_n must be asserted
together, because the core side of the register handshake is reset only
while both are, so that either reset alone lets it finish its access. The
testbench applies each reset at this length, alone and together (section
15).

3 Top units
===========

The top holds the link input, the crossing into core_clk and the reference
timing. Its units are listed below in data-flow order.

=========================  ===============  ==========  ====================================================
Unit                       Module           Clock       Function
=========================  ===============  ==========  ====================================================
MTP framer                 flk_mtp_framer   rx_ls_clk   MTP lock, live VC payload table, removal of
                                                        stuffing, gathering of each stream's slots into
                                                        128-bit words with a 7-bit tag
Crossing FIFO              flk_xfifo        rx_ls_clk,  256 words of 128 bits, one 32-bit slice in each
                                            core_clk    256x32 macro, tags in flops, Gray pointers
Stream distributor         flk_stream_dist  core_clk    Reads one word per cycle whenever the FIFO holds
                                                        one, drives each partition's in_valid,
                                                        in_tag and in_data from registers
Reference frame timer      flk_ref_timer    core_clk    Reference frame start from master_vsync or
                                                        stream 0, period measurement, free run
Registers                  flk_axi_regs     aclk,       AXI4-Lite slave on aclk, register file on core_clk
                                            core_clk
=========================  ===============  ==========  ====================================================

An input word carries four time slots, so an MTP of 64 slots lasts 16
rx_ls_clk cycles. In one cycle the four slots can complete words of up to
four streams, while the FIFO takes one word per cycle, so completed words
wait in a queue of FRAMER_QUEUE = 8 words. Each stream holds at most three
slots of a partial word, so over any n cycles full words alone add at most
n + 3 while n are written, and leave no more than four waiting. The rest of
the depth covers the short words that BS and SE send with fewer slots. An
overflow is reported in EVENTS.

The VC payload table exists as a pending and an active copy on core_clk and
the framer's live copy on rx_ls_clk. The register handshake only arms the
pending copy, and the framer takes it at the MTP that follows the ACT
sequence in the MTP headers, which the source sends long after the register
writes (review finding R1). The exact rules, with LOAD and the reload after
an rx-only reset, are in Bansko-FLK ports and registers, section 4.1.

The aclk and core_clk trees share no clock path, so every timed bit between
them costs hold margin. Only the AXI transfer itself crosses: the captured
write address, data and strobes, and one read word (review finding R8). The
register file with all configuration and status is on core_clk.

The FIFO is read without back-pressure. A partition takes every word of its
stream that is offered, and its input queue absorbs the part of a slot run
that exceeds the line buffer's write rate (section 12). One stream
therefore never stalls another.

With CTRL.MASTER_SEL set, stream 0's frame start reaches the timer and the
strobe reaches the partitions through registers. The timer free-runs on the
mean frame period it measures from stream 0 and sends its strobe REF_LEAD
cycles early, so that all four vsync edges leave the ports together. A frame
start of stream 0 that this strobe does not meet gets a strobe of its own,
which carries the mean period and the count from that frame start (review
finding R2, Bansko-FLK ports and registers, section 4.2).

4 Partition units
=================

Each partition turns one stream into a pixel port whose frame start follows
the reference. Its units are listed below in data-flow order.

=========================  ==================  ===========================================================
Unit                       Module              Function
=========================  ==================  ===========================================================
Unpacker                   flk_unpacker        Input queue, MSA capture, expansion of 6, 8 and 10 bpc RGB
                                               into 30-bit pixels, 2 per cycle
Clock recovery             flk_clock_recovery  40-bit phase NCO with a PI loop on the line-buffer fill.
                                               Its registered carry is the pixel enable
Line buffer                flk_line_buffer     1,024 pixels as 512 even and 512 odd columns with
                                               line-start and parity flags, and the read-pointer loop
Timing regenerator         flk_regenerator     DE, hsync and vsync from the MSA timing, and the framelock
                                               controller, which measures the frame start and nudges
                                               the depth target
Output stage               flk_output_stage    Pixel port, and the Mvid measurement on tx_ls_clk
=========================  ==================  ===========================================================

All units run on core_clk except the Mvid sampling, which runs on
tx_ls_clk. The read-pointer loop (fill compare, bank select and SRAM
address) and the phase accumulator each close in one cycle and are not
pipelined. From the pixel enable to the pixel at the port the latency is at
most 6 cycles, and the sync signals are delayed by the same count. The
planned stages are listed below.

=====  ============================================================
Cycle  Step
=====  ============================================================
0      Pixel enable (registered NCO carry)
1      Read-pointer loop, SRAM address and read
2      Read capture flops beside the macro pins
3      Even and odd merge
4      Port register (pix_*)
=====  ============================================================

The line buffer delivers read data LB_READ_LATENCY = 3 cycles after the
request, and the output stage delays DE, hsync and vsync to meet it. The
limit of 6 cycles leaves room for one more register before the port if the
wire to the east edge needs it.

5 Memories
==========

Every macro sits behind a wrapper (flk_sram_2p_256x32, flk_sram_2p_512x32),
which ties A_DLY and B_DLY to 1 and holds the BIST inputs inactive. Port A
writes and port B reads. The macros are listed below.

================================  =====  ================  ===========  =====================  ====================
Macro                             Count  Size (um)         Area (um2)   Use                    Clocks (A / B)
================================  =====  ================  ===========  =====================  ====================
RM_IHPSG13_2P_256x32_c2_bm_bist       4  702.83 x 136.97       96,267   Crossing FIFO slices   rx_ls_clk / core_clk
RM_IHPSG13_2P_512x32_c2_bm_bist       8  685.49 x 219.77      150,650   Line buffer, even and  core_clk / core_clk
                                                                        odd banks
================================  =====  ================  ===========  =====================  ====================

All signal pins lie on Metal2 along the bottom edge, with clock and address
near x = 330 to 370 um from the macro's left edge and the data bits spread
over the whole width. The obstructions reach Metal4. The timing figures
that set the floorplan and the clock offsets are given below.

====================================  =========  =========  =========
Figure (ns)                           256x32     512x32     Corner
====================================  =========  =========  =========
Clock to output                            5.32       6.62  Slow
Address and data hold                      1.03       1.03  Slow
Address and data hold                      0.40       0.40  Fast
Address and data setup                    -0.20      -0.20  Slow, worst
====================================  =========  =========  =========

The 512-word read takes 6.62 ns of the 7.692 ns period, so nothing but a
capture flop follows the macro output in that cycle, and the capture flops
are placed along the pin edge (section 7.3).

6 Interfaces and port budgets
=============================

6.1 Block ports
---------------

The block's ports are grouped by edge below, with their budgets. Input and
output delays count from the mean clock arrival at the registers, and their
minimum is 0 ns. Every input is driven by sg13g2_buf_4 and every output
carries 20 fF.

=====  =======================================  ==========  =========================
Edge   Ports                                    Clock       Budget (ns)
=====  =======================================  ==========  =========================
West   rx_symbols[143:0]                        rx_ls_clk   Input 6.7
North  s_axi_*                                  aclk        Input 6.9, output 6.9
North  master_vsync                             None        Two-flop synchronizer
North  Clocks, resets, scan_mode, scan_en       None
South  scan_in[10:0], scan_out[10:0]            scan_clk    Input 20, output 20, shift
East   pix{n}_data, _de, _hsync, _vsync,        core_clk    Output 3.5
       _valid
East   dptx{n}_mvid, dptx{n}_nvid               tx_ls_clk   Output 5.9
=====  =======================================  ==========  =========================

6.2 Pin counts
--------------

Pin counts per edge are given below, with the edge lengths of release
1.0's outline and of release 2.0's compact one (section 7.9) and the pitch
and span of the placed pins, which both releases share. Pins on the west
and east edges lie on Metal3 (0.42 um tracks), those on the north and
south edges on Metal2 (0.48 um tracks). The top's north and south pins lie
over the top column, and its west pins above the FIFO slices.

===================  ====  ============  ============  ==========  ==============  ============
Level and edge       Pins  Edge, 1.0     Edge, 2.0     Pitch (um)  Tracks per pin  Span (um)
                           (um)          (um)
===================  ====  ============  ============  ==========  ==============  ============
Top, west             144      2,029.86      1,863.54        1.26  3 (Metal3)             180.2
Top, north            118      1,380.00        936.48        1.44  3 (Metal2)             181.4
Top, south             22      1,380.00        936.48        1.44  3 (Metal2)              30.2
Top, east             448      2,029.86      1,863.54        3.36  8 (Metal3)         4 x 373.8
Partition, west       313        472.50        430.92        0.84  2 (Metal3)             278.0
Partition, east       112        472.50        430.92        3.36  8 (Metal3)             373.8
===================  ====  ============  ============  ==========  ==============  ============

The partition's west edge is the densest. Its 313 pins lie on Metal3 alone,
two tracks (0.84 um) apart in six groups, and Metal5 is left for the power
straps. Release 2.0's edge offers 391 um inside its 20 um end margins, so
three tracks per pin (413 um) would not fit there. The east pins lie eight
tracks (3.36 um) apart, so that each of the top's port buffers in the strip
beside them finds a row.

6.3 Partition port budgets
--------------------------

Every core_clk signal across the partition boundary is registered on both
sides, so each such path consists of one flop-to-flop hop through the top's
wiring. The outside of the partition takes 60% of the period, because the
long wires and the clock offset between the levels lie there and are known
only once the top is placed. The budgets are given below.

================================  ==========  ===========  =============================
Ports                             Clock       Delay (ns)   Derivation
================================  ==========  ===========  =============================
in_*, ref_*, cfg_*, core_rst_n    core_clk    Input 4.6    60% of 7.692
sts_*                             core_clk    Output 4.6   60% of 7.692
pix_*                             core_clk    Output 4.5   3.5 at the block port + 1.0
dptx_*                            tx_ls_clk   Output 6.9   5.9 at the block port + 1.0
tx_rst_n                          None        None         Synchronized inside
scan_in, scan_out                 scan_clk    Shift 21.0   20.0 at the block port + 1.0
================================  ==========  ===========  =============================

The figures assumed for the derivation are slow-corner values: 0.60 ns
clock to output for a port flop with its load, 0.6 ns per mm for buffered
Metal3 or Metal4 wire (an sg13g2_buf_4 stage every 400 um), 0.25 ns setup,
and 0.27 ns for the pin buffer and the 200 um wire between a pin and its
port register. The port registers lie within 0.30 ns of the partition's
mean clock arrival, and the two levels' registers lie within the 0.8 ns
hierarchy skew. The split is derived below for a core_clk input (in_data,
for example) and a core_clk output (sts_fill, for example).

===========================================  ================  ================
Item (ns)                                    Input             Output
===========================================  ================  ================
Outside: clock to output in the top                      0.60
Outside: top wire, up to 1.5 mm                          0.90              0.90
Outside: clock offset between the levels                 0.80              0.80
Outside: setup of the top's capture flop                                   0.25
Outside used                                             2.30              1.95
Outside share                                            4.60              4.60
Outside reserve                                          2.30              2.65
Inside: clock to output of the port flop                                   0.60
Inside: pin buffer and wire                              0.27              0.27
Inside: port register offset                             0.30              0.30
Inside: setup of the port register                       0.25
Inside: setup uncertainty                                0.23              0.23
Inside used                                              1.05              1.40
Inside share                                             3.09              3.09
Inside reserve                                           2.04              1.69
===========================================  ================  ================

Both sides keep about 2 ns of reserve, so the split need not move after the
first top placement unless a boundary wire in the top grows beyond about 5
mm.

The pixel and Mvid ports leave the partition on its east edge, 14.4 um from
the block's east edge, and the top only buffers them to its pins. Their
partition budgets add 1.0 ns to the block's: 0.20 ns for the top's output
buffer and the 14 um stub with 20 fF, and 0.80 ns for the offset between
the partition's mean clock arrival and the top's. Inside the partition a
pix_* path then has 7.692 - 0.231 - 4.5 = 2.96 ns, of which 1.17 ns is used
(0.60 clock to output, 0.30 register offset, 0.27 buffer and wire), and a
dptx_* path has 14.814 - 0.445 - 6.9 = 7.47 ns for the same 1.17 ns.

7 Floorplan
===========

7.1 Outline
-----------

The floorplan follows the data flow from west to east: link input and top
logic in a column on the west, the four partitions stacked in the east with
their pixel pins on the die's east edge. The partition is sized for 66%
after routing (section 7.5), the partitions' stack sets the die height,
and the column takes the width that brings the die to 1.6:1. The outline is
fixed at RTL freeze (section 7.6) and derived below for releases 1.0 to
1.2. Release 2.0's compact outline is derived in section 7.9.

==================================================  ============  =============
Item                                                Width (um)    Height (um)
==================================================  ============  =============
Top column                                              1,380.00       2,029.86
Channel, column to partitions                              39.84
Partition                                               1,813.44         472.50
Four partitions and three channels of 39.90 um                         2,009.70
Strip for the port buffers at the east edge                14.40
Margins to the north and south edges                                      20.16
Outline                                                 3,247.68       2,029.86
==================================================  ============  =============

The outline is 6.59 mm2 with an aspect ratio of 1.600:1, within the 7 mm2
limit. The partition's core of 123 rows is the height at which its width
still holds the two line-buffer macros and the input logic beside them, and
its east edge holds the 112 pixel and Mvid pins well apart (section 6.2).
The column then takes 1,380 um of the 1.6:1 width. That is more than its
cells need, but less did not route: on the earlier outline of 2,999.04 x
1,863.54 um, with a column of 860 um, the top's global route failed with
vertical demand near twice the column's capacity (run fifo_columns).

The channels are the widest that the track grids allow within 40 um. The
partitions' origins lie on the 0.48 um and 0.42 um track grids, so that
their pins lie on the top's tracks. The channels hold only the top's wires,
repeaters and clock buffers. The strip at the east edge holds the top's
buffers of the pixel and Mvid ports, up to five cells a row. u_stream0 is
the northernmost partition.

7.2 Top column
--------------

The four FIFO macros stand R90, pins facing east, in two columns of two
against the west edge, 20 um above the core's south edge and below the
rx_symbols pins, with a 40 um channel in front of the western column's pins.
The framer lies beside the rx_symbols pins in the north-west, the register
file, reference timer, clock muxes and reset synchronizers under the north
pins, and the distributor and the partitions' port registers east of the
FIFO along the partitions' west pins. Every partition pin but the pixel and
Mvid ports lies on the partition's west edge, so no top wire crosses a
partition.

Two earlier arrangements were tried on the 860 um column. Macros lying long
side across the column at mid-height cut the column in two (93,221 tracks
of overflow in a trial route), and at the south end they left the wires to
the two southern partitions a channel of 150 um (the routing step stopped
with 417% demand there). Turned R90 against the west edge they freed the
column's full height, and the wider column of the 1.6:1 outline then
routed (runs top_congestion and fifo_columns). The routed top is shown
below, with the partitions as blocks and the FIFO macros in the column.

.. image:: flk_top_routed.png
   :width: 100%

7.3 Partition
-------------

In each partition the two line-buffer macros lie side by side along the
north edge in the east part, R0, with their pins facing the logic below
(review finding R11). The read-pointer loop and the clock recovery sit
under the join of the two macros, where both banks' clock and address pins
lie within about 375 um. The read capture flops run along each macro's pin
edge. The unpacker and its input queue fill the west end beside the input
pins, and the output stage and the tx_ls_clk logic lie at the east end
under the odd macro.

The unpacker and its input queue hold 40% of the partition's registers
(1,349 of 3,341) and fill the full core height at the west end. On the
1,813.44 um partition the macros leave that part 418 um, 23% of the width,
and the floorplan check holds the banks' west edges at least 22% of the
width from the west edge. The odd bank's east edge must lie within 25 um
of the east edge, so that the read data meets the output stage beside the
pixel pins. The routed partition is shown below.

.. image:: flk_stream_routed.png
   :width: 100%

7.4 Macro positions
-------------------

The macro and partition positions are given below as lower-left corners,
in die coordinates for the top and in partition coordinates for the
partition. The floorplan scripts place them from the die and core of the
layout, on the placement and track grids.

=========================  ===========  ==========  ==========
Macro                      Orientation  x (um)      y (um)
=========================  ===========  ==========  ==========
u_stream0 (top)            R0             1,419.84    1,547.28
u_stream1 (top)            R0             1,419.84    1,034.88
u_stream2 (top)            R0             1,419.84      522.48
u_stream3 (top)            R0             1,419.84       10.08
FIFO slice 0 (top)         R90               14.40      746.34
FIFO slice 1 (top)         R90               14.40       23.52
FIFO slice 2 (top)         R90              191.52      746.34
FIFO slice 3 (top)         R90              191.52       23.52
u_sram_even (partition)    R0               417.60      248.64
u_sram_odd (partition)     R0             1,108.32      248.64
=========================  ===========  ==========  ==========

The FIFO group spans x = 14 to 329 um and y = 24 to 1,449 um. The
line-buffer macros span x = 418 to 1,794 um (23% to 99% of the partition's
width) with 5.23 um between them, and sit flush with the north edge of the
partition's core, because rows shorter than 14 um between a macro and the
edge would get no tap cells. The partition's core is inset from its outline
by 3.78 to 5.28 um, so that its rows and sites lie on the placement grid.

7.5 Utilization
---------------

Utilization is the standard-cell area without fill, tap or decap cells over
the core area less the macro area. Each partition is sized for 66% after
routing, from the routed cell area of the frozen RTL in the first whole
sign-off (commit 4a9b9ca), as derived below.

=================================================  =============
Item                                               Area (um2)
=================================================  =============
Routed cell area, frozen RTL                              353,600
Area for standard cells at 65.8%                         537,300
Two 512x32 macros                                        301,300
Partition core needed                                    838,600
Partition core, 1,803.36 x 464.94 (123 rows)             838,500
=================================================  =============

The first outline, sized from an earlier routed partition, left the frozen
RTL at 64.6% after routing. The core now keeps its 123 rows and is 3,757
sites of 0.48 um wide, 22 um narrower, and the outline adds the core
inset. The aim of 65.8% leaves 0.2 points for the repair, whose cell area
moves by about 0.3% between layouts. The top's column takes the 22 um, so
the die keeps its size and aspect ratio. The clock trees, hold buffers and
repair on the routes add about 2 points to the placed figure (63.5% placed
and 65.7% routed on the new outline), so the floorplan check holds the
placed figure between 60% and 64%.

The top has no utilization target. Its own cells take 0.73 mm2 after
routing and fill 27% of its core less the macros. The column's width is set
by its wires, not by its cells (section 7.1).

7.6 RTL freeze
--------------

The RTL is frozen at the RTL of commit eef8916, and the freeze is declared
with the routed outline of this section. The synthesized counts of the
frozen RTL are given below.

==========================  ============  ============  ============
Level                       Logic cells   Registers     Macros
==========================  ============  ============  ============
flk_stream (each of four)         14,458         3,341             2
flk_top (own cells)               23,434         6,549   4 and 4 partitions
Total                             81,266        19,913            12
==========================  ============  ============  ============

The block holds 81,266 logic cells against the 130,000 of the first
estimate, which section 11 explains. Later RTL changes need a reason from a
report, a review finding or a failing test, named in the commit.

7.7 Functional ECO of release 1.1
---------------------------------

Release 1.1 fixes the loss of a whole line at the unpacker's input queue
(Bansko-FLK ports and registers, section 3.5, last paragraph, and review
finding S6). The chip had started to integrate release 1.0, so the fix is
made on the routed partition and the rest of the layout is kept. The RTL
change and the cells that the ECO adds are given below.

=================================  ==========================================  ===================
Register or term                   Function                                    Cells of the ECO
=================================  ==========================================  ===================
u_unpacker.lost_q                  set when a LINE or FRAME word meets a       flop, and2, mux2
                                   full queue, cleared by the next line-start
                                   word the queue takes
Queue entry, msa_first bit         carries lost_q on a line-start word         mux2
u_unpacker.wr_line_lost            first pair of the marked line               flop, and2
u_line_buffer.wr_line_lost_q       the same at the line buffer's inputs        flop
line_flag                          cleared for the marked pair unless it       inv, or2, nand3,
                                   anchors a waiting read side                 nand2, 2 x and2
=================================  ==========================================  ===================

The design of release 1.0 stays frozen. rtl/, tb/, model/ and tests/ hold
its files, and its configurations flk_stream and flk_top sign off its
layout, which make rebuilds exactly. The change of release 1.1 stands in
eco/ as patches of the RTL, the bench, the model with its tests, and the
list of open items. make applies them to a copy in build/eco1 and stops if
one does not apply exactly. The ECO's synthesis, bench, coverage, mutants
and equivalence read only that copy.

Stage 12_fix (eco/eco1/flk_stream_fix.tcl, with ECO=eco1) patches the routed
netlist of release 1.0's 11_eco by hand: each new cell is placed at the
mean of the pins it joins, legalized with every other cell held, the fill
is placed again, and only the nets whose pins changed are routed again.
The new flops take the clock, reset and scan enable of a flop beside them
and follow it on its scan chain. The result, its views and its GDS stand
in build/flk_stream_eco1. The top keeps its layout, which is built with
release 1.0's partition views and copied unchanged as the ECO's 12_fix in
build/flk_top_eco1, and its GDS there takes the ECO'd partition.

The ECO has its own sign-off configurations, flk_stream_eco1 and
flk_top_eco1, with the locked limits of their level. The partition's
configuration compares its final layout with release 1.0's 11_eco.def
(pins, outline and placement kept) and bounds the ECO's figures: 13 cells
added, none removed, resized or moved, and 48 nets routed again at most.
The top's layout equals release 1.0's byte for byte, which an own check
compares, because the sign-off's frozen check refuses a start equal to
the final layout.

7.8 Functional ECO of release 1.2
---------------------------------

Release 1.2 fixes two cut lines in a row whose written pairs add up to one
line (Bansko-FLK ports and registers, section 3.5, and review finding S7).
The line buffer reports a realignment for any pair read that is not where
the output line expects it, where releases 1.0 and 1.1 check the first
pair of each output line only. Two candidates were weighed. Marking the
next line start after every input-queue overflow would change only the
write side, but a single cut whose rest is read from an empty buffer would
then lose a frame to a realignment that it does not need. The check on the
read side sees the drift of the line boundaries where it shows, whatever
wrote it, and leaves such a cut alone. A line start that lost its flag
(after a dropped run or a lost line) would still pass unseen off the first
place of an output line (review finding S8), so the odd bank's bit 31,
which release 1.1 wrote as a copy of the flag and never read, now marks
such a pair, and a marked pair read anywhere but at the first place
realigns as well.

The RTL change and the cells that the ECO adds are given below.

=================================  ==========================================  ===================
Register or term                   Function                                    Cells of the ECO
=================================  ==========================================  ===================
line_mark (odd bank, bit 31)       a line start stored without its flag        nor2b
u_line_buffer.odd_mark_q           the mark of the pair read                   flop
u_line_buffer.realign              also set by a line start, flagged or        nor2b, or2, a21o
                                   marked, read off the first place
=================================  ==========================================  ===================

Release 1.2 builds on release 1.1. Its patches stand in eco/eco2 and are
applied after release 1.1's in eco/eco1 to a copy in build/eco2. Stage
12_fix (eco/eco2/flk_stream_fix.tcl, with ECO=eco2) starts from release
1.1's routed partition in build/flk_stream_eco1 and adds the five cells in
free sites beside the cells they join, with every other cell held. The new
flop takes the clock, reset and scan enable of the nearest read capture
flop of the odd bank that can take one more load on each, and follows it
on its scan chain. The realign register's D pin moves to the new a21o,
whose B1 input keeps release 1.1's term, and only the 16 nets whose pins
changed are routed again. The result stands in build/flk_stream_eco2, and
the top keeps release 1.0's layout in build/flk_top_eco2.

The configurations flk_stream_eco2 and flk_top_eco2 sign off release 1.2.
The partition's compares its final layout with release 1.1's 12_fix.def
(pins, outline and placement kept) and bounds the ECO's figures from the
netlist difference: 5 cells added, none removed, resized or moved, and 35
nets routed again at most, the 16 whose pins change and one neighbour for
each of the 19 pins of the new cells.

7.9 Compact outline of release 2.0
----------------------------------

Release 2.0 is a derivative die for the same function: release 1.2's RTL,
both levels laid out anew on an outline of at most 5.6 mm2 near 1.6:1. The
partitions keep their shape rules (66% after routing, pins on the west and
east edges, both line-buffer banks along the north edge), so the die
height follows from four partitions of fewer rows, and the column takes
what is left of the width. The column's width was set by its wires in
release 1.0 (section 7.1), so its demand was measured before the outline
was fixed, and again on the layouts of the trials D1 to D4 (run
compact_outline).

**Wire demand of the column.** The nets that cross a horizontal cut of the
top column were counted by kind with scripts/cut_crossings.py, from the
routed wires of release 1.0's top and from the guides of a trial global
route of the compact top after placement. A net is counted once at a cut
where a Metal2, Metal4 or TopMetal1 wire or guide crosses it inside the
column. Logic between unnamed gates is named by the unit of the nearest
named cells, and a flop's output net counts as a scan link where only its
next scan flop lies across the cut. The busiest cut of each layout is
given below: release 1.0, the compact top with release 1.0's scan order
(trial D3) and with the chains in bands of rows (trial D4).

======================================  ===============  ===============  ===============
Kind of net                             Release 1.0,     D3, trial        D4, trial
                                        routed,          route,           route,
                                        y = 1,270 um     y = 696 um       y = 1,167 um
======================================  ===============  ===============  ===============
Framer registers and logic                        1,121              664            1,021
Partition inputs (in_*)                             182              253                2
Partition configuration (cfg_*)                     124              157               92
Partition status (sts_*)                             58               97                2
Partition reference (ref_*)                          38               58               12
Distributor registers                               133              156              149
Register file registers and logic                   162              253              162
FIFO registers and logic                             25              247                1
FIFO write data                                      72               42               23
Scan links between flops                            161              178               24
Clock nets                                           63               87                4
Other kinds                                         127               94               65
Total                                             2,266            2,286            1,557
======================================  ===============  ===============  ===============

Release 1.0's scan stitching sorted the chains by x over the whole
height, so each link between two flops of a chain crossed a random part
of the column. The links then pulled the flops apart in the timing-driven
placement, and every bus and unit spread over the height with them.
Ordered in bands of rows (SCAN_ORDER rows), only 24 links cross the
busiest cut, the buses to the partitions nearly vanish from it, and the
trial route's demand falls from 807,899 to 408,579 gcell tracks. The
framer's own nets are then the main kind. Its 2,441 cells stand east of
the slices from y = 643 to 1,811 um, between the link pins and the FIFO's
write side, so its internal nets cross the column's upper cuts. Release
1.0 keeps its order (SCAN_ORDER columns), so its layouts do not change.

**Capacity at the busiest cut.** The FIFO slices close Metal1 to Metal4
from x = 14 to 338 um over y = 24 to 1,459 um (halo included), apart from
the 40 um channel between the two columns. At a cut through the slices the
top therefore offers Metal2 and Metal4 over about 678 um (from the slices'
halo to the partitions' west edge, the 40 um channel beside the partitions
included, and the channel between the slice columns) and TopMetal1 over
the column's 936 um, whose power straps take about a fifth. The capacity
and the routed wires of the compact top (trial D4) are given below. A net
that crosses on two layers is counted on each, and 1,422 nets cross in
all, against 1,557 in the trial route's guides, which are wider than the
wires.

=========  ============  ============  ===================  ============
Layer      Pitch (um)    Tracks        Nets at y = 1,167    Use (%)
=========  ============  ============  ===================  ============
Metal2     0.48          1,412                         448            32
Metal4     0.48          1,412                         925            66
TopMetal1  2.28            329                          72            22
=========  ============  ============  ===================  ============

Metal2 also serves the cells' pins, so Metal4 binds, with a third of its
tracks still free. Trial D4 was routed in detail with no router violation
before this outline was fixed, and the flow routes both compact levels in
detail in every CI run. Two further changes were weighed and not taken.
Fences beside each partition for the distributor's registers and the top's
port registers of that partition (trial D5) cut the area over the router's
fill limit from 1.3% to 0.3% of the die, but the busiest cut stayed at
1,556 nets, and the tree stage could not find a node early enough for the
partitions' clock pins. Long vertical buses on TopMetal1 would use the 257
tracks that it has free. A placement region for the framer above the slices
is the next change if the top's demand grows.

**Channels.** The channels between partitions hold no cell, because no top
net ends in them: every partition pin lies on a west or east edge. In the
first compact layout (trial D1) the placer put 180 of the top's logic
cells there, so placement blockages cover the three channels
(flow/flk_top/compact.mk).

**Outline.** Release 2.0's outline is fixed by this section. The
configurations flk_stream_compact and flk_top_compact sign it off with the
locked limits of each level, whose die-area bounds (867,300 um2 for the
partition, 6,592,400 um2 for the top) it keeps, and with the top's goal of
at most 5,600,000 um2. The RTL is release 1.2's, built from the patched
copy of eco/eco2 (section 7.8). The outline is derived below. The partition
keeps its core area for 66% after routing (section 7.5) in 112 rows, which
puts four partitions, three channels and the edge margins within a die
height whose 1.6:1 width leaves the column 936 um.

==================================================  ============  =============
Item                                                Width (um)    Height (um)
==================================================  ============  =============
Top column                                              936.48       1,863.54
Channel, column to partitions                            39.84
Partition                                              1,991.04         430.92
Four partitions and three channels of 39.90 um                       1,843.38
Strip for the port buffers at the east edge               14.40
Margins to the north and south edges                                    20.16
Outline                                                2,981.76       1,863.54
==================================================  ============  =============

The outline is 5.557 mm2 with an aspect ratio of 1.600:1, 1.036 mm2 (15.7%)
less than release 1.2's. The partition's core is 1,980.96 x 423.36 um,
838,654 um2 or 537,359 um2 without the banks, against 537,200 um2 in
release 1.0. The banks stand R0 against the core's north-east corner at x =
595.20 and 1,285.92 um, y = 207.06 um, 30% and 65% of the width from the
west edge, which leaves the unpacker 590 um at the west end. The west
edge's 313 pins lie two tracks (0.84 um) apart in groups that span 278 um
of the 391 um that the edge offers inside its 20 um end margins, and the
east edge's 112 pins eight tracks apart over 376 um, as in release 1.0. The
partitions' origins are x = 976.32 um and y = 1,422.54, 951.72, 480.90 and
10.08 um. The FIFO slices keep their places (section 7.4): their group
spans y = 24 to 1,449 um, which leaves 414 um of the west edge above it for
the 144 link pins at three tracks (181 um). The top's cells take 0.70 mm2
after routing, about 52% of the column's core less the slices, and the
partition's cells 65.6% of its core less the banks (trial D4). The routed
compact top is shown below.

.. image:: flk_top_compact_routed.png
   :width: 100%

**Power grid and IR drop.** Both levels keep the grids of section 9 with
the same widths and pitches, and the 3% static drop per rail keeps its
shares of 1.5% in the top and 1.5% in each partition. The partition's
TopMetal1 straps, which are its supply pins, run across its 431 um height,
and its Metal5 straps run along its 1,991 um width, 10% longer than in
release 1.0, where the partition dropped 0.04%. The top's TopMetal2 straps
run across a die 8% narrower, fed at both ends, where release 1.0's top
dropped 0.90%. Both stay well within their shares.

**Clock tree.** The top's core_clk tree runs from the clock mux under the
north pins to the top's registers and to the four partition pins, of which
u_stream0's is the nearest and u_stream3's the farthest. Each pin hangs on
a node that leads the top's registers by the partition's insertion below
its pin (section 8.1). The figures of trial D4, from the flow's
slow-corner timing, are given below.

==================================================  ================  ============
Figure (slow corner)                                Value (ns)        Limit (ns)
==================================================  ================  ============
Mean arrival at the top's core_clk registers                   2.966
Partition pin arrival, u_stream0 to u_stream3         1.466 to 1.502
Insertion below a partition pin (view)                         1.473           2.7
Partition pin lead on the top's registers             1.464 to 1.500
Insertion from the block port, partition registers    2.94 to 2.98             5.1
FIFO macro clock offsets                              0.999 to 1.058    1.0 +- 0.1
==================================================  ================  ============

The pins' leads lie within 0.027 ns of the partition's insertion, so the
partitions' registers meet the top's as in release 1.0, whose skew through
the hierarchy was 0.315 ns against 0.8.

**Port budgets.** The partition port budgets of section 6.3 assume a top
wire of up to 1.5 mm. In the compact top the longest boundary net is 2.01
mm (u_stream3's cfg_nco_inc, trial D4), because the register file stands in
the column's north half and u_stream3 is the farthest partition. The
distributor's registers stand beside the partitions that they serve. At 0.6
ns per mm the outside of a cfg_* path then uses 0.60 + 1.21 + 0.80 = 2.61
ns of its 4.60, and a sts_* path of the same length 1.21 + 0.80 + 0.25 =
2.26 ns, so both keep about 2 ns of reserve and the budgets stand. The
pixel and Mvid ports keep their 14 um stubs to the east edge.

**Hold at the fast corner.** The top's wires are shorter on the whole, so
the boundary paths, which the port registers bound on both sides, lose
delay at the fast corner. The top's hold repair on the global routes and
in the routed ECO covers them at one buffer an end (run
hierarchy_balance). A trial hand-off of D4 gave the figures below, with
both levels timed flat and each level by itself.

==================================================  ==========
Figure (trial D4, hand-off views)                   Value
==================================================  ==========
Worst hold, partition alone, fast, func (ns)             0.058
Worst hold, top alone, fast, func (ns)                   0.107
Worst hold, flat, fast, func and shift (ns)              0.051
Hold buffers, partition (cells, % of cell area)      88, 0.23
Hold buffers, top (cells, % of cell area)           935, 1.21
==================================================  ==========

Of the top's 935 hold buffers, 270 serve the link inputs and 46 the
partitions' inputs, and 521 lie on paths from the partitions' outputs.
Both levels stay under the 2% budget.

8 Clock structure and offsets
=============================

8.1 Trees
---------

core_clk is built as the top's tree from u_cmux_core to the four partition
clock pins and the top's own registers, and each partition's tree below its
pin. tx_ls_clk is built the same way from u_cmux_tx. At the top, each
partition's core_clk pin is taken off the tree like an SRAM clock pin and
joined to a node that leads the mean arrival at the top's core_clk
registers by the partition's own insertion from that pin, which its
abstract measures on the routed partition at the slow corner, so that the
partitions' registers meet the top's. The tree builder, left to balance
the pins with the views' insertion delay, had put the top's registers
0.39 ns after the partitions' on the routed layout (run
hierarchy_balance). The top holds no tx_ls_clk register, so the tx_ls_clk
pins stay on the tree builder's tree. aclk is balanced against core_clk at
the registers that exchange data. The limits are given below.

==================================================  ==========
Limit                                               Value (ns)
==================================================  ==========
Insertion delay below a partition clock pin                2.7
Insertion delay from the block port                        5.1
Skew within a partition                                    0.6
Skew through the hierarchy                                 0.8
Scheduled offset held in routed timing                    0.10
==================================================  ==========

Skew limits exclude the scheduled offsets of section 8.2. The insertion
limits leave the top 2.4 ns from the block port to a partition pin.

8.2 Offset schedule
-------------------

The first schedule clocks the A_CLK and B_CLK pins of every macro 1.0 ns
early at the slow corner (review finding R7). The offset is made by joining
the macro clock pins to an earlier node of the tree, so it scales with the
corner to about 0.5 ns at the fast corner. The SRAM clock pins are
disconnected before the tree is built and joined to that node after it.
Each offset is listed below with the path that needs it.

===============================  ==========  ==========  =============================================
Clock pins                       Slow (ns)   Fast (ns)   Path that needs it
===============================  ==========  ==========  =============================================
A_CLK, line-buffer macros             -1.0   about -0.5  Hold of A_DIN and A_ADDR (1.03 ns slow, 0.40 ns
                                                         fast) from the write registers, without hold
                                                         buffers
B_CLK, line-buffer macros             -1.0   about -0.5  B_DOUT (6.62 ns) to the read capture flops,
                                                         and hold of B_ADDR from the read-pointer loop
A_CLK, FIFO macros                    -1.0   about -0.5  Hold of A_DIN and A_ADDR from the framer's
                                                         write registers on rx_ls_clk
B_CLK, FIFO macros                    -1.0   about -0.5  Hold of B_ADDR from the read pointer, and
                                                         B_DOUT (5.32 ns) to the distributor's capture
Read-pointer loop registers      From first  From first  The loop's SRAM address into B_ADDR, which
                                 placement   placement   loses 1.0 ns to the macro's early clock
Phase accumulator registers      From first  From first  The 40-bit add and its carry into the pixel
                                 placement   placement   enable register
===============================  ==========  ==========  =============================================

The margins of the first schedule are derived below. The launching flop
takes 0.60 ns from clock to output at the slow corner, 0.35 ns after the
early derate and about 0.15 ns at the fast corner. A capture flop needs
0.25 ns of setup, and the macro's read carries 5% derate.

===================================  ==========================================  ===========
Path                                 Sum (ns)                                    Margin (ns)
===================================  ==========================================  ===========
Logic and wire into a macro          7.692 - 1.0 - 0.231 - 0.60                         5.86
Macro data hold, slow                1.0 + 0.35 - 1.03 - 0.05                           0.27
Macro data hold, fast                0.5 + 0.15 - 0.40 - 0.05                           0.20
512x32 read to capture               7.692 + 1.0 - 0.231 - 0.25 - 6.62 - 0.33           1.26
512x32 read to capture, no offset    7.692 - 0.231 - 0.25 - 6.62 - 0.33                 0.26
===================================  ==========================================  ===========

An offset of 0.7 ns left the slow-corner hold at about -0.08 ns (review
finding R7). The setup of the macro pins is negative at the slow corner and
adds to the 5.86 ns into a macro.

The loop registers have no offset in the first schedule. Their offsets are
set from the first placed timing and added to the schedule with their
paths. Moving them early gives the address path back its time and takes it
from the paths into the loop, and the fast-corner hold of the moved
registers is then checked against the 2% hold-buffer budget. Routed timing
holds every scheduled offset within 100 ps.

8.3 Clock gates
---------------

Clock gates (flk_clock_gate, on sg13g2_slgcp_1 with scan_en on its test
enable) serve register groups whose enable stays low for many cycles, such
as the VC payload table copies and the per-stream configuration.

8.4 Offset check
----------------

The offsets of section 8.2 are measured in routed timing with both levels
timed flat in the functional mode. An offset is the nominal arrival at a
clock pin less the mean nominal arrival at the flops of the same clock in
the same level copy (the top, or one partition), where the nominal arrival
lies midway between the early and the late arrival. Each offset must lie
within 100 ps of its value at the slow corner. The fast-corner figure is
reported without a limit, because it follows from the same tree node. The
read-pointer loop and the phase accumulator have no offset in this
schedule, so their registers are held to the skew limits of section 8.1.

The checked offsets are listed below, with each clock pin given as a name
pattern of the flat netlist.

====================================================  =========  =========  =========  ===================================
Clock pins                                            Clock      Level      Slow (ns)  Path that needs it
====================================================  =========  =========  =========  ===================================
``u_stream*/u_line_buffer.u_sram_*.u_macro/A_CLK``    core_clk   partition       -1.0  Write data and address hold
``u_stream*/u_line_buffer.u_sram_*.u_macro/B_CLK``    core_clk   partition       -1.0  B_DOUT into the read capture flops
``u_xfifo.gen_slice*.u_macro/A_CLK``                  rx_ls_clk  top             -1.0  Write data and address hold
``u_xfifo.gen_slice*.u_macro/B_CLK``                  core_clk   top             -1.0  B_DOUT into the distributor's
                                                                                       capture and read address hold
====================================================  =========  =========  =========  ===================================

9 Power grid
============

The supplies are VDD and VSS, and the macros' VDDARRAY pins join VDD. The
grid of each level is given below.

=========  =================================  ==========================================
Level      Layers                             Connection
=========  =================================  ==========================================
Partition  Metal1 rails, Metal5 straps,       Metal5 straps cross the macros' Metal4
           TopMetal1 straps                   supply pins. The TopMetal1 straps are the
                                              partition's supply pins
Top        Metal1 rails in the column,        TopMetal2 joins the partitions' TopMetal1
           TopMetal1 and TopMetal2 straps     pins and is fed at the ends of its straps
                                              on the block's west and east edges
=========  =================================  ==========================================

The top's TopMetal2 straps lie 30 um apart, VDD and VSS in turn. A strap
that crossed a partition's north or south edge would meet the partition's
TopMetal1 pins over a sliver too thin for a via, so every strap is kept at
least 1 um clear of those edges, and the flow moves the straps' offset
from 20 um to the nearest value that does so (13 um for this outline).

The static drops of the two levels add, so the 3% limit per rail is shared
as given below.

=========  ===========  ==================  ====================================
Level      Share (%)    At 1.20 V (mV)      Measured from
=========  ===========  ==================  ====================================
Top              1.5                  18    The TopMetal2 strap ends at the edge
Partition        1.5                  18    The partition's TopMetal1 pins
Block            3.0                  36
=========  ===========  ==================  ====================================

10 Scan
=======

Flops are swapped to scan flops after the floorplan, before the power grid
is built, and stitched by location after global placement. Each partition
has one chain on core_clk and one on tx_ls_clk, and the top has one chain
on each of core_clk, aclk and rx_ls_clk. All 11 chains reach the top's
scan_in and scan_out ports, numbered as in Bansko-FLK ports and registers,
section 1.6. The scan ports stand in the RTL from the start.

No chain crosses a clock domain, so no lockup latch is needed, and no chain
ends on a synchronizer's first stage. The reset synchronizer flops and the
rst_boundary_q flops stay out of the chains. The longest chains, a
partition's core_clk chain and the top's rx_ls_clk chain with the FIFO
tags, are planned at about 3,000 flops, which take about 150 us to load at
20 MHz.

The shift mode is timed at scan_clk with 1.5 ns of setup uncertainty. The
block's scan_in and scan_out ports have input and output delays of 20 ns on
the scan clock of their chain's domain. These are the share of the tester
and the pad ring on each side of the 50 ns cycle, which leaves 8.5 ns after
uncertainty for the wires to the chain ends. The partition's scan ports take 21 ns, which adds 1.0 ns of the
top's wiring from the south pins. The project's scan shift simulation
passes a pattern through every chain unchanged, with the partitions in
place (review finding R3).

11 Sizing parameter
===================

The sizing parameter is flk_pkg::PIXELS_PER_CYCLE, planned 2 and accepted
from 1 to 2. At 1, each stream is limited to 130 Mpx/s and the design is
about a third smaller. Cells are counted at the first synthesis of each
level as logic cells, buffers and ties aside, and the parameter is then set
within its range to come nearest 130,000 cells in all. If the count is
still off, the planned size is corrected. If the parameter is set to 1, the
locked throughput goal becomes 130 Mpx/s before RTL freeze (review finding
R6). The first plan and the counts of the first synthesis are given below.

=========  ================  ================  ================  ================
Level      First plan at 2   First plan at 1   Measured at 2     Corrected plan
=========  ================  ================  ================  ================
Top                  18,000            18,000            22,488            22,488
Partition            28,000            17,000            14,269            14,269
Block               130,000            86,000            79,564            79,564
=========  ================  ================  ================  ================

The block's count is the top's plus four partitions. At 2, the largest
value of the range, the block has 79,564 cells, 61% of the first plan, and
at 1 it would be smaller still, so the parameter stays at 2 and the locked
throughput goal of 260 Mpx/s stands. The planned size is corrected to the
measured count, and the outline of section 7 is sized from it. Later RTL
changes of about 1% (14,467 cells in the partition when the outline was
sized) are absorbed by the band of placed utilization in section 7.5.

12 Input queue
==============

The unpacker's input queue holds only the excess of a slot run over the
line buffer's write rate of 2 pixels per cycle, at the worst allocation
that a valid pixel rate allows (review finding R10). A queue for a whole
MTP would be about 16 words, some 134,000 um2 of scan flops per partition.

A stream's data slots arrive as runs. The derivation assumes that a source
sends each MTP's data for a stream as one run in its time slots and stuffs
the rest with SF, so the longest run is one MTP's data slots with all 63
slots allocated to one stream. At a pixel rate f and c bits per component,
one MTP (16 rx_ls_clk cycles, 237 ns) must carry N data slots:

  N = ceil(f x 3c x 237 ns / 32)

During a run the partition receives one word of four slots per rx_ls_clk
cycle, which is every 1.926 core cycles. A word holds 128 / 3c pixels,
which the line buffer takes in T = 64 / 3c cycles. The queue therefore
grows by 1 - 1.926 / T word for each word of the run. The figures at 260
MHz are derived below.

=====  ==========  ============  =============  ===========  ============
bpc    Slots (N)   Words (N/4)   T (cycles)     Excess       Queue depth
=====  ==========  ============  =============  ===========  ============
6              35          8.75          3.556         4.01             7
8              47         11.75          2.667         3.26             6
10             58         14.50          2.133         1.41             4
=====  ==========  ============  =============  ===========  ============

The queue depth is the excess rounded up, plus the word under expansion and
one word for the FIFO's pointer synchronizer, which can release two words
in consecutive cycles. The queue holds 7 words of data and tag, set by 6
bpc. That is 44% of a whole MTP, or about 59,000 um2 of scan flops. Between
runs the stuffing slots and the blanking drain it, since the average data
rate of a valid stream never exceeds the write rate. Lower pixel rates give
shorter runs and a smaller excess. A source that ended one MTP's run at
slot 63 and started the next at slot 1 would double the run and could
overflow the queue. That case drops data up to the next line start and is
reported as an input-queue overflow (Bansko-FLK ports and registers,
section 3.5).

13 Mvid measurement
===================

The downstream transmitter needs Mvid against a fixed Nvid of 32,768, as
specified in Bansko-FLK ports and registers, section 3.6. The output stage
counts pixel time on core_clk and passes the count to tx_ls_clk in Gray
code. Pixels are counted on core_clk because an enable carries 2 pixels and
up to 1.93 enables come in each tx_ls_clk cycle (review finding R4).

The measurement window is 32,768 link-symbol periods, which is 8,192
tx_ls_clk cycles (121.4 us), whatever the source's Nvid. A window taken
from a small source Nvid would be far too short, 6.75 tx_ls_clk cycles at
26/27 (second review case S2). The sizes are derived below.

===================================================  ===============
Figure                                               Value
===================================================  ===============
Window, link-symbol periods                                   32,768
Window, tx_ls_clk cycles                                       8,192
Window length                                               121.4 us
Mvid at 241.5 MHz (2560 x 1440 at 60 Hz)                      29,309
Mvid at 260 MHz                                               31,554
Count wrap at 260 MHz                                        64.5 ms
Averaging span, four windows                                485.5 us
First valid Mvid after a reset, five samples                606.8 us
===================================================  ===============

The count is kept to a quarter of a pixel time. A copy of the NCO phase in
the output stage drives the enable count and seven small counters, one for
each further eighth of an enable. Each of them moves by at most one per
cycle, so that each crosses safely in Gray code. A sample therefore lags
the true count by less than one core cycle of pixels (2 pixel times at 260
MHz) plus a quarter pixel time. The difference over four windows is within
2.25 pixel times of the true count, and its quarter within 0.56 count.
After rounding, Mvid is within 1 count of the true value, except in a
narrow band of phases where it can reach 1.06 counts. The counts wrap far
later than the averaging span, so the modulo difference is exact.

A count-valid flag travels with the Gray count. After a reset of core_clk
or tx_ls_clk, both Mvid ports read 0 until five samples have been taken, so
no sample spans the reset (second review case S5).

14 Framelock
============

14.1 Lock window
----------------

The line buffer moves the output phase only by its fill. The output frame
start follows the source's frame start by the depth target plus the fixed
latency of the path from the link to the port, so framelock can only reach
a reference that the source precedes by that amount. The source's lead on
the reference, less the fixed latency, must therefore lie within the window
of 128 to 896 pixel times, at the reference's frame rate, as specified in
Bansko-FLK ports and registers, section 3.4 (second review case S1).
Outside the window the controller stops nudging, tracks the source at the
nominal depth (cfg_depth_target) and reports out_of_window.

The margins at both ends of the 1,024-pixel buffer are derived below.

================================================  ===============
Item                                              Pixel times
================================================  ===============
One frame's nudge of the depth target                          64
Input queue, 7 words at 6 bpc                                  50
Reserve for the fill's ripple within a line                    14
Margin at each end of the buffer                              128
Window, 1,024 - 2 x 128                                  128 to 896
================================================  ===============

14.2 Pull-in
------------

The controller moves the depth target by at most 64 pixels per frame, and
the clock-recovery loop follows it. The increment is clamped to 1/64 of its
nominal value, which can move the output phase by some 60,000 pixel times
in a 60 Hz frame, so the loop follows the target within a frame. The widest
move, from one end of the window to the other, takes 768 / 64 = 12 frames,
and sts_locked follows after three more frames within four pixel times. A
stream inside the window is therefore locked within 15 frames (250 ms at 60
Hz).

The lock tolerance of four pixel times is at least two core cycles at 2
pixels per cycle, and the phase error is measured in core cycles from
ref_count, so one step of the measurement is at most half the tolerance.

15 Verification
===============

15.1 Testbench runs
-------------------

The specification and a Python reference model come before the RTL. The
self-checking testbench is written from the specification by another author
than the RTL's, and drives the whole block with a link source model, an
AXI4-Lite master and checkers on every pixel and Mvid port. Its 12 runs are
listed below.

====================  ===========================================================  ==========
Run                   Covers                                                       Findings
====================  ===========================================================  ==========
workload              Throughput figure on stream 0, all four streams busy, the    R5
                      activity for power
framelock_pin         Four streams locked to master_vsync within four pixel        S1
                      times. A source just inside the lock window locks and one
                      just outside reports out_of_window without overflow
framelock_stream0     CTRL.MASTER_SEL = 1, the four vsync edges at the ports       R2
                      within four pixel times
bpc_table_change      6, 8 and 10 bpc, and a VC payload table change whose ACT     R1
                      comes at least 50 MTPs after the register writes, with
                      pixels and lock checked throughout
reset_core            core_rst_n alone in mid-traffic at 0.5 us, an access in      S4, S5
                      the first cycle after it, core reset in each cycle of an
                      AXI read and write, Mvid 0 until five samples
reset_rx              rx_rst_n alone at 0.5 us, FIFO flush, the live table         S3
                      reloaded without a new ACT, an access after it
reset_tx_axi          tx_rst_n and aresetn alone at 0.5 us, each with an access    S5
                      in the first cycle after it
reset_all_random      All resets together from a random start, released in
                      different orders, and asserted in each cycle of a
                      transfer between clocks
buffer_errors         Line-buffer overflow, underflow and realignment, sticky
                      events and their clearing, recovery at the next frame
vsync_loss            Loss of master_vsync, free run at the last period with
                      lock kept, and its return
axi_order             Accesses that meet on one address, with every outcome of
                      Bansko-FLK ports and registers, section 4.4
mvid                  Every dptx{n}_mvid within 1 of Nvid x f_pixel / 270 MHz      R4, R10,
                      (29,309 at 241.5 MHz), a source Nvid of 27, and the worst    S2
                      allocation (63 slots at 6 bpc and 260 MHz) without an
                      input-queue overflow
====================  ===========================================================  ==========

15.2 Workload figure
--------------------

The workload prints FIGURE pixel_rate_mpx_s N, whose locked goal is at
least 260. N is 130 times the correct pixels that pix0 delivers over at
least four consecutive active lines, divided by the core cycles from the
first to the last pixel of each of those lines. In that window stream 0
carries 6 bpc at a pixel rate of 260 MHz (Mvid/Nvid of 26/27 on the 270 MHz
link-symbol rate), stuffed within 40 slots, with an even active width of at
least 2,560 pixels and a total width of at most 2,720. The clock-recovery
loop is open with the increment at full scale, and the count starts once
the fill has settled. A datapath that never stalls gives 260, and an
overflow drops data up to the next line start and sets a sticky flag, so a
lost pixel lowers the figure.

15.3 Project checks
-------------------

The sign-off command checks the testbench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing in both modes at both corners,
electrical limits, layout, the power grid, static IR drop, DRC and LVS. The
targets that it does not measure are covered by the project's own scripts,
listed below.

================================  ===============================================
Check                             Target
================================  ===============================================
Scan shift simulation             A pattern passes every chain unchanged
Four-state reset simulation       No control output unknown after reset
Flat timing across the hierarchy  Setup and hold with the partitions' parasitics
Utilization                       66% in each partition after routing
Skew and insertion delay          Limits of section 8.1
Offset schedule                   Every offset within 100 ps in routed timing
Hold-buffer area                  At most 2% of standard-cell area at each level
Floorplan check (CI)              Outline, aspect ratio and area, placed
                                  utilization of 57% to 63% in each partition,
                                  keep-outs, pin sides, macro placement and
                                  orientation, chains, layers
================================  ===============================================

16 Speed grade of 150 MHz
=========================

Release 3.0 is the 150 MHz speed grade of the block. It is release 1.2's
design with core_clk at 150 MHz, so 2 pixels a cycle carry 300 Mpx/s a
stream, which 2560 x 1600 at 60 Hz with reduced blanking (268.5 MHz, 8 bpc
in 48 of the link's 64 slots) needs and release 2.0's 260 Mpx/s cannot
carry. aclk runs at 75 MHz, the same PLL divided by 2. rx_ls_clk,
tx_ls_clk, the 20 MHz scan shift and every port budget of the block stay
as in sections 2 and 6. Both levels are laid out on release 2.0's compact
die with its pin positions (section 7.9), so the grade is a drop-in for the
chip. Its configurations are flk_stream_150 and flk_top_150, built into
build/flk_stream_150 and build/flk_top_150.

The figures of this section come from the trials G1 to G3 of the grade
(run grade_150_trials): synthesis, placement and routing at 6.667 ns of
release 2.0's floorplan scripts with the schedule of section 8.2 (G1), with
the line-buffer macros 1.2 ns early (G2), and with the port buffers held
(G3).

16.1 Clocks
-----------

The clocks of the func mode are listed below.

==========  ===========  =========================  ===========================
Clock       Period (ns)  Setup uncertainty (ns)     Relation
==========  ===========  =========================  ===========================
core_clk          6.667                      0.200  Main clock, 150 MHz
aclk             13.333                      0.400  core_clk divided by 2
rx_ls_clk        14.814                      0.445  Unchanged
tx_ls_clk        14.814                      0.445  Unchanged
==========  ===========  =========================  ===========================

The constraints declare core_clk at 6.6665 ns. aclk is generated from it
with a ratio of 2, and 6.667 ns would make aclk 13.334 ns, longer than its
13.333 ns. The grade's constraint files set the period, the uncertainties
and the partition's outside share as variables and then read release 2.0's
files, which default to 130 MHz, so both grades keep one set of exceptions
and budgets.

16.2 Port budgets
-----------------

The partition keeps the split of section 6.3, with 60% of the period
outside for every core_clk signal across the boundary. The budgets at 6.667
ns are listed below.

================================  ==========  ===========  =============================
Ports                             Clock       Delay (ns)   Derivation
================================  ==========  ===========  =============================
in_*, ref_*, cfg_*, core_rst_n    core_clk    Input 4.0    60% of 6.667
sts_*                             core_clk    Output 4.0   60% of 6.667
pix_*                             core_clk    Output 4.5   3.5 at the block port + 1.0
dptx_*                            tx_ls_clk   Output 6.9   5.9 at the block port + 1.0
scan_in, scan_out                 scan_clk    Shift 21.0   20.0 at the block port + 1.0
================================  ==========  ===========  =============================

With the figures of section 6.3, whose inside figures include the setup
uncertainty, an input leaves 4.0 - 2.30 = 1.70 ns of reserve outside and
6.667 - 4.0 - 1.02 = 1.65 ns inside, and an output 4.0 - 1.95 = 2.05 ns
outside and 6.667 - 4.0 - 1.37 = 1.30 ns inside. The
longest boundary net of the compact top, 2.01 mm to u_stream3's
configuration pins, takes 1.21 ns of wire instead of the 0.90 ns allowed
for, so it keeps 1.39 ns. A pix_* path has 6.667 - 0.200 - 4.5 = 1.97 ns
inside the partition, of which it uses 1.17 ns. At the block ports the
AXI4-Lite ports keep 6.9 ns outside a 13.333 ns period, which leaves 6.03
ns inside instead of 8.02 ns, and their deepest path in G3 is 13 cells of
the register file. A path from an aclk register to a core_clk register is
timed over one core period, since aclk rises with every other core_clk edge.

16.3 RTL, model and testbench
-----------------------------

The grade's sources are release 1.2's with the patches in grade/150, which
make applies to a copy (build/grade_150) as it does the ECOs' patches. The
core clock is a setting of the RTL (flk_pkg::CORE_CLK_MHZ) and of the model
(CORE_MHZ). A search of the RTL, model and testbench for constants that
assume 130 MHz found one in the RTL: the clock recovery's rate constant
270 / (f_core x PIXELS_PER_CYCLE), the link symbols per pixel of a full
enable rate, which becomes 9/10 (27/26 at 130 MHz), or 9/5 link symbols
per core cycle. Every other count is kept in cycles of its own clock or holds a
larger value. The limits that were checked are listed below.

==============================  ======================================================
Item                            At 150 MHz
==============================  ======================================================
Input queue, 7 words            The worst run (6 bpc at 300 MHz, 40 slots) leaves 3.75
                                words of excess, 5 when rounded to words, as at 130
                                MHz, beside the word under expansion and one word of
                                pointer jitter
Mvid crossing                   Each counter moves at most once a core cycle, so
                                2.22 core cycles a tx_ls_clk cycle cannot alias, and
                                dptx_mvid stays within 1 (36,409 at 300 MHz)
REF_PERIOD, 24 bits             Holds 111.85 ms of 150 MHz cycles (frame rates down
                                to 8.94 Hz), 2,500,000 cycles at 60 Hz
Lock window and clip            4 and 8 pixel times, at most 2 pixel times a core
                                cycle as before. The clip of 4,095 cycles is 27.3 us
AXI handshake                   3 aclk cycles, with the aclk to core_clk ratio of 2
==============================  ======================================================

What software sees differently (REF_PERIOD and the reference counts in 150
MHz cycles, the NCO increment of a given Mvid and Nvid, a full-scale rate
of 300 Mpx/s) is given in Bansko-FLK ports and registers, section 6. No RTL
change was made for timing, since no placed path of the grade called for
one (section 16.5). The grade's testbench patch changes only the core clock,
the figures computed from it (the pixel-rate figure and its goal, the
fewest cycles between pixel enables and the nominal increment), and the
workload source, which feeds 300 Mpx/s. One run carries 2560 x 1600 at 60
Hz with reduced blanking with the loop closed and framelock on (run
grade_150_bench).

16.4 Offset schedule
--------------------

The 512x32 read decides the schedule. At 6.667 ns, with the 1.0 ns early
macro clock of section 8.2, it keeps about 0.27 ns, and in G1 its routed
slack was -0.015 ns, because the routed offset stopped at 0.90 ns. The
line-buffer macros are therefore clocked 1.2 ns early. The FIFO macros
keep 1.0 ns, since their 5.32 ns read keeps 1.6 ns. Neither loop needs an
offset (section 16.5). The schedule is listed below.

===============================  ==========  ==========  =============================================
Clock pins                       Slow (ns)   Fast (ns)   Path that needs it
===============================  ==========  ==========  =============================================
A_CLK, line-buffer macros             -1.2   about -0.6  Hold of A_DIN and A_ADDR from the write
                                                         registers, without hold buffers
B_CLK, line-buffer macros             -1.2   about -0.6  B_DOUT (6.62 ns) to the read capture flops
A_CLK, FIFO macros                    -1.0   about -0.5  Hold of A_DIN and A_ADDR from the framer's
                                                         write registers on rx_ls_clk
B_CLK, FIFO macros                    -1.0   about -0.5  B_DOUT (5.32 ns) to the distributor's capture,
                                                         and hold of B_ADDR from the read pointer
Read-pointer loop registers      None        None        Meets the period from the first placement
Phase accumulator registers      None        None        Meets the period from the first placement
===============================  ==========  ==========  =============================================

The margins follow from the figures of section 8.2 (0.60 ns clock to
output at the slow corner, 0.35 ns after the early derate, 0.15 ns at the
fast corner, 0.25 ns setup, 5% derate on the macro's read) and are listed
below.

===================================  ==========================================  ===========
Path                                 Sum (ns)                                    Margin (ns)
===================================  ==========================================  ===========
Logic and wire into a line macro     6.667 - 1.2 - 0.200 - 0.60                         4.67
Line macro data hold, slow           1.2 + 0.35 - 1.03 - 0.05                           0.47
Line macro data hold, fast           0.6 + 0.15 - 0.40 - 0.05                           0.30
512x32 read to capture               6.667 + 1.2 - 0.200 - 0.25 - 6.62 - 0.33           0.47
512x32 read, 1.0 ns offset           6.667 + 1.0 - 0.200 - 0.25 - 6.62 - 0.33           0.27
256x32 read to capture               6.667 + 1.0 - 0.200 - 0.25 - 5.32 - 0.27           1.63
===================================  ==========================================  ===========

The B_ADDR path from the read-pointer registers has 3 cells and kept 4.14
ns in G3, so the extra 0.2 ns that it gives up costs nothing. The write
pins kept 1.86 ns. The 1.2 ns offset is made as release 2.0's: the macro
pins hang on an earlier node, and where no node is early enough the
registers' tree gets root buffers. In G1 the routed offset came out 0.10
ns short of its 1.0 ns, because the tune on the global routes kept a step
that fell 0.08 ns short and the routes lost the rest, while the routed ECO
only adds lag buffers and so cannot bring an offset back. The global routes
therefore aim 0.1 ns past the offset, and the routed offset was 1.185 ns in
G3. The offset check of section 16.8 measures each macro pin against the
partition's mean register arrival. The read path itself ends at the
capture flops, and its routed slack, which includes their own arrival, is
the sign-off's setup check.

16.5 Loops and the worst placed paths
-------------------------------------

The worst setup path into each unit and loop was read from the placed
partition at 6.667 ns with ideal clocks (flow/common/unit_paths.tcl) and
again from the routed partition. They are listed below for G3.

======================  ======  =======  =======  ===============================================
Group                   Cells   Placed   Routed   Fix
                                (ns)     (ns)
======================  ======  =======  =======  ===============================================
Phase accumulator           30   +0.109   +0.446  None, the 40-bit add stays in one cycle
Pixel enable (carry)        30   +0.129   +0.446  None
Read-pointer loop           34   +0.222   +0.840  None, the fill compare, bank select and
                                                  address stay in one cycle
SRAM read address            3   +5.699   +4.135  None
SRAM write pins              6   +2.577   +1.864  None
SRAM read to capture         1   -0.769   +0.253  Offset of 1.2 ns (section 16.4). Placement
                                                  has no clock offset
Unpacker                    25   +0.926   +1.257  None
Regenerator                 30   +0.293   +0.396  None
Output stage                32   +0.230   +0.436  None
======================  ======  =======  =======  ===============================================

The routed figures are the sign-off's kind of timing with the built tree,
so they include whatever skew the tree gives between a loop's registers.
No skew is scheduled on the loops, and their registers are held to the
partition's skew limit like any other, so the sign-off's setup check on
the routed layout is what covers them. The placed slack with ideal clocks
(+0.109 ns on the carry chain) is the margin that a skew of the tree
against the loop may take.

At the top the deepest placed paths are the reference timer's average (33
cells, +0.517 ns) and the register file's decode (13 cells, +0.961 ns),
and the FIFO read keeps +0.434 ns before its offset. Only the SRAM read
failed at placement, and its cause is the clock schedule, so no RTL change
was made and every latency of section 4 stands.

16.6 Clock trees, hold buffers, power and IR
--------------------------------------------

A 1.2 ns offset needs the partition's registers 1.2 ns plus the early
buffer's delay behind the node that the macros hang on, so the routed
insertion below the partition's pin rises from release 2.0's 1.47 ns to
1.83 ns (limit 2.7 ns). The top's core_clk registers follow at 3.52 ns from
the port (limit 5.1 ns), and aclk is balanced to them. The longer trees
carry more on-chip variation on the paths between aclk and core_clk and at
the pixel ports, so the top's hold buffers rose to 1.84% of its cell area
in G3 (release 2.0, run R7: 1.21%, limit 2%), and to 2.12% with the supply
pair of trial G4. The grade's top therefore repairs hold in its routed ECO
to a margin of 0.08 ns instead of 0.11 ns, which still covers the 44 ps by
which flat timing reads the partitions' reset pins under the sign-off's
views, and its hold buffers take 1.66% (trial G5). The partition's were 0.26%
in G3 (release 2.0: 0.23%). The clocks reach the top's registers 0.55 ns
later than in release 2.0, so the grade is a drop-in for the die, its pins
and its port budgets, while the chip's own clock balance must allow for the
insertion that the grade's timing views give (Bansko-FLK integration
notes).

Power is estimated from release 2.0's run R7 (33.63 mW a partition and
159.98 mW at the top at 130 MHz) as scaling with the clock, which gives
38.8 mW and 184.6 mW, and the sign-off measured 39.9 mW and 189.2 mW on
the grade's workload. The drop was estimated to scale the same way, from
0.04% and 0.71% to about 0.05% and 0.82%. The top's 0.71% of release 2.0,
however, lies on the VSS rails of the 40 um channel between the FIFO slice
columns, where only a VDD TopMetal1 strap lands, and at 150 MHz the
read-data flops and a clock buffer there took it to 1.69%, over the top's
1.5% (trial G4). The grade's top therefore has a Metal4 supply pair in that
channel, joined to the rails and to TopMetal2, and its drop is 0.15%.

16.7 Outline
------------

The grade keeps release 2.0's die of 2,981.76 x 1,863.54 um, the
partition of 1,991.04 x 430.92 um and every pin position. At 6.667 ns the
partition's cells take 64.8% of its free area after routing in G3
(release 2.0: 65.6%), within the 66% budget, so no larger partition is
needed. The partition is not narrowed to reach 66% again, because a drop-in
keeps release 2.0's partition and pin positions, and 64.8% lies within the
5% of oversize that section 7.5 allows. Synthesis at the shorter period gave 13,556 logic cells, against
14,483 at 7.692 ns.

16.8 Offset check
-----------------

The offsets of section 16.4 are measured as in section 8.4, with the
grade's constraints. The checked offsets are listed below.

====================================================  =========  =========  =========  ===================================
Clock pins                                            Clock      Level      Slow (ns)  Path that needs it
====================================================  =========  =========  =========  ===================================
``u_stream*/u_line_buffer.u_sram_*.u_macro/A_CLK``    core_clk   partition       -1.2  Write data and address hold
``u_stream*/u_line_buffer.u_sram_*.u_macro/B_CLK``    core_clk   partition       -1.2  B_DOUT into the read capture flops
``u_xfifo.gen_slice*.u_macro/A_CLK``                  rx_ls_clk  top             -1.0  Write data and address hold
``u_xfifo.gen_slice*.u_macro/B_CLK``                  core_clk   top             -1.0  B_DOUT into the distributor's
                                                                                       capture and read address hold
====================================================  =========  =========  =========  ===================================

17 Release 3.1
==============

Release 3.1 is the 150 MHz grade of section 16 laid out again with spare
cells at both levels, with the top's aclk tree balanced on the routed
layout and the top's hold repaired to release 2.0's margin of 0.11 ns. Its
RTL, model and testbench are release 3.0's, and it keeps release 3.0's die,
partition outline and every pin, so it is a drop-in for release 3.0. Its
configurations are flk_stream_31 and flk_top_31, built into
build/flk_stream_31 and build/flk_top_31 with the grade's sources,
constraints and floorplan scripts and the settings of flow/LEVEL/rel31.mk.
Every target of section 16 stands.

17.1 Spare cell mix
-------------------

A spare group holds what a later ECO of this design is expected to need.
The ECOs considered and the cells that each takes are listed below.

==============================================  =========================================
ECO                                             Cells
==============================================  =========================================
Read-only register bit with its address decode  A flop to capture the status, two-input
                                                gates for the decode, a mux into the
                                                read data
Gate in a control path                          A two-input AND or OR, or NAND and NOR
Bypass of a stage                               A two-input mux
Inverted enable                                 An inverter
State flop                                      A flop with reset
Parity or toggle                                An XOR
Long or heavily loaded new net                  A buffer of a drive strength in use
==============================================  =========================================

The design's logic is mostly of drive strength 1, its repair buffers of
strengths 2 and 4, and its flops are sg13g2_sdfrbpq_1 with an asynchronous
reset. A group is therefore made of the cells below. A group at a control
unit gets a second flop, because register ECOs land there. A group in rows
too narrow for the flop (section 17.3) leaves it out.

==================  =======  ========  =======  ==========================================
Cell                   Base   Control   Narrow  Reason
==================  =======  ========  =======  ==========================================
sg13g2_inv_1              2         2        2  Inverted enable, a polarity fix
sg13g2_buf_2              1         1        1  Drive of a new net
sg13g2_buf_4              1         1        1  Drive of a long new net
sg13g2_nand2_1            2         2        2  Decode
sg13g2_nor2_1             2         2        2  Decode
sg13g2_and2_1             1         1        1  Gate in a control path
sg13g2_or2_1              1         1        1  Gate in a control path
sg13g2_mux2_1             1         1        1  Bypass, read-data select
sg13g2_xor2_1             1         1        1  Parity, toggle
sg13g2_sdfrbpq_1          1         2        0  State or status flop, the design's kind
sg13g2_tielo              4         4        3  Ties, at most 8 inputs each
Width (um)            54.72     71.52    36.00
Area (um2)           206.84    270.35   136.08
==================  =======  ========  =======  ==========================================

Every input of a spare (the flops' D, SCD, SCE, CLK and RESET_B included) is
tied low, so that a spare flop is held in reset with no clock. A tie cell
drives at most 8 inputs, the fanout limit of the cells' Liberty, so that no
repair buffers a tie net. Outputs are left open. The tie cells are spares
too, since an ECO that needs a constant takes one.

17.2 Reach
----------

An ECO path leaves its logic for the nearest group and comes back, so it
adds up to twice the distance to that group, in two legs each driven by a
spare of strength 1 or by the cell that the ECO cuts into. At the slow
corner a sg13g2_nand2_1 drives a leg as listed below (the cells' slow
Liberty, an input slew of 0.2 ns and the platform's signal wire of 0.173
fF/um). A sg13g2_nor2_1 is slower, 0.64 ns with a slew of 0.73 ns into 300
um.

===========  ===========  ===========  ===========
Leg (um)     Load (pF)    Delay (ns)   Slew (ns)
===========  ===========  ===========  ===========
100          0.021        0.28         0.23
200          0.039        0.40         0.38
300          0.056        0.52         0.53
400          0.073        0.64         0.68
===========  ===========  ===========  ===========

A detour of two 300 um legs, with the slew carried from the first leg into
the second gate, the wire's own delay, the capture flop's setup at the
slower slew and 5% on-chip variation, adds 1.09 ns to a path with a
sg13g2_nand2_1 cutting in and 1.23 ns with a sg13g2_nor2_1. The reach is
therefore 300 um of Manhattan distance from any standard cell to the
centre of a group, which a path with 1.25 ns of routed slack takes with
any spare. A path with less slack takes a nearer group, or drives its long
leg with the group's sg13g2_buf_4. A leg's slew stays far below the
Liberty limit of 2.5 ns. At 200 um the detour adds 0.81 ns, but the groups
would then take about twice the area, over the 1% that the spares may
take. A new status flop's own path starts at a register and has the whole
period less the uncertainty and the aclk lead, 6.667 - 0.200 - 0.20 =
6.27 ns.

The register file's read path, the ECO that section 17.1 expects most,
keeps about 0.96 ns at placement (section 16.5), less than the 300 um
detour takes. Its read-data registers lie 26 to 192 um from the nearest
group in release 3.1 (median 101 um), within the 200 um that the path
affords. A group holds a decode of up to six address bits when their
polarities need no more than two inverters (for example 101100), so an
eight-bit decode, or one with more inverted bits, takes gates from a second
group.

17.3 Grid and placement of the groups
-------------------------------------

A control group sits at the centroid of the registers of each control
unit: u_clock_recovery (the loops), u_regenerator (framelock) and
u_output_stage in the partition, u_regs (the register file), u_framer and
u_dist (the distributor) at the top. The other groups stand on points of a
grid of 57.6 um (120 placement sites) through the placed logic, each point
moved onto the placed cell nearest to it so that a group legalizes among
the logic and not against a macro. The points are taken one at a time,
each time the one that brings the most cells and pins not yet served
within the reach less 40 um, until every placed cell, every port and every
pin of a macro or partition is served. The pitch of the groups that
results follows from the reach: each serves a diamond of 260 um radius.

The 40 um are the room that later stages take. Legalization moves a group
by under 10 um, but the tree stage's repair moved a port buffer of the
partition by 68 um, and with 20 um that buffer ended 50 um beyond the
reach (trial S3 of run rel31_trials). The margin does not cover every
such move by construction, so the own spare check measures the reach on
the routed layout (section 17.8).

A group's cells stand in a block of rows at most 19.2 um wide, centred on
its point. The top's east strip, which holds the pixel and Mvid port
buffers beside the partitions, has rows of only 11.04 um, in which the
16.8 um flop does not fit, and the legalizer then carried the flops 2 mm
along the row (trial S2). A group whose row segment is narrower than 19.2
um therefore takes the narrow mix, one segment wide. An ECO of a port
buffer in the strip has no spare flop within reach, since the nearest
flop stands in the column about 2 mm west.

The groups of each level are listed below (run rel31_trials, trial S4).

==========  =======  ====  ======  ======  ===========  ===========
Level       Control  Base  Narrow  Groups  Area (um2)   Share of
                                                        cells
==========  =======  ====  ======  ======  ===========  ===========
Partition         3    10       0      13      2,879.5        0.83%
Top               3    23       7      33      6,521.1        0.92%
==========  =======  ====  ======  ======  ===========  ===========

The share is taken against each level's standard-cell area without the
spares (348,474 um2 in the partition and 707,972 um2 at the top), within
the 1% that the spares may take. The partition's utilization, spares
counted, is 65.39% after routing, 64.85% without them (release 3.0: 64.93%,
whose repairs took 450 um2 more), within the 66% of the requirements and
the band of the own utilization check (section 15.3). The own spare check
holds the numbers of groups above.

17.4 Insertion and protection
-----------------------------

The spares are put into the rows after the timing-driven placement and its
repair, at the end of the placement stage, by flow/common/spares.tcl. The
points are found by query from the core area and the placed cells, so the
script needs no coordinates. Each group's cells are created at the group's
point, legalized by the detailed placer with the rest, and then fixed.
Placing them after the chains are stitched keeps them out of every scan
chain, and placing them after setup repair keeps them out of the placer's
density and timing decisions.

The gates, buffers, tie cells and tie nets are dont_touch, so that no
repair resizes, buffers or removes them. The spare flops are not, because
the tree builder stops on a dont_touch flop (ODB-0370), whatever its clock
pin, and the own spare check's item "kept by repair" holds them instead.
Their clock pins are on a tie net, so no tree reaches them, and no later
stage moves a fixed cell.

Each check that counts cells, flops or endpoints names the spares (every
instance whose name starts with spare_g):

- The scan checks require every scan flop on a chain except the spares,
  which must be on none.
- The partition's utilization counts the spares, as placed cells.
- The hold-buffer share is taken against the standard-cell area without
  the spares, whose own area is given beside it.
- The spare flops have a constant clock, so timing sees no clock on them
  and no endpoint. Their open outputs start no path.

An ECO that takes a spare renames it, so that the checks no longer count it
as a spare, and lists it. A spare flop that an ECO takes stays off the scan
chains, and the ECO's record lists it as unscanned together with the
chains' lengths, which do not change.

The sign-off accepted the spares as they are (run rel31_trials, trial S1):
its structure, equivalence, RTL and timing checks need no entry for them,
so no kind of spare is left out and the final netlists, spares included,
are proved equal to the grade's RTL.

17.5 Metal-only ECO
-------------------

A metal-only ECO reconnects spares by changing only the signal routing of
its level: Metal1 to Metal5 in the partition, Metal1 to TopMetal1 at the
top, and no supply strap (TopMetal1 is the partition's grid and TopMetal2
the top's, section 9). It adds no cell and places no fill cell again,
because fill cells carry base layers, so the ECO flow of section 7.7, which
places new cells and the fill, serves only a full-mask ECO. The layers of
the IHP SG13G2 stack, with their GDS numbers in the kit's layer map, are
listed below.

====================================================  ==============================  =========
Layers                                                GDS layer                       ECO
====================================================  ==============================  =========
Metal1 to Metal5, TopMetal1, TopMetal2                8, 10, 30, 50, 67, 126, 134     May change
                                                      (drawing 0, pin 2, fill 22)
Via1 to Via4, TopVia1, TopVia2                        19, 29, 49, 66, 125, 133        May change
Activ, GatPoly, NWell, PWell, nSD, pSD, nBuLay,       1, 5, 31, 46, 7, 14, 32, 44,    Must not
ThickGateOx, SalBlock, Cont and their fill            28, 6                           change
====================================================  ==============================  =========

Metal1 may change only in routing, since the cells' own Metal1 is part of
their layout. Two GDS files are compared on the base layers by a flat XOR
of each base layer and datatype, which must be empty, with the cells'
layouts and the SRAMs flattened in. That comparison is written with the
first metal-only ECO, not with this release.

17.6 Balance of aclk on the routed layout
-----------------------------------------

The tree stage and the global routes balance the aclk registers against
the mean core_clk arrival at the register file's registers (section 8.1),
and on release 3.0's routed layout, before its routed ECO, aclk led them by
only 0.15 ns. The ECO of the clock offsets then moves four early buffers to
the middle of their pins and drives them through sg13g2_buf_16 repeaters,
which load the core_clk trunk (the mux output from 0.016 to 0.091 pF), so
every top core_clk register arrives 0.535 ns later. Nothing retuned aclk,
and the lead became 0.717 ns. Release 3.1's routed ECO therefore measures
the balance again on the extracted wires after the offsets, adds or removes
delay buffers behind aclk's clock mux, routes and extracts again
(flow/common/eco_balance.tcl, setting ECO_BALANCE). The mux also passes
scan_clk, so shift is delayed alike.

The paths between the two clocks bound the lead L (aclk ahead of the
register file's core_clk registers). Hold from aclk to core_clk loses about
1 ns of slack for each ns of L, and hold from core_clk to aclk gains as
much, with a derate of 5% on both trees. Measured on release 3.0's layout
before hold repair (trial B of run rel31_trials), the fast-corner lead is
about 0.42 L - 0.022 ns, and the bounds that each check sets are listed
below.

====================================================  =====================
Check                                                 Lead L, slow (ns)
====================================================  =====================
Setup, both directions, slow corner                   -0.54 to 2.7
Hold of 0.11 ns, both directions, slow corner         -0.18 to 0.48
Hold of 0.11 ns, both directions, fast corner          0.13 to 0.32
====================================================  =====================

The routed ECO aims at 0.20 ns within 0.06 ns, inside the tightest window,
whose middle is 0.225 ns. At the low end of the tolerance (0.14 ns) the
tight direction, core_clk to aclk at the fast corner, keeps about 0.114 ns
before repair. Shift passes scan_clk through the same muxes, with scan_clk
reaching aclk's mux 0.21 ns before core_clk's, so its lead is about 0.03
ns at the slow corner and its hold from core_clk to aclk about 0.07 ns
before repair, which the routed ECO's hold repair covers (the flow's
constraints leave scan_en free, so shift paths are repaired too). No aim
fits both modes without moving scan_clk's branch point, which is left as
it is. In func no path between the clocks is under 0.11 ns before repair,
and the hold buffers that remain serve the link inputs, the pixel and
status ports, the AXI inputs and the shift paths between the clocks. The
routed ECO repairs hold to 0.11 ns again.

The cause of the late core_clk is the four sg13g2_buf_16 repeaters that
the offsets' ECO hangs on the trunk below core_clk's mux. Driving them from
one buffer below the mux would keep the trunk's load, but would move every
early group's offset and needs a trial of its own, so release 3.1 balances
aclk to the later core_clk instead, and the top's core_clk arrival stays
release 3.0's.

17.7 Port reference of the hand-off's flat timing
-------------------------------------------------

The port budgets count from the mean clock arrival at the registers of the
design that is loaded (section 6). The sign-off times the top with the
partitions as views, so its reference is the top's own registers. The
hand-off's flat session loaded the whole hierarchy, took the mean over the
partitions' registers too, and read hold -0.031 ns (func) and -0.038 ns
(shift) at scan_in[0]. The flat session now takes each clock's reference
register from the hand-off's top session, which is the sign-off's kind of
timing of the top, and a clock with no register at the top counts from
its edge at the port, as the sign-off does.

The chip's reference, given in the integration notes, is the top's mean
arrival. At that reference scan_in[0] keeps +0.216 ns of hold at the slow
corner and +0.084 ns at the fast one in release 3.0 (shift), so no delay
is added on that path and the layouts do not change. Release 3.1 is
measured again by its own hand-off (Bansko-FLK integration notes). The
0.11 ns margin is the routed ECO's aim on the flow's own timing, and the
hand-off reports the port's hold against the chip's reference as it is. A
clock with no register at the top (tx_ls_clk) has no mean arrival there,
so its budgets count from its edge at the port, in the sign-off's timing
of the top as in the hand-off.

17.8 Checks
-----------

The own checks of section 15.3 run for release 3.1 with the spare rules of
section 17.4, and one more, the spare check, holds both levels against
this section. Its items are listed below.

====================================  ==================================================
Item                                  Rule
====================================  ==================================================
Groups                                The numbers of section 17.3, by kind
Mix                                   Each group exactly its kind's mix and ties
Fixed                                 Every spare FIXED in the routed layout
Inputs tied                           Every input on its own group's tie net, of at most
                                      8 loads that are all its group's inputs
Outputs open                          No output of a gate or flop on a net
Other nets                            No spare pin on a clock, reset, scan or logic net
Kept by repair                        Masters, places and orientations as placed
Reach                                 Every standard cell within 300 um of a group
====================================  ==================================================

18 Releases 2.1 and 3.2
=======================

18.1 Sources
------------

Releases 2.1 and 3.2 are built from one source tree. The RTL is release
1.2's with the grade's rate constant, and the core clock and the common
divisor of the rate constant stand in a grade package (rtl/grade_130 or
rtl/grade_150), which the file lists of each grade name before flk_pkg.
Release 2.1 takes release 2.0's outline and settings, release 3.2 release
3.1's with section 17's spare cells, so each keeps its predecessor's die and
pins. The mends of the sections below are the only RTL changes. Section 17's
spare cells are placed anew, and release 3.2's placement gives 14 groups in
the partition and 35 at the top (3 control groups each, 7 narrow ones in the
top's east strip), where release 3.1's gave 13 and 33, every cell within
258.7 um (partition) and 259.0 um (top) of a group.

18.2 Whole-line slips
---------------------

Every word in the line buffer carries its frame's parity, which the write
side changes at each frame-start pair written. The read side keeps the
output's own parity, loaded from the frame-start pair that the output
starts from and changed at the first pair of every output frame, even when
that pair finds the buffer empty. An output line's first pair of another
parity realigns (Bansko-FLK ports and registers, section 3.5). A lost line
shows at the latest at the end of its output frame, and a delayed line at
the next frame's first line. One parity bit misses a slip of exactly two
frames, which as a delay fits only where two frames fit in 1,024 pixels.
The check adds five flops and a few gates to each partition.

18.3 Reference with MASTER_SEL = 1
----------------------------------

The timer keeps the predicted strobe, REF_LEAD cycles before an end point
one mean period after stream 0's last frame start, so that a steady period
reads as before. A frame start that this strobe does not meet loads the
count with the end point and sends a strobe one cycle later with the count
at REF_LEAD + 1, so that the partitions take the end point as the period
and count from stream 0's own frame start. One flop records that the
predicted strobe has gone out. With no frame start of stream 0 the timer
runs on at the mean period, as from the pin, because one period of a
stream 0 whose period changes would move every other stream at each frame
of the pause.

18.4 Fill mean of the clock recovery
------------------------------------

With data in MTP bursts, the fill at a line start moves by up to about 20
pixels with where the line start falls in the MTP. The clock recovery sums
the fill over the 128 core cycles from the line start, 3.6 MTPs at 150 MHz
and 4.2 at 130 MHz, and takes the mean in whole pixels, halves upward, so
the gains per pixel of section 14.2 stand. The mean stands for the line's
fill only while both sides of the buffer stay in their lines, so the error
of the line-start fill stays in use when the output leaves its active line
within the window, or when the unpacker writes nothing for 63 cycles
between the cycle before the line start and 190 cycles after it. The new
terms are in use 198 and 200 cycles after the line start, which is small
against the frame that section 14.2's pull-in counts in. The window and gap
counters and the 18-bit sum add 35 flops to each partition, and the clock
recovery synthesizes to 57,146 um2 against 53,893 before.

18.5 Table take and the AXI slave
---------------------------------

The framer stages the pending copy, or the active copy for a reload, when
it sees the request, and loads its live copy from the stage two rx_ls_clk
cycles later only if the request, or the core's ready level, still stands
in a sample taken after the staging edge. A core reset clears the copies
together with the requests and the ready level, so a staged copy that the
clear reached is never loaded. The stage of 189 flops has no reset and is
loaded before every use.

The AXI readies are reset by aresetn alone, and a core reset lowers them
through the aclk synchronizer of the core's ready level, so they change at
aclk edges. The core side of the handshake is reset only while aresetn and
core_rst_n are both asserted, and with either alone it finishes the
access it has started. Its four states form a Gray-coded ring, so the two
steps that read request_q, which aresetn clears at any moment, change one
bit each. The access registers have no reset and are loaded at each
acceptance.

18.6 Area
---------

The partitions' outlines are those of releases 2.0 and 3.1, and the mends
add about 3,300 um2 of cells to each partition. Three flow settings keep
both partitions within section 7.5's bands. Release 2.1's partition places
at 63.35% and routes at 65.46%, and release 3.2's places at 62.89% and
routes at 65.47%.

- The constant pins of each line-buffer SRAM share tie cells, each driving
  up to 8 neighbouring pins from outside the pin edge. The top's FIFO slices
  keep a tie cell for each pin, because shared ones at their pins, on the
  east edge of slices turned W, leave Metal2 notches of one net (M2.b).
- Placement and setup repair in the partition spend the slack beyond the
  target on area (AREA_RECOVERY), which leaves the partition about 0.25 ns
  of setup slack at 130 MHz and 0.15 ns at 150 MHz. The top keeps its slack.
- The partition's clock tree may use sg13g2_buf_2, which drives a leaf of 8
  clock pins within the slew limit.

The tie cells and their nets are dont_touch, as the spares' are.
