Release 1.1 open items: the lost-line run leaves the list, the double cut joins it, and the partition's mutant survivors take the fixed RTL's numbers

diff --git a/tb/pending b/tb/pending
index fc94236..69a272b 100644
--- a/tb/pending
+++ b/tb/pending
@@ -7,7 +7,7 @@ stream_mutant_survivor_6  u_output_stage.u_rst_sync_tx scan_mode inverted: the t
 stream_mutant_survivor_11  u_clock_recovery.closed_q[7] stuck at 0: the closed-loop increment is then at most 128 low out of 2^40, which moves the phase by less than 2e-5 of a pixel enable over the longest run, and no port or register shows the increment itself
 stream_mutant_survivor_12  u_unpacker.msa_vsw never reset: its clock gate is open during reset and its input is a field of the input queue's head, which reset clears, so it loads 0 at the first core_clk edge of every reset, and the partition leaves reset only at such an edge
 stream_mutant_survivor_95  u_unpacker.wr_valid never reset: its input is 0 while the unpacker is in reset, and the partition leaves reset only at a core_clk edge, which loads that 0
-stream_mutant_survivor_104  u_regenerator h_start_zero_q stuck at 0 at the output start: with hstart and vstart both 0 the first output frame start is then not reported, which delays the first phase measurement by one frame; the pixel port is unchanged, and the specification gives no lock time to hold this to
-stream_mutant_survivor_107  u_unpacker writing_q set by 'head_kind == KIND_FRAME' stuck at 1: after an enable or a timing change the unpacker then writes lines from the second LINE word instead of the next FRAME word, and the line buffer, which waits for a frame-start pair, drops them; no run has shown a port change
-stream_mutant_survivor_111  u_output_stage crossing[2] stuck at 1: one 2-bit phase counter then advances in every core cycle, which moves the count by at most 3 quarter pixel times, so dptx_mvid stays within the specification's tolerance of 1
-queue_line_drop  run queue_line_drop (+test=queue_line_drop) fails its group 'no whole-line shift' with 2 of 2 checks: line 3's LINE word meets a full input queue and the line is lost whole, the events then read 0x4 with no realignment, and pix0 shows no correct frame within four frames (39.4 us), because every later output line runs one line behind; rtl/flk_unpacker.sv sets dropping_q on the overflow (lines 108 to 112) without noting that the dropped word started a line, and flags the next line's first pair as usual (wr_line_start, line 324), while rtl/flk_line_buffer.sv clears a line-start flag only after its own overflow (line_flag, line 99); the run is kept out of the sign-off set because a failing run stops the mutant check
+stream_mutant_survivor_103  u_regenerator h_start_zero_q stuck at 0 at the output start: with hstart and vstart both 0 the first output frame start is then not reported, which delays the first phase measurement by one frame; the pixel port is unchanged, and the specification gives no lock time to hold this to
+stream_mutant_survivor_106  u_unpacker writing_q set by 'head_kind == KIND_FRAME' stuck at 1: after an enable or a timing change the unpacker then writes lines from the second LINE word instead of the next FRAME word, and the line buffer, which waits for a frame-start pair, drops them; no run has shown a port change
+stream_mutant_survivor_110  u_output_stage crossing[2] stuck at 1: one 2-bit phase counter then advances in every core cycle, which moves the count by at most 3 quarter pixel times, so dptx_mvid stays within the specification's tolerance of 1
+queue_double_cut  run queue_double_cut (+test=queue_double_cut) fails its group 'no whole-line shift' with 2 of 5 checks on the present RTL and on release 1.0 alike: a DATA word of line 2 meets the full input queue (line 2 keeps 49 of its 56 pairs), line 3's LINE word is taken at once because the queue has just moved and ends the discarding, and a DATA word of line 3 meets the full queue in turn (line 3 keeps 7 pairs); the two cut lines hold exactly one line of pairs, so the output line that reads line 2 ends with line 3's first 7 pairs and the next one starts at line 4's flagged first pair, the events read 0x4 with no realignment, and pix0 shows no correct frame within four frames (39.4 us) because every later line runs one line behind, which its port checker then counts as mismatches; section 3.5 of the specification writes a cut line up to its last whole pair with no flag change, which does not cover a second cut that follows at once, and only a line start after a dropped LINE or FRAME word loses its flag (rtl/flk_unpacker.sv, lost_q); the run is kept out of the sign-off set because a failing run stops the mutant check
