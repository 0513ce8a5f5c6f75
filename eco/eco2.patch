diff -ru a/rtl/acr.sv b/rtl/acr.sv
--- a/rtl/acr.sv
+++ b/rtl/acr.sv
@@ -465,6 +465,7 @@
   logic [10:0] cfg_num_candidates;
   logic        search_hold;
   logic        best_clear;
+  logic [7:0]  margin;
   logic        search_busy;
   logic [15:0] search_cycles;
   logic [9:0]  best_index;
@@ -558,6 +559,7 @@
     .cfg_num_slots       (cfg_num_slots),
     .cfg_num_candidates  (cfg_num_candidates),
     .best_clear          (best_clear),
+    .margin              (margin),
     .dropped_frames      (dropped_frames),
     .result_valid        (result_valid),
     .result_channel      (result_channel),
@@ -666,6 +668,7 @@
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
@@ -85,6 +86,7 @@
       cfg_num_channels <= 6'd32;
       cfg_num_slots <= 5'd16;
       cfg_num_candidates <= 11'd1024;
+      margin <= 8'd0;
     end else if (local_write) begin
       case (access_address)
         16'h0001: begin
@@ -115,6 +117,9 @@
             cfg_num_candidates <= access_write_data[10:0];
           end
         end
+        16'h000D: begin
+          margin <= access_write_data[7:0];
+        end
         default: begin
         end
       endcase
@@ -168,6 +173,7 @@
       16'h000A: local_read_data = {15'd0, stat_segment_cycles};
       16'h000B: local_read_data = {16'd0, search_cycles};
       16'h000C: local_read_data = {9'd0, best_valid, best_score, best_index};
+      16'h000D: local_read_data = {24'd0, margin};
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
@@ -615,14 +615,6 @@
 
   // Replace the best only when the new top score beats the previous best's new score plus the
   // margin. The margin comes from tie cells so that a metal change can turn them into a register.
-  acr_tie #(.VALUE(1'b0)) u_margin_tie0 (.level(margin[0]));
-  acr_tie #(.VALUE(1'b0)) u_margin_tie1 (.level(margin[1]));
-  acr_tie #(.VALUE(1'b0)) u_margin_tie2 (.level(margin[2]));
-  acr_tie #(.VALUE(1'b0)) u_margin_tie3 (.level(margin[3]));
-  acr_tie #(.VALUE(1'b0)) u_margin_tie4 (.level(margin[4]));
-  acr_tie #(.VALUE(1'b0)) u_margin_tie5 (.level(margin[5]));
-  acr_tie #(.VALUE(1'b0)) u_margin_tie6 (.level(margin[6]));
-  acr_tie #(.VALUE(1'b0)) u_margin_tie7 (.level(margin[7]));
 
   assign best_bank = best_index[9];
   assign previous_new_score = best_bank ? score_capture[1][11:0] : score_capture[0][11:0];
