--- a/rtl/mlsd_tile_output_buffer.sv
+++ b/rtl/mlsd_tile_output_buffer.sv
@@ -145,8 +145,9 @@
     .gated_clk   (clk_out)
   );
 
+  // Reliability of Gray bit 0 of soft symbol 0 saturates at 6.
   always_ff @(posedge clk_out) begin
-    out_data <= beat_next;
+    out_data <= {beat_next[BEAT_BITS-1:1], beat_next[0] & ~(beat_next[2] & beat_next[1])};
   end
 
 endmodule
