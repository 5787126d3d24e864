Release 1.2 RTL: a pair read realigns when it is not where the output line expects it, an unflagged first pair or a line start, flagged or not, at any other place, so two cut lines that add up to one line realign too

diff --git a/rtl/flk_line_buffer.sv b/rtl/flk_line_buffer.sv
index deb9829..0757dfe 100644
--- a/rtl/flk_line_buffer.sv
+++ b/rtl/flk_line_buffer.sv
@@ -79,6 +79,7 @@ module flk_line_buffer
   logic wr_overflow;
   logic word_parity;
   logic line_flag;
+  logic line_mark;
   logic rd_accept;
   logic rd_underflow;
 
@@ -102,6 +103,7 @@ module flk_line_buffer
   // whole lines also realigns the output. The frame-start pair that a
   // waiting read side starts from keeps its flag.
   assign line_flag = wr_line_start_q && ((!dropping_q && !wr_line_lost_q) || anchor);
+  assign line_mark = wr_line_start_q && !line_flag;
 
   // Read accept
   assign rd_accept    = rd_enable && !empty;
@@ -187,10 +189,11 @@ module flk_line_buffer
   logic [31:0] odd_word;
 
   assign even_word = {line_flag, word_parity, wr_pixels_q[PIXEL_W-1:0]};
-  assign odd_word  = {line_flag, word_parity, wr_pixels_q[2*PIXEL_W-1:PIXEL_W]};
+  assign odd_word  = {line_mark, word_parity, wr_pixels_q[2*PIXEL_W-1:PIXEL_W]};
 
-  // Only the even bank's line-start flag is checked on read. The parity
-  // bits and the odd bank's flags mark the frame of each stored word.
+  // The odd bank keeps the line starts stored without their flag, so that
+  // one read off the first place of an output line also realigns. The
+  // parity bits mark the frame of each stored word and are not read.
   /* verilator lint_off UNUSEDSIGNAL */
   logic [31:0] even_dout;
   logic [31:0] odd_dout;
@@ -229,6 +232,7 @@ module flk_line_buffer
   logic               read_ok_q2;
   logic               read_first_q2;
   logic               even_start_q;
+  logic               odd_mark_q;
   logic [PIXEL_W-1:0] even_pixel_q;
   logic [PIXEL_W-1:0] odd_pixel_q;
 
@@ -239,6 +243,7 @@ module flk_line_buffer
       read_ok_q2    <= 1'b0;
       read_first_q2 <= 1'b0;
       even_start_q  <= 1'b0;
+      odd_mark_q    <= 1'b0;
       even_pixel_q  <= '0;
       odd_pixel_q   <= '0;
     end else begin
@@ -247,12 +252,16 @@ module flk_line_buffer
       read_ok_q2    <= read_ok_q1;
       read_first_q2 <= read_first_q1;
       even_start_q  <= even_dout[31];
+      odd_mark_q    <= odd_dout[31];
       even_pixel_q  <= even_dout[PIXEL_W-1:0];
       odd_pixel_q   <= odd_dout[PIXEL_W-1:0];
     end
   end
 
-  // Merge and events
+  // Merge and events. A pair read realigns when it is not where the output
+  // line expects it: the first pair of an output line without the flag, or
+  // a line start, flagged or not, anywhere else. Any drift of the line
+  // boundaries is then seen, also one that ends on a line start.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       rd_pixels <= '0;
@@ -261,7 +270,7 @@ module flk_line_buffer
       underflow <= 1'b0;
     end else begin
       rd_pixels <= read_ok_q2 ? {odd_pixel_q, even_pixel_q} : '0;
-      realign   <= read_ok_q2 && read_first_q2 && !even_start_q;
+      realign   <= read_ok_q2 && ((read_first_q2 != even_start_q) || odd_mark_q);
       overflow  <= wr_overflow;
       underflow <= rd_underflow;
     end
