diff -ru a/rtl/acr.sv b/rtl/acr.sv
--- a/rtl/acr.sv
+++ b/rtl/acr.sv
@@ -468,6 +468,7 @@
   logic [10:0] cfg_num_candidates;
   logic        search_hold;
   logic        best_clear;
+  logic [7:0]  margin;
   logic        search_busy;
   logic [15:0] search_cycles;
   logic [9:0]  best_index;
@@ -561,6 +562,7 @@
     .cfg_num_slots       (cfg_num_slots),
     .cfg_num_candidates  (cfg_num_candidates),
     .best_clear          (best_clear),
+    .margin              (margin),
     .dropped_frames      (dropped_frames),
     .result_valid        (result_valid),
     .result_channel      (result_channel),
@@ -669,6 +671,7 @@
     .search_hold             (search_hold),
     .sw_restart              (sw_restart),
     .best_clear              (best_clear),
+    .margin                  (margin),
     .stat_restart_count      (stat_restart_count),
     .stat_ms_count           (stat_ms_count),
     .stat_segment_cycles     (stat_segment_cycles),
diff -ru a/rtl/acr_regs.sv b/rtl/acr_regs.sv
--- a/rtl/acr_regs.sv
+++ b/rtl/acr_regs.sv
@@ -28,6 +28,7 @@
   output logic        search_hold,
   output logic        sw_restart,
   output logic        best_clear,
+  output logic [7:0]  margin,
 
   // Status
   input  logic [31:0] stat_restart_count,
@@ -55,6 +56,7 @@
   logic        status_collision;
   logic        status_late_start;
   logic        clear_status;
+  logic        margin_refused;
 
   // Split the search region off
   assign search_region = (access_address[15:4] == 12'h001)
@@ -66,6 +68,9 @@
   assign local_access = access_valid && !search_region;
   assign local_write = local_access && access_write;
 
+  // Refuse MARGIN while a search runs, as the search memories are
+  assign margin_refused = local_access && (access_address == 16'h000D) && search_busy;
+
   // Gate the bank between accesses.
   // The gate stays open in reset, so that a simulation that starts with reset low still loads the
   // reset values at the first clock edge.
@@ -85,6 +90,7 @@
       cfg_num_channels <= 6'd32;
       cfg_num_slots <= 5'd16;
       cfg_num_candidates <= 11'd1024;
+      margin <= 8'd0;
     end else if (local_write) begin
       case (access_address)
         16'h0001: begin
@@ -115,6 +121,11 @@
             cfg_num_candidates <= access_write_data[10:0];
           end
         end
+        16'h000D: begin
+          if (!search_busy) begin
+            margin <= access_write_data[7:0];
+          end
+        end
         default: begin
         end
       endcase
@@ -144,7 +155,7 @@
     end else begin
       status_overflow <= overflow_set
                          || (status_overflow && !(clear_status && access_write_data[1]));
-      status_collision <= (search_access_done && search_access_refused)
+      status_collision <= (search_access_done && search_access_refused) || margin_refused
                           || (status_collision && !(clear_status && access_write_data[2]));
       status_late_start <= stat_late_start
                            || (status_late_start && !(clear_status && access_write_data[3]));
@@ -168,6 +179,7 @@
       16'h000A: local_read_data = {15'd0, stat_segment_cycles};
       16'h000B: local_read_data = {16'd0, search_cycles};
       16'h000C: local_read_data = {9'd0, best_valid, best_score, best_index};
+      16'h000D: local_read_data = search_busy ? 32'd0 : {24'd0, margin};
       16'h000E: local_read_data = {24'd0, dropped_frames};
       default:  local_read_data = 32'd0;
     endcase
diff -ru a/rtl/acr_search.sv b/rtl/acr_search.sv
--- a/rtl/acr_search.sv
+++ b/rtl/acr_search.sv
@@ -9,6 +9,7 @@
   input  logic [4:0]  cfg_num_slots,
   input  logic [10:0] cfg_num_candidates,
   input  logic        best_clear,
+  input  logic [7:0]  margin,
   input  logic [7:0]  dropped_frames,
 
   // Channel results from the CORDIC
@@ -159,7 +160,6 @@
   logic [31:0] memory_read_data;
 
   // Best candidate
-  logic [7:0]  margin;
   logic        best_bank;
   logic [11:0] previous_new_score;
   logic signed [12:0] previous_with_margin;
@@ -614,16 +614,7 @@
   end
 
   // Replace the best only when the new top score beats the previous best's new score plus the
-  // margin. The margin comes from tie cells so that a metal change can turn them into a register.
-  acr_tie #(.VALUE(1'b0)) u_margin_tie0 (.level(margin[0]));
-  acr_tie #(.VALUE(1'b0)) u_margin_tie1 (.level(margin[1]));
-  acr_tie #(.VALUE(1'b0)) u_margin_tie2 (.level(margin[2]));
-  acr_tie #(.VALUE(1'b0)) u_margin_tie3 (.level(margin[3]));
-  acr_tie #(.VALUE(1'b0)) u_margin_tie4 (.level(margin[4]));
-  acr_tie #(.VALUE(1'b0)) u_margin_tie5 (.level(margin[5]));
-  acr_tie #(.VALUE(1'b0)) u_margin_tie6 (.level(margin[6]));
-  acr_tie #(.VALUE(1'b0)) u_margin_tie7 (.level(margin[7]));
-
+  // margin, which comes from the MARGIN register
   assign best_bank = best_index[9];
   assign previous_new_score = best_bank ? score_capture[1][11:0] : score_capture[0][11:0];
   assign previous_with_margin = 13'(signed'(previous_new_score)) + signed'({5'd0, margin});
