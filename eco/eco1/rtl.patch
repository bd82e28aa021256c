--- a/rtl/calw_line_writer.sv
+++ b/rtl/calw_line_writer.sv
@@ -56,6 +56,12 @@
   logic                  head_sof;
   logic                  sof_taken;
   logic                  discarding;
+  logic                  counted_drop;
+  logic [7:0]            held_extra;
+  logic [8:0]            start_sum;
+  logic [8:0]            start_sum_drop;
+  logic [7:0]            start_count;
+  logic [7:0]            start_count_drop;
   logic                  field_done;
   logic                  drop;
   logic                  space;
@@ -172,16 +178,35 @@
   end
 
   // Error counters
+  // Beats dropped after the last line of a waiting field are held until the field starts, and
+  // forgotten if it is discarded, so that no beat of a discarded field is counted. Both sums at
+  // the start come from registers, and the late drop only selects one of them.
+  assign counted_drop     = drop & ~discarding;
+  assign start_sum        = {1'b0, extra_count} + {1'b0, held_extra};
+  assign start_sum_drop   = {1'b0, extra_count} + {1'b0, held_extra} + 9'd1;
+  assign start_count      = start_sum[8] ? 8'hFF : start_sum[7:0];
+  assign start_count_drop = start_sum_drop[8] ? 8'hFF : start_sum_drop[7:0];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       early_count   <= 8'd0;
       extra_count   <= 8'd0;
+      held_extra    <= 8'd0;
       discard_count <= 8'd0;
     end else begin
       if (sof_accept && !field_done && early_count != 8'hFF) begin
         early_count <= early_count + 8'd1;
       end
-      if (drop && !discarding && extra_count != 8'hFF) begin
+      if (discard) begin
+        held_extra <= 8'd0;
+      end else if (field_start) begin
+        held_extra  <= 8'd0;
+        extra_count <= counted_drop ? start_count_drop : start_count;
+      end else if (counted_drop && pending) begin
+        if (held_extra != 8'hFF) begin
+          held_extra <= held_extra + 8'd1;
+        end
+      end else if (counted_drop && extra_count != 8'hFF) begin
         extra_count <= extra_count + 8'd1;
       end
       if (discard && discard_count != 8'hFF) begin
