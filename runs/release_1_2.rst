.. ==========================================================================
.. release_1_2.rst : second functional ECO and release run of 1.2 (run R6)
.. ==========================================================================

======================================
Release 1.2, run R6
======================================

1 Cause
=======

Review finding S7 was the last functional erratum that the releases
listed. Line 2 is cut by a DATA word at a full input queue after 49 of its
56 pairs, line 3's LINE word is taken, and line 3 is cut after 7 pairs. The
two cut lines hold exactly one line, so the output line that reads line 2
ends where line 4 begins with every flag in place. Releases 1.0 and 1.1
check the line-start flag of the first pair of each output line only, and
their output then stays one line behind with no realignment. Release 1.1's
run queue_double_cut showed it.

2 Rule
======

Two rules were weighed (plan, section 7.8). Marking the next line start
after every input-queue overflow changes only the write side, but a single
cut whose rest is read from an empty buffer then loses a frame to a
realignment that it does not need. The rule chosen is on the read side: a
pair read that is not where the output line expects it realigns, which is
the first pair of an output line without the flag, as before, or a flagged
pair at any other place. Line 3's first pair is read at the 50th place of
the output line that reads line 2, so the double cut realigns.

The rule and the changed section 3.5 of Bansko-FLK ports and registers were
then reviewed by reading alone, against the requirements, the plan's
section 7 and the RTL of the line buffer, the unpacker and the output stage
(design review S8 to S14). Six cases were worked through: single and double
cuts, a cut in a frame's last line, a cut next to a line-buffer overflow, a
core reset in a marked line and a skipped mark. The review found no false
realignment. It found one more silent shift (S8). A line start that lost
its flag, at the end of a dropped run or after a lost line, passes unseen
when it is read off the first place and the pairs around it add up to
whole lines, for example a line-buffer overflow at pair 8 of a line and a
cut of the next line after 49 pairs. The odd bank's bit 31, which release
1.1 wrote as a copy of the flag and never read, now marks each line start
stored without the flag, and a marked pair read anywhere but at the first
place realigns too. The other findings changed the wording of section 3.5.

3 Change
========

The change stands in eco/eco2 as four patches, applied after release 1.1's
in eco/eco1 to the copy in build/eco2, and as the script of stage 12_fix,
which runs on release 1.1's routed partition (build/flk_stream_eco1/12_fix).

==========================  ===================================================
Part                        Change
==========================  ===================================================
1_rtl.patch                 line_mark into the odd bank's bit 31, the capture
                            flop odd_mark_q, and the new realign term
2_bench.patch               The double cut (46 and 10 pairs) and a LINE word
                            lost with its mark then skipped, both inside run
                            reset_tx_axi; single cuts must realign inside their
                            own output line
3_model.patch               The same rule in the model, with tests of both
                            single cuts, the double cut and S8's two cases
4_pending.patch             The double cut leaves the list, which holds the
                            mutant survivors only
flk_stream_fix.tcl          nor2b on the odd bank's input, the capture flop on
                            the scan chain after an odd-bank capture flop, and
                            nor2b, or2 and a21o at the realign register
==========================  ===================================================

The new tests were seen to fail on release 1.1. Its model fails the tests
of the single cut with the next line stored, of the double cut and of S8.
Its RTL under the new bench fails the groups "input-queue overflow" and "no
shift after two cuts" of reset_tx_axi and "short line" of buffer_errors,
and the run queue_double_cut alone. The twelve runs take about 44 s in
each configuration, as before the change.

Stage 12_fix added the five cells in free sites beside the cells they join,
with every other cell held, and routed again only the 16 nets whose pins
changed. It needed no hold buffer, and its own timing read setup +0.704 ns
and hold +0.224 ns on core_clk with no router violation. The new 12_fix
netlist is EQUIVALENT to the patched RTL, and release 1.1's 12_fix
NOT-EQUIVALENT to it (make equiv and equiv-base with ECO=eco2).

4 Frozen figures
================

signoff/flk_stream_eco2.toml compares the final layout with release 1.1's
12_fix.def and keeps pins, outline and placement. The change adds cells,
so it is not metal-only and the base layers are not kept. The goals were
set from the netlist difference before the first run: the 5 cells that the
patch needs, and the 16 nets whose pins change plus one neighbour for each
of the 19 pins of the new cells that the router may move.

=================  =====  ==========  ==========
Figure             Goal   Record run  R6
=================  =====  ==========  ==========
cells_added        5      5           5
cells_removed      0      0           0
cells_resized      0      0           0
cells_moved        0      0           0
nets_rerouted      35     16          16
=================  =====  ==========  ==========

The record run is signoff run --record of flk_stream_eco2 in the work tree
on the sources of commit b584b1f, which committed the rows that it and the
record run of flk_top_eco2 after it wrote in runs/signoff.csv.

5 Run
=====

R6 is one ``make signoff THREADS=7 SIGNOFF_FLAGS=--release`` in a clean
checkout of commit b584b1f placed beside the locked limits, with nothing
else run by hand in that checkout. make flow built release 1.0's layout of
both levels and then both ECOs. The six configurations ran two at a time,
the partitions before the tops, and each release's own checks followed its
top. It took 4,863 s.

.. code-block:: text

   SIGNOFF PASS flk_stream: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS flk_stream_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS flk_stream_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS flk_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS flk_top_eco1: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS flk_top_eco2: 31 passed; not applicable: frozen, rebuilt, faults
   own checks of release 1.0: 8 passed, 0 failed
   own checks of eco1: 9 passed, 0 failed
   own checks of eco2: 9 passed, 0 failed
   rc 0 4863 s

Every configuration compared every recorded figure (record 16 of 16), and
the lock (2 of 2 in release 1.0's configurations, 1 of 1 in the ECOs').
Both partition ECOs passed their frozen checks and goals, release 1.2's
with the figures of section 4. The routed DEFs of the checkout equal those
of the work tree and of CI's clone of commit 2187dc3:

==========================  ========  ===================================
DEF                         MD5       Equal to
==========================  ========  ===================================
flk_stream 11_eco.def       8beef3ad  Release 1.0 (R3, R5)
flk_top 11_eco.def          482fea51  Release 1.0 (R3, R5)
flk_stream_eco1 12_fix.def  ec89dd95  Release 1.1 (R4, R5)
flk_stream_eco2 12_fix.def  add5f1cb  Release 1.2, new
flk_top_eco1 12_fix.def     482fea51  Release 1.0's top DEF
flk_top_eco2 12_fix.def     482fea51  Release 1.0's top DEF
==========================  ========  ===================================

6 Figures
=========

The figures of the three releases in R6 are given below. Those of releases
1.0 and 1.1 equal runs R3 and R4.

==============================  ============  ============  ============  ============  ============  ============
Figure                          flk_stream    _eco1         _eco2         flk_top       _eco1         _eco2
==============================  ============  ============  ============  ============  ============  ============
Setup, slow, func (ns)          +0.697        +0.697        +0.697        +0.755        +0.755        +0.755
Hold, fast (ns)                 +0.055        +0.056        +0.056        +0.097        +0.097        +0.097
Bench runs, pixel rate          12, 260       12, 260       12, 260       12, 260       12, 260       12, 260
Lines, branches (%)             99.2, 98.4    99.2, 98.4    99.2, 98.4    99.4, 98.6    99.5, 98.6    99.5, 98.6
Mutants, control mutants (%)    86.7, 80.0    86.7, 80.0    86.7, 80.0    86.7, 100.0   86.7, 100.0   86.7, 100.0
Synthesized cells               15,059        15,113        15,165        26,708        26,708        26,708
Cell area (um2)                 353,621       353,919       354,022       723,218       723,218       723,218
Static IR drop (%)              0.04          0.04          0.04          0.90          0.90          0.90
Power, workload (mW)            33.66         33.69         33.70         161.97        162.07        162.14
==============================  ============  ============  ============  ============  ============  ============

The own checks of release 1.2 gave flat timing setup +0.697 ns (slow) and
hold +0.059 ns (fast) in func and shift, 11 chains with 19,899 flops
shifted (3,032 in each partition's core_clk chain), no unknown output after
reset, partition utilization 65.91%, skew 0.085 ns in a partition and 0.315
ns through the hierarchy, insertion 1.455 ns from a partition pin and 3.153
ns from the port, hold buffers at 0.18% and 1.12%, and the top's DEF equal
to release 1.0's.

The bench runs took 45 to 61 s in each configuration, with two sign-offs
on the machine at once, against the 40 s that the sign-off advises; this is
a note of the sign-off, not a failure. make handoff on the work tree's
build of b584b1f (H4) gave the timing summary of the integration notes,
section 12.

7 Not checked
=============

No bench run makes a line-buffer overflow meet a cut at the input queue
(S8), which rests on the model's tests, and no run resets core_clk inside a
line that carries the loss mark (S14).
