.. ==========================================================================
.. release_1_1_1.rst : release run of 1.1.1 (run R5)
.. ==========================================================================

=================================
Release 1.1.1, run R5
=================================

1 Cause
=======

Release 1.1 kept its fix the other way round from an ECO. rtl/, tb/, model/
and tests/ held the fixed design, release 1.0's three changed RTL files
stood in rtl/release_1_0, and the ECO was signed off inside the partition's
own configuration, which had gained a frozen table. No configuration signed
off release 1.0 as it stood, and a reader of rtl/ and signoff/ got release
1.1's RTL signed off against a second copy of release 1.0's.

2 Change
========

rtl/, tb/, model/ and tests/ hold release 1.0's files again (as at commit
e799038), and signoff/flk_stream.toml and signoff/flk_top.toml sign off its
layout with no frozen table. The fix stands in eco/: four patches (RTL,
bench, model and its tests, open items), which make eco-copy applies to a
copy in build/eco1 and refuses on fuzz, an offset or a failed hunk, and the
script of stage 12_fix, eco/flk_stream_fix.tcl, which runs on release 1.0's
routed partition. With ECO=eco1 the flow builds the patched RTL's netlist,
12_fix, the partition's views and GDS in build/flk_stream_eco1, and the
top's GDS with that partition in build/flk_top_eco1, where the top's layout
is release 1.0's copied unchanged (commits 61aa324 and af592ee).

signoff/flk_stream_eco1.toml and signoff/flk_top_eco1.toml sign off the ECO
with the locked limits of their level. The partition's configuration has a
frozen table against release 1.0's 11_eco.def (pins, outline and placement
kept) and goals set from the ECO before the run: 13 cells added at most,
none removed, resized or moved, and 48 nets routed again at most. A first
run of the top's configuration with a frozen table against release 1.0's
top DEF stopped with this error, since the ECO's top DEF equals it:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 8 s
           error run: frozen.start is the final layout itself

The top's configuration therefore has no frozen table, and the own check
frozen_top (make signoff-checks ECO=eco1) compares the two DEFs byte for
byte. It was seen to fail on a DEF with one cell moved
(tests/cases/checks/frozen_top). The ECO's rows of runs/signoff.csv were
written by signoff run --record of both ECO configurations in the work tree
(commit d1c0a96).

3 Run
=====

R5 is one ``make signoff THREADS=7 SIGNOFF_FLAGS=--release`` in a clean
checkout of commit d1c0a96 placed beside the locked limits, with nothing
else run by hand in that checkout. make flow built release 1.0's layout of
both levels and then the ECO. The four configurations ran two at a time,
both partitions and then both tops, and the own checks of each release
followed its top. It took 3,031 s.

.. code-block:: text

   SIGNOFF PASS flk_stream_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS flk_stream: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS flk_top_eco1: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS flk_top: 31 passed; not applicable: frozen, rebuilt, faults
   own checks of eco1: 9 passed, 0 failed
   own checks of release 1.0: 8 passed, 0 failed
   exit 0

Every configuration compared every recorded figure (record 16 of 16), and
the lock (2 of 2 in the frozen configurations, 1 of 1 in the ECO's, which
have no locked limits file of their own name). The partition's ECO passed
its frozen check (pins, outline and placement unchanged) and its goals:

.. code-block:: text

   cells_added: 13 (at most 13)       cells_removed: 0 (at most 0)
   cells_resized: 0 (at most 0)       cells_moved: 0 (at most 0)
   nets_rerouted: 48 (at most 48)

The routed DEFs of the checkout equal those of releases 1.0 and 1.1 and of
the work tree: flk_stream 11_eco.def 8beef3ad..., flk_top 11_eco.def
482fea51..., flk_stream_eco1 12_fix.def ec89dd95..., and flk_top_eco1
12_fix.def 482fea51... (release 1.0's top DEF). Two top runs at once used
25 GB at most in the work tree's runs before R5.

4 Figures
=========

The figures of both releases in R5 are given below. Release 1.1's equal
those of run R4, and release 1.0's those of run R3.

==============================  ===============  ===============  ===============  ===============
Figure                          flk_stream       flk_stream_eco1  flk_top          flk_top_eco1
==============================  ===============  ===============  ===============  ===============
Setup, slow, func (ns)          +0.697           +0.697           +0.755           +0.755
Hold, fast (ns)                 +0.055           +0.056           +0.097           +0.097
Bench runs, pixel rate          12, 260 Mpx/s    12, 260 Mpx/s    12, 260 Mpx/s    12, 260 Mpx/s
Lines, branches (%)             99.2, 98.4       99.2, 98.4       99.4, 98.6       99.5, 98.6
Mutants, control mutants (%)    86.7, 80.0       86.7, 80.0       86.7, 100.0      86.7, 100.0
Synthesized cells               15,059           15,113           26,708           26,708
Cell area (um2)                 353,621          353,919          723,218          723,218
Static IR drop (%)              0.04             0.04             0.90             0.90
Power, workload (mW)            33.66            33.69            161.97           162.07
==============================  ===============  ===============  ===============  ===============

The own checks of release 1.1 gave flat timing setup +0.697 ns (slow) and
hold +0.059 ns (fast) in func and shift, 11 chains with 19,895 flops
shifted (3,031 in each partition's core_clk chain), no unknown output after
reset, partition utilization 65.89%, skew 0.085 ns in a partition and 0.315
ns through the hierarchy, insertion 1.454 ns from a partition pin and 3.153
ns from the port, and the top's DEF equal to release 1.0's. Those of
release 1.0 gave the same worst setup and hold, 19,883 flops (3,028 a partition chain)
and utilization 65.83%.

The bench runs took 49 to 53 s in each configuration, against the 40 s
that the sign-off advises; this is a note of the sign-off, not a failure.
