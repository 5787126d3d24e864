.. ==========================================================================
.. first_synthesis.rst : cell counts at the first synthesis of both levels
.. ==========================================================================

============================
First synthesis, both levels
============================

1 Run
=====

Both levels were synthesized at full size with the planned sizing parameter
(PIXELS_PER_CYCLE = 2) by ``make synth``, at the slow corner with the flow
SDC of each level. The top was synthesized with flk_stream as a black box, so
its count holds only the top's own cells. The counts are logic cells, which
leave buffers and ties aside, and they equal the sign-off's logic_cells
figure of each netlist (``signoff run --only size``).

2 Cell counts
=============

The counts against the plan are given below.

==========  ===========  ===========  ==========  ===============  ===========
Level       Planned      Measured     Registers   Cell area (um2)  Of plan (%)
==========  ===========  ===========  ==========  ===============  ===========
flk_top          18,000       21,946       6,397          494,324          122
flk_stream       28,000       14,290       3,324          268,108           51
Block           130,000       79,106                                        61
==========  ===========  ===========  ==========  ===============  ===========

The block's figure is the top's count plus four partitions (21,946 + 4 x
14,290). The cell area leaves out the SRAM macros.

The registers of each partition unit are given below, since a flat netlist
keeps a module's name only on its registers.

=========================  ==========
Unit                       Registers
=========================  ==========
u_unpacker                      1,349
u_clock_recovery                  538
u_output_stage                    493
u_regenerator                     417
u_line_buffer                     223
flk_stream port registers         304
=========================  ==========

3 Findings
==========

The partition holds half its planned cells, and the top a fifth more. The
partition's units were written in this run's working tree and are not yet
complete against the plan's size, so the sizing parameter stays at 2 and no
correction of the planned size follows from this run. The count is taken
again once the partition's RTL is complete.

At the partition's present size its placed utilization is 45% against the
66% that its outline is sized for (first placement record).

4 Not checked
=============

Equivalence of the netlists with the RTL was not run.
