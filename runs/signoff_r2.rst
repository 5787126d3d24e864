.. ==========================================================================
.. signoff_r2.rst : whole sign-offs of both levels (runs R1 and R2)
.. ==========================================================================

=============================================
Whole sign-offs of both levels, R1 and R2
=============================================

1 Runs
======

R1 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
checkout of commit 1c6f625. Its first partition run stopped at once
(SIGNOFF ERROR: the output folder held files that the sign-off had not
written, left by a run of an earlier checkout that had not been stopped
in full), and was repeated in the same checkout with ``signoff run
signoff/flk_stream.toml -j 6 --record``. The top's run of R1 started
before that repeat, which emptied the partition's output folder while
the top read it, so its bench, coverage, mutants, gate-level simulation,
power, IR, LVS and levels ended in ERROR or FAIL; it is not used. Its
other checks passed, and the own checks of R1 passed 8 of 8.

R2 ran in a clean checkout of commit cf85529 placed beside the locked
limits, so that the lock is compared: ``make -j2 flow``, then ``signoff
run signoff/flk_stream.toml --release``, which compares every recorded
figure of the partition with runs/signoff.csv, and then, once that had
passed, ``signoff run signoff/flk_top.toml --record``. With the top's
figures committed (e799038) the same checkout, pulled to that commit, ran
``signoff run signoff/flk_top.toml --release``, the release run of 1.0.
The routed DEFs of both checkouts and of the work tree are equal at both
levels.

.. code-block:: text

   R1  SIGNOFF PASS flk_stream: 28 passed; not applicable: lock, frozen,
       rebuilt, levels, faults, record
   R2  SIGNOFF PASS flk_stream: 30 passed; not applicable: frozen, rebuilt,
       levels, faults   (--release; lock 2 of 2, record 16 of 16)
   R2  SIGNOFF PASS flk_top: 30 passed; not applicable: frozen, rebuilt,
       faults, record   (--record, 14 figures written to runs/signoff.csv)
   R2  SIGNOFF PASS flk_top: 31 passed; not applicable: frozen, rebuilt,
       faults   (--release at commit e799038; lock 2 of 2, record 16 of 16)

2 Partition
===========

Excerpts of the partition's report (R1; R2 gave the same figures).

.. code-block:: text

   PASS  mutants   all 86.667 % (at least 85), 26 of 30 caught
                   control 80 % (at least 70), 16 of 20 caught
   PASS  coverage  lines 99.175 % (at least 90), 721 of 727
                   branches 98.354 % (at least 90), 239 of 243
   PASS  bench     12 runs, BENCH PASS each; pixel rate 260 Mpx/s
   PASS  drc       ran 862 KLayout rules, 0 violations
   PASS  lvs       compared 38102 instances, 19117 nets and 427 ports
   PASS  ir        VDD 0.0395 % (at most 1.5), VSS 0.0393 %
   PASS  power     33.66 mW on test=workload, func, typ_1p20V_25C
   PASS  slack     setup +0.697 ns (func, slow), hold +0.055 ns (fast)
   figures: synth_cells=15059 cell_area_um2=353621 utilisation_pct=78.1
            timed_endpoints=20340 exceptions=11 excepted_endpoints=160
            clock_latency_ns=1.568 clock_skew_ns=0.084

3 Top
=====

Excerpts of the top's report (R2).

.. code-block:: text

   PASS  lock      0 of 2 locked files are missing or changed
   PASS  bench     12 runs, BENCH PASS each; pixel rate 260 Mpx/s
   PASS  coverage  lines 99.448 % (at least 90), 1441 of 1449
                   branches 98.635 % (at least 90), 506 of 513
   PASS  mutants   all 86.667 % (at least 85), 26 of 30 caught
                   control 100 % (at least 70), 20 of 20 caught
   PASS  drc       ran 590 KLayout rules, 0 violations
   PASS  lvs       compared 180419 instances, 38706 nets and 734 ports;
                   macro/flk_stream 0 faults at the macro's edge
   PASS  routing   0 of 38704 signal nets open, 0 violations, 0 shorts
   PASS  ir        VDD 0.0529 % (at most 1.5), VSS 0.903 %, 10.8 mV
   PASS  power     162 mW on test=workload, func, typ_1p20V_25C
   PASS  slack     setup +0.755 ns (func, slow), hold +0.097 ns (fast),
                   shift setup +3.136 ns (slow)
   PASS  levels    flk_stream: build/signoff/flk_stream/report.json says PASS
   PASS  record    (--release) every recorded figure within its tolerance
   figures: synth_cells=26708 cell_area_um2=723218 timed_endpoints=36429
            exceptions=23 excepted_endpoints=956 clock_latency_ns=3.205
            clock_skew_ns=0.149

4 Own checks
============

make signoff-checks of R1: 8 passed, 0 failed. Flat timing setup +0.697 ns
(func, slow) and hold +0.059 ns (fast, func and shift); core_clk skew
0.084 ns in a partition and 0.314 ns through the hierarchy; insertion 1.455
ns below a partition pin and 3.153 ns from the port; every SRAM clock
offset between -1.041 and -0.958 ns against -1.0 +- 0.1 ns; hold buffers
0.18% and 1.12%; partition utilization 65.83%; clock-path slew 0.137 ns at
most; 11 scan chains, 19,883 flops, every bit shifted through; no unknown
output after reset.
