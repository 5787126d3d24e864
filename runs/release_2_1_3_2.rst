.. ==========================================================================
.. release_2_1_3_2.rst : releases 2.1 and 3.2, the six mends and their runs
.. ==========================================================================

=====================================
Releases 2.1 and 3.2, run R11
=====================================

1 Cause
=======

Six defects were found in the RTL that releases 2.0 (130 MHz) and 3.1 (150
MHz) share. Four were run at the block's ports. The other two are reset
timing windows that a zero-delay simulation does not show, found by
reading the RTL against the reset rules.

====  ==================================================  ====================================================
Item  Defect                                              Cause
====  ==================================================  ====================================================
1     A line lost or delayed whole (loss of MTP lock,     The line buffer judged realignment only from where
      an rx_ls_clk reset, a source that sends only SF     a pair falls within an output line, never from
      for a line time) left the output one line out of    which frame a line-start pair belongs to; the frame
      place for good, with no event                       parity stored with every word was not read
2     With MASTER_SEL = 1, a stream 0 frame that comes    The strobe was sent only when the count reached the
      early twice in a row, or every other frame, gave    last period less REF_LEAD, so an earlier frame start
      whole-period phase errors, and no stream locked     had no strobe and the partitions read a whole
      to stream 0                                         period
3     At 150 MHz with 1080p60 lines and the reset gains,  One fill sample a line carried where the line start
      locked frame starts alternated over 10 to 13        falls in the MTP burst; 145 lines last 9,062.5
      cycles                                              MTPs, so the high and low lines swap every frame
4     A core reset just before a table take loaded a      The take fired on synchronized requests that stay
      cleared table into the framer's live copy           high for two rx_ls_clk cycles after the reset has
                                                          cleared the copies
5     A core reset dropped the AXI readies between aclk   The ready flops were cleared asynchronously by the
      edges, so the master and the slave could disagree   core reset, and core_ack_q, read by the aclk state
      on an acceptance                                    machine, too
6     aresetn in the core side's execute cycle could      aresetn cleared the access registers while the core
      write another register with other data              side, on a reset of its own, could still execute
====  ==================================================  ====================================================

2 Change
========

The sources first took the state that releases 1.1, 1.2 and 3.0 made by
patches (commit 47fe5d5). rtl/, model/ and tests/ hold that design, with
the core clock in a grade package (rtl/grade_130, rtl/grade_150). tb/ keeps
release 1.0's locked bench, and the bench of both releases is built from
it by the bench patches of releases 1.1, 1.2, 3.0 and of mend/. On those
sources, before any mend, the flow gave the routed DEFs of release 2.0 and
3.1 again with their MD5s (a62f1d79, af5a733e, 6109f408 and 19cb66f8).
The ECO branch of the Makefile and the copies and configurations of the
earlier releases left the build; their patches and ECO scripts stay in
eco/ and grade/, and run at commit f481193.

==========================  ===========================================================
Part                        Change
==========================  ===========================================================
rtl/flk_line_buffer.sv,     The output keeps its own frame parity and realigns when an
flk_regenerator.sv          output line's first pair carries another (item 1)
rtl/flk_ref_timer.sv        A frame start of stream 0 that the predicted strobe does not
                            meet gets a strobe of its own; the timer runs on at the mean
                            period while stream 0 gives none (item 2)
rtl/flk_clock_recovery.sv   The fill error is the mean fill over 128 cycles from the
                            line start, in whole pixels, with the line-start error kept
                            where the mean does not hold (item 3)
rtl/flk_mtp_framer.sv       The take, the LOAD and the reload load the live copy from a
                            staged copy, only if the request still stands in a sample
                            taken after the staging (item 4)
rtl/flk_axi_regs.sv,        The readies are reset by aresetn only and fall through the
flk_top.sv                  core-ready synchronizer; the core side finishes its access
                            with either reset alone, in a Gray-coded ring; the access
                            registers have no reset (items 5 and 6)
constraints, sign-off       The crossing exception and the qualified crossing of the
crossings                   table copies name the staged copy
mend/1_bench.patch          The runs of section 3, and the sign-off runs that follow the
                            new behaviour (framelock_stream0, reset_core, axi_order)
Specification, plan,        Sections 2.2, 3.1, 3.3, 3.5, 4.1 to 4.4 of Bansko-FLK ports
integration notes           and registers; plan sections 2.4, 2.5 and 3; integration
                            notes section 8
==========================  ===========================================================

The first version of item 3 kept the mean's seven fraction bits, which
widened the error and both gain shifts, and held the line-start fill in a
register. It placed release 2.1's partition at 64.87% and routed it at
67.05%. The error in whole pixels, with the line-start error loaded at the
line start and replaced at the end of a window that holds, took the clock
recovery from 60,263 to 57,146 um2 in synthesis (53,893 before the mend)
and the partition to 64.16% placed and 66.38% routed, with the same
frame-start spread.

3 Tests before and after
========================

Each run below was seen failing on the design before the mends and passing
on the mended design, at both grades unless the table says otherwise. The
runs are outside the sign-off's twelve and run with make bench-runs in the
simulator.

====================  ====  ===================================================  ==================================
Run                   Item  Before the mends                                     After
====================  ====  ===================================================  ==================================
line_slip_mtp_lock    1     No realignment, no correct frame in 181.8 us         Realignment, correct frames
line_slip_rx_reset    1     No realignment at each of three reset positions      Realignment at each position
line_delay            1     Underflow only, every later line one line late       Underflow and realignment
master_early          2     150 MHz: phases 23 and -32,767 alternate, no lock    Locked at frame 5, phase -2 to 2
                            in 15 frames; 130 MHz: lock dropped at a period 6
                            cycles short
master_step           2     Step readings 0, -7, 6,198, 11, 0; restart           0, -7, -11, 1, 1; restart -449,
                            readings -449, 5,767, -5,773, -3 (150 MHz)           -4, -3, -3
lock_spread_1080      3     150 MHz: 11.0 cycles of spread (limit 8)             2.0 cycles; 3.0 at 130 MHz
table_take_reset      4     4 of 11 ARM takes and 4 of 11 LOADs lost the         None lost
                            streams
axi_reset_ready       5     16 AXI output changes between aclk edges             None; 16 accesses in core reset
                                                                                 answered SLVERR
flk_axi_regs_skew_tb  5, 6  77 mismatches: 21 of 84 dropped writes reached       None
                            another register or other data, 20 of 64
                            handshakes taken by one side only
====================  ====  ===================================================  ==================================

lock_spread_1080 passes at 130 MHz before the mends too (7.0 cycles), where
the defect report gives a spread within the bound. At 150 MHz it shows the
defect only at some source positions: of the 15 tried on the design before
the mends, 3 spread over more than 8 cycles, and the run starts its source
at one of them, 17 pixel times late. master_early met early frame starts of
stream 0 before the mends, where stream 0's period alternated by 23 cycles
at 150 MHz. The fill mean removes that alternation, so on the mended design
no frame start of stream 0 comes early there, and master_step is the run
that meets them. The unit bench flk_axi_regs_skew_tb gives the register
file's reset inputs the skew of their synchronizers' paths, by delays and,
for the partly cleared access registers, by forces on internal flops; it
runs in the four-state simulator only. The symptom of item 5 in which
request_q stays set in A_IDLE was not reproduced on the design before the
mends; the bench's check of it was seen failing on a mutant of the mended
module.

The twelve sign-off runs pass at both grades in the simulator on the
mended design with the patched bench. framelock_stream0 and reset_core
fail on the design before the mends with that bench, because they check
the new strobe and the readies' new bound.

4 Layouts
=========

make flow THREADS=8 builds both releases in 3 min 32 s, at commit 714076d
and unchanged by the later commits. The flow's routed figures are given
below (reports 11_eco.timing and 11_eco.util); run R11 signs off these
layouts.

====================  ==========  ==========  ==========  ==========
Figure                flk_stream  flk_top     flk_stream  flk_top
                      _21         _21         _32         _32
====================  ==========  ==========  ==========  ==========
core_clk setup (ns)   +0.706      +1.594      +0.308      +0.575
core_clk hold (ns)    +0.226      +0.254      +0.224      +0.187
Placed utilization    64.16%      -           63.56%      -
Routed utilization    66.38%      -           66.19%      -
Routed DEF MD5        5256927e    d8e6e4a5    7b00afcb    848cfb75
====================  ==========  ==========  ==========  ==========

5 Sign-off
==========

Run R11 is make signoff THREADS=8 SIGNOFF_FLAGS=--record in the work tree
beside the locked limits. The partitions ran at commit 4bec18c. The tops'
first runs there failed the mutant draw (25 of 30, one above the
survivors of release 1.2: bit 1 of the AXI slave's confirm load stuck at
1, which answers two cycles early), reset_core was made to hold a cut
transfer to section 4.3's SLVERR window (commit 3584acc), and the tops ran
again on that bench. An earlier start at 4bec18c's parent had failed
gatesim in every run of flk_stream_21 at the bench's new ready monitor,
which judged the readies before the reset had acted; it was stopped and
the monitor fixed (commit 4bec18c).

=======================  =============  ==========  =============  ==========
Figure                   flk_stream_21  flk_top_21  flk_stream_32  flk_top_32
=======================  =============  ==========  =============  ==========
Verdict                  PASS           PASS        PASS           PASS
Checks passed            29             30          28             30
Setup slack (ns)         +0.699         +1.308      +0.304         +0.536
Hold slack (ns)          +0.043         +0.106      +0.052         +0.083
Coverage, lines          99.0%          99.1%       99.0%          99.1%
Coverage, branches       98.1%          98.2%       98.1%          98.2%
Mutants, all             26 of 30       26 of 30    26 of 30       26 of 30
Mutants, control         15 of 20       20 of 20    15 of 20       20 of 20
Logic cells              14,691         23,461      13,922         23,375
Power, typical (mW)      34.1           162.0       40.2           191.0
=======================  =============  ==========  =============  ==========

The own checks (make signoff-checks) passed 9 of 9 for release 2.1 and 10
of 10 for release 3.2, with the partitions' utilization open from the
pending list: 66.38% and 66.19% routed, and 64.16% placed for release 2.1.
The spare check gives 12 and 36 groups, every cell within 283.2 and 260.7
um. make handoff on the same layouts wrote both releases' views; its flat
timing reads setup +0.614 and +0.279 ns at the slow corner and hold +0.064
and +0.069 ns at the fast corner (func), with no negative slack in any
session.

The release bars (--release) were not applied, since they compare with
the figures that a record run writes and there was time for one whole
run. The partitions were not run again on the bench of commit 3584acc,
whose change is in reset_core's AXI checks alone.

6 CI
====

A CI run on a clean clone of commit 4bec18c, beside the sign-off runs,
passed 20 of 24 steps in 102 min. It failed the tops' mutant draws (the
survivor of section 5), the equivalence fault test and the spare check.
The fault test's one gate, the netlist's first NAND2, lay on the crossing
FIFO's read side in the mended top, where the prover found no difference
after a reset (exit 2); it now takes the first NAND2 on a register-file
net, shown unequal in 8 s. The spare check held release 3.1's group
counts; it now holds 3.2's. Both are in commit be6a95d.

7 Unmet and open
================

The partitions' utilization stands above the target of 66% (plan, section
18.6), and the README's open items list the rest: the frame parity's blind
spot, the mean-based prediction of the reference timer, the fill mean's
fallback cases, the tests that rest on forces or on chosen source
positions, the survivor 96, the model without the mends and the items
carried from release 3.1.

The partitions' utilization and the release bars were taken up after this
run: trials A1 to A4 and release run R12 (runs/partition_area.rst) lay
both releases out again with the partitions within the target, on the
same RTL and bench, and sign them off with the release bars.
