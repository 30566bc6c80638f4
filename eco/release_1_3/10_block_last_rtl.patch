--- a/rtl/recon_filter.sv
+++ b/rtl/recon_filter.sv
@@ -82,14 +82,15 @@
   logic [2:0] pixel_flags;
   logic [59:0] pixel_data;
 
+  logic block_last;
   logic queue_room;
   logic queue_valid;
-  logic [62:0] queue_data;
+  logic [63:0] queue_data;
   logic queue_ready;
   logic bottom_line;
   logic row_write_clk;
   logic output_clk;
-  logic [62:0] output_data;
+  logic [63:0] output_data;
 
   // Blocks of each frame
   filter_walker u_walker (
@@ -237,8 +238,11 @@
   end
 
   // Output queue
+  // Bit 63 marks a block's last beat: line 15, beat 15.
+  assign block_last = (pixel_line == 4'd15) && (pixel_index == 4'd15);
+
   fsc_fifo #(
-    .WIDTH(63),
+    .WIDTH(64),
     .DEPTH(OUTPUT_DEPTH)
   ) u_output_fifo (
     .clk(clk),
@@ -246,7 +250,7 @@
     .test_enable(scan_en),
     .push_valid(pixel_valid),
     .push_ready(queue_room),
-    .push_data({pixel_flags, pixel_data}),
+    .push_data({block_last, pixel_flags, pixel_data}),
     .pop_valid(queue_valid),
     .pop_ready(queue_ready),
     .pop_data(queue_data)
@@ -279,7 +283,7 @@
     end
   end
 
-  assign pix_out_data = {1'b0, output_data};
+  assign pix_out_data = output_data;
 
   // Note a reset
   // Simulation alone reads this bit. The checks below judge state, which means nothing until
