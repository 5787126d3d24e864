.. ==========================================================================
.. release_3_0.rst : the 150 MHz grade and its release runs
.. ==========================================================================

======================================
Release 3.0, runs R8 and R9
======================================

1 Cause
=======

Release 2.0 carries 260 Mpx/s a stream at 130 MHz, enough for 2560 x 1440
at 60 Hz (241.5 Mpx/s) and not for 2560 x 1600 at 60 Hz with reduced
blanking (268.5 Mpx/s). Release 3.0 is the speed grade for it: release
1.2's design with core_clk at 150 MHz and aclk at 75 MHz, laid out on
release 2.0's die with its pins, and signed off at every other target of
the specification.

2 Change
========

The grade's plan is the plan's section 16, reviewed as design review P7 to
P14, and the trials that decided its layout are in run record
grade_150_trials. The changes are given below. None touches rtl/, tb/,
model/, tests/ or eco/, and every earlier layout rebuilds with its routed
DEF MD5 (section 4).

================================  ===================================================
Part                              Change
================================  ===================================================
grade/150/1_rtl.patch             flk_pkg::CORE_CLK_MHZ = 150 and the clock
                                  recovery's rate constant 270/150 derived from it;
                                  the input queue's sizing note at 300 MHz
grade/150/2_bench.patch           The testbench changes listed below
grade/150/3_model.patch           The model with CORE_MHZ = 150, every figure derived
                                  from it, and tests of the grade's figures
grade/150/4_pending.patch         One survivor's reason with the grade's longest run
constraints/flk_*_150_*.sdc       The grade's period (6.6665 ns), uncertainties and
                                  the partition's outside share (4.0 ns), ahead of
                                  release 2.0's constraints, which take them as
                                  variables that default to 130 MHz
signoff/flk_*_150.toml,           Both levels with the locked 150 MHz limits, the
``*.clocks.toml``                 modes and core_clk budgets of each grade, the top's
                                  goal die_area_um2 of at most 5,600,000, and three
                                  times the run time-outs
flow/<level>/grade150.mk          Line-buffer macros 1.2 ns early, the global routes
                                  aiming 0.1 ns past it, port buffers held, a Metal4
                                  supply pair in the FIFO channel, and the top's
                                  routed hold margin of 0.08 ns
flow/common/early_clock.tcl       A group that no tree node can time delays the
                                  registers behind the root instead of stopping
Makefile, eco.mk, checks.mk,      GRADE=150 builds the grade into build/LEVEL_150 from
handoff.mk, .ci/run               build/grade_150, and make signoff, the own checks,
                                  route checks, early and bench runs, CI and the
                                  hand-off take it in
================================  ===================================================

The grade's bench patch changes only the core clock and what follows from
it, and the stimulus chosen from the clock:

- The core clock is +period_ns rounded down to whole picoseconds (6.666 ns
  for the design file's 6.6665 ns), and every rate taken from the core
  clock (the pixel-rate figure and its bar, the fewest cycles between
  pixel enables, the nominal increment) uses the clock that runs.
- The streams that ran at 26/27 against a full-scale increment run at the
  full port rate, core MHz x 2 over 270 MHz reduced (10/9): the workload,
  reset_tx_axi's worst allocation and the lost and cut lines.
- Above 140 MHz the lost-line case uses lines of 116 pixels, the double
  cut lines of 118 of 332 pixels with no stuffing gap, and master vsync
  returns 4 pixel times late in vsync_loss, so that each case happens as
  it does at 130 MHz.
- framelock_pin ends with a 2560 x 1600 stream at 60 Hz with reduced
  blanking (8 bpc, slots 1 to 48, the loop closed and framelock on) and
  requires a whole correct frame at pix0 with no event.

No check of the locked bench was removed or loosened. The top's die goal
was written into its configuration before the first layout of the grade
and committed after trial G1.

3 Record runs
=============

signoff run --record of flk_stream_150 and then of flk_top_150, in the work
tree on the layouts of trial G5, with every group but coverage, mutants and
gatesim (which give no recorded figure), wrote their rows in
runs/signoff.csv, which commit c71c44f holds.

4 Runs
======

R8 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean
checkout of commit c71c44f placed beside the locked limits. make flow
built every release's layouts, and make -j2 ran the configurations two at
a time. It started the grade's partition first but deferred the grade's
top, which waits for it, until every other part had started. The grade's
top was therefore run by hand in the same checkout with the same command,
and gave SIGNOFF PASS, and make signoff's own run of it was stopped, so
make signoff itself failed on that part and on the grade's own checks.
The Makefile then took the two lanes of commit 086225f: the grades' chain
and release 2.0's in one, releases 1.0 to 1.2 in the other, each part
after the one it reads.

R9 is the same command in a clean checkout of commit 612513b beside the
locked limits, with an empty HOME. It ran every part itself and exited 0:

.. code-block:: text

   SIGNOFF PASS flk_stream: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS flk_stream_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS flk_stream_150: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS flk_stream_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS flk_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS flk_top_150: 31 passed; not applicable: frozen, rebuilt, faults
   == own checks of grade 150: 28, 54 and 9 passed, 0 failed
   SIGNOFF PASS flk_stream_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS flk_top_eco1: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS flk_top_compact: 31 passed; not applicable: frozen, rebuilt, faults
   == own checks of release 2.0: 28, 54 and 9 passed, 0 failed
   SIGNOFF PASS flk_top_eco2: 31 passed; not applicable: frozen, rebuilt, faults
   == own checks of release 1.0: 28, 54 and 9 passed, 0 failed
   == own checks of eco1: 28, 54 and 10 passed, 0 failed
   == own checks of eco2: 28, 54 and 10 passed, 0 failed

The own-check lines are shortened here: each release gives its two
floorplan checks (28 and 54 items) and then its own list. Every
configuration compared every recorded figure and the lock. The parts of
the first lane and the last two of the second ended at the times below.

=====================  ====================  ========
Lane                   Part                  Ended
=====================  ====================  ========
Grades and 2.0         flk_stream_150        21:16:35
Grades and 2.0         flk_top_150           21:51:56
Grades and 2.0         checks_150            21:53:05
Grades and 2.0         flk_stream_compact    22:06:23
Grades and 2.0         flk_top_compact       22:25:47
Grades and 2.0         checks_compact        22:27:09
Releases 1.0 to 1.2    flk_top_eco2          22:30:37
Releases 1.0 to 1.2    checks_eco2           22:34:42
=====================  ====================  ========

R9 took 1 h 51 min (6,683 s) from 20:43 to 22:34. The gate-level runs of
the grade's top took 1,832 s, against 2,657 s in R8 beside two other tops.
The figures and own-check results of every configuration equal R8's, and
so do its rows in runs/runs.csv. The routed DEFs of both checkouts equal those of the work
tree:

==============================  ========  ===================================
DEF                             MD5       Equal to
==============================  ========  ===================================
flk_stream 11_eco.def           8beef3ad  Release 1.0 (R3 to R9)
flk_top 11_eco.def              482fea51  Release 1.0 (R3 to R9)
flk_stream_eco1 12_fix.def      ec89dd95  Release 1.1 (R4 to R9)
flk_stream_eco2 12_fix.def      add5f1cb  Release 1.2 (R6 to R9)
flk_top_eco1 12_fix.def         482fea51  Release 1.0's top DEF
flk_top_eco2 12_fix.def         482fea51  Release 1.0's top DEF
flk_stream_compact 11_eco.def   a62f1d79  Release 2.0 (R7 to R9)
flk_top_compact 11_eco.def      af5a733e  Release 2.0 (R7 to R9)
flk_stream_150 11_eco.def       6f7b4465  Release 3.0 (trials G3 to G5, R8, R9)
flk_top_150 11_eco.def          610a8c3d  Release 3.0 (trial G5, R8, R9)
==============================  ========  ===================================

5 Figures
=========

The figures of release 3.0 in R8 and R9 are given below beside release
2.0's in the same runs, which equal R7's.

==============================  ====================  ====================  ====================  ====================
Figure                          flk_stream_compact    flk_stream_150        flk_top_compact       flk_top_150
==============================  ====================  ====================  ====================  ====================
core_clk (ns)                   7.692                 6.6665                7.692                 6.6665
Setup, slow, func (ns)          +0.686                +0.266                +0.948                +0.459
Hold, fast (ns)                 +0.058                +0.057                +0.096                +0.075
Bench runs, pixel rate          12, 260.00            12, 300.03            12, 260.00            12, 300.03
Lines, branches (%)             99.2, 98.4            98.9, 98.0            99.5, 98.6            99.3, 98.5
Mutants, control mutants (%)    86.7, 80.0            86.7, 80.0            86.7, 100.0           86.7, 100.0
Synthesized cells               15,165                14,230                26,708                26,638
Cell area, routed (um2)         352,291               348,924               700,580               712,466
Wire length (mm)                1,023                 1,005                 3,144                 3,427
Static IR drop (%)              0.04                  0.06                  0.71                  0.15
Power, workload (mW)            33.63                 39.86                 159.98                189.15
==============================  ====================  ====================  ====================  ====================

The grade's own checks (C6) gave: both floorplan checks passing (28 and 54
items), flat timing setup +0.235 ns (slow) and hold +0.057 ns (fast) in
func and shift, 11 chains with 19,899 flops shifted, no unknown output
after reset, partition utilization 64.93%, skew 0.091 ns in a partition
and 0.398 ns through the hierarchy, insertion 1.747 ns at most from a
partition pin and 3.812 ns from the port, the line-buffer offsets between
1.151 and 1.156 ns against 1.2 ns and the FIFO's between 0.995 and 1.007
ns against 1.0 ns, hold buffers at 0.26% and 1.66%, and the largest clock
slew 0.129 ns at the slow corner.

The grade's surviving mutants are release 1.2's, with the reason of
partition survivor 11 restated for the grade's longest run in its own
list (grade/150/4_pending.patch).

CI (.ci/run) passed 46 of 46 steps on a clean clone of commit 1259a6d with
an empty HOME, in 3,152 s, at the lowest priority beside this release run;
its benches took 2,422 s, the grade's partition mutants the longest of
them. With the threads of its bench chains shifted to the grade's (commit
978df2a), CI passed 46 of 46 steps in 1,538 s on a clean clone of commit
0a516fe with an empty HOME and nothing else running, and in 1,563 s on a
clean clone of commit 4b573db, after run R9.

6 Not checked
=============

- R8's make signoff did not run the grade's top itself, which ran by hand
  in its checkout. R9 ran every part inside make signoff.
- The bench's group "format of 118-pixel lines" passes by 0.12 us, a
  margin that the link source's stuffing gap at a change of line total
  sets, and the source is not fixed (run record grade_150_bench, section
  4).
- The hand-off's flat session reads hold -0.031 ns (func) and -0.038 ns
  (shift) at the slow corner from the scan_in[0] port, against the
  sign-off's +0.075 ns and the own flat check's +0.085 ns (integration
  notes, section 17.3).
- The 2560 x 1600 run checks one whole frame, not two, to stay within the
  gate-level time-out. The bench's twelve runs take about 125 to 140 s
  together, against the 40 s that the sign-off advises.
- The aclk registers lead the register file's core_clk registers by 0.717
  ns at the slow corner, and the top's core_clk arrives 0.67 ns later than
  release 2.0's (integration notes, section 17.1).
