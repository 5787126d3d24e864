.. ==========================================================================
.. design_review.rst : review findings of the Bansko-FLK plan
.. ==========================================================================

==========================
Bansko-FLK design review
==========================

1 Findings
==========

The plan was reviewed against the requirements before design work, in three
passes by reading: ordinary operation, limits with errors and mode changes,
and budgets. Each finding was shown with a concrete failing case, and the
plan was then fixed. A second review of the specification worked five
further cases through it by reading, listed as S1 to S5, and its fixes are
in Bansko-FLK ports and registers at the sections named. Nothing was run
for either review. S6 and S7 came later, from simulation after release 1.0.
S8 to S14 came from the review of release 1.2's rule for S7, which worked
cases by reading through the requirements, the changed section 3.5 of
Bansko-FLK ports and registers, the plan's section 7 and the RTL of the
line buffer, the unpacker and the output stage, and nothing else. A finding
raised by more than one pass is listed once.
P1 to P6 came from the review of release 2.0's compact outline (plan,
section 7.9), which worked cases by reading through the requirements and
the plan's sections 6 to 8 alone: the busiest cut against its tracks, the
pin pitch, the FIFO slices in the shorter column, the longest boundary
wire, IR drop, insertion delay and hold at the fast corner. It found the
outline's arithmetic, pin pitch, port budgets, IR shares and clock figures
sound.
P7 to P14 came from the review of the 150 MHz grade (plan, section 16),
which worked cases by reading through the requirements and the plan's
sections 6 to 8 and 16 alone: the 512x32 read to its capture flop, B_ADDR
with the macro clock early, the phase accumulator's carry, macro data hold
at the fast corner, a pix_* path against its budget, paths between aclk and
core_clk, the hold-buffer area and IR drop. It found each of these cases
met on the plan's figures, two of them only with the conditions of P7 and
P8.
A1 is a change of the floorplan that a trial global route called for, and
A3 a change of the 150 MHz top's grid that its sign-off called for. They
are listed so that the plan's review stays complete.
Q1 to Q11 came from the review of release 3.1 (plan, section 17), which
worked cases by reading and arithmetic through the requirements and the
plan's sections 6 to 8, 16 and 17 alone, with the cells' Liberty and LEF
and the platform's wire values: a spare group in the densest region of the
top, a read-only register bit added from spares at 6.667 ns, a spare flop
against the timing and netlist checks, the spares in the partition's
utilization band, a path between aclk and core_clk at the fast corner after
the balance, and scan_in[0]'s hold at the chip's reference. The section was
written while the first spare trials ran (run rel31_trials), and the review
came before release 3.1's recorded layouts and its release run. The findings are
given below, with the test or run that covers each. Later changes to the
architecture are reviewed in the same way.

====  ========  ============================================  ============================================  ==================================
ID    Severity  Failing case                                  Fix or reason for none                        Covered by
====  ========  ============================================  ============================================  ==================================
R1    High      A new VC payload table went live at the       The handshake only arms the pending copy.     Run bpc_table_change, with the ACT
                first MTP after the register handshake. The   The framer takes it at the MTP after the ACT  at least 50 MTPs after the
                source switches only after its ACT sequence,  sequence in the MTP headers, and              register writes and both streams
                hundreds of MTPs later, so stream 1 was fed   VCPT_CTRL.LIVE shows the take.                checked throughout.
                stream 0's bytes and MSA in between and both
                streams lost line and frame lock.

R2    High      With stream 0 as master, its frame start      The timer free-runs on the period it          Run framelock_stream0, which
                reached the timer and the strobe reached      measures from stream 0 and sends its strobe   measures the four vsync edges at
                partitions 1 to 3 through 4 to 5 registers,   early by the fixed round trip, REF_LEAD = 4   the ports.
                so they locked 8 to 9 pixel times behind      core cycles.
                stream 0 against a limit of 4.

R3    High      The core reset flops at the partition         The boundary flops are synchronizer stages.   Scan shift simulation through
                boundary sat in the scan chains, so a 0       They are cleared asynchronously, kept out of  every chain of the top with the
                shifted into one of them reset a whole        the chains and bypassed by scan_mode after    partitions in place.
                partition during shift.                       the partition's flop.

R4    Medium    The Mvid counter on tx_ls_clk counted pixel   Pixel times are counted on core_clk and the   Run mvid, with every dptx{n}_mvid
                enables. Up to 1.8 enables come per           count crosses in Gray code. The window was    within 1 of Nvid x f_pixel / 270
                tx_ls_clk cycle and each carries 2 pixels,    later fixed at 32,768 link-symbol periods     MHz (29,309 at 241.5 MHz).
                so Mvid read 14% to 28% of its true value.    (S2).

R5    Medium    The throughput figure fixed the slots and     The workload carries 6 bpc at 260 MHz within  Run workload and its FIGURE
                bpc but not the pixel rate or the line        40 slots, an even active width of at least    pixel_rate_mpx_s line against the
                width. With the loop open the data            2,560 and a total width of at most 2,720,     goal of 260.
                overflowed the queue, a short line scored     counted after the fill settles. Overflow
                260 on a half-rate datapath, and an odd       drops data up to the next line start.
                width scored 259.8.

R6    High      The sizing rule chose 1 pixel per cycle       Cells are counted as logic cells. If the      First synthesis of each level,
                whenever the count at 2 exceeded about        parameter is set to 1, the goal is locked     with the count and the chosen
                156,000 cells, and the locked goal of 260     again at 130 Mpx/s before RTL freeze.         parameter recorded in runs/.
                Mpx/s was then out of reach.

R7    Medium    A macro clock 0.7 ns early left the data      Every macro clock pin is scheduled 1.0 ns     Routed hold at every macro input
                hold at the slow corner at about -0.08 ns     early at the slow corner, about 0.5 ns at     at both corners, and the offset
                (hold 1.03 ns, launching flop 0.35 ns after   the fast, which leaves 0.27 ns.               schedule script within 100 ps.
                derate).

R8    Medium    The aclk and core_clk trees share no clock    The register file is on core_clk, and only    Hold-buffer area report of the top
                path, so variation on two 5 ns trees cost     the AXI transfer crosses between aclk and     against 2%, and routed hold on the
                0.5 ns of hold, and a few hundred shadowed    core_clk.                                     aclk and core_clk paths.
                configuration and status bits needed about
                two thirds of the top's 2% hold-buffer
                budget.

R9    High      In shift, one scan_clk drove trees of about   The shift constraints declare one clock       Sign-off timing in shift at both
                1.9 ns (rx) and 5 ns (core), so each rx to    generated from scan_clk per mux output, the   corners at each level, and the
                core crossing needed about 2.8 ns of hold     domains stay apart as in func, and the        hold-buffer report.
                cells and the port-register window failed.    crossing exceptions are written on pins for
                                                              both modes.

R10   Medium    An input queue for a whole MTP is about 16    The queue holds only the excess of a slot     Run mvid at 63 slots, 6 bpc and
                words of 132 bits, some 134,000 um2 of scan   run over 2 pixels per cycle at the worst      260 MHz with no input-queue
                flops per partition, which breaks the 66%     valid allocation, 7 words (Bansko-FLK plan,   overflow, and the partition's
                budget.                                       section 12).                                  utilization.

R11   Low       The two 685 um line-buffer macros, 1,371 um   They lie side by side in the east part,       Floorplan check script (macro
                together, did not fit the 1,170 um east half  their west edge at least a quarter of the     placement and orientation).
                of the partition.                             partition's width from its west edge and the
                                                              odd bank within 25 um of its east edge.

A1    Medium    The FIFO macros stacked at mid-height around  The two facing pairs stand back to back at    Trial global route of the placed
                one band: the outer macros' pins crossed the  the south end of the column, each pair        top (run top_congestion) and
                inner macros and the stack cut the column in  around its own band of 100 um, so no pins     the floorplan check (pairs,
                two, so the top's trial global route          cross a macro and the column is open to       bands and south position).
                overflowed by 93,221 tracks.                  every partition.

A2    Medium    On the 860 um column, with the FIFO macros    The FIFO macros stand R90 in two columns      Global and detailed route of the
                at the south end, the top's global route      against the west edge, and the outline        top with no router violation (run
                stopped: the wires to the southern            follows the partition at 66% and a 1.6:1      fifo_columns) and the floorplan
                partitions shared a 150 um channel (417%).    die, whose column is 1,358 um wide.           check (columns, west edge).

S1    High      Framelock cannot converge unless the source   A lock window in Bansko-FLK ports and         Run framelock_pin, on both sides
                is already aligned to within the 1,024-pixel  registers, section 3.4, with the source's     of the limit.
                buffer, because the buffer moves the output   frame start 128 to 896 pixel times ahead of
                phase only by its depth.                      the reference at the same frame rate.
                                                              Outside it the controller stops nudging,
                                                              tracks the source at the nominal depth and
                                                              reports out_of_window.

S2    Medium    Mvid is badly wrong with a small source       Mvid is measured over a fixed Nvid of 32,768  Run mvid.
                Nvid. At 26/27 the window is 6.75 tx_ls_clk   whatever the source's Nvid, and 32,768 is
                cycles.                                       driven on dptx_nvid (section 3.6).

S3    High      An rx-only reset loses the live VC payload    The core domain keeps the active copy, and    Run reset_rx.
                table, and nothing restores it.               the framer reloads it after an rx-only
                                                              reset. A core reset clears the pending and
                                                              active copies and leaves the live copy
                                                              (section 4.1).

S4    Medium    An AXI access accepted just before a          Every accepted access completes from the      Run reset_core.
                core-only reset has no defined completion.    aclk side, with SLVERR if the core reset
                                                              interrupted it (section 4.3).

S5    Medium    A reset of core_clk or tx_ls_clk alone        A count-valid flag travels with the Gray      Runs reset_core and reset_tx_axi.
                produces a false Mvid from a sample that      count, and both Mvid ports read 0 until five
                spans the reset.                              samples after either reset (section 3.6).

S6    High      In release 1.0 a LINE or FRAME word that met  The unpacker marks the next line-start word   Run reset_tx_axi (its lost-line
                a full input queue was dropped, and its line  that its queue takes, and the line buffer     groups, also run alone as
                was lost whole. The next line kept its        stores that line's first pair without the     queue_line_drop), and the model's
                line-start flag, so the output ran one line   flag, unless a waiting output starts from it  tests of a lost LINE and a lost
                behind from then on with no realignment       (section 3.5). The output then realigns and   FRAME word.
                event.                                        restarts at a frame. Release 1.1 applies the
                                                              fix as an ECO of the routed partition.

S7    Medium    Line 2 is cut by a DATA word at a full input  Release 1.2 realigns on a flagged pair read   Run reset_tx_axi (its group "no
                queue, line 3's LINE word is taken, and line  off the first place of an output line         shift after two cuts", also run
                3 is cut at once in the same way. When the    (section 3.5), so line 3's first pair at the  alone as queue_double_cut), which
                written pairs add up to exactly one line      50th place realigns. Applied as an ECO of     fails on release 1.1's RTL, and
                (49 and 7 of the 56 pairs of a 112-pixel      release 1.1's routed partition.               the model's test of the double cut.
                line), the output line that reads line 2
                ends where line 4 begins with every flag in
                place, and the output stays one line behind
                with no realignment.

S8    Medium    A line start stored without its flag, after   The odd bank's bit 31 marks each line start   The model's test of both cases,
                a dropped run or a lost line, passes unseen   stored without the flag, and a marked pair    which fails on release 1.1's
                off the first place of an output line when    read anywhere but at the first place          model. No bench run makes the
                the pairs around it add up to whole lines: a  realigns (section 3.5, plan section 7.8).     line-buffer overflow and the cut
                line-buffer overflow at pair 8 of a line and                                                meet.
                a cut of the next line after 49 pairs, or a
                cut of 49, a lost line and a cut of 7.

S9    Medium    A lost line realigns even when its place in   None: release 1.1's rule stands, since the    The model's tests of a lost LINE
                the output was sent as underflow and the      read side cannot tell a lost line from a cut  and a lost FRAME word, unchanged.
                output is in place, and a frame's lost last   one. Section 3.5 now says so.
                line marks the next frame's FRAME word.

S10   Low       Section 3.5 gave the outcome of a cut in      Section 3.5 gives both outcomes and says      The model's tests of a single cut
                terms of the buffer's state, with the case    that either leaves no shift after the         with the next line stored and with
                between the two in the wrong bullet.          restart.                                      an empty buffer.

S11   Low       "No whole-line shift follows" holds only      Section 3.5 says that the rest of the frame   The model's tests of the double
                from the restart on.                          is shown as read and the output is in place   cut and of S8, which check every
                                                              from the frame it restarts at.                line after the restart.

S12   Low       The sentences on dropped runs did not say     Section 3.5 says where each kind of run       Reading only.
                that a run which begins inside a line         realigns.
                realigns inside an output line.

S13   Low       The reason given for a skipped mark rested    Section 3.5 gives the reason (the mark        Run reset_tx_axi (its group "mark
                on the output waiting, which the line buffer  leaves with the skipped word) and cites       dropped with its word").
                alone does not show.                          section 3.2 for the stop.

S14   Low       Section 3.5 did not say what a core reset     Section 3.5 says that a core reset clears     Reading only: no run resets
                does to the loss state.                       the loss, both discards and every mark.       core_clk inside a marked line.

P1    Medium    Section 7.9 claimed a third of Metal4 free    Capacity is stated from the slices' halo to   Trial D4 routed in detail with no
                at the busiest cut, from a width that         the partitions' edge, TopMetal1 net of its    router violation before the
                counted the channel beside the partitions,    straps (329 tracks), and the table gives      outline was fixed, and the CI flow
                and the trial route's 1,557 nets put Metal4   routed wires (925 of 1,412 Metal4 tracks).    routes both compact levels in
                and TopMetal1 near 89% of their tracks.       D4 was routed in detail first.                detail in every run.

P2    Medium    The capacity table's layer counts (448, 925,  The table now takes all its counts from the   Run compact_outline, from one run
                72) summed to 112 fewer than the cut's 1,557  routed wires of D4 (1,422 nets), and names    of cut_crossings.py on D4's routed
                nets, which came from the guides.             the guides' 1,557 apart.                      DEF.

P3    Medium    The framer was said to stand above the FIFO,  Section 7.9 places the framer east of the     Trial D4 routed with no router
                whose 0.38 mm2 cannot hold it, while its      slices, y = 643 to 1,811 um, and names a      violation, and the release run's
                1,021 nets cross the column 292 um below the  placement region above the slices as the      sign-off of flk_top_compact.
                slices' top.                                  next change if the demand grows.

P4    Medium    Hold at the fast corner and the hold-buffer   Section 7.9 gives D4's figures: worst hold    Own check hold_buffers and
                budget were claimed without a figure, with    +0.051 ns flat, hold buffers 0.23% of the     flat_timing of release 2.0, and
                about 1,220 registered boundary ends at the   partition's and 1.21% of the top's cell       the sign-off's timing at the fast
                top.                                          area.                                         corner.

P5    Medium    The outline changed after RTL freeze with no  Section 7.9 fixes release 2.0's outline and   Lock and design of
                configuration named that signs it off.        names flk_stream_compact and                  flk_stream_compact and
                                                              flk_top_compact, which include the locked     flk_top_compact in CI and the
                                                              limits and the 5.6 mm2 goal.                  release run.

P6    Low       Section 6.2 gave the edges of an earlier 860  Section 6.2 gives both releases' edges and    Floorplan check of both outlines
                um outline, and said that three tracks per    the placed pins' pitch and span, and limits   (pin sides), and the placed pins
                pin would not fit the partition's west edge,  the three-track remark to release 2.0.        of both releases.
                which in release 1.0 they would.

P7    Medium    The offset check measures B_CLK against the   Section 16.4 states that the check holds the  Sign-off slack of flk_stream_150
                partition's mean register arrival, while the  schedule and that the read path's own slack,  at the slow corner, and the own
                read path ends at the capture flops: at 1.10  with the capture flops' arrival, is the       check clock_offsets of the grade.
                ns against the mean, with the capture flops   sign-off's setup check. The check is kept as
                0.20 ns early, the read keeps 0.90 ns of      the requirements define an offset.
                offset and fails by about 0.02 ns while the
                check passes.

P8    Medium    The loops have no offset and their placed     Section 16.5 states that the routed slack is  Sign-off slack of flk_stream_150,
                slack is +0.109 to +0.222 ns, so a skew of    read with the built tree and its skew, and    and the routed worst path of each
                0.13 ns against the carry path, a fifth of    that the sign-off's setup check covers the    loop in run grade_150_trials.
                the 0.6 ns limit, would fail it.              loops. No skew group is added.

P9    Low       Section 16.2 took the setup uncertainty off   Corrected to 1.65 ns (input) and 1.30 ns      Reading only.
                the inside share twice, giving 1.45 and 1.10  (output).
                ns of reserve.

P10   Low       Section 16.6 gave the partition's hold        Section 16.6 gives G3's figures at both       Own check hold_buffers of the
                buffers as 0.38% from another layout than     levels (0.26% and 1.84%) beside run R7's.     grade in the release run.
                the top's figure, against release 2.0's
                0.23%.

P11   Low       Section 16.3 called 9/10 the rate per pixel   Section 16.3 states the constant per pixel,   Reading only; the model's tests
                pair, where it is per pixel (9/5 link         with 27/26 at 130 MHz.                        check the increments.
                symbols per core cycle).

P12   Low       The partition routes at 64.8% against the     Kept: a drop-in keeps release 2.0's           Own check utilization (band 62.9%
                66% target, 8,166 um2 of free area more than  partition and pins, and 64.8% lies within     to 66%).
                needed.                                       the 5% of oversize of section 7.5. The
                                                              reason is in section 16.7.

P13   Low       Calling the grade a drop-in ignored the 0.55  Section 16.6 limits the drop-in to the die,   Integration notes, section 17, and
                ns later clock at the top's registers, which  pins and port budgets, and the integration    the grade's hand-off views.
                the chip's balance must allow for.            notes give the grade's insertion.

P14   Low       The aim past the offset was said to come      Section 16.4 separates the tune's 0.08 ns     Run grade_150_trials.
                from a 0.08 ns shortfall, where G1's routed   from the routed 0.10 ns and derives the aim
                offset fell 0.10 ns short.                    from the routed shortfall.

A3    Medium    At 150 MHz the top's VSS drop read 1.69%      The grade's top has a Metal4 supply pair in   Sign-off ir of flk_top_150 (trial
                against its 1.5%, on the rails of the 40 um   that channel, joined to the rails and to      G4 and the release run).
                channel between the FIFO slice columns,       TopMetal2 (PDN_FIFO_CHANNEL_PAIR), and reads
                where only a VDD TopMetal1 strap lands and    0.15%. Release 2.0 keeps its grid, within
                the VSS rails were fed through the slices'    its share.
                pins (0.71% in release 2.0).

Q1    Low       A group in the densest part of the top's      None needed for fit or ties. The routed       Route check of flk_top_31 and the
                column fills its 19.2 um block to 93 to 95%,  layouts carry no router violation or          sign-off's routing (release run).
                and the cover puts groups where the most      overflow, which the route check reads.
                cells are. Ties stay within 8 loads, and the
                top's utilization rises from 52.6% to 53.1%.

Q2    High      The plan's 300 um reach took 0.52 + 0.52 -    Section 17.2 gives the corrected sums: 300    Own spare check (reach) on the
                0.28 = 0.76 ns against the register file's    um serves a path with 1.25 ns of slack, and   routed layouts. The distances are
                0.96 ns. With the slew carried into the       a tighter path takes a nearer group or the    read from release 3.1's routed
                second gate, wire delay, setup at the slower  group's buf_4. The read-data registers lie    top.
                slew and 5% variation, the detour adds 1.09   26 to 192 um from a group (200 um adds 0.81
                ns (nand2_1) or 1.23 ns (nor2_1, the slower   ns). A smaller reach would double the
                spare), so the read ECO failed by 0.13 to     spares' area, over 1%. A group's decode
                0.27 ns.                                      limit is stated.

Q3    None      A spare flop with every input tied low and    None needed. Trial S1 first left the clock    Sign-off structure, constrained
                its output open has no clock, no timing       pins unconnected, which the sign-off's        and slack of flk_stream_31 and
                endpoint and no undriven or constant net, so  structure check failed, and tying them        flk_top_31 (release run).
                no exception is needed.                       passed it.

Q4    Low       The top's spare area read 6,521.1 um2 for     Section 17.3 gives both utilizations and      Own utilization and hold_buffers
                6,520.9, the partition's utilization without  cites the requirements' 66% and the own       checks of release 3.1.
                spares is 64.85%, not release 3.0's 64.93%,   check's band.
                and section 7.5 was cited for a 66% band
                that it does not define.

Q5    Medium    The aim of 0.20 +- 0.06 ns was called the     Section 17.6 corrects both and states that    Sign-off slack in shift at the
                window's middle (0.225 ns). In shift,         no aim fits both modes. The shift paths are   fast corner, and the own flat
                scan_clk reaches aclk's mux 0.21 ns first,    repaired by the routed ECO, whose             timing check in shift (release
                so the shift lead is about 0.03 ns and its    constraints leave scan_en free.               run).
                core_clk to aclk hold about 0.07 ns before
                repair, against the plan's claim that no
                path between the clocks is under 0.11 ns.

Q6    Medium    scan_in[0]'s +0.084 ns at the chip's          Section 17.7 says that release 3.1 is         Release 3.1's hand-off timing
                reference was release 3.0's, below the 0.11   measured by its own hand-off and states the   summary (integration notes).
                ns margin, and the port-edge rule for a       port-edge rule, which the sign-off also
                clock with no top register was not stated.    applies.

Q7    Medium    A cell 260 um from a group that moves 68 um,  Section 17.3 states that the margin is        Own spare check (reach): 280.6 um
                as the port buffer of trial S3 did, ends      empirical and that the own check measures     in the partition and 259.3 um at
                beyond 300 um. No spare flop lies within      the routed reach, and that a strip ECO has    the top in trial S4.
                reach of the east strip's port buffers.       no spare flop within reach.

Q8    Medium    The checks know a spare by its name, so an    Section 17.4 says that an ECO renames the     Reading only, until the first ECO
                ECO that takes one would fail the spare       spares it takes and lists a spare flop that   that takes a spare.
                check and the scan rule, and the plan said    it takes as unscanned, with the chains
                nothing of an ECO flop's scan chain.          unchanged.

Q9    Medium    The offsets' ECO hangs four buf_16 inputs on  Not fixed in release 3.1: driving them from   Listed open in the README and the
                core_clk's mux output (0.016 to 0.091 pF),    one buffer below the mux moves every early    integration notes.
                which makes core_clk late. Balancing aclk     group's offset and needs a trial of its own.
                treats the symptom.                           Section 17.6 says so, and the top's later
                                                              core_clk stays listed open.

Q10   Medium    The layer table let a metal-only ECO change   Section 17.5 limits the ECO to each level's   Reading only.
                either level's supply layers, and the ECO     signal layers and no new cell or fill, and
                flow of section 7.7 places cells and fill,    names the flow of section 7.7 a full-mask
                which changes base layers.                    flow. The base-layer comparison comes with
                                                              the first metal-only ECO.

Q11   Low       The reason given for leaving the spare flops  Section 17.4 gives the tree builder's stop    Own spare check (kept by repair).
                free of dont_touch did not apply, since no    on any dont_touch flop, and the own check's
                tree reaches them.                            item that holds the flops unchanged.
====  ========  ============================================  ============================================  ==================================

2 Runs that cover the layout findings
=====================================

The findings that only a routed layout can close are covered by the runs
below, on the layouts of the RTL-freeze commit named in the README.

====  ==========================================================================
ID    Run and result
====  ==========================================================================
R3    Own check scan_shift (make signoff-checks): every one of the eleven
      chains of the top with the four partitions in place shifts a pattern
      through its full length (97 to 4,258 flops) with no wrong or unknown
      bit, and all 19,883 scan flops lie on a chain.
R7    Sign-off slack at both levels: hold at every macro input is met in both
      modes at the slow, typical and fast corners. Own check clock_offsets:
      every macro clock pin within 100 ps of its scheduled 1.0 ns.
R8    Own check hold_buffers against 2% of each level's cell area, and
      sign-off hold on the aclk and core_clk paths of the top in func and
      shift, after the aclk tree was balanced to the register file's
      core_clk registers (run clock_balance).
R9    Sign-off timing in shift at the slow, typical and fast corners at each
      level, after the scan clock's port buffer was made strong (run
      clock_balance).
====  ==========================================================================
