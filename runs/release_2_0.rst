.. ==========================================================================
.. release_2_0.rst : the compact die and its release run (run R7)
.. ==========================================================================

======================================
Release 2.0, run R7
======================================

1 Cause
=======

Release 1.2's die, 3,247.68 x 2,029.86 um (6.59 mm2), spent its area on a
column of top logic 1,380 um wide, which its wires had needed. Release 2.0
is a derivative die for the same function: release 1.2's RTL, both levels
laid out anew on an outline of at most 5.6 mm2 near 1.6:1, and signed off
at every target of the specification.

2 Change
========

The outline, its derivation from the column's measured wire demand and
its review are in the plan's section 7.9 and design review P1 to P6, and
the trials that decided it in run record compact_outline. The changes are
given below. None touches rtl/, tb/, model/, tests/ or eco/, and release
1.0's layouts, and through them those of the ECOs, rebuild with their DEF
MD5s.

================================  ===================================================
Part                              Change
================================  ===================================================
scripts/outline.py                A second outline, compact, selected by FLK_OUTLINE
                                  (make sets it from OUTLINE): partitions of 1,991.04
                                  x 430.92 um in 112 rows, a 936.48 um column, a die
                                  of 2,981.76 x 1,863.54 um
Makefile, compact.mk of a level   OUTLINE=compact builds both levels from the patched
                                  copy of the last ECO into build/LEVEL_compact, and
                                  make flow, signoff, route-check, early, bench and
                                  check take release 2.0 in
flow/flk_top/macros_compact.tcl   Placement blockages over the channels between the
                                  partitions
flow/common/scan_stitch.tcl       SCAN_ORDER: columns keeps release 1.0's order by
                                  x, rows orders the chains in bands of rows at both
                                  compact levels
signoff/flk_*_compact.toml        Both levels with the locked limits, and the top's
                                  goal die_area_um2 of at most 5,600,000
.ci/run, flow/handoff.mk          Release 2.0 in CI, and the hand-off of its views
                                  with the offset schedule
================================  ===================================================

The top's configuration carries the die-area goal that the requirement of
this release set at 5.6 mm2. Its file was written after trial D1, the
first compact layout, and before any sign-off of a compact layout.

3 Record runs
=============

signoff run --record of flk_stream_compact and then of flk_top_compact, in
the work tree on the layouts of trial D4, wrote their rows in
runs/signoff.csv, which commit 6761f54 holds. Both gave SIGNOFF PASS, and
make signoff-checks OUTLINE=compact passed 9 of 9.

4 Run
=====

R7 is one ``make signoff THREADS=7 SIGNOFF_FLAGS=--release`` in a clean
checkout of commit 6761f54 placed beside the locked limits, with nothing
else run by hand in that checkout. make flow built release 1.0's layout of
both levels, both ECOs and release 2.0's compact layouts. The eight
configurations ran two at a time, the partitions before the tops, and
each release's own checks followed its top. It took 4,790 s.

.. code-block:: text

   SIGNOFF PASS flk_stream: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS flk_stream_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS flk_stream_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS flk_stream_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS flk_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS flk_top_compact: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS flk_top_eco1: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS flk_top_eco2: 31 passed; not applicable: frozen, rebuilt, faults
   own checks of release 1.0: 9 passed, 0 failed
   own checks of eco1: 10 passed, 0 failed
   own checks of eco2: 10 passed, 0 failed
   own checks of release 2.0: 9 passed, 0 failed
   real 79m50.611s

Every configuration compared every recorded figure (record 16 of 16) and
the lock. The own checks now hold the floorplan check of each release's
placed layouts (28 items in the partition, 54 at the top), so release
1.0's count is 9 and the ECOs' 10 with frozen_top.
The routed DEFs of the checkout equal those of the work tree and of CI's
clean clone of commit b3470bc:

==============================  ========  ===================================
DEF                             MD5       Equal to
==============================  ========  ===================================
flk_stream 11_eco.def           8beef3ad  Release 1.0 (R3, R5, R6)
flk_top 11_eco.def              482fea51  Release 1.0 (R3, R5, R6)
flk_stream_eco1 12_fix.def      ec89dd95  Release 1.1 (R4, R5, R6)
flk_stream_eco2 12_fix.def      add5f1cb  Release 1.2 (R6)
flk_top_eco1 12_fix.def         482fea51  Release 1.0's top DEF
flk_top_eco2 12_fix.def         482fea51  Release 1.0's top DEF
flk_stream_compact 11_eco.def   a62f1d79  Release 2.0, new (trial D4)
flk_top_compact 11_eco.def      af5a733e  Release 2.0, new (trial D4)
==============================  ========  ===================================

5 Figures
=========

The figures of release 2.0 in R7 are given below beside release 1.2's in
R6, whose figures R7 repeats.

==============================  ====================  ====================  ====================  ====================
Figure                          flk_stream_eco2       flk_stream_compact    flk_top_eco2          flk_top_compact
                                (R6)                  (R7)                  (R6)                  (R7)
==============================  ====================  ====================  ====================  ====================
Die (um)                        1,813.44 x 472.50     1,991.04 x 430.92     3,247.68 x 2,029.86   2,981.76 x 1,863.54
Die area (um2)                  856,850               857,979               6,592,336             5,556,629
Setup, slow, func (ns)          +0.697                +0.686                +0.755                +0.948
Hold, fast (ns)                 +0.056                +0.058                +0.097                +0.096
Bench runs, pixel rate          12, 260               12, 260               12, 260               12, 260
Lines, branches (%)             99.2, 98.4            99.2, 98.4            99.5, 98.6            99.5, 98.6
Mutants, control mutants (%)    86.7, 80.0            86.7, 80.0            86.7, 100.0           86.7, 100.0
Cell area, routed (um2)         354,022               352,291               723,218               700,580
Wire length (mm)                1,202                 1,023                 4,328                 3,144
Static IR drop (%)              0.04                  0.04                  0.90                  0.71
Power, workload (mW)            33.70                 33.63                 162.14                159.98
==============================  ====================  ====================  ====================  ====================

The own checks of release 2.0 (C5) gave: both floorplan checks passing
(28 and 54 items), flat timing setup +0.685 ns (slow) and hold +0.062 ns
(fast) in func and shift, 11 chains with 19,899 flops shifted, no unknown
output after reset, partition utilization 65.56%, skew 0.094 ns in a
partition and 0.378 ns through the hierarchy, insertion 1.396 ns at most
from a partition pin and 3.146 ns from the port, every scheduled offset
between 0.953 and 1.070 ns, hold buffers at 0.23% and 1.21%, and the
largest clock slew 0.138 ns at the slow corner.

The surviving mutants are those of release 1.2 (top 11, 13, 20 and 25;
partition 2, 6, 11, 12, 95, 103, 107 and 111), whose reasons stand in
release 1.2's list, and the draws pass their bars.

CI (.ci/run) passed 36 of 36 steps in 963 s on a clean clone of commit
d8583ba with an empty HOME, release 2.0's lock, design and bench, its flow
through GDS at both levels, route checks, equivalence, early run and
floorplan checks among them. An earlier clean clone of b3470bc passed the
same 36 in 1,322 s beside a sign-off run.

6 Not checked
=============

The FIFO slices' A_CLK offset is within its tolerance but nearest its
bound (1.070 ns). The register file stays where the placer puts it, so
u_stream3's configuration nets run up to 2.01 mm, within their port
budgets. The twelve bench runs took 41 to 45 s in each configuration,
against the 40 s that the sign-off advises; this is a note of the
sign-off, not a failure.
