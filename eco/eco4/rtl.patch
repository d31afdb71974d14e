--- a/rtl/core/zfeq_core.sv
+++ b/rtl/core/zfeq_core.sv
@@ -45,6 +45,7 @@
   logic        restart;
   logic        drop_responses;
   logic        slot_released;
+  logic        slots_full;
   logic [2:0]  response_k_minus_1;
   logic [31:0] response_codes;
   logic [15:0] response_scramble;
@@ -54,6 +55,7 @@
 
   logic        sample_first;
   logic        last_chip;
+  logic        slot_refused;
   logic        middle_chip;
   logic        middle_gap;
   logic        overrun;
@@ -126,8 +128,10 @@
     .restart            (restart),
     .drop_responses     (drop_responses),
     .slot_released      (slot_released),
+    .slots_full         (slots_full),
     .sample_first       (sample_first),
     .last_chip          (last_chip),
+    .slot_refused       (slot_refused),
     .middle_chip        (middle_chip),
     .middle_gap         (middle_gap),
     .overrun            (overrun),
@@ -159,8 +163,10 @@
     .smp_data      (smp_data),
     .enable        (enable),
     .restart       (restart),
+    .slots_full    (slots_full),
     .sample_first  (sample_first),
     .last_chip     (last_chip),
+    .slot_refused  (slot_refused),
     .middle_chip   (middle_chip),
     .middle_gap    (middle_gap),
     .overrun       (overrun),
--- a/rtl/core/zfeq_row_generator.sv
+++ b/rtl/core/zfeq_row_generator.sv
@@ -88,9 +88,10 @@
   assign issue_band = (issue_element_q < issue_span);
   assign issue_last = (issue_element_q == issue_span + 5'd1);
 
-  // Rows of chip n wait until sample 352+n of the slot is in the ring.
+  // Rows of chip n wait until sample 352+n of the slot is in the ring. After an overrun the writer can be up to 2,815
+  // chips ahead, past chips that the ring has overwritten, and those rows are still generated.
   assign samples_ahead = write_count - block1_q;
-  assign chip_ready = (samples_ahead >= 12'd353) && (samples_ahead < 12'd2048);
+  assign chip_ready = (samples_ahead >= 12'd353) && (samples_ahead < 12'd3072);
   assign can_issue = issue_active_q && (occupancy_q < 3'(DEPTH)) && chip_ready;
 
   assign resp_read_enable = can_issue && issue_band;
--- a/rtl/core/zfeq_sample_ring.sv
+++ b/rtl/core/zfeq_sample_ring.sv
@@ -8,8 +8,10 @@
 
   input  logic        enable,         // committed ENABLE
   input  logic        restart,        // first cycle of ENABLE at 1
+  input  logic        slots_full,     // no room for another received slot
   output logic        sample_first,   // chip 0 of a slot taken
   output logic        last_chip,      // chip 703 of a slot taken
+  output logic        slot_refused,   // chip 703 taken with no room left
   output logic        middle_chip,    // chip 448 of a slot taken
   output logic        middle_gap,     // chip 448 came after a cycle without a sample
   output logic        overrun,
@@ -52,12 +54,14 @@
 
   assign taken = sample_valid_q && enable && !restart;
   assign sample_first = taken && (chip_q == 10'd0);
-  assign last_chip = taken && (chip_q == LAST_CHIP);
+  assign last_chip = taken && (chip_q == LAST_CHIP) && !slots_full;
+  assign slot_refused = taken && (chip_q == LAST_CHIP) && slots_full;
   assign middle_chip = taken && (chip_q == MIDDLE_CHIP);
   assign middle_gap = !taken_previous_q;
   assign unreleased = write_count_q - release_count;
-  // The counters run on 12 bits, so a write count behind the release count (after a restart) reads negative.
-  assign overrun = taken && (unreleased >= 12'd1024) && (unreleased < 12'd2048);
+  // The counters run on 12 bits. Three received slots and most of a fourth put up to 2,815 chips ahead of the
+  // release count, and a write count behind it (after a restart) reads as 3,072 or more.
+  assign overrun = taken && (unreleased >= 12'd1024) && (unreleased < 12'd3072);
   assign busy = (chip_q != 10'd0);
   assign write_count = write_count_q;
 
@@ -69,7 +73,8 @@
     end
   end
 
-  // A restart rewinds a partly received slot to its base, so its chips are written again from chip 0.
+  // A restart rewinds a partly received slot to its base, so its chips are written again from chip 0. A refused
+  // slot is rewound the same way at its last chip.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       chip_q <= 10'd0;
@@ -78,6 +83,9 @@
     end else if (restart) begin
       chip_q <= 10'd0;
       write_count_q <= slot_base_q;
+    end else if (slot_refused) begin
+      chip_q <= 10'd0;
+      write_count_q <= slot_base_q;
     end else if (taken) begin
       write_count_q <= write_count_q + 12'd1;
       if (chip_q == LAST_CHIP) begin
--- a/rtl/core/zfeq_slot_control.sv
+++ b/rtl/core/zfeq_slot_control.sv
@@ -18,9 +18,11 @@
   output logic        restart,
   output logic        drop_responses,
   output logic        slot_released,
+  output logic        slots_full,
 
   input  logic        sample_first,
   input  logic        last_chip,
+  input  logic        slot_refused,
   input  logic        middle_chip,
   input  logic        middle_gap,
   input  logic        overrun,
@@ -112,6 +114,7 @@
   logic [1:0]  response_slot_q;
   logic        slot_start;
   logic        slot_open;
+  logic        restart_drop;
   logic        drop;
   logic [1:0]  slots_received;
   logic [2:0]  descriptor_k_minus_1_q [2];
@@ -124,8 +127,9 @@
   // A restart drops the slot whose samples were arriving. Its number is used again by the restarted slot, which
   // copies the configuration at its own start. The response memory is cleared only if it holds that slot.
   assign slot_open = (next_slot_q != sample_slot_q);
-  assign drop = restart_q && slot_open;
-  assign drop_responses = (drop && (response_slot_q == sample_slot_q)) || slot_released;
+  assign restart_drop = restart_q && slot_open;
+  assign drop = restart_drop || slot_refused;
+  assign drop_responses = (restart_drop && (response_slot_q == sample_slot_q)) || slot_released;
   assign slots_received = sample_slot_q - response_slot_q;
 
   // LATE RELEASE
@@ -137,6 +141,14 @@
 
   assign slot_released = (outputs_pending_q < {1'b0, slots_received}) && !estimates_complete;
 
+  // SLOT LIMIT
+  // A slot whose last chip comes while three slots wait for their rows, or four for their output time, is refused
+  // and dropped as LATE at that chip, so that the slot numbers and the output scheduler's four deadlines never wrap.
+  // Its chips are written over by the next slot, and its last chip still opens an estimate window and holds a
+  // disable, as a received one does. The engine, the back substitution and the reorder buffer hold at most two slots
+  // whose rows are done, so a refused slot is never the response slot and the response memory is left alone.
+  assign slots_full = (slots_received == 2'd3) || outputs_pending_q[2];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       outputs_pending_q <= 3'd0;
@@ -195,7 +207,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       middle_reached_q <= 1'b0;
-    end else if (last_chip || restart) begin
+    end else if (last_chip || slot_refused || restart) begin
       middle_reached_q <= 1'b0;
     end else if (middle_chip) begin
       middle_reached_q <= 1'b1;
@@ -213,7 +225,7 @@
                             || (responses_ready && (middle_reached_q || middle_chip))))
                     || ((slots_received != 2'd0) && !estimates_complete)
                     || slots_received[1]
-                    || (last_chip && ((response_slot_q != sample_slot_q) || !estimates_complete));
+                    || ((last_chip || slot_refused) && ((response_slot_q != sample_slot_q) || !estimates_complete));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -242,7 +254,7 @@
       rate_late_seen_q <= 1'b0;
     end else if (rate_late) begin
       rate_late_seen_q <= 1'b1;
-    end else if (last_chip || restart) begin
+    end else if (last_chip || slot_refused || restart) begin
       rate_late_seen_q <= 1'b0;
     end
   end
@@ -271,7 +283,7 @@
         window_active_q <= 1'b0;
       end
       window_count_q <= window_count_q + 9'd1;
-    end else if (last_chip && !estimates_in_time && !rate_late_seen_q) begin
+    end else if ((last_chip || slot_refused) && !estimates_in_time && !rate_late_seen_q) begin
       window_active_q <= 1'b1;
       window_slot_q <= sample_slot_q;
       window_count_q <= 9'd1;
@@ -306,7 +318,7 @@
       window_late_count_q <= 8'd0;
     end else begin
       slot_count_q <= slot_count_q + 32'(slot_sent);
-      late_count_q <= event_count(late_count_q, 2'(slot_late),
+      late_count_q <= event_count(late_count_q, 2'(slot_late) + 2'(slot_refused),
                                   snapshot_take ? late_count_q : sts_snapshot[63:56]);
       overrun_count_q <= event_count(overrun_count_q, 2'(overrun),
                                      snapshot_take ? overrun_count_q : sts_snapshot[71:64]);
@@ -349,6 +361,10 @@
   assign busy = units_busy || (in_flight_q != 3'd0) || window_active_q;
   assign snapshot_take = status_request && !sts_ack;
 
+  // ASSERTIONS
+  refused_not_response: assert property (@(posedge clk) disable iff (!rst_n)
+    slot_refused |-> response_slot_q != sample_slot_q);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sts_ack <= 1'b0;
