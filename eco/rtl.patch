--- a/rtl/srch_top.sv
+++ b/rtl/srch_top.sv
@@ -82,6 +82,7 @@
   logic [57:0] head_entry;
   logic        list_ready;
   logic        saturated;
+  logic        list_truncated;
   logic        search_done;
   logic [4:0]  list_count;
 
@@ -203,6 +204,7 @@
     .search_done       (search_done),
     .list_count        (list_count),
     .list_saturated    (saturated),
+    .list_truncated    (list_truncated),
     .start             (start),
     .win_offset        (win_offset),
     .win_len_m1        (win_len_m1),
@@ -257,7 +259,8 @@
     .head_valid    (head_valid),
     .head_entry    (head_entry),
     .list_ready    (list_ready),
-    .saturated     (saturated)
+    .saturated     (saturated),
+    .list_truncated (list_truncated)
   );
 
   top_cand u_cand (
--- a/rtl/top_rank.sv
+++ b/rtl/top_rank.sv
@@ -17,7 +17,8 @@
   output logic        head_valid,
   output logic [57:0] head_entry,
   output logic        list_ready,
-  output logic        saturated
+  output logic        saturated,
+  output logic        list_truncated
 );
 
   localparam int ENTRIES = 16;
@@ -121,4 +122,14 @@
 
   assign list_ready = (end_count == 4'(ENDS));
 
+  // TRUNCATION
+  // An offer cannot come with a clear, because a start is refused until the list has gone out.
+  always_ff @(posedge clk) begin
+    if (!reset_n || clear) begin
+      list_truncated <= 1'b0;
+    end else if (insert && entry_valid[ENTRIES-1]) begin
+      list_truncated <= 1'b1;
+    end
+  end
+
 endmodule
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -18,6 +18,7 @@
   input  logic        search_done,
   input  logic [4:0]  list_count,
   input  logic        list_saturated,
+  input  logic        list_truncated,
 
   output logic        start,
   output logic [15:0] win_offset,
@@ -273,8 +274,8 @@
     end
   end
 
-  assign status = {10'd0, period, 2'd0, completed_count, saturated, strobe_ignored_seen, overrun_seen,
-                   config_refused, start_refused, 1'b0, phase, busy};
+  assign status = {10'd0, period, 1'b0, list_truncated, completed_count, saturated, strobe_ignored_seen,
+                   overrun_seen, config_refused, start_refused, 1'b0, phase, busy};
 
   // READ
   always_comb begin
