Align overflow count widened from 3 to 5 bits, so that overflows read
at the discard rate of a disabled receiver are all reported. Applied with
patch -p1 to a copy of rtl/ by make eco-rtl.

--- a/rtl/csirx_align.sv
+++ b/rtl/csirx_align.sv
@@ -314,9 +314,9 @@
   logic [1:0] fix_count;
   logic [1:0] fix_pending;
   logic [1:0] overflow_count;
-  logic [2:0] overflow_pending;
+  logic [4:0] overflow_pending;
   logic [2:0] overflow_read;
-  logic [3:0] overflow_sum;
+  logic [5:0] overflow_sum;
 
   assign overflow_read = pop & overflow_flag;
 
@@ -326,25 +326,27 @@
 
   assign fix_count      = decide ? ones(header_fixed) : 2'd0;
   assign overflow_count = ones(overflow_read);
-  assign overflow_sum   = 4'(overflow_pending) + 4'(overflow_count) - 4'(overflow_pending != 3'd0);
+  assign overflow_sum   = 6'(overflow_pending) + 6'(overflow_count) - 6'(overflow_pending != 5'd0);
 
   // Several trios can report in one cycle, so each event keeps a count and
-  // pulses once per cycle until it is empty.
+  // pulses once per cycle until it is empty. Every word in the three buffers
+  // can carry an overflow flag, and a disabled receiver discards a word of
+  // each trio a cycle, so the overflow count holds up to 31.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fix_pending      <= 2'd0;
-      overflow_pending <= 3'd0;
+      overflow_pending <= 5'd0;
       ev_hdr_fix       <= 1'b0;
       ev_hdr_err       <= 1'b0;
       ev_hdr_mis       <= 1'b0;
       ev_overflow      <= 1'b0;
     end else begin
       fix_pending      <= fix_pending - 2'(fix_pending != 2'd0) + fix_count;
-      overflow_pending <= (overflow_sum > 4'd7) ? 3'd7 : overflow_sum[2:0];
+      overflow_pending <= (overflow_sum > 6'd31) ? 5'd31 : overflow_sum[4:0];
       ev_hdr_fix       <= fix_pending != 2'd0;
       ev_hdr_err       <= decide & header_error;
       ev_hdr_mis       <= decide & header_mismatch;
-      ev_overflow      <= overflow_pending != 3'd0;
+      ev_overflow      <= overflow_pending != 5'd0;
     end
   end
 
