.. ==========================================================================
.. release_1_0_1.rst : release run of 1.0.1 (run R3)
.. ==========================================================================

=================================
Release 1.0.1, run R3
=================================

1 Cause
=======

``make signoff`` failed from a clean checkout of release 1.0 in every
simulation check (bench, coverage, mutants, gatesim and power), while the
same checks passed when ``signoff run`` was called directly. The Makefile
exported LIBS, which held the Liberty files, into the environment of every
recipe, and the sign-off's simulation builds link with $(LIBS), so the
linker read the cells' Liberty as a linker script. Releases R1 and R2 had
called the sign-off outside make, so the release's own command had not run
in full.

2 Fix
=====

No plain name is exported by the Makefile any more. The settings that the
layout, synthesis and check scripts read are listed in FLK_ENV and reach
them as FLK_<name>, a recipe that sets one for a single command uses the
same prefix, and the sign-off runs without this make's MAKEFLAGS (commits
302119c and 5e47ca2). CI runs the benches, coverage and mutants of both
levels and the early checks through ``make bench`` and ``make early``. With
the LIBS export put back, ``make bench BENCH_LEVELS=flk_stream`` failed at
the bench's link::

   ERROR bench        0 of 1 items passed, 69 s
           error run: make exited with 2: /usr/bin/ld:/opt/orfs/flow/platforms/
           ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib:19: syntax error

and without it the same command passed lock, design and bench.

The layout is unchanged. After the fix, ``make -j2 flow THREADS=8`` in the
work tree rebuilt both levels from synthesis, and every synthesized
netlist, stage DEF (2_floorplan to 11_eco), routed netlist and partition
view had the MD5 sum of release 1.0's. The routed DEFs of run R3's clean
checkout have the same sums (flk_stream 11_eco.def 8beef3ad..., flk_top
11_eco.def 482fea51...). The GDS files differ in their time stamps only.

3 Run
=====

R3 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean
checkout of commit 5e47ca2 placed beside the locked limits, with nothing
else run by hand in that checkout. The recorded figures of release 1.0
were kept, since the layout is the same, so no ``--record`` run came
first. It took 2,444 s: the flow, the partition's sign-off, the top's
sign-off (DRC 835 s) and the own checks.

.. code-block:: text

   SIGNOFF PASS flk_stream: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS flk_top: 31 passed; not applicable: frozen, rebuilt, faults
   own checks: 8 passed, 0 failed
   exit 0 after 2444 s

Both levels compared the lock (2 of 2) and every recorded figure (record
16 of 16). The figures below are R3's and equal release 1.0's.

==============================  ===============  ===============
Figure                          flk_stream       flk_top
==============================  ===============  ===============
Setup, slow, func (ns)          +0.697           +0.755
Hold, fast (ns)                 +0.055           +0.097
Setup, slow, shift (ns)         +6.338           +3.136
Bench runs, pixel rate          12, 260 Mpx/s    12, 260 Mpx/s
Lines, branches (%)             99.2, 98.4       99.4, 98.6
Mutants, control mutants (%)    86.7, 80.0       86.7, 100.0
Cell area (um2)                 353,621          723,218
Router and DRC violations       0, 0             0, 0
Static IR drop (%)              0.04             0.90
Power, workload (mW)            33.66            161.97
==============================  ===============  ===============

The own checks of R3 (make signoff-checks inside the run) gave flat timing
setup +0.697 ns (slow) and hold +0.059 ns (fast) in func and shift, 11
chains with 19,883 flops shifted, no unknown output after reset,
partition utilization 65.83%, skew 0.084 ns in a partition and 0.314 ns
through the hierarchy, insertion 1.455 ns from a partition pin and 3.153
ns from the port, every SRAM clock offset within 0.10 ns of its schedule,
hold buffers 0.18% and 1.12% of the cell area, and clock-path slew within
its limits.
