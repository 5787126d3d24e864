Release 1.2 open items: the double cut leaves the list, which now holds the mutant survivors only, with the numbers of the fixed RTL

diff --git a/tb/pending b/tb/pending
index 69a272b..8ea8d14 100644
--- a/tb/pending
+++ b/tb/pending
@@ -1,13 +1,12 @@
 mutant_survivor_11  u_rst_sync_axi_core.sync_q never reset: the core side of the register handshake then finishes an access that a reset cut, but a write it performs meets the register file in reset, and it returns to idle by itself once the aclk side drops its request, long before any reset of the minimum length ends
 mutant_survivor_13  u_stream3.u_output_stage.u_sync_phase.sync_q[25] stuck at 0: the upper bit of one 2-bit phase counter moves the count by at most 3 quarter pixel times, so dptx_mvid stays within the specification's tolerance of 1
 mutant_survivor_20  u_framer.live_q never reset: words mapped by the old table reach the FIFO only in the few rx_ls_clk cycles between the FIFO's release and the reload from the cleared active copy, after an rx reset that ends before a core reset, and a partition fresh out of core reset shows them at no port unless a whole MSA falls into that window
-mutant_survivor_24  u_stream0.u_output_stage.tick stuck at 0 in the timer: the 13-bit sample timer wraps at 8,192 by itself, so the mutant is equivalent
+mutant_survivor_25  u_stream0.u_output_stage.tick stuck at 0 in the timer: the 13-bit sample timer wraps at 8,192 by itself, so the mutant is equivalent
 stream_mutant_survivor_2  cfg_depth_target_q never reset: a core reset also returns S_DEPTH to 512 and clears S_CTRL, so with lock_enable low the regenerator copies this register in every cycle after the release, and its depth target equals the reset design's two cycles later, long before a register write can enable the stream
 stream_mutant_survivor_6  u_output_stage.u_rst_sync_tx scan_mode inverted: the tx_ls_clk logic then leaves reset two tx_ls_clk cycles sooner in functional mode (and two later in scan mode), which moves every Mvid sample by two cycles with the same values, and the specification gives the first measurement after a tx_ls_clk reset only as about 40,960 cycles
 stream_mutant_survivor_11  u_clock_recovery.closed_q[7] stuck at 0: the closed-loop increment is then at most 128 low out of 2^40, which moves the phase by less than 2e-5 of a pixel enable over the longest run, and no port or register shows the increment itself
 stream_mutant_survivor_12  u_unpacker.msa_vsw never reset: its clock gate is open during reset and its input is a field of the input queue's head, which reset clears, so it loads 0 at the first core_clk edge of every reset, and the partition leaves reset only at such an edge
 stream_mutant_survivor_95  u_unpacker.wr_valid never reset: its input is 0 while the unpacker is in reset, and the partition leaves reset only at a core_clk edge, which loads that 0
-stream_mutant_survivor_103  u_regenerator h_start_zero_q stuck at 0 at the output start: with hstart and vstart both 0 the first output frame start is then not reported, which delays the first phase measurement by one frame; the pixel port is unchanged, and the specification gives no lock time to hold this to
-stream_mutant_survivor_106  u_unpacker writing_q set by 'head_kind == KIND_FRAME' stuck at 1: after an enable or a timing change the unpacker then writes lines from the second LINE word instead of the next FRAME word, and the line buffer, which waits for a frame-start pair, drops them; no run has shown a port change
-stream_mutant_survivor_110  u_output_stage crossing[2] stuck at 1: one 2-bit phase counter then advances in every core cycle, which moves the count by at most 3 quarter pixel times, so dptx_mvid stays within the specification's tolerance of 1
-queue_double_cut  run queue_double_cut (+test=queue_double_cut) fails its group 'no whole-line shift' with 2 of 5 checks on the present RTL and on release 1.0 alike: a DATA word of line 2 meets the full input queue (line 2 keeps 49 of its 56 pairs), line 3's LINE word is taken at once because the queue has just moved and ends the discarding, and a DATA word of line 3 meets the full queue in turn (line 3 keeps 7 pairs); the two cut lines hold exactly one line of pairs, so the output line that reads line 2 ends with line 3's first 7 pairs and the next one starts at line 4's flagged first pair, the events read 0x4 with no realignment, and pix0 shows no correct frame within four frames (39.4 us) because every later line runs one line behind, which its port checker then counts as mismatches; section 3.5 of the specification writes a cut line up to its last whole pair with no flag change, which does not cover a second cut that follows at once, and only a line start after a dropped LINE or FRAME word loses its flag (rtl/flk_unpacker.sv, lost_q); the run is kept out of the sign-off set because a failing run stops the mutant check
+stream_mutant_survivor_103  u_regenerator h_start_zero_q stuck at 0 at the output start: with hstart and vstart both 0 the start pair is then not taken as a frame start, so the first output frame start comes at the end of the frame that the output starts in, which is where section 3.2 of the specification places it; the pixel port is unchanged, and only the first phase measurement moves by one frame
+stream_mutant_survivor_107  u_unpacker writing_q set by 'head_kind == KIND_FRAME' stuck at 1: after an enable or a timing change the unpacker then writes lines from the second LINE word on instead of waiting for the next FRAME word, but a waiting line buffer drops every pair up to a frame-start pair (section 3.2 of the specification), so only the rate at which the input queue drains while the unpacker waits changes, and the specification gives no such rate
+stream_mutant_survivor_111  u_output_stage crossing[2] stuck at 1: one 2-bit phase counter then advances in every core cycle, which moves the count by at most 3 quarter pixel times, so dptx_mvid stays within the specification's tolerance of 1
