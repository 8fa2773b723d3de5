deliberate test bug: LIST_TRUNCATED reaches STATUS only when the status word moves

--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -80,6 +80,7 @@
   logic        strobe_ignored_seen;
   logic        saturated;
   logic [4:0]  completed_count;
+  logic        truncated_last;
   logic [31:0] status;
 
   logic        win_offset_clk;
@@ -268,13 +269,15 @@
     if (!reset_n || start) begin
       saturated       <= 1'b0;
       completed_count <= 5'd0;
+      truncated_last  <= 1'b0;
     end else if (search_done) begin
       saturated       <= list_saturated;
       completed_count <= list_count;
+      truncated_last  <= list_truncated;
     end
   end
 
-  assign status = {10'd0, period, 1'b0, list_truncated, completed_count, saturated, strobe_ignored_seen,
+  assign status = {10'd0, period, 1'b0, truncated_last, completed_count, saturated, strobe_ignored_seen,
                    overrun_seen, config_refused, start_refused, 1'b0, phase, busy};
 
   // READ
