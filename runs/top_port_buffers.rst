.. ==========================================================================
.. top_port_buffers.rst : port buffers beside the partitions, placed again
.. ==========================================================================

========================================
Port buffers beside the partitions
========================================

1 Cause
=======

The plan has the top only buffer the pixel and Mvid outputs from each
partition's east pins to the block's pins, 10 um away. In the first
placements the 448 output buffers lay in the channels between the
partitions, up to 230 um from their pins, with thousands of repair buffers
strung along the channels behind them. Two things caused it:

- The halo round every macro cut the rows of the strip between the
  partitions and the east edge.
- Once the strip had rows, the power grid dropped them again, because no
  strap reached them. The log read:

.. code-block:: text

   [WARNING PDN-0253] Removing 491 slivers of rows that no strap of full width can reach, with 0 cells on them.

A TopMetal1 strap is cut back about 3.6 um from a partition, so no TopMetal1
pair fits the strip, which is 8.6 um wide.

2 Fix
=====

The top's core now reaches 0.56 um from the east edge. Rows are cut under
the macros alone, and placement blockages hold a 10 um halo round the FIFO
slices and along the partitions' north, south and west edges, leaving their
east edges open. A narrow Metal4 pair runs down the strip, joined to the
rails and to the TopMetal2 straps. The partition's east pins are spread at
eight tracks each (3.36 um) over 20 to 440 um, so that the strip has a row
for each buffer. Repair no longer uses sg13g2_buf_1, which it had strung in
chains of ten on the long wires from the column.

3 Result
========

The figures before and after are given below. The RTL of the working tree
changed between some of these runs, so the slacks are indicative, while the
buffer places follow from the flow alone.

=====================================  ==========  ==========
Top figure                             Before      After
=====================================  ==========  ==========
core_clk worst slack (ns)                  -3.722       0.284
core_clk failing ends                           6           0
Recovery worst slack (ns)                  -1.558       0.391
Port buffers in the east strip                  0         448
Largest buffer-to-pin distance (um)           230         104
=====================================  ==========  ==========

The check of the floorplan now holds every pixel and Mvid port to a buffer
in the strip beside its own partition, and passes (49 of 49 items at the
top). The median distance from buffer to pin is 11 um. The strip holds two
buffers a row, so buffers of the densest pin groups move up to 104 um along
it.

4 Not checked
=============

The strip's Metal4 pair and its vias have not been through the router or
the DRC decks, and the drop along the pair is not known.
