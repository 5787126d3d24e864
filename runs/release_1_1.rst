.. ==========================================================================
.. release_1_1.rst : release run of 1.1 (run R4)
.. ==========================================================================

=================================
Release 1.1, run R4
=================================

1 Run
=====

R4 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean
checkout of commit 4c5fa42 placed beside the locked limits, with nothing
else run by hand in that checkout. make flow built release 1.0's layout up
to 11_eco from the RTL in rtl/release_1_0, then the functional ECO
(12_fix), the fixed RTL's netlist and both sets of the partition's views.
The figures of release 1.0 lie within 2% of release 1.1's, so no
``--record`` run came first. It took 3,162 s: the flow, the partition's
sign-off, the top's sign-off (DRC 1,096 s into the top's run) and the own
checks.

.. code-block:: text

   SIGNOFF PASS flk_stream: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS flk_top: 31 passed; not applicable: frozen, rebuilt, faults
   own checks: 8 passed, 0 failed
   exit 0 after 3162 s

Both levels compared the lock (2 of 2) and every recorded figure (record 16
of 16). The partition's frozen check compared its final layout with release
1.0's (runs/eco_1_1.rst). The routed DEFs of the checkout equal the work
tree's: 11_eco.def of flk_stream 8beef3ad... and of flk_top 482fea51...
(release 1.0's), and 12_fix.def of flk_stream ec89dd95...

2 Figures
=========

==============================  ===============  ===============
Figure                          flk_stream       flk_top
==============================  ===============  ===============
Setup, slow, func (ns)          +0.697           +0.755
Hold, fast (ns)                 +0.056           +0.097
Setup, slow, shift (ns)         +6.338           +3.136
Bench runs, pixel rate          12, 260 Mpx/s    12, 260 Mpx/s
Lines, branches (%)             99.2, 98.4       99.5, 98.6
Mutants, control mutants (%)    86.7, 80.0       86.7, 100.0
Synthesized cells               15,113           26,708
Cell area (um2)                 353,919          723,218
Router and DRC violations       0, 0             0, 0
Static IR drop (%)              0.04             0.90
Power, workload (mW)            33.69            162.07
==============================  ===============  ===============

The own checks of R4 (make signoff-checks inside the run) gave flat timing
setup +0.697 ns (slow) and hold +0.059 ns (fast) in func and shift, 11
chains with 19,895 flops shifted (3,031 in each partition's core_clk
chain), no unknown output after reset, partition utilization 65.89%, skew
0.085 ns in a partition and 0.315 ns through the hierarchy, insertion
1.454 ns from a partition pin and 3.153 ns from the port, SRAM clock
offsets of -0.958 to -1.041 ns against -1.000 ns, hold buffers 0.18% and
1.12% of the cell area, and clock-path slew within its limits.

The bench runs took 51 s at the partition and 67 s at the top, against the
40 s that the sign-off advises; this is a note of the sign-off, not a
failure.
