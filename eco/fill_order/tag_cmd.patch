--- a/rtl/tag_cmd.sv
+++ b/rtl/tag_cmd.sv
@@ -122,6 +122,9 @@
     dc_next = fifo[fifo_read];
     if (fifo_count != 4'd0) begin
       fifo_pop = dc_load;
+    end else if (demand_valid != 2'b00) begin
+      // a demand enters the empty FIFO: fills and drain reads wait a cycle
+      dc_next_valid = 1'b0;
     end else if (drain_valid && drain_urgent) begin
       dc_next = drain_command;
       drain_taken = dc_load;
