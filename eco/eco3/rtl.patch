--- a/rtl/core/zfeq_core.sv
+++ b/rtl/core/zfeq_core.sv
@@ -44,6 +44,7 @@
   logic        enable;
   logic        restart;
   logic        drop_responses;
+  logic        slot_released;
   logic [2:0]  response_k_minus_1;
   logic [31:0] response_codes;
   logic [15:0] response_scramble;
@@ -124,6 +125,7 @@
     .enable             (enable),
     .restart            (restart),
     .drop_responses     (drop_responses),
+    .slot_released      (slot_released),
     .sample_first       (sample_first),
     .last_chip          (last_chip),
     .middle_chip        (middle_chip),
@@ -204,6 +206,7 @@
     .scan_en           (scan_en),
     .engine_start      (engine_start),
     .engine_k_minus_1  (engine_k_minus_1),
+    .skip_slot         (slot_released),
     .write_count       (write_count),
     .release_count     (release_count),
     .ring_read_request (ring_read_request),
@@ -290,6 +293,7 @@
     .result_data      (result_data),
     .result_k_minus_1 (result_k_minus_1),
     .backsub_done     (backsub_done),
+    .slot_released    (slot_released),
     .reorder_free     (reorder_free),
     .sym_valid        (sym_valid),
     .sym_data         (sym_data),
--- a/rtl/core/zfeq_output_scheduler.sv
+++ b/rtl/core/zfeq_output_scheduler.sv
@@ -10,6 +10,7 @@
   input  logic [23:0] result_data,
   input  logic [2:0]  result_k_minus_1,
   input  logic        backsub_done,
+  input  logic        slot_released,    // a dropped slot that will send no results
   output logic        reorder_free,
   output logic        sym_valid,
   output logic [47:0] sym_data,
@@ -47,7 +48,7 @@
   logic       read_stage;
 
   assign unit_busy = last_chip || deadline_count != 3'd0 || state != EMPTY || result_valid || backsub_done
-                     || read_stage || sym_valid || late || slot_output || !rst_n;
+                     || read_stage || sym_valid || late || slot_output || slot_released || !rst_n;
 
   // Both clocks run during reset, so the reset reaches every flop behind the gates even when rst_n has no edge.
   zfeq_clock_gate u_clock_gate (
@@ -89,7 +90,8 @@
 
   // REORDER STATE
   // A slot whose deadline comes before its backsub_done is dropped. Its results are written but never read, and the
-  // next slot's results overwrite every word. drop_pending counts dropped slots whose results have not begun.
+  // next slot's results overwrite every word. drop_pending counts dropped slots whose results have not begun, and a
+  // released slot, which never sends any, leaves it.
   logic       start_stream;
   logic       drop_slot;
   logic [2:0] drop_pending;
@@ -112,13 +114,13 @@
     end else begin
       late <= drop_slot;
       slot_output <= stream_end;
-      drop_pending <= drop_pending + {2'b00, drop_slot && state != FILL};
+      drop_pending <= drop_pending + {2'b00, drop_slot && state != FILL} - {2'b00, slot_released};
       case (state)
         EMPTY: begin
           if (result_valid) begin
             if (drop_pending != 3'd0 || drop_slot) begin
               state <= DISCARD;
-              drop_pending <= drop_pending + {2'b00, drop_slot} - 3'd1;
+              drop_pending <= drop_pending + {2'b00, drop_slot} - {2'b00, slot_released} - 3'd1;
             end else begin
               state <= FILL;
             end
--- a/rtl/core/zfeq_response_builder.sv
+++ b/rtl/core/zfeq_response_builder.sv
@@ -9,7 +9,7 @@
 
   input  logic        enable,           // committed ENABLE
   input  logic        restart,          // first cycle of ENABLE at 1
-  input  logic        drop,             // the restart drops the slot held here
+  input  logic        drop,             // the slot held here is dropped
   input  logic [2:0]  k_minus_1,        // descriptor of the slot in the response memory
   input  logic [31:0] codes,
   input  logic [15:0] scramble,
@@ -62,7 +62,7 @@
 
   assign accepting = (state_q == IDLE) || ((state_q == FILL) && !word_count_q[8]);
   assign taken = est_valid_q && enable && !restart;
-  assign accept = taken && accepting;
+  assign accept = taken && accepting && !drop;
 
   assign estimate_first = accept && (word_count_q == 9'd0);
   assign estimates_done = accept && (word_count_q[7:0] == {k_minus_1, 5'd31});
--- a/rtl/core/zfeq_row_generator.sv
+++ b/rtl/core/zfeq_row_generator.sv
@@ -6,6 +6,7 @@
 
   input  logic        engine_start,
   input  logic [2:0]  engine_k_minus_1,
+  input  logic        skip_slot,        // a slot's chips are released unread
 
   input  logic [11:0] write_count,
   output logic [11:0] release_count,
@@ -43,7 +44,7 @@
   // The clock also runs in reset, so the reset reaches every flop even without an edge on rst_n.
   zfeq_clock_gate u_clock_gate (
     .clk         (clk),
-    .enable      (busy || engine_start || !rst_n),
+    .enable      (busy || engine_start || skip_slot || !rst_n),
     .test_enable (scan_en),
     .gated_clk   (gated_clk)
   );
@@ -144,6 +145,8 @@
           resp_address_q <= resp_address_q + 8'd31;
         end
       end
+    end else if (skip_slot) begin
+      block1_q <= block1_q + 12'd704;
     end
   end
 
--- a/rtl/core/zfeq_slot_control.sv
+++ b/rtl/core/zfeq_slot_control.sv
@@ -17,6 +17,7 @@
   output logic        enable,
   output logic        restart,
   output logic        drop_responses,
+  output logic        slot_released,
 
   input  logic        sample_first,
   input  logic        last_chip,
@@ -124,9 +125,26 @@
   // copies the configuration at its own start. The response memory is cleared only if it holds that slot.
   assign slot_open = (next_slot_q != sample_slot_q);
   assign drop = restart_q && slot_open;
-  assign drop_responses = drop && (response_slot_q == sample_slot_q);
+  assign drop_responses = (drop && (response_slot_q == sample_slot_q)) || slot_released;
   assign slots_received = sample_slot_q - response_slot_q;
 
+  // LATE RELEASE
+  // Slots reach their output time in order, so a received slot older than the last outputs_pending_q ones has been
+  // dropped as LATE. If that is the response slot and it still lacks estimate words, it gives up the response memory
+  // and its ring chips at once, so that the words and samples that follow belong to the next slot and no disable
+  // waits for it.
+  logic [2:0] outputs_pending_q;        // slots with every sample in and no output yet
+
+  assign slot_released = (outputs_pending_q < {1'b0, slots_received}) && !estimates_complete;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      outputs_pending_q <= 3'd0;
+    end else begin
+      outputs_pending_q <= outputs_pending_q + 3'(last_chip) - 3'(slot_sent) - 3'(slot_late);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       next_slot_q <= 2'd0;
@@ -141,7 +159,7 @@
       if (last_chip) begin
         sample_slot_q <= sample_slot_q + 2'd1;
       end
-      if (rows_done) begin
+      if (rows_done || slot_released) begin
         response_slot_q <= response_slot_q + 2'd1;
       end
     end
@@ -261,11 +279,23 @@
   end
 
   // STATUS COUNTERS
+  // The register side sets a flag when a count differs from its last snapshot. An event count therefore stops one
+  // short of the value it had in the last snapshot, since 256 events between two snapshots would otherwise wrap onto
+  // it and set nothing.
   logic [31:0] slot_count_q;
   logic [7:0]  late_count_q;
   logic [7:0]  overrun_count_q;
   logic [7:0]  early_count_q;
   logic [7:0]  window_late_count_q;
+  logic        snapshot_take;
+
+  function automatic logic [7:0] event_count(input logic [7:0] count, input logic [1:0] events,
+                                             input logic [7:0] sent);
+    logic [8:0] ahead;
+
+    ahead = {1'b0, count - sent} + {7'd0, events};
+    return ahead[8] ? (sent - 8'd1) : (count + {6'd0, events});
+  endfunction
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -276,10 +306,14 @@
       window_late_count_q <= 8'd0;
     end else begin
       slot_count_q <= slot_count_q + 32'(slot_sent);
-      late_count_q <= late_count_q + 8'(slot_late);
-      overrun_count_q <= overrun_count_q + 8'(overrun);
-      early_count_q <= early_count_q + 8'(estimate_early);
-      window_late_count_q <= window_late_count_q + 8'(window_expired) + 8'(rate_late);
+      late_count_q <= event_count(late_count_q, 2'(slot_late),
+                                  snapshot_take ? late_count_q : sts_snapshot[63:56]);
+      overrun_count_q <= event_count(overrun_count_q, 2'(overrun),
+                                     snapshot_take ? overrun_count_q : sts_snapshot[71:64]);
+      early_count_q <= event_count(early_count_q, 2'(estimate_early),
+                                   snapshot_take ? early_count_q : sts_snapshot[79:72]);
+      window_late_count_q <= event_count(window_late_count_q, 2'(window_expired) + 2'(rate_late),
+                                         snapshot_take ? window_late_count_q : sts_snapshot[87:80]);
     end
   end
 
@@ -313,12 +347,13 @@
   end
 
   assign busy = units_busy || (in_flight_q != 3'd0) || window_active_q;
+  assign snapshot_take = status_request && !sts_ack;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sts_ack <= 1'b0;
       sts_snapshot <= 89'd0;
-    end else if (status_request && !sts_ack) begin
+    end else if (snapshot_take) begin
       sts_ack <= 1'b1;
       sts_snapshot <= {busy, window_late_count_q, early_count_q, overrun_count_q, late_count_q, engine_cycles,
                        slot_count_q};
