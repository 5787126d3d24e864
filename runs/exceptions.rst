.. ==========================================================================
.. exceptions.rst : timing exceptions by level, mode and endpoint
.. ==========================================================================

==================================
Timing exceptions and their reach
==================================

1 Count
=======

The sign-off at commit 4a9b9ca recorded 14,618 excepted endpoints at the
top against 42,985 timed endpoints (34%), and 784 against 20,651 at the
partition. Both figures come from the timing audit, which runs at the first
corner of each mode (slow_1p08V_125C) and writes one ``covers`` row for each
path exception, in ``timing/<mode>/slow_1p08V_125C/audit.tsv`` of each
level's sign-off folder. The top's shift rows read as follows, with the
paths shortened to the repository.

.. code-block:: text

   covers  set_max_delay   constraints/flk_top_shift.sdc:80        6832
   covers  set_false_path  constraints/flk_top_shift.sdc:81        6832
   covers  set_max_delay   constraints/flk_top_shift.sdc:84        1
   covers  set_max_delay   constraints/flk_top_crossings.sdc:51    189
   covers  set_false_path  constraints/flk_top_crossings.sdc:52    189

Each exception is matched alone, with the delay limits in place and no
false path applied yet. Its count is the number of distinct endpoint pins
of the setup and hold paths that its -from, -to and -through lists select.
The figure ``excepted_endpoints`` of the check ``exceptions`` in
``report.json`` is the sum of these counts over every exception of both
modes. A pin is therefore counted once for its set_max_delay and once more
for the set_false_path -hold beside it, and again in the other mode. The
figure ``timed_endpoints`` counts distinct pins with a setup path after all
exceptions, once per mode. The two figures are not on the same basis, so
their ratio overstates the share of excepted endpoints about twofold.

Every path exception in the signed-off constraints is one of these pairs.
There is no set_multicycle_path, set_min_delay or set_clock_groups, and
every set_false_path carries -hold. An excepted endpoint therefore keeps a
setup-side bound and loses only its hold or removal check.

2 Method
========

scripts/count_exceptions.tcl repeats the count in the timing engine. It
records each path exception of a mode's constraints with its file and line,
applies the delay limits, and then lists the endpoints of each exception
with the check, the launching and capturing clocks and the logic value at
the scan enable of the endpoint's flop. It was run from the repository root
for each level and mode, with the level, mode, netlist, constraint files,
Liberty files and output table in ``EXCEPTIONS_*`` environment variables
and four threads. All eight runs took 58 s together. The inputs were:

- the routed netlists of the sign-off, ``build/signoff/<level>/layout/final.v``,
- the slow Liberty of the cells and SRAMs in the PDK, and for the top the
  partition's slow timing view,
- the func constraints of the working tree, which are unchanged since
  4a9b9ca, and the shift constraints both as committed at 4a9b9ca and as
  they now stand, with the resets held by case analysis.

No parasitics were read, because the set of endpoints does not depend on
delays. The partition view in build/flk_stream was written after the
sign-off, and the counts still match the sign-off exactly.

3 Top exceptions
================

The path exceptions of the top are listed below, one row for each pair of
lines. Both lines of a pair cover the same endpoints. Lines are those of
4a9b9ca. In the current shift constraints the master_vsync pair is at lines
82 and 83, and the reset pair of lines 80 and 81 is replaced by case
analysis.

================  ================================  ======  ======  ======  ==========================
Lines             Exception                         func    shift   shift   Clocks (func, shift)
                                                            before  after
================  ================================  ======  ======  ======  ==========================
func 93, 94       Resets, 7.692 ns                  31      0       0       Unclocked port
shift 80, 81      Resets, 25.0 ns                   0       6,832   0       Unclocked port
func 95, 96       master_vsync, 7.692 ns            1       0       0       Port to core_clk
shift 84, 85      master_vsync, 7.692 ns            0       1       1       Port to scan_clk_core
crossings 23, 24  FIFO write pointer to its         9       9       9       rx_ls_clk to core_clk,
                  synchronizer                                              scan_clk_rx to scan_clk_core
crossings 25, 26  FIFO read pointer to its          9       9       9       core_clk to rx_ls_clk,
                  synchronizer                                              scan_clk_core to scan_clk_rx
crossings 31, 32  FIFO tag entries to               7       7       7       rx_ls_clk to core_clk,
                  tag_stage_q                                               scan_clk_rx to scan_clk_core
crossings 45, 46  Register file to the framer's     3       3       3       core_clk to rx_ls_clk,
                  synchronizers                                             scan_clk_core to scan_clk_rx
crossings 51, 52  Pending and active table copies   189     189     189     core_clk to rx_ls_clk,
                  to the live copy                                          scan_clk_core to scan_clk_rx
crossings 64, 65  Framer status and events to the   5       5       5       rx_ls_clk to core_clk,
                  register file's synchronizers                             scan_clk_rx to scan_clk_core
================  ================================  ======  ======  ======  ==========================

The written reasons are in the constraint files above each pair. The
resets are asserted asynchronously and released by a synchronizer in their
own domain, master_vsync enters a two-flop synchronizer, the Gray pointers
and the table requests and acknowledgements enter two-flop synchronizers,
and the tag entries and table copies are held still while the other side
reads them. The 7.692 ns bounds keep each crossing within one core_clk
period.

In func the reset bound reaches 14 RESET_B pins of the reset synchronizers
(recovery, 6 on core_clk, 4 on aclk and 4 on rx_ls_clk), the tx_rst_n pins
of the four partitions and 13 pins where the path ends without a check: 9
gate inputs blocked by scan_mode = 0 and 4 antenna diodes on the tx_rst_n
nets. In the shift constraints of 4a9b9ca the synchronizers' bypass took
the resets to every flop, so the bound reached 6,549 RESET_B pins
(recovery: 4,262 on scan_clk_rx, 2,186 on scan_clk_core, 101 on
scan_clk_aclk), 275 clock-gate enables, the 4 partition pins and the 4
diodes. Of the 6,832, u_framer holds 2,438 and u_xfifo 2,265.

4 Partition exceptions
======================

The path exceptions of the partition are listed below in the same way.
In the current shift constraints the tx_rst_n pair is replaced by case
analysis.

================  ================================  ======  ======  ======  ==========================
Lines             Exception                         func    shift   shift   Clocks (func, shift)
                                                            before  after
================  ================================  ======  ======  ======  ==========================
func 64, 65       tx_rst_n, 7.692 ns                3       0       0       Unclocked port
shift 69, 70      tx_rst_n, 25.0 ns                 0       313     0       Unclocked port
crossings 19, 20  Gray pixel count and phase        37      37      37      core_clk to tx_ls_clk,
                  counters to their synchronizers                           scan_clk_core to scan_clk_tx
crossings 23, 24  Count-valid level to its          1       1       1       core_clk to tx_ls_clk,
                  synchronizer                                              scan_clk_core to scan_clk_tx
================  ================================  ======  ======  ======  ==========================

In func the tx_rst_n bound reaches the two RESET_B pins of u_rst_sync_tx
and one gate input blocked by scan_mode = 0. In the shift constraints of
4a9b9ca it reached 312 RESET_B pins of the tx_ls_clk flops and the enable
of u_cg_history.

5 Reconciliation
================

The figures of this count are compared with the sign-off's below.

======================================  ===========  ===========
Figure                                  flk_top      flk_stream
======================================  ===========  ===========
Sum over exceptions, func               508          82
Sum over exceptions, shift              14,110       702
Sum over both modes                     14,618       784
Sign-off excepted_endpoints             14,618       784
Distinct excepted endpoints, func       254          41
Distinct excepted endpoints, shift      7,055        351
Distinct in either mode                 7,064        352
Timed endpoints, func                   21,497       10,326
Timed endpoints, shift                  21,488       10,325
Sign-off timed_endpoints                42,985       20,651
======================================  ===========  ===========

The sums match the sign-off exactly, and so do the timed endpoints. The
whole difference between 14,618 and the 7,064 pins that are excepted in
some mode is the pairing and the second mode. Measured on one basis, the
top excepted 1.2% of its timed endpoints in func and 32.8% in shift, and
the reset bound made up 6,832 of the 7,055 shift endpoints.

6 Shift with the resets held
============================

The current shift constraints hold every reset port at 1 by case
analysis, as the integration notes require of the tester in section 5
(Scan). The figures before and after are given below.

======================================  =======  =======  =======  =======
Figure                                  Top      Top      Part.    Part.
                                        before   after    before   after
======================================  =======  =======  =======  =======
excepted_endpoints, sign-off's rule     14,618   954      784      158
Sum over exceptions, shift              14,110   446      702      76
Distinct excepted endpoints, shift      7,055    223      351      38
Timed endpoints, shift                  21,488   14,931   10,325   10,013
timed_endpoints, both modes             42,985   36,428   20,651   20,339
Excepted share, shift, one basis        32.8%    1.5%     3.4%     0.4%
======================================  =======  =======  =======  =======

The 6,557 endpoints that leave the top's shift timing, and 312 at the
partition, are the reset pins and clock-gate enables that only the bounded
resets reached. Their recovery and removal are still checked in func. The
sign-off should then also report 23 exceptions at the top and 11 at the
partition (two path exceptions fewer, one case analysis more) and
max_delays_ns of 7.692 at both levels instead of 32.692. These last figures
follow from the sign-off's rules and were not measured, since the sign-off
was not run again.

7 Exceptions inside one clock
=============================

By clock name no false path lies inside one clock in either mode at either
level, and there is no multicycle path. In shift, however, scan_clk_core,
scan_clk_rx, scan_clk_aclk and scan_clk_tx are all generated from the one
scan_clk port, so the hold waivers of the crossing pairs are waivers inside
one physical clock there. They are listed below.

=====================================  =====  =========  ===================
Lines                                  Level  Endpoints  Proof or assertion
=====================================  =====  =========  ===================
top crossings 24, 26, 32, 46, 52, 65   Top    222        Scan-enable proof
stream crossings 20, 24                Part.  38         Scan-enable proof
=====================================  =====  =========  ===================

The proof is structural. Every one of the 260 endpoints is the D pin of
an sg13g2_sdfrbpq_1, whose next state is SCD while SCE is 1 and D only
while SCE is 0 (the cell's Liberty function). The count script reads the
logic value at each endpoint flop's SCE under the shift constraints, and
it is 1 for all 260, because scan_en is held at 1 by case analysis. A
shift cycle therefore never loads these D pins, and their hold check has
nothing to protect in shift. No simulation assertion was written for
them: the scan shift simulation runs without delays and holds the
functional inputs at 0, so it does not show the same fact.

The hold waiver on the resets in shift at 4a9b9ca rested on the tester
changing the resets only between shift cycles. The case analysis that
replaces it rests on the integration notes, and the scan shift simulation
holds the resets high through the shift.

8 Flow constraints
==================

The flow constraints are not signed off and do not enter the figures
above. They leave scan_mode free, so the bypass of every reset
synchronizer is live, and their reset bound of 7.692 ns reaches 6,832
endpoints at the top and 313 at the partition. No signed-off mode now asks
for a reset bound beyond the 31 and 3 endpoints of func. The 20 ns bound
on scan_en and scan_mode reaches 13,632 endpoints at the top and 6,682 at
the partition.

9 Open items
============

- The shift-mode crossing waivers rest on the structural proof of
  section 7; no simulation assertion with the D pins forced unknown was
  written.
- The sign-off was not run with the current shift constraints, so the
  figures after the change are this count's and not the sign-off's. The
  shift entries for the resets under [[crossing]] in both sign-off
  configurations speak of resets that reach every flop, which the case
  analysis no longer lets happen, and the next sign-off will show whether
  they still match.
- The typical and fast corners were not counted. The sign-off counts the
  slow corner only, and the endpoints do not depend on the corner.
- The reasons of crossings 31 and 51 at the top rest on data held still
  while it is read. The crossings check does not judge data stability, and
  no assertion covers it. Both are crossings between clocks, outside the
  rule of section 7.
