diff -ruN a/rtl/lane/gsc_lane.sv b/rtl/lane/gsc_lane.sv
--- a/rtl/lane/gsc_lane.sv
+++ b/rtl/lane/gsc_lane.sv
@@ -63,8 +63,6 @@
   logic [1:0]  snap_word_q;
   logic        snap_start_q;
   logic        snap_new_dir_q;
-  logic        snap_end_q;
-  logic [8:0]  snap_last_q;
   logic [63:0] snap_data_q;
 
   logic        srsp_valid_q;
@@ -84,8 +82,6 @@
       snap_word_q <= '0;
       snap_start_q <= 1'b0;
       snap_new_dir_q <= 1'b0;
-      snap_end_q <= 1'b0;
-      snap_last_q <= '0;
       srsp_valid_q <= 1'b0;
       srsp_kind_q <= 1'b0;
       srsp_slot_q <= '0;
@@ -98,8 +94,6 @@
       snap_word_q <= snap_word;
       snap_start_q <= snap_start;
       snap_new_dir_q <= snap_new_dir;
-      snap_end_q <= snap_end;
-      snap_last_q <= snap_last;
       srsp_valid_q <= srsp_valid;
       srsp_kind_q <= srsp_kind;
       srsp_slot_q <= srsp_slot;
@@ -116,12 +110,6 @@
     srsp_exp_q <= srsp_exp;
   end
 
-  logic pulse_start;
-  logic pulse_end;
-
-  assign pulse_start = snap_valid_q && snap_word_q == 2'd0 && snap_start_q;
-  assign pulse_end = pulse_start && snap_end_q;
-
   // Units
 
   logic        sample_request;
@@ -204,7 +192,6 @@
     .cfg_adapt_en      (cfg_adapt_en_q),
     .cfg_warm_en       (cfg_warm_en_q),
     .cfg_diag_load     (cfg_diag_load_q),
-    .pulse_start       (pulse_start),
     .arrival_count     (arrival_count),
     .first_flags       (first_flags),
     .new_dir_flags     (new_dir_flags),
@@ -361,7 +348,6 @@
     .clk          (clk),
     .rst_n        (rst_n),
     .test_mode    (test_mode),
-    .lane_id      (lane_id),
     .read_enable  (weight_read),
     .write_enable (weight_write),
     .index        (weight_index),
@@ -372,9 +358,7 @@
     .stored_epoch (stored_epoch),
     .flag_write   (flag_write),
     .flag_valid   (flag_valid),
-    .flag_epoch   (flag_epoch),
-    .pulse_end    (pulse_end),
-    .pulse_last   (snap_last_q)
+    .flag_epoch   (flag_epoch)
   );
 
   output_unit u_output_unit (
diff -ruN a/rtl/lane/lane_sequencer.sv b/rtl/lane/lane_sequencer.sv
--- a/rtl/lane/lane_sequencer.sv
+++ b/rtl/lane/lane_sequencer.sv
@@ -16,7 +16,6 @@
   input  logic [3:0]  cfg_diag_load,
 
   // arrivals
-  input  logic        pulse_start,
   input  logic [6:0]  arrival_count,
   input  logic [63:0] first_flags,
   input  logic [63:0] new_dir_flags,
@@ -94,7 +93,6 @@
   logic        warm_en [4];
   logic [3:0]  diag_load [4];
   logic        epoch [4];
-  logic [5:0]  pulse [4];
   logic        last [4];
   logic [1:0]  iteration [4];
   logic [26:0] num [4];
@@ -110,9 +108,7 @@
   logic [1:0]  vec_op_q;
   logic [1:0]  vec_slot_q;
   logic [1:0]  mac_slot_q;
-  logic [5:0]  arrival_pulse;
   logic        keep_flag;
-  logic        keep_at_limit;
 
   logic        mac_engaged;
   logic        vec_engaged;
@@ -120,11 +116,7 @@
   assign mac_engaged = mac_start | mac_busy;
   assign vec_engaged = vec_start | vec_busy;
   assign mac_state_grant = mac_state_request & ~vec_engaged;
-
-  // The vector unit takes vec_keep with vec_start and writes the flag in the
-  // next cycle, after the clear of a pulse start in the vec_start cycle. Such
-  // a start withdraws a keep that had one start to spare.
-  assign vec_keep = keep_flag && !(pulse_start && keep_at_limit);
+  assign vec_keep = keep_flag;
 
   function automatic logic [1:0] age(input logic [1:0] slot, input logic [1:0] oldest);
     return slot - oldest;
@@ -155,7 +147,7 @@
   logic [8:0]  next_gate;
   logic        pulse_known;
   logic        walk_epoch;
-  logic [5:0]  walk_pulse;
+  logic [9:0]  previous_gates;
   logic [20:0] window;
   logic [6:0]  available;
   logic        found;
@@ -248,7 +240,7 @@
       next_gate <= '0;
       pulse_known <= 1'b0;
       walk_epoch <= 1'b0;
-      walk_pulse <= 6'd1;
+      previous_gates <= '0;
       window <= '0;
       available <= '0;
       found <= 1'b0;
@@ -282,12 +274,12 @@
           if (found && found_last < 10'(next_gate)) begin
             base <= base + 7'(found_last) + 7'd1;
             pulse_known <= 1'b0;
-            walk_pulse <= walk_pulse + 6'd1;
+            previous_gates <= found_last + 10'd1;
           end else if (start_gate) begin
             if (found && 10'(next_gate) + 10'd4 > found_last) begin
               base <= base + 7'(found_last) + 7'd1;
               pulse_known <= 1'b0;
-              walk_pulse <= walk_pulse + 6'd1;
+              previous_gates <= found_last + 10'd1;
             end else begin
               next_gate <= next_gate + 9'd4;
             end
@@ -367,7 +359,6 @@
         warm_en[s] <= 1'b0;
         diag_load[s] <= '0;
         epoch[s] <= 1'b0;
-        pulse[s] <= '0;
         last[s] <= 1'b0;
         iteration[s] <= '0;
         num[s] <= '0;
@@ -380,7 +371,6 @@
       head <= '0;
       count <= '0;
       outstanding <= 1'b0;
-      arrival_pulse <= '0;
       vec_op_q <= OP_LOAD;
       vec_slot_q <= '0;
       mac_slot_q <= '0;
@@ -399,7 +389,6 @@
       vec_exponent <= '0;
       vec_epoch <= 1'b0;
       keep_flag <= 1'b0;
-      keep_at_limit <= 1'b0;
       out_start <= 1'b0;
       out_gate <= '0;
       out_last <= 1'b0;
@@ -411,14 +400,9 @@
     end else begin
       mac_start <= 1'b0;
       vec_start <= 1'b0;
-      keep_at_limit <= 1'b0;
       out_start <= 1'b0;
       sreq_valid <= 1'b0;
 
-      if (pulse_start) begin
-        arrival_pulse <= arrival_pulse + 6'd1;
-      end
-
       // gate start
       if (start_gate) begin
         phase[tail] <= LOAD;
@@ -426,10 +410,10 @@
         ring[tail] <= position[5:0];
         below[tail] <= start_below;
         quiet[tail] <= start_quiet;
-        warm_en[tail] <= cfg_warm_en;
+        // A gate warm-starts only from the same gate of the pulse just before.
+        warm_en[tail] <= cfg_warm_en && 10'(next_gate) < previous_gates;
         diag_load[tail] <= cfg_diag_load;
         epoch[tail] <= walk_epoch;
-        pulse[tail] <= walk_pulse;
         last[tail] <= start_last;
         iteration[tail] <= '0;
       end
@@ -462,9 +446,7 @@
       // vector unit
       if (vector_dispatch) begin
         logic [1:0] chosen;
-        logic [5:0] starts_since;
         chosen = vector_choice[1:0];
-        starts_since = 6'(arrival_pulse + 6'(pulse_start) - pulse[chosen]);
         phase[chosen] <= VECTOR;
         vec_slot_q <= chosen;
         vec_start <= 1'b1;
@@ -493,12 +475,7 @@
           default: begin
             vec_op <= OP_SAMPLE;
             vec_op_q <= OP_SAMPLE;
-            // Weights of a gate whose pulse is two or more starts old are not
-            // validated, because the clear at the start between has passed them.
-            // A start in this cycle is counted here and one in the next cycle
-            // by keep_at_limit.
-            keep_flag <= !quiet[chosen] && starts_since <= 6'd1;
-            keep_at_limit <= starts_since == 6'd1;
+            keep_flag <= !quiet[chosen];
             out_start <= 1'b1;
             out_gate <= gate[chosen];
             out_last <= last[chosen];
diff -ruN a/rtl/lane/weight_store.sv b/rtl/lane/weight_store.sv
--- a/rtl/lane/weight_store.sv
+++ b/rtl/lane/weight_store.sv
@@ -3,7 +3,6 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_mode,
-  input  logic [1:0]  lane_id,
 
   // weight words
   input  logic        read_enable,
@@ -18,17 +17,11 @@
   output logic        stored_epoch,
   input  logic        flag_write,
   input  logic        flag_valid,
-  input  logic        flag_epoch,
-
-  // end of a pulse reported with the next pulse start
-  input  logic        pulse_end,
-  input  logic [8:0]  pulse_last
+  input  logic        flag_epoch
 );
 
   logic [127:0] valid_flags;
   logic [127:0] epoch_flags;
-  logic [7:0]   first_cleared;
-  logic [127:0] clear_mask;
 
   sram_512x64 u_sram (
     .clk          (clk),
@@ -43,26 +36,13 @@
   assign stored_valid = valid_flags[index];
   assign stored_epoch = epoch_flags[index];
 
-  // Gate 4j + lane_id lies above the last gate from index j = first_cleared on.
-  always_comb begin
-    if (pulse_last < {7'd0, lane_id}) begin
-      first_cleared = 8'd0;
-    end else begin
-      first_cleared = 8'((pulse_last - {7'd0, lane_id}) >> 2) + 8'd1;
-    end
-    clear_mask = pulse_end ? ({128{1'b1}} << first_cleared) : '0;
-  end
-
-  // A clear in the same cycle as a flag write wins.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       valid_flags <= '0;
       epoch_flags <= '0;
     end else begin
       for (int j = 0; j < 128; j++) begin
-        if (clear_mask[j]) begin
-          valid_flags[j] <= 1'b0;
-        end else if (flag_write && index == 7'(j)) begin
+        if (flag_write && index == 7'(j)) begin
           valid_flags[j] <= flag_valid;
           epoch_flags[j] <= flag_epoch;
         end
