--- a/tb/zfeq_tb.sv
+++ b/tb/zfeq_tb.sv
@@ -15,6 +15,7 @@
   localparam int RING_CHIPS     = 1024;
   localparam int SNAPSHOT_SETTLE = 20;     // reg_clk cycles, well above the snapshot's few cycles of age
   localparam int SNAPSHOT_EDGES = 12;      // reg_clk cycles from an event until its counter shows it
+  localparam int SNAPSHOT_CYCLES = 7;      // reg_clk cycles from one snapshot to the next
 
   // CASE FILE LAYOUT
   localparam int CASE_WORDS    = 'h480;
@@ -40,6 +41,7 @@
   localparam logic [3:0] EST_EARLY = 4'b0100;
   localparam logic [3:0] EST_LATE  = 4'b1000;
 
+  localparam int SUPPLY_LOST = 4;
   localparam int BUSY      = 8;
   localparam int READY     = 9;
   localparam int CORE_ON   = 10;
@@ -544,6 +546,9 @@
   bit [1:0]    model_open_seen = '0;       // pwr_ack seen at 0, two edges
   bit          model_pwr_req = 1'b0;
   int          model_taken_state = 0;      // power state at the edge that took the last request
+  bit          model_supply_lost = 1'b0;
+  bit          model_loss = 1'b0;          // supply loss seen at the last edge
+  int          supply_losses = 0;
   longint      port_accesses = 0;
   int          power_reads_at_change = 0;
 
@@ -560,6 +565,8 @@
     model_count = 0;
     model_open_seen = '0;
     model_pwr_req = 1'b0;
+    model_supply_lost = 1'b0;
+    model_loss = 1'b0;
   endfunction
 
   // A reset asserted on a falling reg_clk edge is checked from the next one on.
@@ -570,16 +577,22 @@
     reset_port_model();
   end
 
-  function automatic int next_power_state(output int count);
+  // pwr_ack seen at 0 in SETTLE, RELEASE or ON is a supply loss, ahead of REQUEST and of the counts.
+  function automatic int next_power_state(output int count, output bit loss);
     int state;
     state = model_state;
     count = (model_count > 0) ? model_count - 1 : 0;
+    loss = 1'b0;
     case (model_state)
       STATE_OFF:
         if (model_request && model_open_seen[1])
           state = STATE_WAIT_ON;
       STATE_WAIT_ON, STATE_SETTLE, STATE_RELEASE, STATE_ON:
-        if (!model_request) begin
+        if (model_state != STATE_WAIT_ON && model_open_seen[1]) begin
+          state = STATE_CLOSE;
+          count = CLOSE_CYCLES - 1;
+          loss = 1'b1;
+        end else if (!model_request) begin
           state = STATE_CLOSE;
           count = CLOSE_CYCLES - 1;
         end else if (model_state == STATE_WAIT_ON && !model_open_seen[1]) begin
@@ -610,7 +623,10 @@
       SCRAMBLE:      value = {16'd0, model_scramble};
       COMMIT:        mask = 32'hFFFF_FFFE;
       POWER:         value = {25'd0, 3'(model_state), 3'd0, model_request};
-      STATUS:        mask = 32'hFFFF_F8F0;
+      STATUS: begin
+        value = 32'(model_supply_lost) << SUPPLY_LOST;
+        mask = 32'hFFFF_F8F0;
+      end
       SLOT_COUNT:    mask = 32'h0000_0000;
       ENGINE_CYCLES: mask = 32'hFF00_0000;
       default:       value = '0;
@@ -620,6 +636,7 @@
   always @(posedge reg_clk) begin
     bit released;
     bit access;
+    bit loss;
     int state;
     int count;
     released = model_reset_sync[1];
@@ -631,7 +648,7 @@
       model_reset_sync = {model_reset_sync[0], 1'b1};
     end else begin
       access = (reg_req === 1'b1) && !model_ack;
-      state = next_power_state(count);
+      state = next_power_state(count, loss);
       model_read = access && reg_we !== 1'b1;
       if (access) begin
         port_accesses++;
@@ -653,9 +670,18 @@
           CODE_SEL: model_codes = reg_wdata;
           SCRAMBLE: model_scramble = reg_wdata[15:0];
           POWER:    model_request = reg_wdata[0];
+          STATUS:   model_supply_lost &= !reg_wdata[SUPPLY_LOST];
           default: ;
         endcase
       end
+      // the loss seen at the edge before clears REQUEST and sets the flag, over any write at this one
+      if (model_loss) begin
+        model_request = 1'b0;
+        model_supply_lost = 1'b1;
+      end
+      model_loss = loss;
+      if (loss)
+        supply_losses++;
       model_ack = access;
       model_state = state;
       model_count = count;
@@ -702,7 +728,7 @@
       SCRAMBLE:      return 32'h0000_FFFF;
       COMMIT:        return 32'h0000_0001;
       POWER:         return 32'h0000_0071;
-      STATUS:        return 32'h0000_070F;
+      STATUS:        return 32'h0000_071F;
       SLOT_COUNT:    return 32'hFFFF_FFFF;
       ENGINE_CYCLES: return 32'h00FF_FFFF;
       default:       return 32'h0000_0000;
@@ -818,7 +844,7 @@
 
   task automatic clear_flags(logic [3:0] flags, string label);
     logic [31:0] value;
-    reg_write(STATUS, (random_word() & 32'hFFFF_FFF0) | 32'(flags));
+    reg_write(STATUS, (random_word() & 32'hFFFF_FFE0) | 32'(flags));
     for (int i = 0; i < 10; i++) begin
       read_status(value);
       if ((value[3:0] & flags) == 0)
@@ -1138,8 +1164,10 @@
 
   // REQUEST 0 taken at edge W: CLOSE at W+1, DROP with pwr_req low at W+9, OFF at W+10. With fall_offset, pwr_ack
   // falls a fraction of a cycle after edge W plus that offset; with request_again, REQUEST 1 is written back at once
-  // and taken in CLOSE, and WAIT_ON follows OFF at the next edge when pwr_ack has been seen at 0 by then.
-  task automatic power_down_edges(bit late_end, string label, real fall_offset = -1.0, bit request_again = 1'b0);
+  // and taken in CLOSE, and WAIT_ON follows at edge W+wait_on: the edge after OFF when pwr_ack has been seen at 0 by
+  // then, and otherwise the edge at which it is seen at 0.
+  task automatic power_down_edges(bit late_end, string label, real fall_offset = -1.0, bit request_again = 1'b0,
+                                  int wait_on = 11);
     logic [31:0] unused;
     longint      written;
     string       from;
@@ -1165,12 +1193,15 @@
         state_at(written, from, close_read, STATE_CLOSE, label);
         if (!late_end) begin
           state_at(written, from, drop, STATE_CLOSE, label);
-          state_at(written, from, off + 1, STATE_OFF, label);
+          state_at(written, from, request_again ? wait_on + expect_shift : off + 1, STATE_OFF, label);
           if (request_again)
-            state_at(written, from, off + 3, STATE_WAIT_ON, label);
+            state_at(written, from, wait_on + expect_shift + 2, STATE_WAIT_ON, label);
         end else begin
           state_at(written, from, drop + 1, STATE_DROP, label);
-          state_at(written, from, off + 2, request_again ? STATE_WAIT_ON : STATE_OFF, label);
+          if (request_again)
+            state_at(written, from, wait_on + expect_shift + 1, STATE_WAIT_ON, label);
+          else
+            state_at(written, from, off + 2, STATE_OFF, label);
         end
       end
     join
@@ -2292,6 +2323,9 @@
   // the fourth edge after ON, is read at the second poll after it.
   localparam int READY_POLL_AFTER_ON = 6;
 
+  // The supply losses in ON of the snapshot sweep are seen this many edges after ON, once a slot has started.
+  localparam int LOSS_AFTER_ON = 60;
+
   task automatic test_power();
     logic [31:0] value;
     int          state;
@@ -2351,21 +2385,23 @@
     power_down("REQUEST 0 in RELEASE");
     check(pwr_req === 1'b0, "REQUEST withdrawn in WAIT_ON, SETTLE and RELEASE ends in OFF");
 
-    // full power-up with the switch reporting open for a while in SETTLE, RELEASE and ON, which the controller
-    // ignores; a one-code burst on consecutive cycles follows
+    // a power-up in which the switch reports open for a while in SETTLE: a supply loss, and its return in CLOSE is
+    // ignored. Once the switch has opened, the domain stays off with REQUEST 0 until REQUEST is written again. A
+    // one-code burst on consecutive cycles follows the next power-up.
     reg_write(POWER, 32'h1);
     fork
-      follow_power_up("power-up with pwr_ack dropping", 1'b1);
+      follow_supply_loss("power-up with pwr_ack dropping");
       begin
+        wait (pwr_req === 1'b1);
         wait (pwr_ack === 1'b1);
         wait_reg(10);
-        switch_glitch(1000.0);
-        wait_reg(40);
         switch_glitch(200.0);
-        wait_reg(20);
-        switch_glitch(1000.0);
       end
     join
+    wait (pwr_ack === 1'b0);
+    wait_reg(4);
+    after_supply_loss(NO_FLAGS, "power-up with pwr_ack dropping");
+    power_up("power-up after the supply loss");
     wait_ready("after the power-up with pwr_ack dropping");
     check(last_ack_edge - 1 - on_read_edge <= READY_POLL_AFTER_ON, $sformatf(
           "READY first read %0d reg_clk edges after the first read of STATE ON, bound %0d",
@@ -2434,7 +2470,28 @@
     expect_slot_count(1, "SLOT_COUNT restarts after a power cycle");
 
     power_ack_cases();
-    run_checked_burst(2, "one-code burst after the pwr_ack cases");
+    run_checked_burst(1, "one-code burst after the pwr_ack cases");
+    expect_slot_count(1, "SLOT_COUNT after the power-up that follows the loss in ON");
+  endtask
+
+  // POWER.STATE through a supply loss in a power-up: CLOSE, DROP and OFF follow, and RELEASE and ON never come.
+  task automatic follow_supply_loss(string label);
+    logic [31:0] value;
+    int          state;
+    bit          closed;
+    bit          wrong;
+    closed = 1'b0;
+    wrong = 1'b0;
+    state = STATE_OFF;
+    for (int i = 0; i < 400; i++) begin
+      read_power_state(state, value);
+      wrong |= state == STATE_RELEASE || state == STATE_ON;
+      closed |= state == STATE_CLOSE;
+      if (closed && state == STATE_OFF)
+        break;
+    end
+    check(closed && state == STATE_OFF && !wrong, $sformatf("%s: CLOSE and OFF after the loss, never RELEASE or ON",
+                                                            label));
   endtask
 
   // Each pwr_ack case reads one side of its edges, and the two power runs (seeds 1 and 3) take opposite sides.
@@ -2442,32 +2499,165 @@
     return 1'((seed >> 1) + index);
   endfunction
 
-  // pwr_ack off its handshake, with the test driving it. The controller looks at pwr_ack only in OFF and WAIT_ON,
-  // through a two-flop synchronizer, so a change acts at the third reg_clk edge after it and is ignored in every other
-  // state. The cases run from ON with ENABLE 1 committed, and end in ON with the switch model back in charge.
+  // Each supply loss times its accesses in one of seven ways, and the two power runs take them in a different order.
+  localparam int LOSS_VARIANTS = 7;
+
+  function automatic int loss_variant(int index);
+    return int'((seed >> 1) + index) % LOSS_VARIANTS;
+  endfunction
+
+  // POWER read at edge `offset` after the reference edge, STATE and REQUEST both checked
+  task automatic power_at(longint reference, string reference_name, int offset, int state, bit request, string label);
+    logic [31:0] value;
+    access_at(reference + offset, 1'b0, POWER, 32'h0, value, label);
+    if (int'(value[6:4]) != state || value[0] !== request)
+      fail($sformatf("%s: POWER.STATE %s, REQUEST %b in the read at reg_clk edge %0d after %s, expected %s, %b", label,
+                     state_name(int'(value[6:4])), value[0], offset, reference_name, state_name(state), request));
+  endtask
+
+  task automatic lost_at(longint reference, string reference_name, int offset, bit lost, string label);
+    logic [31:0] value;
+    access_at(reference + offset, 1'b0, STATUS, 32'h0, value, label);
+    if (value[SUPPLY_LOST] !== lost || value[CORE_ON] !== 1'b0 || value[READY] !== 1'b0)
+      fail($sformatf("%s: STATUS %h in the read at reg_clk edge %0d after %s, expected SUPPLY_LOST %0d, CORE_ON 0",
+                     label, value, offset, reference_name, lost));
+  endtask
+
+  // SUPPLY LOSS AT THE EDGE
+  // pwr_ack falls after edge fall_edge and is seen at L, the third edge after, in SETTLE, RELEASE or ON. CLOSE is
+  // entered at L, with CORE_ON and READY 0 from there; SUPPLY_LOST is set and REQUEST cleared at L+1, DROP follows
+  // at L+8 and OFF at L+9. Variants 0 and 1 read POWER on either side of L and of the clear, 2 and 3 read STATUS on
+  // either side of the flag, 4 writes REQUEST 1 at L+1, which the clear overrides, and 5 writes 1 to SUPPLY_LOST at
+  // L+1, which the flag's setting overrides. Variant 6 writes REQUEST 0 at L-1, and the loss still sets the flag; it
+  // falls back to variant 1 where an earlier access of the case takes that edge.
+  task automatic supply_loss_reads(longint fall_edge, int variant, int from_state, string label);
+    logic [31:0] unused;
+    string       from;
+    int          seen;
+    from = "the fall of pwr_ack";
+    seen = SEEN_EDGES + expect_shift;
+    if (variant == 6 && reg_edges + 2 > fall_edge + seen - 1)
+      variant = 1;
+    case (variant)
+      0: begin
+        power_at(fall_edge, from, seen, from_state, 1'b1, label);
+        power_at(fall_edge, from, seen + 2, STATE_CLOSE, 1'b0, label);
+      end
+      1: power_at(fall_edge, from, seen + 1, STATE_CLOSE, 1'b1, label);
+      2: lost_at(fall_edge, from, seen + 1, 1'b0, label);
+      3: lost_at(fall_edge, from, seen + 2, 1'b1, label);
+      4: begin
+        access_at(fall_edge + seen + 1, 1'b1, POWER, 32'h1 | (random_word() & 32'hFFFF_FF8E), unused, label);
+        power_at(fall_edge, from, seen + 3, STATE_CLOSE, 1'b0, label);
+      end
+      5: begin
+        access_at(fall_edge + seen + 1, 1'b1, STATUS, 32'(1 << SUPPLY_LOST), unused, label);
+        lost_at(fall_edge, from, seen + 3, 1'b1, label);
+      end
+      default: begin
+        access_at(fall_edge + seen - 1, 1'b1, POWER, random_word() & 32'hFFFF_FF8E, unused, label);
+        power_at(fall_edge, from, seen + 1, STATE_CLOSE, 1'b0, label);
+      end
+    endcase
+    if (variant == 0 || variant == 3 || variant == 5) begin
+      power_at(fall_edge, from, seen + CLOSE_CYCLES, STATE_CLOSE, 1'b0, label);
+      power_at(fall_edge, from, seen + CLOSE_CYCLES + 2, STATE_OFF, 1'b0, label);
+    end else begin
+      power_at(fall_edge, from, seen + CLOSE_CYCLES + 1, STATE_DROP, 1'b0, label);
+      power_at(fall_edge, from, seen + CLOSE_CYCLES + 3, STATE_OFF, 1'b0, label);
+    end
+  endtask
+
+  task automatic supply_loss_edges(longint fall_edge, real fraction, int variant, int from_state, string label);
+    fork
+      pwr_ack_at(fall_edge, fraction, 1'b0, label);
+      supply_loss_reads(fall_edge, variant, from_state, label);
+    join
+  endtask
+
+  // After a loss the domain stays off with REQUEST 0, although pwr_ack reads 0, until REQUEST is written again.
+  // SUPPLY_LOST stays set until a 1 is written to it. The counters and BUSY read 0 and the other flags are kept.
+  task automatic after_supply_loss(logic [3:0] flags, string label);
+    logic [31:0] value;
+    int          state;
+    bit          wrong;
+    if (!outputs_zero) begin
+      outputs_zero = 1'b1;
+      outputs_zero_edge = clk_edges + 1;
+    end
+    read_status(value);
+    check(value[SUPPLY_LOST] === 1'b1 && value[10:8] === 3'b000 && value[3:0] === flags, $sformatf(
+          "%s: STATUS %h after the loss, SUPPLY_LOST 1, CORE_ON, READY and BUSY 0, flags %b kept", label, value, flags));
+    expect_read(SLOT_COUNT, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: SLOT_COUNT after the loss", label));
+    expect_read(ENGINE_CYCLES, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: ENGINE_CYCLES after the loss", label));
+    wrong = 1'b0;
+    for (int i = 0; i < 10; i++) begin
+      read_power_state(state, value);
+      wrong |= state != STATE_OFF || value[0] !== 1'b0 || pwr_req !== 1'b0 || pwr_ack !== 1'b0;
+    end
+    check(!wrong, $sformatf("%s: OFF with REQUEST 0 and pwr_req 0 for 30 reg_clk cycles with pwr_ack 0", label));
+
+    // working registers, compared by the port model
+    reg_read(CTRL, value);
+    reg_read(CODE_SEL, value);
+    reg_read(SCRAMBLE, value);
+
+    reg_write(STATUS, (random_word() & 32'hFFFF_FFE0) | 32'(1 << SUPPLY_LOST));
+    expect_read(STATUS, 32'(flags), 32'h1F, $sformatf("%s: SUPPLY_LOST cleared by writing 1", label));
+  endtask
+
+  // A slot cut short by a supply loss: the words that leave before the clamps close are compared, and none may
+  // follow them.
+  function automatic void cut_window(int w);
+    window_kind[w] = TRUNCATED;
+    window_cancelled[w] = 1'b1;
+  endfunction
+
+  // Called at a falling clk edge: the reg_clk edge that, taken as L, closes the clamps a few words into window w
+  function automatic longint loss_edge_in_window(int w);
+    real window_time;
+    window_time = clk_rise_time + real'(window_start[w] - clk_edges) * (clk_high + clk_low) + 10.0;
+    return reg_edges + longint'($ceil((window_time - reg_rise_time) / reg_period));
+  endfunction
+
+  // pwr_ack off its handshake, with the test driving it. The controller takes pwr_ack through a two-flop
+  // synchronizer, so a change acts at the third reg_clk edge after it. It waits for pwr_ack in OFF and WAIT_ON,
+  // takes a fall in SETTLE, RELEASE or ON as a supply loss and ignores a change in CLOSE and DROP. The cases run
+  // from ON with ENABLE 1 committed, and end in ON with the switch model back in charge.
   task automatic power_ack_cases();
     logic [31:0] value;
     longint      written;
     longint      rise_edge;
+    longint      fall_edge;
+    longint      on_edge;
+    longint      first_edge;
+    real         loss_time;
+    real         phase;
     bit          late_end;
+    bit          close;
     bit          wrong;
+    bit          reached;
     int          state;
+    int          w;
+    int          on;
     string       label;
     switch_manual = 1'b1;
 
-    // falls in ON: ON, CORE_ON and READY stay
-    label = "pwr_ack falls in ON";
-    late_end = case_side(0);
-    settle_on_reg_clk();
-    pwr_ack_at(reg_edges + 1, 0.5, 1'b0, label);
-    wrong = 1'b0;
-    for (int i = 0; i < 10; i++) begin
-      read_status(value);
-      wrong |= value[CORE_ON] !== 1'b1 || value[READY] !== 1'b1;
-      read_power_state(state, value);
-      wrong |= state != STATE_ON;
-    end
-    check(!wrong, $sformatf("%s: ON, CORE_ON and READY held for 60 reg_clk cycles with pwr_ack 0", label));
+    // falls in CLOSE, with REQUEST 1 written back in CLOSE: WAIT_ON at the edge after OFF, and no flag
+    label = "pwr_ack falls in CLOSE";
+    late_end = case_side(3);
+    power_down_edges(late_end, label, 1.75, 1'b1);
+    expect_read(STATUS, 32'h0, 32'(1 << SUPPLY_LOST), $sformatf("%s: no SUPPLY_LOST", label));
+    rise_edge = reg_edges + 2;
+    pwr_ack_at(rise_edge, 0.5, 1'b1, label);
+    settle_edges(rise_edge, late_end, label);
+
+    // falls in DROP, with REQUEST 1 written back in CLOSE: OFF at the usual edge, WAIT_ON only at the third edge
+    // after the fall (W+12), and no flag
+    label = "pwr_ack falls in DROP";
+    late_end = case_side(4);
+    power_down_edges(late_end, label, 9.25, 1'b1, 12);
+    expect_read(STATUS, 32'h0, 32'(1 << SUPPLY_LOST), $sformatf("%s: no SUPPLY_LOST", label));
     power_down_edges(late_end, label);
 
     // never rises: WAIT_ON until REQUEST 0
@@ -2500,31 +2690,6 @@
     pwr_ack_at(rise_edge, random_between(10, 90) / 100.0, 1'b1, label);
     settle_edges(rise_edge, late_end, label);
 
-    // falls in CLOSE, with REQUEST 1 written back in CLOSE: WAIT_ON at the edge after OFF
-    label = "pwr_ack falls in CLOSE";
-    late_end = case_side(3);
-    power_down_edges(late_end, label, 1.75, 1'b1);
-    rise_edge = reg_edges + 2;
-    pwr_ack_at(rise_edge, 0.5, 1'b1, label);
-    settle_edges(rise_edge, late_end, label);
-
-    // falls in DROP: OFF at the usual edge
-    label = "pwr_ack falls in DROP";
-    late_end = case_side(4);
-    power_down_edges(late_end, label, 9.25);
-
-    // rises in OFF before REQUEST 1 and is seen there: OFF until it falls
-    label = "pwr_ack rises in OFF";
-    late_end = case_side(5);
-    settle_on_reg_clk();
-    pwr_ack_at(reg_edges + 1, 0.5, 1'b1, label);
-    wait_reg(4);
-    power_request_edge(label, written);
-    off_until_fall(late_end, label, written);
-    rise_edge = reg_edges + 3;
-    pwr_ack_at(rise_edge, 0.5, 1'b1, label);
-    settle_edges(rise_edge, late_end, label);
-
     // still 1 in OFF after a power-down: OFF until it falls
     label = "pwr_ack still 1 in OFF";
     late_end = case_side(6);
@@ -2533,10 +2698,9 @@
     power_request_edge(label, written);
     off_until_fall(late_end, label, written);
 
-    // pulses in WAIT_ON: one between two edges is not seen, one across an edge starts the sequence, which then runs
-    // to ON with pwr_ack 0
+    // pulses in WAIT_ON: one between two edges is not seen. One across an edge starts SETTLE, and its fall, seen
+    // there one edge later, is a supply loss.
     label = "pwr_ack pulse in WAIT_ON";
-    late_end = case_side(7);
     settle_on_reg_clk();
     rise_edge = reg_edges + 2;
     pwr_ack_at(rise_edge, 0.2, 1'b1, label);
@@ -2545,29 +2709,58 @@
     settle_on_reg_clk();
     rise_edge = reg_edges + 1;
     pwr_ack_at(rise_edge, 0.75, 1'b1, label);
-    pwr_ack_at(rise_edge + 1, 0.25, 1'b0, label);
-    settle_edges(rise_edge, late_end, label);
-    note($sformatf("%s: domain reset released and clamps open with pwr_ack 0", label));
-    power_down_edges(late_end, label);
+    fork
+      pwr_ack_at(rise_edge + 1, 0.25, 1'b0, label);
+      begin
+        state_at(rise_edge, "the rise of pwr_ack", SEEN_EDGES - 1 + expect_shift, STATE_WAIT_ON, label);
+        supply_loss_reads(rise_edge + 1, loss_variant(0), STATE_SETTLE, label);
+      end
+    join
+    after_supply_loss(NO_FLAGS, label);
 
-    // falls in SETTLE or in RELEASE: ON follows on time with pwr_ack 0
+    // falls in SETTLE or in RELEASE: a supply loss. In RELEASE the domain reset, released there, asserts again. On
+    // one side the loss is seen at the edge that ends the count, and takes precedence over it.
     label = "pwr_ack falls in SETTLE";
     late_end = case_side(8);
     power_request_edge(label, written);
     rise_edge = written + 4;
     pwr_ack_at(rise_edge, 0.5, 1'b1, label);
-    settle_edges(rise_edge, late_end, label, SEEN_EDGES + 10);
-    note($sformatf("%s: domain reset released and clamps open with pwr_ack 0", label));
-    power_down_edges(late_end, label);
+    state_at(rise_edge, "the rise of pwr_ack", SEEN_EDGES + expect_shift + int'(late_end),
+             late_end ? STATE_SETTLE : STATE_WAIT_ON, label);
+    fall_edge = rise_edge + (late_end ? SETTLE_CYCLES : SEEN_EDGES + random_between(4, 55));
+    supply_loss_edges(fall_edge, 0.5, loss_variant(1), STATE_SETTLE, label);
+    after_supply_loss(NO_FLAGS, label);
 
     label = "pwr_ack falls in RELEASE";
     late_end = case_side(9);
     power_request_edge(label, written);
     rise_edge = written + 4;
     pwr_ack_at(rise_edge, 0.5, 1'b1, label);
-    settle_edges(rise_edge, late_end, label, SEEN_EDGES + SETTLE_CYCLES + 6);
-    note($sformatf("%s: clamps open with pwr_ack 0", label));
-    power_down_edges(late_end, label);
+    state_at(rise_edge, "the rise of pwr_ack", SEEN_EDGES + SETTLE_CYCLES + expect_shift + int'(late_end),
+             late_end ? STATE_RELEASE : STATE_SETTLE, label);
+    fall_edge = rise_edge + SETTLE_CYCLES + (late_end ? RELEASE_CYCLES : SEEN_EDGES + random_between(4, 12));
+    supply_loss_edges(fall_edge, 0.5, loss_variant(2), STATE_RELEASE, label);
+    after_supply_loss(NO_FLAGS, label);
+
+    // losses in ON at seven successive offsets from the edge that enters ON, one in each phase of the snapshot's
+    // 7-cycle period, each with a slot in progress: BUSY reads 1 before and 0 after every one
+    label = "pwr_ack falls in ON during a snapshot";
+    for (int offset = 0; offset < SNAPSHOT_CYCLES; offset++) begin
+      power_request_edge(label, written);
+      rise_edge = written + 4;
+      pwr_ack_at(rise_edge, 0.5, 1'b1, label);
+      settle_edges(rise_edge, case_side(11 + offset), label);
+      on_edge = rise_edge + SEEN_EDGES + SETTLE_CYCLES + RELEASE_CYCLES;
+      make_junk(1);
+      drive_burst(JUNK, 0, 0, 100);
+      wait_reg(SNAPSHOT_SETTLE);
+      read_status(value);
+      check(value[BUSY] === 1'b1, $sformatf("%s: BUSY 1 with a slot in progress, loss seen %0d edges after ON",
+                                            label, LOSS_AFTER_ON + offset));
+      supply_loss_edges(on_edge + LOSS_AFTER_ON + offset - SEEN_EDGES, 0.5, loss_variant(3 + offset), STATE_ON,
+                        label);
+      after_supply_loss(NO_FLAGS, label);
+    end
 
     // rises before pwr_req, less than two edges ahead of WAIT_ON: taken as the acknowledge
     label = "pwr_ack rises before pwr_req";
@@ -2581,6 +2774,82 @@
     join
     settle_edges(rise_edge, late_end, label);
 
+    // a COMMIT whose transfer is in flight when the loss is seen, two edges after it: PENDING stays 1, and the
+    // configuration goes over at the next power-up
+    label = "pwr_ack falls during a configuration transfer";
+    reg_write(CTRL, ctrl_word(case_k[1], 1'b1));
+    reg_write(CODE_SEL, code_sel_of(1));
+    reg_write(SCRAMBLE, scramble_of(1));
+    settle_on_reg_clk();
+    written = reg_edges + 2;
+    fork
+      pwr_ack_at(written + 2 - SEEN_EDGES, 0.5, 1'b0, label);
+      begin
+        access_at(written, 1'b1, COMMIT, random_word(), value, label);
+        supply_loss_reads(written + 2 - SEEN_EDGES, loss_variant(10), STATE_ON, label);
+      end
+    join
+    after_supply_loss(NO_FLAGS, label);
+    expect_read(COMMIT, 32'h1, 32'h1, $sformatf("%s: PENDING kept with the domain off", label));
+
+    // rises in OFF before REQUEST 1 and is seen there: OFF until it falls. The configuration left pending by the
+    // loss goes over after this power-up.
+    label = "pwr_ack rises in OFF";
+    late_end = case_side(5);
+    settle_on_reg_clk();
+    pwr_ack_at(reg_edges + 1, 0.5, 1'b1, label);
+    wait_reg(4);
+    power_request_edge(label, written);
+    off_until_fall(late_end, label, written);
+    rise_edge = reg_edges + 3;
+    pwr_ack_at(rise_edge, 0.5, 1'b1, label);
+    settle_edges(rise_edge, late_end, label);
+    wait_not_pending(100, "configuration left pending by the loss", reached);
+
+    // falls in ON while the symbols of a slot leave, with EST_EARLY set by early estimates: the symbols stop when
+    // the clamps close, BUSY and the counters read 0 and the flag stays. The configuration then goes over again
+    // without PENDING, and the next slot is exact.
+    label = "pwr_ack falls in ON";
+    burst_slot(1, random_between(1, 65));
+    w = expect_slot(1, EXACT);
+    make_junk(1);
+    drive_estimates(JUNK, random_between(100, 400), 1, 0, 16);
+    expect_flags(EST_EARLY, NO_FLAGS, label);
+    wait_edge(window_start[w] - 200);
+    fall_edge = loss_edge_in_window(w) - SEEN_EDGES;
+
+    // The clamps close at the third clk edge after L, and the symbol outputs take 0 at the edge after that, which
+    // the monitor indexes one edge later. A clk edge within 0.1 ns of L may count on either side of it.
+    loss_time = reg_rise_time + real'(fall_edge + SEEN_EDGES - reg_edges) * reg_period;
+    phase = (loss_time - clk_rise_time) / (clk_high + clk_low);
+    first_edge = clk_edges + longint'($floor(phase)) + 1;
+    close = (phase - $floor(phase)) * (clk_high + clk_low) < 0.1 ||
+            ($ceil(phase) - phase) * (clk_high + clk_low) < 0.1;
+    cut_window(w);
+    outputs_zero = 1'b1;
+    outputs_zero_edge = first_edge + 4 + int'(close);
+    supply_loss_edges(fall_edge, 0.5, loss_variant(11), STATE_ON, label);
+    after_supply_loss(EST_EARLY, label);
+    if (close)
+      check(window_good[w] inside {[first_edge + 3 - window_start[w] : first_edge + 5 - window_start[w]]}, $sformatf(
+            "%s: %0d of %0d soft symbols exact before the clamps closed, none after", label, window_good[w],
+            window_length[w]));
+    else
+      check(window_good[w] == first_edge + 4 - window_start[w] && window_good[w] < window_length[w], $sformatf(
+            "%s: %0d of %0d soft symbols exact before the clamps closed, none after", label, window_good[w],
+            window_length[w]));
+    clear_flags(EST_EARLY, label);
+
+    power_request_edge(label, written);
+    rise_edge = written + 4;
+    pwr_ack_at(rise_edge, 0.5, 1'b1, label);
+    on = SEEN_EDGES + expect_shift + SETTLE_CYCLES + RELEASE_CYCLES;
+    state_at(rise_edge, "the rise of pwr_ack", on + 1, STATE_ON, label);
+    access_at(rise_edge + on + 3, 1'b0, COMMIT, 32'h0, value, label);
+    check(value[0] === 1'b0, $sformatf("%s: PENDING 0 while the configuration goes over again", label));
+    ready_at(rise_edge, "the rise of pwr_ack", on + READY_AFTER_ON + 1, 1'b1, label);
+    outputs_zero = 1'b0;
+
     switch_manual = 1'b0;
   endtask
 
@@ -3159,7 +3428,7 @@
       "codes":     run_cycles = 900_000;
       "registers": run_cycles = 400_000;
       "resets":    run_cycles = 360_000;
-      "power":     run_cycles = 360_000;
+      "power":     run_cycles = 420_000;
       "errors":    run_cycles = 330_000;
       "framing":   run_cycles = 700_000;
       "timing":    run_cycles = 90_000;
@@ -3198,6 +3467,7 @@
     note($sformatf("power-down order checked at %0d domain resets", domain_resets_checked));
     note($sformatf("register port model: %0d requests, %0d POWER reads taken at a state change", port_accesses,
                    power_reads_at_change));
+    note($sformatf("register port model: %0d supply losses", supply_losses));
     if (errors == 0 && finished)
       $display("BENCH PASS");
     else
