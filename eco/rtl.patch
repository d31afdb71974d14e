--- a/rtl/core/zfeq_core.sv
+++ b/rtl/core/zfeq_core.sv
@@ -43,6 +43,7 @@
   // SLOT CONTROL
   logic        enable;
   logic        restart;
+  logic        drop_responses;
   logic [2:0]  response_k_minus_1;
   logic [31:0] response_codes;
   logic [15:0] response_scramble;
@@ -122,6 +123,7 @@
     .sts_snapshot       (sts_snapshot),
     .enable             (enable),
     .restart            (restart),
+    .drop_responses     (drop_responses),
     .sample_first       (sample_first),
     .last_chip          (last_chip),
     .middle_chip        (middle_chip),
@@ -178,6 +180,7 @@
     .est_data           (est_data),
     .enable             (enable),
     .restart            (restart),
+    .drop               (drop_responses),
     .k_minus_1          (response_k_minus_1),
     .codes              (response_codes),
     .scramble           (response_scramble),
--- a/rtl/core/zfeq_response_builder.sv
+++ b/rtl/core/zfeq_response_builder.sv
@@ -9,6 +9,7 @@
 
   input  logic        enable,           // committed ENABLE
   input  logic        restart,          // first cycle of ENABLE at 1
+  input  logic        drop,             // the restart drops the slot held here
   input  logic [2:0]  k_minus_1,        // descriptor of the slot in the response memory
   input  logic [31:0] codes,
   input  logic [15:0] scramble,
@@ -95,7 +96,7 @@
           end
         end
         FILL: begin
-          if (restart && !word_count_q[8]) begin
+          if (drop) begin
             state_q <= IDLE;
             word_count_q <= 9'd0;
           end else if (build_finished) begin
@@ -109,7 +110,10 @@
           end
         end
         READY: begin
-          if (engine_start) begin
+          if (drop) begin
+            state_q <= IDLE;
+            word_count_q <= 9'd0;
+          end else if (engine_start) begin
             state_q <= IN_USE;
           end
         end
@@ -159,7 +163,7 @@
       output_q <= 5'd0;
       tap_q <= 4'd0;
       result_address_q <= 8'd0;
-    end else if (state_q != FILL || restart) begin
+    end else if (state_q != FILL || drop) begin
       phase_q <= READ;
       build_code_q <= 3'd0;
       output_q <= 5'd0;
@@ -222,6 +226,8 @@
       for (int stage = 0; stage < 3; stage++) begin
         read_turns_q[stage] <= 2'd0;
       end
+    end else if (drop) begin
+      read_valid_q <= 3'd0;
     end else begin
       read_valid_q <= {read_valid_q[1:0], read_issue};
       read_first_q <= {read_first_q[1:0], tap_q == first_tap};
@@ -278,7 +284,9 @@
           accumulator_q[part] <= accumulator_next[part];
         end
       end
-      if (read_valid_q[2] && read_last_q[2]) begin
+      if (drop) begin
+        result_pending_q <= 1'b0;
+      end else if (read_valid_q[2] && read_last_q[2]) begin
         result_pending_q <= 1'b1;
       end else if (write_issue || state_q != FILL) begin
         result_pending_q <= 1'b0;
--- a/rtl/core/zfeq_slot_control.sv
+++ b/rtl/core/zfeq_slot_control.sv
@@ -16,6 +16,7 @@
 
   output logic        enable,
   output logic        restart,
+  output logic        drop_responses,
 
   input  logic        sample_first,
   input  logic        last_chip,
@@ -53,6 +54,8 @@
   logic [15:0] committed_scramble_q;
   logic        restart_q;
   logic        take_config;
+  logic        disable_pending_q;
+  logic        enable_hold;
 
   zfeq_sync #(
     .RESET_VALUE (1'b0)
@@ -65,6 +68,8 @@
 
   assign take_config = cfg_request && !cfg_ack;
 
+  // An ENABLE of 0 waits while a slot needs more input to finish, so that no slot is cut off that can no longer be
+  // dropped cleanly: one whose factorization can start or has started, or one whose samples are all in.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_ack <= 1'b0;
@@ -73,16 +78,24 @@
       committed_codes_q <= 32'd0;
       committed_scramble_q <= 16'd0;
       restart_q <= 1'b0;
+      disable_pending_q <= 1'b0;
     end else begin
       restart_q <= take_config && cfg_enable && !committed_enable_q;
       if (take_config) begin
         cfg_ack <= 1'b1;
-        committed_enable_q <= cfg_enable;
+        committed_enable_q <= cfg_enable || (enable_hold && committed_enable_q);
         committed_k_minus_1_q <= cfg_k_minus_1;
         committed_codes_q <= cfg_codes;
         committed_scramble_q <= cfg_scramble;
-      end else if (!cfg_request) begin
-        cfg_ack <= 1'b0;
+        disable_pending_q <= !cfg_enable && enable_hold && committed_enable_q;
+      end else begin
+        if (!cfg_request) begin
+          cfg_ack <= 1'b0;
+        end
+        if (disable_pending_q && !enable_hold) begin
+          committed_enable_q <= 1'b0;
+          disable_pending_q <= 1'b0;
+        end
       end
     end
   end
@@ -97,6 +110,9 @@
   logic [1:0]  sample_slot_q;
   logic [1:0]  response_slot_q;
   logic        slot_start;
+  logic        slot_open;
+  logic        drop;
+  logic [1:0]  slots_received;
   logic [2:0]  descriptor_k_minus_1_q [2];
   logic [31:0] descriptor_codes_q [2];
   logic [15:0] descriptor_scramble_q [2];
@@ -104,13 +120,22 @@
   assign slot_start = (sample_first && (sample_slot_q == next_slot_q))
                    || (estimate_first && (response_slot_q == next_slot_q));
 
+  // A restart drops the slot whose samples were arriving. Its number is used again by the restarted slot, which
+  // copies the configuration at its own start. The response memory is cleared only if it holds that slot.
+  assign slot_open = (next_slot_q != sample_slot_q);
+  assign drop = restart_q && slot_open;
+  assign drop_responses = drop && (response_slot_q == sample_slot_q);
+  assign slots_received = sample_slot_q - response_slot_q;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       next_slot_q <= 2'd0;
       sample_slot_q <= 2'd0;
       response_slot_q <= 2'd0;
     end else begin
-      if (slot_start) begin
+      if (drop) begin
+        next_slot_q <= sample_slot_q;
+      end else if (slot_start) begin
         next_slot_q <= next_slot_q + 2'd1;
       end
       if (last_chip) begin
@@ -143,7 +168,8 @@
   // ENGINE START
   // The slot in the response memory may start once data chip 448 of it has been taken, or once all its samples
   // are in. At chip rate with K = 8 the rows then never wait for a sample, so ENGINE_CYCLES counts the
-  // factorization alone, and a small K still waits for its block-2 samples row by row.
+  // factorization alone, and a small K still waits for its block-2 samples row by row. A slot whose samples are still
+  // arriving starts only with ENABLE 1, and never in the restart cycle that drops it.
   logic engine_start_q;
   logic middle_reached_q;
   logic samples_far_enough;
@@ -160,12 +186,23 @@
 
   assign samples_far_enough = (response_slot_q != sample_slot_q) || middle_reached_q;
 
+  // ENABLE HOLD
+  // Held while the open slot can start or has started its factorization, while a slot with all its samples still
+  // lacks estimates, and while two slots wait for the response memory. Chip 448 and the last chip count from the
+  // cycle that takes them, since the state they change is seen only after that edge.
+  assign enable_hold = (slot_open && (response_slot_q == sample_slot_q)
+                        && (row_generator_busy || engine_start_q
+                            || (responses_ready && (middle_reached_q || middle_chip))))
+                    || ((slots_received != 2'd0) && !estimates_complete)
+                    || slots_received[1]
+                    || (last_chip && ((response_slot_q != sample_slot_q) || !estimates_complete));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       engine_start_q <= 1'b0;
     end else begin
       engine_start_q <= responses_ready && samples_far_enough && fin_free && !engine_busy && !row_generator_busy
-                        && !engine_start_q;
+                        && !engine_start_q && (enable || (response_slot_q != sample_slot_q)) && !drop_responses;
     end
   end
 
@@ -259,16 +296,16 @@
     .data_out (status_request)
   );
 
-  // A slot is in flight from its start until its symbols have left or it was dropped as late.
+  // A slot is in flight from its start until its symbols have left, or it was dropped as late or by a restart.
   logic [2:0] in_flight_q;
   logic [2:0] in_flight_next;
 
-  assign in_flight_next = in_flight_q + 3'(slot_start) - 3'(slot_sent) - 3'(slot_late);
+  assign in_flight_next = in_flight_q + 3'(slot_start) - 3'(slot_sent) - 3'(slot_late) - 3'(drop);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       in_flight_q <= 3'd0;
-    end else if (in_flight_q + 3'(slot_start) < 3'(slot_sent) + 3'(slot_late)) begin
+    end else if (in_flight_q + 3'(slot_start) < 3'(slot_sent) + 3'(slot_late) + 3'(drop)) begin
       in_flight_q <= 3'd0;
     end else begin
       in_flight_q <= in_flight_next;
