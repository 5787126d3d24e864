Release 1.1 RTL: a line lost whole at the unpacker's input queue marks the next line start, whose first pair is stored without its line-start flag

diff --git a/rtl/flk_line_buffer.sv b/rtl/flk_line_buffer.sv
index 061283a..deb9829 100644
--- a/rtl/flk_line_buffer.sv
+++ b/rtl/flk_line_buffer.sv
@@ -12,6 +12,7 @@ module flk_line_buffer
   input  logic [2*PIXEL_W-1:0] wr_pixels,
   input  logic                 wr_line_start,
   input  logic                 wr_frame_start,
+  input  logic                 wr_line_lost,
 
   input  logic                 rd_enable,
   input  logic                 rd_line_first,
@@ -38,6 +39,7 @@ module flk_line_buffer
   logic [2*PIXEL_W-1:0] wr_pixels_q;
   logic                 wr_line_start_q;
   logic                 wr_frame_start_q;
+  logic                 wr_line_lost_q;
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -45,11 +47,13 @@ module flk_line_buffer
       wr_pixels_q      <= '0;
       wr_line_start_q  <= 1'b0;
       wr_frame_start_q <= 1'b0;
+      wr_line_lost_q   <= 1'b0;
     end else begin
       wr_valid_q       <= wr_valid;
       wr_pixels_q      <= wr_pixels;
       wr_line_start_q  <= wr_line_start;
       wr_frame_start_q <= wr_frame_start;
+      wr_line_lost_q   <= wr_line_lost;
     end
   end
 
@@ -93,10 +97,11 @@ module flk_line_buffer
   assign wr_overflow = wr_valid_q && !drop_run && full && !anchor && !discard;
   assign word_parity = parity_q ^ wr_frame_start_q;
 
-  // A line start that ends a dropped run is stored without its flag, so a
-  // run of whole lines also realigns the output. The frame-start pair that
-  // a waiting read side starts from keeps its flag.
-  assign line_flag = wr_line_start_q && (!dropping_q || anchor);
+  // A line start that ends a dropped run, or that follows a line lost whole
+  // at the unpacker's input queue, is stored without its flag, so a run of
+  // whole lines also realigns the output. The frame-start pair that a
+  // waiting read side starts from keeps its flag.
+  assign line_flag = wr_line_start_q && ((!dropping_q && !wr_line_lost_q) || anchor);
 
   // Read accept
   assign rd_accept    = rd_enable && !empty;
diff --git a/rtl/flk_stream.sv b/rtl/flk_stream.sv
index 15ddcac..e453dad 100644
--- a/rtl/flk_stream.sv
+++ b/rtl/flk_stream.sv
@@ -131,6 +131,7 @@ module flk_stream
   logic [2*PIXEL_W-1:0]   wr_pixels;
   logic                   wr_line_start;
   logic                   wr_frame_start;
+  logic                   wr_line_lost;
   logic                   queue_overflow;
 
   // Captured MSA
@@ -188,6 +189,7 @@ module flk_stream
     .wr_pixels      (wr_pixels),
     .wr_line_start  (wr_line_start),
     .wr_frame_start (wr_frame_start),
+    .wr_line_lost   (wr_line_lost),
     .msa_valid      (msa_valid),
     .msa_mvid       (msa_mvid),
     .msa_nvid       (msa_nvid),
@@ -229,6 +231,7 @@ module flk_stream
     .wr_pixels      (wr_pixels),
     .wr_line_start  (wr_line_start),
     .wr_frame_start (wr_frame_start),
+    .wr_line_lost   (wr_line_lost),
     .rd_enable      (rd_enable),
     .rd_line_first  (rd_line_first),
     .rd_pixels      (rd_pixels),
diff --git a/rtl/flk_unpacker.sv b/rtl/flk_unpacker.sv
index d39fa59..e13959e 100644
--- a/rtl/flk_unpacker.sv
+++ b/rtl/flk_unpacker.sv
@@ -19,6 +19,7 @@ module flk_unpacker
   output logic [2*PIXEL_W-1:0] wr_pixels,
   output logic                 wr_line_start,
   output logic                 wr_frame_start,
+  output logic                 wr_line_lost,
 
   output logic                 msa_valid,
   output logic [MVID_W-1:0]    msa_mvid,
@@ -59,6 +60,7 @@ module flk_unpacker
   logic [QUEUE_WORDS-1:0][ENTRY_W-1:0] queue_q;
   logic [QUEUE_WORDS-1:0]              queue_valid_q;
   logic                                dropping_q;
+  logic                                lost_q;
 
   logic [QUEUE_WORDS-1:0]              valid_shifted;
   logic [QUEUE_WORDS-1:0]              write_here;
@@ -68,11 +70,18 @@ module flk_unpacker
   logic                                accept;
   logic                                overflow;
   logic                                pop;
+  logic [IN_TAG_W-1:0]                 entry_tag;
 
   assign in_kind       = in_tag[4:3];
   assign in_line_start = (in_kind == KIND_LINE) || (in_kind == KIND_FRAME);
   assign in_drop       = dropping_q && (in_kind == KIND_DATA);
 
+  // A LINE or FRAME word dropped at a full queue loses its line whole. The
+  // next line-start word that the queue takes carries the loss in its
+  // msa_first bit, which only MSA words use, so that its first pair is
+  // stored without the line-start flag (specification, section 3.5).
+  assign entry_tag = in_line_start ? {in_tag[IN_TAG_W-1:3], lost_q, in_tag[1:0]} : in_tag;
+
   // A word may enter a full queue in the cycle that the head leaves it.
   assign valid_shifted = pop ? {1'b0, queue_valid_q[QUEUE_WORDS-1:1]} : queue_valid_q;
   assign accept        = in_valid && !in_drop && !valid_shifted[QUEUE_WORDS-1];
@@ -93,16 +102,17 @@ module flk_unpacker
       queue_q       <= '0;
       queue_valid_q <= '0;
       dropping_q    <= 1'b0;
+      lost_q        <= 1'b0;
     end else begin
       for (int i = 0; i < QUEUE_WORDS - 1; i++) begin
         if (write_here[i]) begin
-          queue_q[i] <= {in_tag, in_data};
+          queue_q[i] <= {entry_tag, in_data};
         end else if (pop) begin
           queue_q[i] <= queue_q[i+1];
         end
       end
       if (write_here[QUEUE_WORDS-1]) begin
-        queue_q[QUEUE_WORDS-1] <= {in_tag, in_data};
+        queue_q[QUEUE_WORDS-1] <= {entry_tag, in_data};
       end
       queue_valid_q <= valid_shifted | write_here;
       if (overflow) begin
@@ -110,6 +120,11 @@ module flk_unpacker
       end else if (accept && in_line_start) begin
         dropping_q <= 1'b0;
       end
+      if (overflow && in_line_start) begin
+        lost_q <= 1'b1;
+      end else if (accept && in_line_start) begin
+        lost_q <= 1'b0;
+      end
     end
   end
 
@@ -317,12 +332,14 @@ module flk_unpacker
       wr_pixels      <= '0;
       wr_line_start  <= 1'b0;
       wr_frame_start <= 1'b0;
+      wr_line_lost   <= 1'b0;
       queue_overflow <= 1'b0;
     end else begin
       wr_valid       <= emit;
       wr_pixels      <= {odd_pixel, even_pixel};
       wr_line_start  <= emit && first_pair_q;
       wr_frame_start <= emit && first_pair_q && frame_line_q;
+      wr_line_lost   <= emit && first_pair_q && head_msa_first;
       queue_overflow <= overflow;
     end
   end
