.. ==========================================================================
.. grade_150_bench.rst : testbench of the 150 MHz grade
.. ==========================================================================

=================================
Testbench of the 150 MHz grade
=================================

Release 3.0 runs release 1.2's design with core_clk at 6.667 ns, so a
partition moves 300 Mpx/s and aclk runs at 13.334 ns. The grade's bench
changes stand in grade/150/2_bench.patch, which make applies after the
ECOs' patches and grade/150/1_rtl.patch. The patch changes tb/flk_tb.sv
and tb/README.rst as listed below:

- The default core_clk period is 6.667 ns. The high phase is the half
  period cut to whole picoseconds and the low phase the rest, because the
  1 ps time precision made every half period of 3.3335 ns round up and ran
  the clock at 6.668 ns, which moved dptx1_mvid 4 counts off in runs mvid
  and reset_core.
- The core clock frequency is taken as 1000 / period_ns wherever a rate
  derives from it: the pixel-rate figure and its bar, the fewest cycles
  between pixel enables (min_gap_of), and the nominal increment of the
  early frame start in framelock_stream0.
- Every stream that ran at 26/27 against a full-scale increment now runs at
  the full port rate, core MHz x 2 on 270 MHz reduced (10/9 at 150 MHz and
  still 26/27 at 130 MHz). That covers the workload, the worst allocation
  of reset_tx_axi, and the formats of the lost and cut lines. S_MVID and
  S_NVID are read back against the format.
- The lost-line cases of reset_tx_axi use lines of 116 pixels above
  140 MHz, because the faster drain lets lines of 88 pixels through whole.
- framelock_pin ends with a 2560 x 1600 stream at 60 Hz (CVT-RB), described
  below.

Workload
========

The workload's stream 0 is set as follows. The slot count was checked with
allocation_carries of the grade's model, which holds for 40 slots and
fails for 39.

==================  =========================================
Setting             Value
==================  =========================================
Format              2,560 of 2,720 pixels, 6 of 7 lines
Components          6 bpc
Mvid / Nvid         10 / 9 (300 MHz on 270 MHz)
Slots               1 to 40, 40 of 40 needed
Clock recovery      open, increment at full scale
Measured lines      2 to 5 of a frame after the fill settled
==================  =========================================

The run printed the lines below. The figure is 149.9925 MHz x 10,240 /
5,120, so it is 299.985 and prints as 299.99.

::

  FIGURE pixel_rate_mpx_s 299.99
  NOTE 10240 pixels in 5120 cycles over 4 lines
  CHECK workload throughput          ok      3 checks

The locked goal is at least 300, which a core_clk of 6.667 ns can't reach,
since the port's rate in the simulation is then 299.985 Mpx/s. The goals
check was not run (the sign-off ran lock, design and bench only).

2560 x 1600 stream
==================

After its lock groups, framelock_pin stops the four streams and starts
stream 0 alone at 2560 x 1600 and 60 Hz with reduced blanking: 268.5 MHz
as Mvid/Nvid 179/180, 2,720 x 1,646 total, hstart 112, hsw 32, vstart 43,
vsw 6, vsync active low, 8 bpc in slots 1 to 48. The loop is closed,
CTRL.LOCK is set and master_vsync follows the same timing 560 pixel times
behind the source. The pixel checker must count two whole correct frames
in a row within 3.2 frame times, and S_EVENTS must read 0. At 6.667 ns the
run gave:

::

  CHECK 2560 x 1600 set-up           ok      55 checks
  NOTE pix0 has 2 whole correct frames of 2560 x 1600 after 33.38 ms
  CHECK 2560 x 1600 at 60 Hz         ok      5 checks

The reference timer still holds the earlier groups' period when the second
frame ends, so no phase of the new timing is measured within the run and
out_of_window is not judged.

The same run at 7.692 ns on the grade's RTL
(``+test=framelock_pin +period_ns=7.692``) failed, first in the lock
groups and then in the new ones:

::

  CHECK lock inside the window       FAILED  1 of 1 checks
  CHECK vsync edges, streams 0 to 2  FAILED  11 of 17 checks
  CHECK source outside the window    FAILED  4 of 32 checks
  CHECK lock of all four streams     FAILED  1 of 1 checks
  CHECK vsync edges, four streams    FAILED  17 of 21 checks
  CHECK 2560 x 1600 set-up           ok      55 checks
  MISMATCH 2560 x 1600 at 60 Hz: pix0 has 0 whole correct frames of 2560 x 1600 at 55977069.3 ns
  MISMATCH 2560 x 1600 at 60 Hz: stream 0 events read 408 = 0000000f, expected 00000000 under mask 0000000f at 55977335.0 ns
  CHECK 2560 x 1600 at 60 Hz         FAILED  2 of 5 checks
  BENCH FAIL

The run simulated 56 ms, up to the end of its wait, in 257 s. At 130 MHz the grade's rate constant of 270/150 gives the stream about
233 Mpx/s, so the line buffer overflows and no frame is whole.

Bench runs
==========

The sign-off's bench check was run on the grade's RTL after
``make grade-copy`` with the two commands below, each with -j 2.

::

  signoff run signoff/flk_top_150.toml --only lock,design,bench --out build/signoff/bench_g150_top
  signoff run signoff/flk_stream_150.toml --only lock,design,bench --out build/signoff/bench_g150_stream

The runs before and after the patch are compared below, both on the
grade's RTL at 6.667 ns.

==================  ==========================  ====================================
Run                 Release 1.2's bench         Grade's bench
==================  ==========================  ====================================
workload            fail, 0 correct pixels      pass, 299.99 Mpx/s, 0.6 s
framelock_pin       pass, 5.7 s                 pass, 166 s (35 ms simulated)
framelock_stream0   pass                        pass
bpc_table_change    pass                        pass
reset_core          fail, dptx1_mvid 12741      pass
                    against 12743.11
reset_rx            pass                        pass
reset_tx_axi        fail, pix0 underflow        fail, "two lines cut" and "no shift
                                                after two cuts"
reset_all_random    pass                        pass
buffer_errors       pass                        pass
vsync_loss          pass                        pass
axi_order           pass                        pass
mvid                fail, dptx1_mvid 29303      pass
                    against 29307.54
==================  ==========================  ====================================

Both sign-off runs ended in SIGNOFF FAIL on reset_tx_axi alone (top 18 of
19 bench items, partition 15 of 16), with bench_pixel_rate_mpx_s 299.99
and 200 s and 220 s of runs in all. The sign-off notes that runs over 40 s
in all make gatesim and mutants slow. The same commands were then repeated
with ``--only lock,design,bench,coverage`` into the same folders. The bench
gave the same result, and coverage stopped with an error and no figure:

::

  ERROR coverage     1 of 2 items passed, 329 s
          error run: run test=reset_tx_axi of flk_tb does not pass: BENCH FAIL

The double cut is not reached at 150 MHz. Line 2 is cut after 60 pairs for
every line width tried from 122 to 176 pixels, and in none of eight
attempts at each width did the next output line start at line 4's first
pair. The lost-line groups of the same run pass with lines of 114 to 120
pixels and fail with lines of 88 to 112 pixels.

Unchecked
=========

- Coverage gave no figure, and mutants and gatesim were not run, because
  both need every run to pass. No survivor is known, so the grade has no
  change of tb/pending yet.
- Gate-level runs were not made. Release 1.2's gatesim ran at 10.6 to 12.1
  us of simulated time a second, so framelock_pin's 35 ms would take about
  50 min on each netlist and start, eight times for each level.
- The top's layout netlists of the grade did not exist at the time.
- The goals check was not run, and the figure of 299.99 is below its bar
  of 300.
