.. ==========================================================================
.. first_signoff.rst : first whole sign-off of both levels
.. ==========================================================================

====================================
First whole sign-off of both levels
====================================

1 Runs
======

Both levels were built from a clean tree with make flow and signed off
whole with ``signoff run --record``, the partition first, at commit
4a9b9ca. The verdict lines read as follows.

.. code-block:: text

   SIGNOFF OPEN flk_stream (not signed off): 27 passed; open: mutants;
     not applicable: frozen, rebuilt, levels, goals, faults, record
   OPEN  mutants      0 of 2 items passed
         fail all: 83 % (at least 85), 25 of 30 caught
   SIGNOFF OPEN flk_top (not signed off): 29 passed; open: levels;
     not applicable: frozen, rebuilt, faults, record
   OPEN  levels       0 of 1 items passed
         fail flk_stream: build/signoff/flk_stream/report.json says OPEN

Every layout, timing, logic and deck check passed at both levels: routing
with no router violation, antenna, grid, DRC and LVS, setup and hold in
func and shift at the slow, typical and fast corners, clocks, electrical,
constraints and exceptions, equivalence, the RTL check, structure and
crossings, gate-level simulation, power and IR drop. The only open item at
the partition is its mutant draw, and the top is open only because the
partition is.

2 Timing
========

The worst slack of each mode and corner is given below, in ns.

================  ==========  ==========  ==========  ==========
Mode, corner      Partition   Partition   Top         Top
                  setup       hold        setup       hold
================  ==========  ==========  ==========  ==========
func, slow             0.680       0.163       1.366       0.154
func, typical          1.697       0.090       2.701       0.068
func, fast             2.140       0.040       3.119       0.007
shift, slow            6.810       0.163       3.479       0.210
shift, typical         7.161       0.090       5.281       0.103
shift, fast            7.350       0.040       6.225       0.030
================  ==========  ==========  ==========  ==========

3 Other figures
===============

The main figures of both runs are given below.

===========================  ================  ================
Figure                       flk_stream        flk_top
===========================  ================  ================
Clock latency (ns)           1.378             2.785
Clock skew (ns)              0.073             0.165
Port skew (ns)               0.037             0.027
Clock slew (ps)              53.6              61.5
Cell area (um2)              353,567           729,178
Wire length (mm)             1,184.5           4,419.8
Power (mW)                   33.75             161.81
IR drop (%)                  0.043             0.748
Lines, branches (%)          98.9, 97.9        99.2, 98.2
Mutants, all and control     25/30, 14/20      26/30, 20/20
===========================  ================  ================

runs/signoff.csv is written by ``signoff run --record`` and holds the
figures of these two runs, which later runs are compared with. The IR drop
is fed at every top strap, since no supply points are stated.
The top's figures count the partitions by their timing views, not flat;
flat timing is the project's own check (make signoff-checks).
