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
