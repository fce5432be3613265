diff --git a/rtl/pdr_seq.sv b/rtl/pdr_seq.sv
index c6b6562..2700c3c 100644
--- a/rtl/pdr_seq.sv
+++ b/rtl/pdr_seq.sv
@@ -420,6 +420,8 @@ module pdr_seq #(
 
   logic [7:1] error_events;
   logic [2:0] error_lowest;
+  logic       done_next;
+  logic       error_held;
 
   assign error_events = {error_tag_overflow, error_row_range, error_stray_b, error_bresp, error_ignored, error_refused, error_stray_fill};
 
@@ -432,17 +434,22 @@ module pdr_seq #(
     end
   end
 
+  assign done_next = save_complete | restore_empty | ((state == RESTORE) & replay_done & ~preempt_taken);
+
+  // Keep the first error code of each window, which the done pulse closes
   always_ff @(posedge clk) begin
     if (!logic_reset_n) begin
       stat_state      <= IDLE;
       stat_done       <= 1'b0;
       stat_error      <= 1'b0;
       stat_error_code <= 3'd0;
+      error_held      <= 1'b0;
     end else begin
       stat_state <= state_next;
-      stat_done  <= save_complete | restore_empty | ((state == RESTORE) & replay_done & ~preempt_taken);
+      stat_done  <= done_next;
       stat_error <= |error_events;
-      if (|error_events) begin
+      error_held <= ~done_next & (error_held | (|error_events));
+      if ((|error_events) & ~error_held) begin
         stat_error_code <= error_lowest;
       end
     end
