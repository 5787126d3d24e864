.. ==========================================================================
.. interface.rst : ports, link format and registers of Bansko-FLK
.. ==========================================================================

=================================
Bansko-FLK ports and registers
=================================

1 Block ports
=============

Bansko-FLK is one block, flk_top, with four instances of the hardened
partition flk_stream (u_stream0 to u_stream3). The ports of flk_top are
listed below by die edge. Input and output delays are given in the Bansko-FLK plan,
section 6. Every output is driven from a register, except scan_out, which is
driven by the last flop of a scan chain.

1.1 Clocks, resets and test
---------------------------

These ports sit on the north edge. Every reset is active low, asserted
asynchronously and released synchronously to its own clock.

=============  ===  =====  ===========================================================
Port           Dir  Width  Function
=============  ===  =====  ===========================================================
core_clk       in   1      130 MHz main clock
aclk           in   1      65 MHz AXI4-Lite clock, core_clk divided by 2, edge aligned
rx_ls_clk      in   1      67.5 MHz recovered link-symbol clock of the upstream port
tx_ls_clk      in   1      67.5 MHz link-symbol clock of the downstream transmitters
scan_clk       in   1      20 MHz scan shift clock, used only while scan_mode is high
core_rst_n     in   1      Reset of the core_clk domain, top and all partitions
aresetn        in   1      Reset of the aclk domain
rx_rst_n       in   1      Reset of the rx_ls_clk domain
tx_rst_n       in   1      Reset of the tx_ls_clk domain in every partition
scan_mode      in   1      Selects scan_clk for every domain and bypasses the reset
                           synchronizers; held at 0 in functional use
scan_en        in   1      Scan shift enable; held at 0 in functional use
scan_in        in   11     Scan chain inputs, one per chain (section 1.6)
scan_out       out  11     Scan chain outputs
=============  ===  =====  ===========================================================

1.2 Upstream link (west)
------------------------

=============  ===  =====  ===========================================================
Port           Dir  Width  Function
=============  ===  =====  ===========================================================
rx_symbols     in   144    Four lanes of four 9-bit symbols, sampled on rx_ls_clk.
                           Lane l, symbol s occupies bits 36l+9s+8 down to 36l+9s.
                           Bit 8 of each symbol is the K flag, bits 7:0 the byte
=============  ===  =====  ===========================================================

1.3 AXI4-Lite slave (north)
---------------------------

The slave follows AXI4-Lite on aclk with 12-bit byte addresses and 32-bit
data. Protection signals are not implemented. Addresses are word aligned
(bits 1:0 are ignored).

===============  ===  =====  =========================================
Port             Dir  Width  Function
===============  ===  =====  =========================================
s_axi_awaddr     in   12     Write address
s_axi_awvalid    in   1      Write address valid
s_axi_awready    out  1      Write address ready
s_axi_wdata      in   32     Write data
s_axi_wstrb      in   4      Write byte strobes
s_axi_wvalid     in   1      Write data valid
s_axi_wready     out  1      Write data ready
s_axi_bresp      out  2      Write response, OKAY (00) or SLVERR (10)
s_axi_bvalid     out  1      Write response valid
s_axi_bready     in   1      Write response ready
s_axi_araddr     in   12     Read address
s_axi_arvalid    in   1      Read address valid
s_axi_arready    out  1      Read address ready
s_axi_rdata      out  32     Read data
s_axi_rresp      out  2      Read response, OKAY (00) or SLVERR (10)
s_axi_rvalid     out  1      Read data valid
s_axi_rready     in   1      Read data ready
master_vsync     in   1      Asynchronous master frame start, active high
===============  ===  =====  =========================================

1.4 Pixel and Mvid ports (east)
-------------------------------

Each of the four downstream ports n (0 to 3) has the ports below. Pixel port
n is driven by u_stream{n}.

=================  ===  =====  ==========  ==========================================
Port               Dir  Width  Clock       Function
=================  ===  =====  ==========  ==========================================
pix{n}_data        out  60     core_clk    Bits 29:0 even pixel, bits 59:30 odd pixel,
                                           each R[29:20], G[19:10], B[9:0]. Zero while
                                           pix{n}_de is low
pix{n}_de          out  1      core_clk    Active video
pix{n}_hsync       out  1      core_clk    Horizontal sync, polarity from the MSA
pix{n}_vsync       out  1      core_clk    Vertical sync, polarity from the MSA
pix{n}_valid       out  1      core_clk    One pixel pair (one pixel time per pixel)
                                           is presented in this cycle
dptx{n}_mvid       out  24     tx_ls_clk   Measured Mvid against dptx{n}_nvid
dptx{n}_nvid       out  24     tx_ls_clk   32,768 once a measurement is complete, else 0
=================  ===  =====  ==========  ==========================================

All pixel-port signals of one cycle belong to the same pixel pair, so the
sync signals and the data leave together. A pixel time is one half of a
pix{n}_valid cycle at PIXELS_PER_CYCLE = 2.

1.5 Partition ports
-------------------

flk_stream has the ports below. Every core_clk signal across its boundary is
registered on both sides. The partition has no scan_clk port: in the shift
mode its core_clk and tx_ls_clk pins carry the top's scan_clk through the
top's clock muxes.

=================  ===  =====  ==================================================
Port               Dir  Width  Function
=================  ===  =====  ==================================================
core_clk           in   1      Core clock
core_rst_n         in   1      Core reset, already synchronized in the top; one more
                               flop inside, cleared asynchronously, bypassed by scan_mode
tx_ls_clk          in   1      Downstream link-symbol clock
tx_rst_n           in   1      Raw tx_ls_clk reset, synchronized inside
in_valid           in   1      A word of this partition's stream is offered
in_tag             in   5      Word kind [4:3], MSA first-word flag [2], slot count
                               minus one [1:0] (section 2.3)
in_data            in   128    Word data, first byte in bits 127:120
ref_strobe         in   1      Reference frame start, one cycle
ref_count          in   24     Core cycles since the last reference frame start, or the
                               reference period in the cycle before ref_strobe (section 4.2)
cfg_enable         in   1      Stream enable
cfg_lock_enable    in   1      Framelock controller enable
cfg_loop_open      in   1      Clock recovery loop open, increment from cfg_nco_inc
cfg_nco_inc        in   40     Open-loop NCO increment
cfg_depth_target   in   10     Nominal line-buffer depth target in pixels
cfg_kp             in   4      Proportional gain shift
cfg_ki             in   4      Integral gain shift
sts_frame_start    out  1      The stream's output frame start, one cycle
sts_msa_valid      out  1      A complete MSA has been captured
sts_locked         out  1      Framelock reached
sts_out_of_window  out  1      The source lies outside the lock window
sts_events         out  4      One-cycle events: line-buffer overflow [0], underflow
                               [1], input-queue overflow [2], line realignment [3]
sts_fill           out  11     Line-buffer fill in pixels at the last output line start
sts_phase_error    out  16     Last measured frame-start error in core cycles, signed
sts_mvid           out  24     Mvid captured from the MSA
sts_nvid           out  24     Nvid captured from the MSA
scan_mode          in   1      Scan mode
scan_en            in   1      Scan shift enable
scan_in            in   2      Chain inputs: core_clk [0], tx_ls_clk [1]
scan_out           out  2      Chain outputs
pix_data           out  60     As pix{n}_data
pix_de             out  1      As pix{n}_de
pix_hsync          out  1      As pix{n}_hsync
pix_vsync          out  1      As pix{n}_vsync
pix_valid          out  1      As pix{n}_valid
dptx_mvid          out  24     As dptx{n}_mvid
dptx_nvid          out  24     As dptx{n}_nvid
=================  ===  =====  ==================================================

1.6 Scan chains
---------------

The chains are stitched after synthesis. The RTL ties the chain outputs of
the top's own chains to 0 and joins each partition's chains to the top's
ports directly. The chain numbers are given below.

========  =============  =====================
Chain     Domain         Cells
========  =============  =====================
0         core_clk       Top
1         aclk           Top
2         rx_ls_clk      Top
3 + 2n    core_clk       u_stream{n}
4 + 2n    tx_ls_clk      u_stream{n}
========  =============  =====================

2 Upstream link format
======================

2.1 Time slots and MTPs
-----------------------

One rx_symbols word carries four time slots. Symbol s of every lane belongs
to time slot s of the word, and the four lanes of a slot carry its four
bytes in lane order (lane 0 is the first byte). Sixteen words form one
Multi-Stream Transport Packet (MTP) of 64 slots. Slot 0 of an MTP is the MTP
header, so slot k of an MTP is symbol k mod 4 of word k div 4.

The symbol codes below are used. A symbol with its K flag set is a control
symbol. Any other control code in a stream slot is discarded.

=======  ======  =============================================================
Name     Code    Meaning
=======  ======  =============================================================
MTPH     K 1C    MTP header, on lane 0 of slot 0
ACT      K 3C    On lane 1 of slot 0: this header belongs to an ACT sequence
SF       K FE    Stuffing slot, discarded
BS       K BC    Blanking start: the active part of a line has ended
BE       K FB    Blanking end: the next data slot starts a line
BF       K F7    Blanking end of the first line of a frame
SS       K 5C    Secondary start: the next data slots carry the MSA
SE       K FD    Secondary end: the MSA is complete
=======  ======  =============================================================

A header slot has the K flag set and code 1C on lane 0. Lanes 1 to 3 carry
K 1C in a normal header, and lane 1 carries K 3C in a header of an ACT
sequence. An ACT sequence is four consecutive MTPs whose headers carry ACT.

In a stream's slot the control code is read from lane 0. A slot whose lane 0
has the K flag clear is a data slot of four bytes, and the K flags of lanes
1 to 3 are ignored.

2.2 MTP lock
------------

The MTP header is always received on symbol 0 of a word. The framer is
locked once it has seen headers in two words 16 cycles apart, and keeps the
word phase of that header. It loses lock when three expected headers in a
row are missing, and it then searches again. While it is not locked no word
is passed to the FIFO. STATUS.MTP_LOCKED shows the state.

Every header of the last 16 words counts in the search, so a header that no
other follows does not delay the lock. The MTP whose header completes the
lock is the first one passed. While the framer is locked, an MTP whose
header is missing is passed as usual. The third missing header ends the
lock, and that MTP is not passed. Every stream then returns to blanking. Its
partly filled word is dropped, and its data slots are discarded until its
next BE, BF or SS in an MTP that is passed. Words completed before the loss
are passed on as usual. The line in flight at the loss therefore ends with
its last word sent, and a line whose BE or BF falls in an MTP that is not
passed is lost whole. An MSA whose SS falls there is lost in the same way,
and the last valid MSA stays in use. The line buffer reports the cut and
lost lines as section 3.5 states.

2.3 Stream format and the VC payload table
------------------------------------------

The live VC payload table maps slot k (1 to 63) to stream 0 to 3, or to no
stream. Each stream's slots, taken in slot order, carry a sequence of slots
that the framer interprets as follows:

- A data slot after BE or BF is pixel data. Data slots accumulate in order
  into 128-bit words of four slots, first byte in bits 127:120.
- The first word after BE has kind LINE and the first word after BF has kind
  FRAME. Other pixel words have kind DATA.
- BS ends the active part of a line. A partly filled word is sent with its
  slot count. Data slots after BS and before the next BE, BF or SS are
  discarded.
- SS starts the MSA. Its six data slots form two words of kind MSA, the
  first of four slots (first-word flag set) and the second of two, which is
  sent at SE.
- SF slots are discarded in every state.

BS, BE, BF, SS and SE also end the word that is being filled. Each of them
first sends a partly filled word with its slot count, with the kind of the
state in which it was filled, and then takes effect. Other control codes, SF
among them, are discarded and leave the word open. SE outside an MSA ends
the stream's data as BS does. An MSA is not limited to six slots: its data
slots form words of four, and only the first of them has the first-word
flag. Bytes past the slot count of a word are 0.

The tag of a word has the fields below. The stream number travels only in
the top, and the partition receives the remaining five bits as in_tag.

=========  ==========  ===================================================
Bits       Field       Values
=========  ==========  ===================================================
6:5        stream      0 to 3 (top only)
4:3        kind        0 DATA, 1 LINE, 2 MSA, 3 FRAME
2          msa_first   1 on the first MSA word
1:0        count       Data slots in the word minus one
=========  ==========  ===================================================

A source sends at most D data slots of a stream in any 64 consecutive
slots, where D is the number of slots that the stream's pixel rate fills in
one MTP, rounded up. Stuffing spread evenly over the stream's slots keeps to
this rule, and so does a source that sends each MTP's data slots before its
SF slots. At a pixel rate of at most 260 MHz an MTP (237 ns) carries at most
61.6 pixels of the stream, so at most D data slots, and the worst case is
that they arrive as one run at four slots per rx_ls_clk cycle. The unpacker writes 2
pixels per core cycle, which is also 260 Mpx/s, so a run is written before
the next one arrives, and the input queue of the partition needs to hold
only the excess of one run over the write rate. The table below gives that
excess in 128-bit words, for a run of D slot times in which the unpacker
writes 26/27 pixels per slot time.

=====  ==  =================  ========================  ======
bpc    D   Words in the run   Words written meanwhile   Excess
=====  ==  =================  ========================  ======
6      35  8.75               4.74                      4.01
8      47  11.75              8.49                      3.26
10     58  14.50              13.09                     1.41
=====  ==  =================  ========================  ======

The queue holds the excess at 6 bpc rounded up, the word that is being
expanded, and one more word because the framer's queue and the crossing FIFO
can deliver words closer together than they were received. It therefore has
7 words. A source that breaks the rule, for example by sending the data of one MTP
at the end of its slots and the data of the next MTP at their start, makes a
run of up to 2D slots, which overflows the queue as section 3.5 states.

2.4 Main stream attribute (MSA)
-------------------------------

The MSA is 24 bytes, most significant byte first in each field.

=======  =======  ============================================================
Bytes    Field    Meaning
=======  =======  ============================================================
0-2      Mvid     Pixel clock numerator
3-5      Nvid     Pixel clock denominator (link-symbol periods)
6-7      htotal   Pixel times per line
8-9      vtotal   Lines per frame
10-11    hstart   Pixel times from the hsync leading edge to active video
12-13    vstart   Lines from the vsync leading edge to active video
14-15    hsw      Bit 15 hsync polarity (1 active high), bits 14:0 width
16-17    vsw      Bit 15 vsync polarity (1 active high), bits 14:0 width in lines
18-19    hwidth   Active pixels per line
20-21    vheight  Active lines per frame
22       misc0    Bits 7:5 colour depth: 000 6 bpc, 001 8 bpc, 010 10 bpc
23       misc1    Reserved, 0
=======  =======  ============================================================

htotal, hstart, hsw and hwidth must be even. An MSA with another colour depth
code, an odd horizontal value, hstart + hwidth above htotal, vstart +
vheight above vtotal, or Nvid, htotal or vtotal of 0 is ignored, and the
last valid MSA stays in use.

The first MSA word must carry four slots and the second two, and the second
must be the next word of the stream. Another word between them, or another
slot count, drops the first word. MSA words are captured whether cfg_enable
is set or not. A valid MSA is in use two core cycles after its second word
reaches the head of the input queue, and sts_msa_valid is set by the first
valid MSA and stays set until a core reset.

A valid MSA whose timing (htotal, vtotal, hstart, vstart, hsw and vsw with
their polarities, hwidth and vheight) differs from the MSA in use restarts
the output as section 3.2 states. Mvid, Nvid and the colour depth can change
without a restart, and a new colour depth applies from the next line start.

2.5 Pixel packing
-----------------

Pixels are packed as a bit stream, most significant bit first, each pixel as
R, G then B of bpc bits. Four pixels take 9 bytes at 6 bpc, 12 at 8 bpc and
15 at 10 bpc. A line's bit stream starts at the first byte of its LINE or
FRAME word and ends after hwidth pixels. The bits that follow, up to the
next line start, are discarded. A component c of 6 or 8 bits is widened to
10 bits by repeating its upper bits below it: at 6 bpc {c, c[5:2]}, at 8 bpc
{c, c[7:6]}.

The unpacker writes at most one pair of pixels per core cycle. The first
pixel of a pair is an even column and takes bits 29:0 of the pair. The
stream is written from the first FRAME word that follows a valid MSA while
cfg_enable is set, and then from every LINE and FRAME word, until
cfg_enable is cleared or the MSA timing changes. The unpacker then waits for
the next such FRAME word. Clearing cfg_enable ends the line being written
at once. A line whose data ends before hwidth pixels, because a line start
or an MSA word follows or because its last word holds too few bits, is
written up to its last whole pair, and the line buffer then reports the
realignment of section 3.5. An MSA with hwidth 0 writes no pixels.

3 Stream behaviour
==================

3.1 Pixel port timing
---------------------

A partition produces one pixel pair for each pixel enable of its clock
recovery NCO. Its horizontal and vertical counters advance by two pixel
times per enable. Line position h counts from the hsync leading edge and
line v from the vsync leading edge. The signals of one pixel pair are:

- pix_de is high for hstart <= h < hstart + hwidth and vstart <= v < vstart
  + vheight.
- pix_hsync is active for h < hsw and pix_vsync for v < vsw, from the first
  pixel time of line 0 (the frame start).
- pix_data carries the next two pixels of the line buffer while pix_de is
  high, else 0.

pix_valid is high in each cycle that presents a pair. Between pairs every
port signal holds its value. The latency from the pixel enable to the port
is fixed, at most 6 core cycles, and the same for every port signal.

The latency is 4 core cycles in this design. The regenerator presents a pair
in the cycle of its pixel enable, the line buffer returns its pixels LB_READ_LATENCY = 3
cycles later, and the port register adds one cycle. After a core reset every
port signal is 0 until the first pair, and while the output is stopped the
port holds the last pair.

An output line start is the first active pair of a line (h = hstart in a
line with vstart <= v < vstart + vheight). The line-buffer fill is sampled there for sts_fill, and the clock
recovery loop measures the fill from there (section 3.3).

3.2 Start of output
-------------------

After cfg_enable is set and a valid MSA has been captured, the partition
writes pixels from the next FRAME word on. Its regenerator starts at the
first active pair of that frame (h = hstart, v = vstart) once the line
buffer holds that pair and the fill reaches the depth target, and presents
the pair with the next pixel enable. The line buffer holds only active
pixels, so a start at h = 0, v = 0 would let vstart lines of input pile up
in it. The first output frame start follows at the end of this frame.

While the regenerator waits, the line buffer keeps only the pairs from the
latest frame-start pair written on, and a newer frame-start pair replaces
them. A change of the MSA timing, a cleared cfg_enable or a lost MSA stops
the output at once, with no further pix_valid, and it then starts again in
this way.

3.3 Clock recovery
------------------

The NCO has a 40-bit phase accumulator. Each core cycle it adds the
increment, and a carry out of bit 39 is a pixel enable. With the loop
closed, the increment is the nominal value from the MSA plus a PI
correction:

  inc_nominal = floor(Mvid / Nvid x 270 / (130 x PIXELS_PER_CYCLE) x 2^40)

The correction is computed at each output line start from the fill error in
pixels: the proportional term is the error shifted left by 32 - cfg_kp, and
the integral term accumulates the error shifted left by 24 - cfg_ki. The
error is the mean line-buffer fill over the 128 core cycles that begin at
the line start, rounded to whole pixels with halves upward, less the depth
target. These cycles span 3.6 MTPs at 150 MHz and 4.2 MTPs at 130 MHz, so
the mean does not depend on where the line start falls in the stream's burst
of data in each MTP, which moves sts_fill by up to the data of one MTP.

The mean equals the fill at the line start only while both sides of the
buffer stay in their lines. The fill at the line start is therefore used
in place of the mean when the output leaves its active line within the
128 cycles, or when the unpacker writes no pixel pair to the buffer in 63
consecutive core cycles that end between the cycle before the line start
and 190 cycles after it. A line start that comes 191 core cycles or less
after the last one used is not used. The increment is clamped to inc_nominal
plus or minus 1/64 of it. With cfg_loop_open set, the increment is
cfg_nco_inc, and an increment of 2^40 - 1 gives an enable in every cycle.

inc_nominal comes from a sequential divider, which starts whenever a valid
MSA carries an Mvid or Nvid that differs from the pair last divided. The new
value is in use within 50 core cycles, and the previous one stays in use
meanwhile. A quotient of 2^40 or more, Nvid = 0 included, gives 2^40 - 1.
inc_nominal is 0 from a core reset until the first valid MSA has been
divided. The loop follows these rules:

- With the reset gains (cfg_kp 8, cfg_ki 12) a fill error of one pixel
  changes the increment by 2^24, about 1.5e-5 of a full-scale increment,
  so that on a line of 2,720 pixel times at the full rate the
  proportional term removes about 3.5% of the error by the next line
  start. A stronger gain follows a new depth target sooner, but it also
  passes more of the fill's remaining ripple to the increment.
- The proportional term is also held within plus or minus 1/64 of
  inc_nominal.
- 1/64 of inc_nominal is taken as inc_nominal shifted right by 6. The
  integral term is held within plus or minus that value, and the increment
  never exceeds 2^40 - 1.
- While cfg_loop_open is set, both terms are held at 0, so the loop closes
  again from inc_nominal.
- A new proportional term is in use 198 core cycles after the line start,
  and a new integral term after 200.

3.4 Framelock
-------------

At each output frame start the partition samples ref_count, which gives how
many core cycles the frame start lags the reference. A lag L of more than
half the reference period P (the ref_count value in the cycle before the
last ref_strobe) is taken as a lead of P - L. The signed result is
sts_phase_error, in core cycles.

With cfg_lock_enable set, the controller moves the depth target each frame
by the phase error, converted to pixels, and limited to 64 pixels per frame.
An output frame start that lags the reference needs a shallower buffer. The clock recovery loop then
follows the new target. The target stays within 128 to 896 pixels, which is
the lock window: the source's frame start must precede the reference by 128
to 896 pixel times, less the fixed latency of section 3.1, and the source
must have the reference's frame rate. If the target that would cancel the
phase error lies outside the window, the controller stops nudging, returns
to cfg_depth_target, clears sts_locked and sets sts_out_of_window until a
frame start is measured inside the window again.

sts_locked is set after three consecutive frames whose phase error is at
most four pixel times, and cleared by a frame whose error exceeds eight
pixel times or that lies outside the window. The wider bound for clearing
allows for the reading itself, which the synchronizer of master_vsync and
the cycle of the pixel enable each move by up to one core cycle. With
cfg_lock_enable clear, the target is cfg_depth_target and sts_locked is 0.

The controller works as follows, where E is the lag or lead in core cycles
and inc the increment in use at the frame start:

- ref_count is sampled in the cycle in which the regenerator presents the
  pair at h = 0, v = 0, one cycle before sts_frame_start. No phase is
  measured until two ref_strobe pulses have arrived since reset.
  sts_phase_error saturates at plus and minus 32,767.
- The error in pixel times is error_px = E x PIXELS_PER_CYCLE x inc / 2^40,
  rounded to the nearest integer with halves upward, where E is first
  limited to plus or minus 4,095 and inc is taken to its upper 16 bits.
- The new target is the old one less error_px, with error_px limited to
  plus or minus 64, and the result limited to 128 to 896.
- The frame start lies inside the window when the depth that would cancel
  the error, the fill at the last output line start less error_px, lies
  within 128 to 896. The fill is used rather than the target because it
  still lags a target that has just moved.
- Outside the window the target returns to cfg_depth_target and follows it
  until a measured frame start lies inside the window again.
- A frame counts towards sts_locked when it lies inside the window with
  error_px between -4 and 4. Before sts_locked is set, any other measured
  frame starts the count of three again. Once it is set, a measured frame
  clears it when error_px lies outside -8 to 8 or the frame lies outside the
  window. A restart of the output and a cleared cfg_lock_enable also clear
  sts_locked.
- Counted from the cycle in which ref_count is sampled, sts_phase_error
  changes 3 core cycles later and the target and the status bits 20 cycles
  later, each ahead of the partition's output registers.

3.5 Line buffer errors
----------------------

A pixel pair that arrives while the line buffer holds 1,024 pixels is
dropped, as is every pixel up to the next line start, and an overflow event
is reported. A pair that is read while the buffer is empty is sent as zero
and an underflow event is reported. A pair read that is not where the output
line expects it reports a realignment event. Such a pair is the first pair
of an output line without the line-start flag or with a frame parity other
than the output's, or a line-start pair, with or without its flag, at any
other place of an output line. The buffer keeps a mark with each line-start
pair that it stores without the flag for this. It also stores with every
pair the parity of its frame, which changes at each frame-start pair
written. The output takes its frame parity from the frame-start pair that it
starts from, and changes it at the first pair of each later output frame,
also when that pair is read from an empty buffer. The output then stops at
the end of its frame and restarts as in section 3.2. The rest of that frame
is shown as it was read, and the output is in place from the frame that it
restarts at. The overflow event is reported once for each dropped run, at
its first pair. A read of an empty buffer leaves the read pointer where it
is, and only pairs actually read are checked. No overflow is reported for a
frame-start pair written while the output waits (section 3.2), because that
pair always replaces what the buffer held.

Lines lost or delayed whole before the line buffer realign, whatever the
cause, for example a loss of MTP lock (section 2.2), an rx_ls_clk reset
(section 4.3), a LINE or FRAME word lost at the input queue, or a source
that sends only SF in its slots for a line time. A line lost at the input
queue realigns through its mark, as stated below. Every other such slip
leaves every flag in place, and only the frame parity shows it. Until the
next output frame boundary each output line that reads data then starts at a
flagged first pair of another line than its own. When lines are lost, the
output line that reads the next frame's frame-start pair realigns, and the
output stops at the end of that same frame. A frame whose first line is lost
keeps the parity of the frame before, so the output frame that misses that
line realigns at its first line. When lines are delayed, the output lines in
their place are sent as underflow, the first line of the next output frame
reads the last line of the frame before and realigns, and that output frame
is still shown one line late.

A dropped run ends at the next line start that finds room, and that pair is
stored without its line-start flag, unless it is the frame-start pair that
a waiting output starts from. Where the run began at a line start, it has
dropped whole lines, and the output line that begins at the unflagged pair
reports the realignment. Where it began inside a line, the unflagged pair
is read inside an output line and realigns there. A line-start pair that
arrives while the buffer is still full is dropped and starts a new run with
its own overflow event.

The input queue of the unpacker drops a word that arrives when it is full
and reports an input-queue overflow. It then discards every DATA word up to
the next line start. MSA words are taken as usual, and the first LINE or
FRAME word that the queue takes ends the discarding, so an overflow in the
last line of a frame leaves the next frame whole even when no MSA comes
between them. The line in which the overflow falls is written up to its
last whole pair (section 2.5), and the output line that reads it goes on
past its end. Two outcomes are possible, and which one is seen depends only
on when the next line's first pair is stored against the output's reads:

- The output line reads the next line's flagged first pair at a place
  other than its first, which realigns. This is the case when the buffer
  holds that pair before the output line ends, or when it comes only after
  the next output line has begun.
- The buffer is empty for the rest of the output line, which is sent as
  zero pairs with underflow events, and the next line's first pair is
  stored before the next output line's first read. That output line starts
  at the flagged pair, the output is in place, and no realignment is
  reported.

Either outcome leaves no shift after the restart. A second cut that
follows at once is judged in the same way. Line 2 cut after 49 of its 56
pairs and line 3 cut after 7 pairs add up to exactly one output line, so
line 4's flagged first pair comes to the first place of an output line,
but line 3's flagged first pair was read at the 50th place of the output
line before it and realigned. Releases 1.0 and 1.1 report nothing in that
case, and their output stays one line behind.

A LINE or FRAME word that arrives while the queue is full is dropped like
any other word, and the line that it starts is lost whole. The first pair
of the next line that is written is then stored without its line-start
flag, unless it is the frame-start pair that a waiting output starts from,
and the output line that reads it realigns, wherever it is read. The lost
line realigns even when its place in the output was sent as underflow and
the output is still in place, and for a frame's last line the mark goes to
the next frame's FRAME word, whose first output line then realigns.

The loss is carried by the next line-start word that the queue takes. The
unpacker skips a LINE word while it waits for a FRAME word after cfg_enable
is set or the MSA timing changes, and a FRAME word while cfg_enable is
clear or before the first valid MSA after a core reset (section 2.5). A
skipped word takes its mark with it, so the next frame-start pair that is
written keeps its flag, and no realignment is reported for the mark. The
output has stopped in each of these cases, or has not started (section
3.2). A core reset clears the loss, the discarding of both the queue and
the buffer, and every stored mark.

3.6 Mvid measurement
--------------------

The output stage counts pixel times on core_clk and passes the count to
tx_ls_clk in Gray code. It keeps its own copy of the NCO phase, which adds
nco_inc in every core cycle from the same reset as the clock recovery, so
its carries are the pixel enables. The count has 24 integer bits and two
fraction bits. It is held in eight counters, each of which moves by at most
one per core cycle and so crosses safely in Gray code:

- The enable counter of 23 bits counts the carries of the phase, two pixel
  times each.
- Counters 1 to 7 have 2 bits each, and counter j counts the crossings of
  the phase through (8 - j)/8.

The sum of the eight counters is the count in quarter pixel times. A count
of whole enables would not do, because a sample can lag its tx_ls_clk edge
by up to one core cycle (1.9 pixel times at 241.5 MHz), and this lag and a
step of two pixel times can together move dptx_mvid by more than 1.

Every 8,192 tx_ls_clk cycles (32,768 link-symbol periods) the synchronized
counters are sampled. dptx_mvid is the difference between the newest sample
and the one taken four samples earlier, in pixel times divided by four and
rounded, so that it is the pixel count in 32,768 link-symbol periods
averaged over four windows. Both ports change two tx_ls_clk cycles after the
sample. For a constant pixel rate dptx_mvid is within 1 of Nvid x f_pixel /
270 MHz (29,309 at 241.5 MHz). dptx_nvid is 32,768.

Both ports read 0 from a reset of either core_clk or tx_ls_clk until five
samples have been taken after it. At a core reset they fall within 4
tx_ls_clk cycles of the assertion of core_rst_n. A core reset is seen in the
tx_ls_clk domain through a synchronized valid flag that travels with the
counters. A sample counts only if the flag stays high for the two cycles
after it, so no sample spans the reset. The sample timer restarts with a
tx_ls_clk reset and runs on through a core reset, so the first measurement
follows about 40,960 tx_ls_clk cycles after a tx_ls_clk reset and 32,768 to
40,960 cycles after a core reset.

4 Top behaviour
===============

4.1 VC payload table
--------------------

The table exists in three copies. The pending copy and the active copy are
registers on core_clk, and the live copy is the framer's, on rx_ls_clk.
Software writes the pending copy and sets VCPT_CTRL.ARM. The framer takes
the pending copy as its live copy at the MTP that follows the next complete
ACT sequence, and the core domain then copies pending to active, clears ARM
and toggles VCPT_CTRL.LIVE. While ARM or LOAD is set, every write to
VCPT_PEND returns SLVERR and changes nothing, VCPT_PEND[0] and writes
without a byte strobe included.

ACT headers are counted only while the framer holds an armed table, so the
sequence must start after ARM is set. The framer holds the table by the time
the write that sets ARM is answered or, while rx_ls_clk is in reset, once
the framer leaves it. The new table applies to every slot of the MTP that
follows the fourth ACT header, and a fifth ACT header starts a new count.

VCPT_CTRL.LOAD copies the pending copy into the live and active copies
without an ACT sequence, for a source that is already sending. The framer
takes it at the first MTP boundary that comes at least three rx_ls_clk
cycles after LOAD has passed its two-flop synchronizer. While the framer is
not locked, the load takes effect three rx_ls_clk cycles after that. LOAD
works apart from ARM and leaves ARM and LIVE unchanged. Writing 0 to ARM or
LOAD has no effect, so only a take or a core reset clears them.

After a reset of rx_ls_clk alone, the framer reloads its live copy from the
active copy three rx_ls_clk cycles after it is out of reset and sees the
core domain running, and an armed table stays armed. A LOAD that the core
domain had not yet seen completed is taken again.

A reset of core_clk clears the pending and active copies, ARM and LOAD. It
also disarms the framer, so an ACT sequence after it takes nothing. The
framer copies the pending copy, or the active copy for a reload, into a
staging register when it sees the request, and loads its live copy from that
register only if the request is still high in a sample that its synchronizer
takes after the staging. For a reload the request is the core domain's ready
level. The live copy therefore never holds a table that the reset has
cleared, in whole or in part. A core reset leaves the live copy unchanged,
except when it is asserted in the last two rx_ls_clk cycles before a take of
an armed table, a LOAD or a reload. The framer then loads the complete
pending copy (the active copy, for a reload) as it stood before the reset.
The core domain does not see that take, so VCPT_ACT and LIVE read as the
reset left them. A reload that a core reset meets earlier is made once the
core domain is running again, from the active copy that the reset cleared.

4.2 Reference frame timer
-------------------------

CTRL.MASTER_SEL selects the reference. With 0, the reference frame start is
the rising edge of master_vsync after a two-flop synchronizer. With 1, it is
the frame start of stream 0, whose framelock controller is then disabled.
The timer then places an end point one mean period after each frame start of
stream 0, rounded with the fraction carried as stated below, and sends
ref_strobe REF_LEAD = 4 core cycles before it, so that the strobe reaches
the partitions with stream 0's next frame start when that comes one mean
period after the last.

The round trip consists of four register stages: stream 0's sts_frame_start
register, the top's register on its arrival, the top's ref_strobe register
and the partition's input register. A stream that locks with no phase error
therefore starts its frames in the same core cycle as stream 0 while stream
0's period stays at the mean.

A frame start of stream 0 that reaches the timer at most REF_LEAD core
cycles before the end point, or in its cycle, has its strobe already sent.
Every other frame start gets a strobe of its own, such as one that comes
more than REF_LEAD cycles early, one that comes after the end point, or the
first after a pause. In the cycle in which that frame start arrives, the
timer loads ref_count with the distance of the end point then due from the
frame start or end point before it, or, for a frame start in the cycle after
an end point, with that end point's own distance. The end point that follows
the frame start is placed anew, so it can lie one cycle from the loaded
distance. It sends ref_strobe one cycle later with ref_count at
REF_LEAD + 1 = 5. The partitions take the loaded distance as the reference
period (section 3.4) and count from stream 0's own frame start. The table
below gives what a partition then sees, counted in core cycles from stream
0's frame start.

==========  ==========  ==================================================
Cycle       ref_strobe  ref_count
==========  ==========  ==================================================
0 to 3      0           Count from the strobe before, running on
4           0           Distance loaded
5           1           5
6 and on    0           6, 7 and so on
==========  ==========  ==================================================

A partition whose frame start comes before that strobe reads it against the
strobe before, as section 3.4 states, and one whose frame start comes 5 or
more cycles after stream 0's reads its own lag. Either strobe restarts the
period count, so the next end point is one mean period after stream 0's
frame start.

The readings that follow a frame start of stream 0 that comes E core cycles
early, with E of 5 or more and a steady period P before and after it, are
given below. The mean stays P, which holds when E is more than REF_STEP,
because that period is then left out of the mean. A stream that keeps the
old phase lags stream 0 by E from the early frame on and reads that lag.

===============  ======================  ===================  =================  ==========
Frame start      Strobe                  Stream 0's           Stream in the old  REF_PERIOD
                                         sts_phase_error      phase
===============  ======================  ===================  =================  ==========
E cycles early   5 cycles after it       -(E - 1)             E                  P - E
Next             With the frame start    0                    E                  P
===============  ======================  ===================  =================  ==========

When stream 0's frame start comes L core cycles after the end point, stream
0 reads L, and a stream that keeps the old phase reads 0 at that frame and
-L from the next on. Stream 0's next frame start is met by its strobe again.
When stream 0's period alternates by more than REF_STEP from frame to frame,
the mean keeps one of the two periods and leaves the other out, so every
other frame start reads the whole difference. A lasting change of stream 0's
period by at most REF_STEP reaches the end points only as the mean's blocks
complete, and a stream in phase with stream 0 reads the change meanwhile.

The timer measures the period between reference frame starts. When no frame
start has come for one mean period and then half of REF_PERIOD after the
last frame start, it sets STATUS.VSYNC_LOST, goes on sending ref_strobe at
the mean period, and clears VSYNC_LOST at the next frame start.

With MASTER_SEL = 1, while stream 0 gives no frame start (when its output is
stopped, for example), an end point follows each end point at the mean
period, and each strobe is sent REF_LEAD cycles before its end point. The
strobes therefore fall at whole multiples of the mean period after stream
0's last frame start, each rounded to the nearest core cycle with halves
upward. The fraction carried from one end point to the next starts at each
frame start from one half plus the fraction of the mean in use before that
frame start's period is taken in. Where that period replaces the mean, the
end points until the next frame start can therefore fall one cycle from the
rounded multiples of the new mean. The other streams keep its phase and its
mean frame rate. The mean is used rather than the last period, because a
period counted in whole cycles, and a single period of a stream whose period
changes from frame to frame, would move the streams by its error at every
frame of the pause.

The period is counted between two frame starts of the selected source, and
the first frame start after VSYNC_LOST gives no period. REF_PERIOD holds the
last period counted, so it reads 0 after a core reset or a change of
MASTER_SEL until two frame starts have come. A gap of more than 2^24 - 1
cycles gives no period. Until a period is measured, VSYNC_LOST stays 0, and
with MASTER_SEL = 1 no strobe is sent, so the first strobe comes with stream
0's third frame start or after it. ref_count is 0 in the cycle of
ref_strobe, counts core cycles from there and wraps at 2^24, except for the
strobe that follows a frame start of stream 0, as stated above, and as
stated below.

With MASTER_SEL = 0, ref_strobe follows each frame start. Once a period is
measured, the timer also sends ref_strobe one mean period after the last
strobe whenever no frame start has come first, so a missing edge costs no
strobe. The strobes that follow one frame start fall at whole multiples of
the mean period after it, each rounded to the nearest core cycle with halves
upward, with the carried fraction and its exception stated for
MASTER_SEL = 1.

A frame start that comes in the first half period after such a strobe sends
no second strobe, because two strobes that close would give every partition
a reference period of a few cycles (section 3.4). The frame start restarts
the period count, so the next strobe follows it by one mean period. When it
is the frame start that clears VSYNC_LOST and comes at most REF_STEP = 8
core cycles after the strobe, ref_count also restarts from 0 in its cycle,
so that the streams measure their next frame start against it. Any other
such frame start moves the streams only with the next strobe, so that a
single displaced edge is ignored when the edge after it comes back in
phase.

The mean period has REF_FRACTION_W = 4 fraction bits, because a single
period counted in whole cycles can be off by more than one cycle, and that
error would add up over every frame of a loss. Periods are summed in blocks
of up to REF_AVERAGE = 16. The mean is replaced when a block reaches 1, 2,
4, 8 or 16 periods and holds at least as many periods as the mean in use,
and a new block starts after 16. A period is compared with the mean's whole
cycles, its fraction dropped. A period that differs from the mean by more
than REF_STEP core cycles is left out, and a second such period in a row
replaces the mean and starts a new block with it. A core reset or a change
of MASTER_SEL clears the mean, and the next period is taken as the mean and
starts the first block.

4.3 Resets
----------

A reset of one domain leaves the others running. Each reset must be held
for at least 0.5 us, which covers the synchronizers and the FIFO flush in
the slowest clock.

==========  ============================================================
Reset       Effect
==========  ============================================================
core_rst_n  Top core logic, all registers, every partition's core logic
            and the FIFO on both sides. Line buffers empty, framelock drops
aresetn     AXI4-Lite slave. An access in flight is dropped
rx_rst_n    Framer and FIFO write side; the FIFO is flushed on both sides
tx_rst_n    Mvid measurement of every partition
==========  ============================================================

s_axi_awready, s_axi_wready and s_axi_arready change only at rising edges of
aclk. The one exception is aresetn, which clears them at once, as AXI4-Lite
also resets the master with it. A core reset reaches them through a two-flop
synchronizer on aclk. The slave can therefore still accept a transfer at the
first three aclk rising edges after core_rst_n is asserted, or at the first
four when the assertion falls within the setup and hold window of the first
edge, and it answers such a transfer with SLVERR without performing it. From
the fourth edge until the reset is released the ready signals are low. Every
access that the slave has accepted completes on aclk: when core_clk enters
reset before the core side has answered it, the slave answers with SLVERR,
and a write answered so has not been performed.

An access that waits is accepted at most 6 aclk cycles after core_rst_n or
aresetn is released. Because the reset can come at any moment, the slave
also answers SLVERR when core_rst_n is asserted before the third aclk edge
after the edge at which the access was accepted, 1.5 aclk cycles after the
core side's answer, and OKAY when it is asserted later. A write then
performed is cleared by the reset, so a LOAD or ARM answered OKAY in that
way may never reach the framer.

A reset of rx_ls_clk drops the words in the framer's queue and in the
crossing FIFO, and the words that the framer sends while the FIFO is held in
reset, all without an event. The partitions keep running, and their line
buffers keep what they hold. After the reset the framer searches for the MTP
lock (section 2.2), and every stream starts in blanking, so that its first
word is the one that its first BE, BF or SS after the lock starts. The line
in flight at the reset ends with the last of its words that reached the
partition, and it is lost whole when its LINE or FRAME word had not. Every
line whose BE or BF comes before the MTP that completes the lock is lost
whole as well. The line buffer reports these lines as section 3.5 states.

The core side of the slave is reset only while aresetn and core_rst_n are
both asserted, so the two must be asserted together at power-up. With either
reset alone, the core side finishes the access that it has started. When
aresetn drops a write, the write is therefore performed in full, with the
address, strobes and data that were accepted, or not at all, and no other
register is written.

4.4 Register access order
-------------------------

The slave handles one access at a time. When a write (address and data) and
a read are offered in the same aclk cycle, the write is performed first, and
the read returns the new value. A write to a read-only register or to an
unmapped address is ignored and answered with OKAY. A read of an unmapped
address returns 0. Event bits are sticky and cleared by writing 1; an event
in the same cycle as the clearing write leaves the bit set.

A write is accepted only with its address and data together. s_axi_awready
and s_axi_wready rise together for one cycle, one cycle after s_axi_awvalid
and s_axi_wvalid are both high. After a release of aresetn or core_rst_n
this holds for a write whose valid signals rise after the fourth aclk rising
edge that follows the release. A write offered earlier is accepted at the
sixth edge at the latest (section 4.3). A write changes only the bytes whose
strobe is set, and the bits of VCPT_CTRL and of the event registers are
written with byte 0.

4.5 Framer queue
----------------

The framer keeps completed words in a queue of 8 words, which drains one
word per rx_ls_clk cycle into the crossing FIFO. The four slots of a cycle
can complete words of four streams, and a stream that holds a partly filled
word can send two words in one cycle. No word is lost while each stream
sends at least one slot that is not data (SF, for example) between BS and
its next BE or BF. Under this rule the queue held at most 5 words in the
worst cases found, so 8 leave a margin. Without such a slot, lines of 4k + 1
data slots send more words than the queue drains. A word that finds the
queue full is dropped and sets EVENTS[0]. The crossing FIFO is read at the
core clock whenever it holds a word, so it does not fill in use, and a word
that finds it full is dropped and sets EVENTS[1].

5 Registers
===========

All registers are 32 bits wide. Reserved bits read 0. The register file
runs on core_clk.

==========  ============  ====  ==============================================
Address     Name          Type  Fields
==========  ============  ====  ==============================================
0x000       ID            RO    0x464C4B01
0x004       CTRL          RW    [0] MASTER_SEL
0x008       STATUS        RO    [0] MTP_LOCKED, [1] VSYNC_LOST
0x00C       EVENTS        W1C   [0] framer queue overflow, [1] FIFO overflow
0x010       VCPT_CTRL     RW    [0] ARM (write 1 to arm), [1] LOAD (write 1,
                                reads 0), [2] LIVE (RO, toggles at each take
                                of an armed table)
0x014       REF_PERIOD    RO    [23:0] measured reference period in core cycles
0x100+4k    VCPT_PEND[k]  RW    Pending slot k: [2] valid, [1:0] stream
0x200+4k    VCPT_ACT[k]   RO    Active slot k, same fields
0x400+64n   S_CTRL        RW    [0] enable, [1] lock_enable, [2] loop_open
0x404+64n   S_STATUS      RO    [0] msa_valid, [1] locked, [2] out_of_window
0x408+64n   S_EVENTS      W1C   [0] overflow, [1] underflow, [2] queue
                                overflow, [3] realignment
0x40C+64n   S_NCO_INC_LO  RW    cfg_nco_inc[31:0]
0x410+64n   S_NCO_INC_HI  RW    [7:0] cfg_nco_inc[39:32]
0x414+64n   S_DEPTH       RW    [9:0] cfg_depth_target, reset 512
0x418+64n   S_GAIN        RW    [3:0] cfg_kp, reset 8; [11:8] cfg_ki, reset 12
0x41C+64n   S_PHASE       RO    [15:0] sts_phase_error
0x420+64n   S_FILL        RO    [10:0] sts_fill
0x424+64n   S_MVID        RO    [23:0] sts_mvid
0x428+64n   S_NVID        RO    [23:0] sts_nvid
==========  ============  ====  ==============================================

Every other register resets to 0. Slot 0 carries the MTP header, so
VCPT_PEND[0] and VCPT_ACT[0] read 0 and ignore writes.

6 Speed grade of 150 MHz
========================

In the 150 MHz speed grade (release 3.0), core_clk runs at 150 MHz and
aclk at 75 MHz. The ports, registers and every count in core cycles are
unchanged, so a count in core cycles lasts 13% less time. The NCO's nominal
increment becomes:

  inc_nominal = floor(Mvid / Nvid x 270 / (150 x PIXELS_PER_CYCLE) x 2^40)

An increment of 2^40 - 1 then gives 300 Mpx/s. The figures that software
sees differently are listed below.

=========================================  ===================  ==========================
Figure                                     130 MHz              150 MHz
=========================================  ===================  ==========================
Pixel rate of an increment of 2^40 - 1     260 Mpx/s            300 Mpx/s
inc_nominal, Mvid/Nvid 179/180             2^40 - 1             984,062,906,859
(268.5 MHz, 2560 x 1600 at 60 Hz)
inc_nominal, Mvid/Nvid 161/180             1,021,277,146,568    885,106,860,359
(241.5 MHz)
Mvid/Nvid that gives 2^40 - 1              26/27 and above      10/9 and above
REF_PERIOD at 60 Hz                        2,166,667            2,500,000
Longest period in REF_PERIOD               129.06 ms            111.85 ms
sts_phase_error step (S_PHASE)             7.692 ns             6.667 ns
Pixel rate change of one pixel of fill     3,967 Hz             4,578 Hz
error at the reset gains
dptx{n}_mvid at the highest pixel rate     31,554 (260 MHz)     36,409 (300 MHz)
Pixel enable to pixel at the port          30.8 ns              26.7 ns
=========================================  ===================  ==========================

dptx{n}_nvid (32,768), the Mvid window of 8,192 tx_ls_clk cycles and the
first valid Mvid, 40,960 tx_ls_clk cycles after a reset, do not change.
