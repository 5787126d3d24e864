.. ==========================================================================
.. antenna_strict.rst : the stricter antenna deck on the final top GDS
.. ==========================================================================

=====================================
Antennas across the partitions' edges
=====================================

The sign-off's antenna check does not see nets that cross a hardened
block's edge, because the block's abstract carries no antenna values, and
the kit's antenna deck counts a driver that only a higher metal joins. The
sign-off's notes for the kit (closing, ihp-sg13g2) give a stricter copy of
the kit's antenna deck, made by three substitutions in the deck's text,
which shows such nets. It was run as given there, in the background, on
the top's merged GDS (partitions, cells and SRAMs), with KLayout in batch
mode.

=================  ==============================================================
Input              build/flk_top/flk_top.gds built at commit 830ea6e, whose
                   routed DEFs equal those of the clean checkout of the whole
                   sign-off in the README (same MD5 of 11_eco.def at both
                   levels)
Rules              31 categories: Ant.a, Ant.c, and Ant.b and Ant.e on every metal
                   and via layer, among others
Result             0 items in every category
Time               22 min 44 s (one thread, 3.6 GB)
=================  ==============================================================

The report database (final.lyrdb in a build folder that is not kept)
lists every category with no item. The same deck had also reported no item
on the GDS of an intermediate layout of the routed-ECO work (run
routed_eco, section 4). No violation was found, so no diode was added
beyond the flow's own: one sg13g2_antennanp beside every signal input of
each partition at the top, and those of the router's antenna repair.

The deck is the sign-off notes' substitution, not a check written here,
and no known bad input was run through it, so its result rests on that
copy of the deck as given.

Release 1.1
===========

The deck was run again, as above, on the top's merged GDS of release 1.1,
built in the clean checkout of run R4 (commit 4c5fa42), whose partitions
carry the functional ECO.

=================  ==============================================================
Input              build/flk_top/flk_top.gds of run R4's checkout
Rules              31 categories, as above
Result             0 items in every category
Time               23 min 6 s (one thread, 3.7 GB)
=================  ==============================================================

Release 2.0
===========

The deck was run again, as above, on the top's merged GDS of release 2.0's
compact die, built in the work tree at commit 6761f54, whose routed DEFs
equal those of the clean checkout of run R7 (MD5 af5a733e at the top,
a62f1d79 in the partition).

=================  ==============================================================
Input              build/flk_top_compact/flk_top.gds
Rules              31 categories, as above
Result             0 items in every category
Time               15 min 37 s (one thread, 3.0 GB)
=================  ==============================================================
