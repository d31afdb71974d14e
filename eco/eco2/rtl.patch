--- a/rtl/top/zfeq_power_ctrl.sv
+++ b/rtl/top/zfeq_power_ctrl.sv
@@ -8,6 +8,7 @@
   output logic       pwr_req,
   output logic       clamp_open_request,
   output logic       domain_release_request,
+  output logic       supply_lost,           // one cycle, pwr_ack seen at 0 with the domain up
   output logic [2:0] state
 );
 
@@ -31,6 +32,8 @@
   logic       pwr_req_q;
   logic       open_q;
   logic       release_q;
+  logic       ack_lost;
+  logic       lost_q;
 
   // SUPPLY ACKNOWLEDGE
   // The open switch is synchronized rather than pwr_ack, so the reset value 0
@@ -105,8 +108,18 @@
         state_next = OFF;
       end
     endcase
+
+    // A supply that is no longer acknowledged from SETTLE to ON ends the
+    // sequence as a power-down would, so the domain reset is released and the
+    // clamps open only after pwr_ack was seen at 1 from SETTLE on.
+    if (ack_lost) begin
+      state_next = CLOSE;
+      count_next = CLOSE_CYCLES;
+    end
   end
 
+  assign ack_lost = ack_low_synced && ((state_q == SETTLE) || (state_q == RELEASE) || (state_q == ON));
+
   // STATE AND OUTPUT FLOPS
   // Every output that leaves this clock domain comes straight from a flop.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -116,12 +129,14 @@
       pwr_req_q <= 1'b0;
       open_q    <= 1'b0;
       release_q <= 1'b0;
+      lost_q    <= 1'b0;
     end else begin
       state_q   <= state_next;
       count_q   <= count_next;
       pwr_req_q <= (state_next != OFF) && (state_next != DROP);
       open_q    <= state_next == ON;
       release_q <= (state_next == RELEASE) || (state_next == ON);
+      lost_q    <= ack_lost;
     end
   end
 
@@ -131,6 +146,7 @@
 
   assign clamp_open_request     = open_q;
   assign domain_release_request = release_q;
+  assign supply_lost            = lost_q;
   assign state                  = state_q;
 
 endmodule
--- a/rtl/top/zfeq_regs.sv
+++ b/rtl/top/zfeq_regs.sv
@@ -14,6 +14,7 @@
   output logic        rst_sync_n,       // for the power controller
   output logic        power_request,
   input  logic [2:0]  power_state,
+  input  logic        supply_lost,      // one cycle, from the power controller
   input  logic        core_rst_n,       // the core's combined reset, asynchronous
 
   output logic        cfg_req,
@@ -86,8 +87,8 @@
   logic [7:0]  est_late_count_q;
   logic        busy_q;
   logic [3:0]  changed_q;           // counts that moved in the last snapshot
-  logic [3:0]  sticky_q;
-  logic [3:0]  clear_mask;
+  logic [4:0]  sticky_q;
+  logic [4:0]  clear_mask;
 
   logic        core_on;
   logic        ready;
@@ -154,7 +155,7 @@
       ADDR_SCRAMBLE:      read_value = {16'd0, scramble_q};
       ADDR_COMMIT:        read_value = {31'd0, pending_q};
       ADDR_POWER:         read_value = {25'd0, power_state, 3'd0, request_q};
-      ADDR_STATUS:        read_value = {21'd0, core_on, ready, busy_q, 4'd0, sticky_q};
+      ADDR_STATUS:        read_value = {21'd0, core_on, ready, busy_q, 3'd0, sticky_q};
       ADDR_SLOT_COUNT:    read_value = slot_count_q;
       ADDR_ENGINE_CYCLES: read_value = {8'd0, engine_cycles_q};
       default:            read_value = '0;
@@ -178,7 +179,6 @@
       k_minus_1_q <= '0;
       codes_q     <= '0;
       scramble_q  <= '0;
-      request_q   <= 1'b0;
     end else if (write) begin
       if (reg_addr == ADDR_CTRL) begin
         enable_q    <= reg_wdata[0];
@@ -190,9 +190,18 @@
       if (reg_addr == ADDR_SCRAMBLE) begin
         scramble_q <= reg_wdata[15:0];
       end
-      if (reg_addr == ADDR_POWER) begin
-        request_q <= reg_wdata[0];
-      end
+    end
+  end
+
+  // A lost supply clears REQUEST, so the domain stays off until it is asked
+  // for again. The loss wins over a POWER write in the same cycle.
+  always_ff @(posedge clk or negedge rst_sync_n) begin
+    if (!rst_sync_n) begin
+      request_q <= 1'b0;
+    end else if (supply_lost) begin
+      request_q <= 1'b0;
+    end else if (write && (reg_addr == ADDR_POWER)) begin
+      request_q <= reg_wdata[0];
     end
   end
 
@@ -329,13 +338,13 @@
   // Flags are set one cycle after the capture. A core reset that meets the
   // capture edge clears changed_q first, so a partly reset snapshot sets no flag.
   // A set wins over a write-one-to-clear in the same cycle.
-  assign clear_mask = (write && (reg_addr == ADDR_STATUS)) ? reg_wdata[3:0] : 4'd0;
+  assign clear_mask = (write && (reg_addr == ADDR_STATUS)) ? reg_wdata[4:0] : 5'd0;
 
   always_ff @(posedge clk or negedge rst_sync_n) begin
     if (!rst_sync_n) begin
       sticky_q <= '0;
     end else begin
-      sticky_q <= (sticky_q & ~clear_mask) | changed_q;
+      sticky_q <= (sticky_q & ~clear_mask) | {supply_lost, changed_q};
     end
   end
 
--- a/rtl/zfeq.sv
+++ b/rtl/zfeq.sv
@@ -52,6 +52,7 @@
   logic [2:0]  power_state;
   logic        clamp_open_request;
   logic        domain_release_request;
+  logic        supply_lost;
 
   logic        cfg_req;
   logic        cfg_enable;
@@ -145,6 +146,7 @@
     .rst_sync_n    (reg_rst_sync_n),
     .power_request (power_request),
     .power_state   (power_state),
+    .supply_lost   (supply_lost),
     .core_rst_n    (core_rst_n),
     .cfg_req       (cfg_req),
     .cfg_enable    (cfg_enable),
@@ -167,6 +169,7 @@
     .pwr_req                (pwr_req),
     .clamp_open_request     (clamp_open_request),
     .domain_release_request (domain_release_request),
+    .supply_lost            (supply_lost),
     .state                  (power_state)
   );
 
