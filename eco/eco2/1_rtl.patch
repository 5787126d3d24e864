Release 1.2 RTL: a pair read realigns when its line-start flag and its place in the output line disagree, so two cut lines that add up to one line realign too

diff --git a/rtl/flk_line_buffer.sv b/rtl/flk_line_buffer.sv
index deb9829..08806c2 100644
--- a/rtl/flk_line_buffer.sv
+++ b/rtl/flk_line_buffer.sv
@@ -252,7 +252,10 @@ module flk_line_buffer
     end
   end
 
-  // Merge and events
+  // Merge and events. A pair read realigns when its line-start flag and
+  // its place in the output line disagree: the first pair of an output line
+  // without the flag, or a flagged pair anywhere else, so that any drift of
+  // the line boundaries is seen, also one that ends on a line start.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       rd_pixels <= '0;
@@ -261,7 +264,7 @@ module flk_line_buffer
       underflow <= 1'b0;
     end else begin
       rd_pixels <= read_ok_q2 ? {odd_pixel_q, even_pixel_q} : '0;
-      realign   <= read_ok_q2 && read_first_q2 && !even_start_q;
+      realign   <= read_ok_q2 && (read_first_q2 != even_start_q);
       overflow  <= wr_overflow;
       underflow <= rd_underflow;
     end
