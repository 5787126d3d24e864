.. ==========================================================================
.. release_3_1.rst : release 3.1 and its release run
.. ==========================================================================

==============================
Release 3.1, run R10
==============================

1 Cause
=======

Release 3.0 signs off at 150 MHz, but neither level carries spare cells, so
any later fix needs new placement and a full mask set. Its top repairs
hold to 0.08 ns instead of 0.11 ns, because its aclk registers lead the
register file's core_clk registers by 0.717 ns at the slow corner and the
hold buffers on those paths took the top over 2% at 0.11 ns. Its hand-off
flat session read hold -0.031 and -0.038 ns at scan_in[0]. Release 3.1 is
the grade laid out again with these fixed, on release 3.0's die, outline
and pins, with release 3.0's RTL, bench and model, against the same locked
limits.

2 Change
========

The plan's section 17 gives release 3.1's design, reviewed as design
review Q1 to Q11, and run record rel31_trials the trials that decided it.
The changes are given below. None touches rtl/, tb/, model/, tests/, eco/
or grade/, and every earlier layout rebuilds with its routed DEF MD5
(section 4).

================================  ===================================================
Part                              Change
================================  ===================================================
flow/common/spares.tcl            Spare groups on the control units and on points
                                  of a 57.6 um grid through the placed logic, until
                                  every cell, port and macro pin lies within 260 um
                                  of one; inputs tied low, outputs open, fixed
flow/common/eco_balance.tcl       aclk balanced again on the routed layout after
                                  the offsets' ECO, to a lead of 0.20 ns
flow/<level>/rel31.mk             The spare settings of each level, the balance and
                                  the top's hold margin of 0.11 ns
signoff/flk_*_31.toml             Both levels with the locked 150 MHz limits, and
                                  the top's goal die_area_um2 of at most 5,600,000
scripts/checks/spares.py          The own spare check
Own checks                        The scan, floorplan, utilization and hold-buffer
                                  checks name the spares
flow/common/handoff_timing.tcl,   The flat session takes the top session's port
flow/handoff.mk                   references; make handoff hands off release 3.1
                                  with its spare report
Makefile, .ci/run                 REL=31 builds release 3.1 into build/LEVEL_31 from
                                  the grade's sources; make signoff runs it in a
                                  third lane; CI takes its bench, flow and checks
================================  ===================================================

3 Record runs
=============

signoff run --record of flk_stream_31 and then of flk_top_31, each whole,
in the work tree on the layouts of commit 218aa5f, wrote their rows in
runs/signoff.csv. The partition's gave SIGNOFF PASS with 28 checks passed.
A first run of the top beside the partition's stopped in the IR check,
which reads the partition's finished report, so the top was run again
after it.

4 Runs
======

R10 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean
checkout of commit 7bdc2e5 placed beside the locked limits, with an empty
HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in the environment.
make flow built the layouts of all six releases in 6 min, and the
configurations then ran in three lanes. It ran every part itself and
exited 0:

.. code-block:: text

   SIGNOFF PASS flk_stream: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS flk_stream_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS flk_stream_150: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS flk_stream_31: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS flk_stream_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS flk_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS flk_top_150: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS flk_top_31: 31 passed; not applicable: frozen, rebuilt, faults
   == own checks of grade 150: 28, 54 and 9 passed, 0 failed
   == own checks of release 31: 29, 55 and 10 passed, 0 failed
   SIGNOFF PASS flk_stream_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS flk_top_eco1: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS flk_top_compact: 31 passed; not applicable: frozen, rebuilt, faults
   == own checks of release 2.0: 28, 54 and 9 passed, 0 failed
   SIGNOFF PASS flk_top_eco2: 31 passed; not applicable: frozen, rebuilt, faults
   == own checks of release 1.0: 28, 54 and 9 passed, 0 failed
   == own checks of eco1: 28, 54 and 10 passed, 0 failed
   == own checks of eco2: 28, 54 and 10 passed, 0 failed

The own-check lines are shortened here: each release gives its two
floorplan checks and then its own list, which for release 3.1 holds the
spare check as its tenth. Every configuration compared every recorded
figure (16 of 16) and the lock. The parts ended at the times below.

=====================  ====================  ========
Lane                   Part                  Ended
=====================  ====================  ========
Grades and 2.0         flk_stream_150        03:35:38
Grades and 2.0         flk_top_150           04:25:14
Grades and 2.0         checks_150            04:26:28
Grades and 2.0         flk_stream_compact    04:38:24
Grades and 2.0         flk_top_compact       04:56:29
Grades and 2.0         checks_compact        04:57:45
Release 3.1            flk_stream_31         03:35:41
Release 3.1            flk_top_31            04:25:31
Release 3.1            checks_31             04:26:57
Releases 1.0 to 1.2    flk_top_eco2          05:00:40
Releases 1.0 to 1.2    checks_eco2           05:05:35
=====================  ====================  ========

R10 took 2 h 14 min (8,024 s) from 02:51:50 to 05:05:35, against R9's 1 h
51 min for ten configurations in two lanes. The three tops ran together
from about 03:50 to 04:25, with 17 GB of memory in use when
sampled at 03:53. The rows of
the ten earlier configurations in runs/runs.csv equal R9's. The routed DEFs
of the checkout equal those of the work tree:

==============================  ========  ===================================
DEF                             MD5       Equal to
==============================  ========  ===================================
flk_stream 11_eco.def           8beef3ad  Release 1.0 (R3 to R10)
flk_top 11_eco.def              482fea51  Release 1.0 (R3 to R10)
flk_stream_eco1 12_fix.def      ec89dd95  Release 1.1 (R4 to R10)
flk_stream_eco2 12_fix.def      add5f1cb  Release 1.2 (R6 to R10)
flk_top_eco1 12_fix.def         482fea51  Release 1.0's top DEF
flk_top_eco2 12_fix.def         482fea51  Release 1.0's top DEF
flk_stream_compact 11_eco.def   a62f1d79  Release 2.0 (R7 to R10)
flk_top_compact 11_eco.def      af5a733e  Release 2.0 (R7 to R10)
flk_stream_150 11_eco.def       6f7b4465  Release 3.0 (G3 to G5, R8 to R10)
flk_top_150 11_eco.def          610a8c3d  Release 3.0 (G5, R8 to R10)
flk_stream_31 11_eco.def        6109f408  Release 3.1 (trial S4, record runs)
flk_top_31 11_eco.def           19cb66f8  Release 3.1 (trial S4, record runs)
==============================  ========  ===================================

5 Figures
=========

Release 3.1's figures from R10 are given below beside release 3.0's in the
same run. The spare, utilization, hold-buffer, insertion and flat figures
are those of the own checks of R10, and the aclk figure that of make
schedule-margins on the record runs' results of the same layouts (M4 of
the integration notes).

==================================  ====================  ====================
Figure                              Release 3.1           Release 3.0
==================================  ====================  ====================
Setup, partition / top (ns)         +0.297 / +0.619       +0.266 / +0.459
Hold, partition / top (ns)          +0.059 / +0.069       +0.057 / +0.075
Cell area, partition (um2)          351,353               348,924
Cell area, top (um2)                714,493               712,466
Spare groups, partition / top       13 / 33               none
Spare reach, worst (um)             280.6 / 259.3         none
Partition utilization, routed       65.39%                64.93%
Hold buffers, partition / top       0.43% / 1.25%         0.26% / 1.66%
aclk ahead of u_regs core_clk       0.171 ns (slow)       0.717 ns (slow)
core_clk insertion from the port    3.567 ns              3.812 ns
Flat timing, setup / hold (ns)      +0.297 / +0.051       +0.235 / +0.057
Static IR, partition / top          0.06% / 0.11%         0.06% / 0.15%
Power, partition / top (typical)    39.9 / 189.0 mW       39.9 / 189.2 mW
==================================  ====================  ====================

6 Not run
=========

The hand-off of
release 3.1 (H8) was made on the work tree's build of commit 218aa5f,
whose layouts R10 rebuilds with the same MD5s, not inside R10's checkout.
No metal-only ECO was made, so the spares' reconnection and the
comparison of base layers stay untried.

7 CI
====

.ci/run on a clean clone of commit 8b68558, with an empty HOME and only
PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in the environment, started as
R10's last own checks ran and passed 55 of 55 steps in 28 min 13 s (1,693
s). The flow of all six releases took 725 s and the longest bench chains
1,395 s. An earlier CI run on a clean clone of 218aa5f, beside the record
sign-off runs of release 3.1, had passed the same 55 steps in 40 min 31 s.

