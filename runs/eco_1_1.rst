.. ==========================================================================
.. eco_1_1.rst : functional ECO of release 1.1 on the routed partition
.. ==========================================================================

=========================================
Functional ECO of release 1.1
=========================================

1 Cause
=======

In release 1.0 a LINE or FRAME word that met a full input queue was dropped
and its line lost whole, while the next line kept its line-start flag, so
the output ran one line behind with no realignment. Bansko-FLK ports and
registers, section 3.5, last paragraph, asks for the next line's first pair
to be stored without the flag. A trace of the old run queue_line_drop also
showed that its first attempt never lost a LINE word: it cut line 2 and then
line 3 at the full queue, and the two cut lines held exactly one line of
pairs. That second case is not covered by section 3.5 and stays open
(design review S7, run queue_double_cut).

2 Fix
=====

The unpacker sets lost_q when a LINE or FRAME word meets the full queue and
marks the next line-start word that the queue takes in its entry's
msa_first bit. The first pair of that line carries wr_line_lost to the line
buffer, which stores it without the flag unless a waiting output starts
from it. The RTL change is 3 flops and a few gates (commit e0faeb7).

Stage 12_fix (flow/flk_stream/fix.tcl, commit 6c1342c, and
eco/flk_stream_fix.tcl from release 1.1.1 on) writes the change
into 11_eco's routed netlist by hand, as the plan's section 7.7 describes.
The 13 new cells were placed at the mean of their pins and legalized with
every other cell locked, and only the nets whose pins changed were routed
again. No hold buffer was needed at the fast corner (worst 0.061 ns against
the margin of 0.06 ns).

3 Results
=========

Before is release 1.0.1 (run R3, the layout of release 1.0); after is
release 1.1 (run R4). Both are whole sign-offs from clean checkouts with
the release bars; flat timing is the own check of each run.

==================================  ==================  ==================
Figure                              Before (R3)         After (R4)
==================================  ==================  ==================
flk_stream setup, slow (ns)         +0.697              +0.697
flk_stream hold, fast (ns)          +0.055              +0.056
flk_top setup, slow (ns)            +0.755              +0.755
flk_top hold, fast (ns)             +0.097              +0.097
Flat setup, slow (ns)               +0.697              +0.697
Flat hold, fast (ns)                +0.059              +0.059
Partition utilization (%)           65.83               65.89
Synthesized cells, partition        15,059              15,113
Placed cells, partition             18,871              18,884
Registers, partition                3,341               3,344
Cell area, partition (um2)          353,621             353,919
Router and DRC violations           0, 0                0, 0
==================================  ==================  ==================

The sign-off's frozen check compares the final partition with release
1.0's routed DEF (11_eco.def):

.. code-block:: text

   PASS  frozen       3 of 3 items passed
         pins 0 changes, outline 0 changes, placement 0 changes
   cells_added 13, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 48

The check leaves fill cells out. A comparison of the COMPONENTS sections
of both DEFs (name, cell, status, position and orientation), run once
outside the flow on R4's checkout, found the same for every other
instance, and under the new cells 37 fill cells taken out, 19 placed and 4
of another size. The cells added are u_unpacker.lost_q,
u_unpacker.wr_line_lost and u_line_buffer.wr_line_lost_q
(sg13g2_sdfrbpq_1), two and2, two mux2, an inverter, an or2, a nand3, a
nand2 and two and2_2 at the line buffer's macro inputs. Each new flop
follows its neighbour on that neighbour's core_clk scan chain.

Equivalence was proved with the equivalence tool on the routed netlists and
by the sign-off:

=======================================  ===========================================
Comparison                               Result
=======================================  ===========================================
12_fix.v against the fixed RTL           Equivalent, exit 0 (make equiv)
11_eco.v (release 1.0) against the       Not equivalent, exit 1, as expected
fixed RTL                                (make equiv-base)
Sign-off equiv, final netlist against    PASS, 6 of 6 (R4)
the fixed RTL's synthesis
Sign-off rtl, final netlist against the  PASS, 6 of 6 (R4)
RTL
=======================================  ===========================================

The top was not laid out again. The partition's views of 12_fix differ from
those of 11_eco by less than 1 ps (core_clk insertion 1.4709 ns against
1.4717 ns), and the top's sign-off with the new views passes, so its routed
DEF is release 1.0's (MD5 482fea51...).
