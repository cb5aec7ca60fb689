--- a/rtl/tag_cmd.sv
+++ b/rtl/tag_cmd.sv
@@ -137,6 +137,12 @@
     end else begin
       dc_next_valid = 1'b0;
     end
+    // a demand that enters the empty FIFO goes first: nothing else is taken this cycle
+    if (fifo_count == 4'd0 && demand_valid != 2'b00) begin
+      fill_taken = '0;
+      drain_taken = 1'b0;
+      dc_next_valid = 1'b0;
+    end
   end
 
   always_ff @(posedge clk) begin
