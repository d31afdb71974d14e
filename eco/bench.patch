--- a/tb/zfeq_tb.sv
+++ b/tb/zfeq_tb.sv
@@ -2710,9 +2710,94 @@
   endtask
 
   // RUN: FRAMING
+  // A burst with K <= 4 ends its factorization about 18,500 cycles after its last chip (estimates, responses and
+  // engine), and only then has the ring released all its chips.
+  localparam int BURST_ENGINE_END = 19500;
+
+  // The responses are built about 400 cycles a code after the estimates, so an ENABLE of 0 after data chip 448 waits
+  // for the slot only if its samples start this long after its last estimate.
+  localparam int RESPONSES_BUILT = 3500;
+
+  // The snapshot may be up to 12 reg_clk cycles old, so BUSY is read once it has caught up.
+  task automatic expect_busy(bit level, string label);
+    logic [31:0] value;
+    wait_reg(SNAPSHOT_SETTLE);
+    read_status(value);
+    check(value[BUSY] == level, $sformatf("%s: BUSY %0d", label, value[BUSY]));
+  endtask
+
+  // READY reads 0 once the datapath holds an ENABLE of 0, also while a slot still keeps the ENABLE at 1.
+  task automatic commit_disable(int slot, string label);
+    bit reached;
+    reg_write(CTRL, ctrl_word(case_k[slot], 1'b0));
+    reg_write(COMMIT, random_word());
+    wait_not_pending(100, label, reached);
+    expect_read(STATUS, 32'h0, 1 << READY, $sformatf("%s, READY", label));
+  endtask
+
+  // Random samples and estimates that the block must ignore
+  task automatic send_ignored(int chips, int words);
+    make_junk(random_between(1, 8));
+    fork
+      drive_burst(JUNK, 0, 0, chips);
+      drive_estimates(JUNK, random_between(0, 20), 1, 0, words);
+    join
+  endtask
+
+  // A slot with 100 samples and all its estimates is cut by a COMMIT with ENABLE 0, and the next configuration comes
+  // with ENABLE 1. The cut slot is dropped at the restart: it leaves no count, flag or ENGINE_CYCLES behind, and the
+  // next slot starts with the new configuration.
+  task automatic reenable_slot(int first_slot, int second_slot);
+    logic [31:0] slot_count;
+    logic [31:0] engine_cycles;
+    configure(first_slot);
+    wait_ready($sformatf("K %0d before ENABLE 0", case_k[first_slot]));
+    reg_read(SLOT_COUNT, slot_count);
+    reg_read(ENGINE_CYCLES, engine_cycles);
+    fork
+      drive_burst(first_slot, 0, 0, 100);
+      drive_estimates(first_slot, random_between(0, 40), 1);
+    join
+    commit_disable(first_slot, "ENABLE 0 in mid-slot");
+    send_ignored(200, 64);
+    expect_busy(1'b1, "slot cut by ENABLE 0, before ENABLE rises");
+    configure(second_slot);
+    wait_ready($sformatf("K %0d after ENABLE 0 in mid-slot", case_k[second_slot]));
+    expect_idle("cut slot dropped at the restart");
+    expect_slot_count(int'(slot_count), "cut slot not counted");
+    expect_read(ENGINE_CYCLES, engine_cycles, 32'h00FF_FFFF, "ENGINE_CYCLES after the cut slot");
+    check_flags(NO_FLAGS, "after the cut slot");
+  endtask
+
+  // A burst whose samples are all in and whose estimates are not keeps the ENABLE at 1 after a COMMIT of 0. The
+  // sender sends the last quarter of the estimates only once PENDING reads 0, and the slot must be exact.
+  task automatic held_burst(int slot, output int window);
+    int words;
+    bit reached;
+    words = 24 * case_k[slot];
+    fork
+      drive_burst(slot, 0);
+      drive_estimates(slot, random_between(0, DATA_CHIPS - words), 0, 0, words);
+      begin
+        wait_clk(random_between(0, DATA_CHIPS - 100));
+        reg_write(CTRL, ctrl_word(case_k[slot], 1'b0));
+      end
+    join
+    reg_write(COMMIT, random_word());
+    wait_not_pending(100, "ENABLE 0 with the estimates incomplete", reached);
+    window = expect_slot(slot, EXACT);
+    drive_estimates(slot, 0, 0, words);
+    note($sformatf("last estimate %0d cycles after the last chip, window %0d", last_estimate_edge[slot] -
+                   last_chip_edge[slot], 32 * case_k[slot] + 64));
+    expect_read(STATUS, 32'h0, 1 << READY, "ENABLE 0 with the estimates incomplete, READY");
+  endtask
+
   task automatic test_framing();
-    int   w;
-    bit   reached;
+    int          w;
+    int          windows [2];
+    int          chips;
+    bit          reached;
+    logic [31:0] engine_cycles;
     for (int slot = 0; slot < 4; slot++)
       load_case(slot);
     start_up();
@@ -2729,9 +2814,22 @@
       end
     join
     wait_ready("restart after rst_n");
-    chip_rate_slot(0, MIDAMBLE_START + random_between(0, 1000), 1, 1'b0);
+
+    // ENABLE 0 after data chip 448 of a chip-rate slot keeps the ENABLE at 1 for that slot, and a COMMIT with ENABLE 1
+    // and the next slot's configuration before its last chip cancels the 0: nothing restarts and the slot is exact
+    fork
+      chip_rate_slot(0, MIDAMBLE_START + random_between(0, 1000), 1, 1'b0);
+      begin
+        wait_clk(ESTIMATE_DEADLINE + random_between(2, 120) * CHIP_CYCLES);
+        commit_disable(0, "ENABLE 0 after data chip 448");
+        expect_busy(1'b1, "ENABLE 0 after data chip 448");
+        configure(1);
+        wait_ready("ENABLE 1 before the last chip");
+      end
+    join
     w = expect_slot(0, EXACT);
     wait_window(w, 40);
+    expect_slot_count(1, "slot that kept ENABLE at 1");
 
     // samples and estimates with ENABLE 0 are ignored; ENABLE rises with a new configuration, estimates first
     reg_write(CTRL, ctrl_word(case_k[0], 1'b0));
@@ -2743,6 +2841,7 @@
       drive_burst(JUNK, 0, 0, 350);
       drive_estimates(JUNK, 20, 1);
     join
+    expect_idle("ENABLE 0 with nothing in flight, samples and estimates ignored");
     configure(1);
     wait_ready("ENABLE rises");
     begin
@@ -2760,7 +2859,13 @@
     w = expect_slot(1, EXACT);
     wait_window(w, 40);
 
-    // power cycle in mid-slot while streaming; samples first after the new configuration
+    // ENABLE 0 held by a burst under factorization that stops after data chip 448, then a power cycle in mid-slot
+    // while streaming; ENABLE 1 is committed with the domain off, and samples come first after the power-up
+    configure(2);
+    wait_ready("slot cut by the power cycle");
+    drive_estimates(2, 0, 0);
+    drive_burst(2, RESPONSES_BUILT, 0, 449 + random_between(0, 200));
+    commit_disable(2, "ENABLE 0 held by a slot under factorization");
     make_junk(case_k[1]);
     fork
       stream_through(2, 1'b1);
@@ -2771,14 +2876,28 @@
         stream_stop = 1'b1;
       end
     join
-    power_up("power-up after the mid-slot power-down", 1'b0);
     configure(2);
+    expect_read(COMMIT, 32'h1, 32'hFFFF_FFFF, "ENABLE 1 committed with the domain off");
+    power_up("power-up after the mid-slot power-down", 1'b0);
     wait_ready("after the power cycle");
+    expect_idle("power cycle clears the held slot");
     burst_slot(2, random_between(1, 65));
     w = expect_slot(2, EXACT);
     wait_window(w, 40);
 
-    // a commit between a slot's estimates and its samples does not reach that slot
+    // ENABLE 0 in mid-slot, then ENABLE 1 with K 5; that slot's estimates are still incomplete when ENABLE 0 comes
+    // again after its last chip
+    reenable_slot(2, 3);
+    held_burst(3, w);
+    wait_clk(random_between(2, 40));
+    send_ignored(random_between(1, DATA_CHIPS), random_between(1, 256));
+    wait_window(w, 40);
+    expect_slot_count(2, "slot after ENABLE 0 in mid-slot, held for its estimates");
+    check_flags(NO_FLAGS, "after the slot held for its estimates");
+    expect_idle("ENABLE 0 after the slot held for its estimates");
+
+    // a commit between a slot's estimates and its samples does not reach that slot. ENABLE 0 after its data chip 448
+    // waits for its last chip, and then acts before the next slot's first sample or estimate.
     configure(3);
     wait_ready("estimates before the commit");
     drive_estimates(3, 0, 0);
@@ -2787,48 +2906,81 @@
     reg_write(CODE_SEL, code_sel_of(JUNK));
     reg_write(COMMIT, 32'h0);
     wait_not_pending(100, "commit between estimates and samples", reached);
-    drive_burst(3, 0);
+    chips = 449 + random_between(0, 200);
+    drive_burst(3, RESPONSES_BUILT, 0, chips);
+    commit_disable(JUNK, "ENABLE 0 after data chip 448 of a burst");
+    drive_burst(3, random_between(0, 200), chips, DATA_CHIPS - chips);
     w = expect_slot(3, EXACT);
+    wait_clk(random_between(2, 40));
+    send_ignored(random_between(1, DATA_CHIPS), random_between(1, 256));
     wait_window(w, 40);
-    expect_slot_count(2, "two slots since the power cycle");
+    expect_slot_count(3, "three slots since the power cycle");
     check_flags(NO_FLAGS, "after the framing cases");
+    expect_idle("ENABLE 0 after the last chip, samples and estimates ignored");
 
-    // ENABLE 0 in mid-slot, with a rst_n pulse before ENABLE rises again with another configuration
-    reenable_slot(2, 3, 1'b1);
-    expect_slot_count(1, "slot after ENABLE 0 in mid-slot and rst_n");
-  endtask
+    // ENABLE 0 and 1 again while the cut slot's responses are still being built, at random points of the build. A
+    // drop stops the builder's clock, and a read it leaves in the builder's pipeline would reach the next slot's
+    // responses; only some cycles of the build leave one.
+    for (int trial = 0; trial < 3; trial++) begin
+      configure(2);
+      wait_ready("slot cut while its responses are built");
+      if (trial > 0)
+        wait_edge(last_chip_edge[2] + BURST_ENGINE_END);
+      make_junk(case_k[2]);
+      fork
+        drive_burst(JUNK, 0, 0, 100);
+        drive_estimates(JUNK, random_between(0, 40), 0);
+      join
+      commit_disable(2, "ENABLE 0 while the responses are built");
+      wait_clk(random_between(0, 400));
+      configure(2);
+      wait_ready("restart while the responses are built");
+      burst_slot(2, random_between(1, 65));
+      w = expect_slot(2, EXACT);
+    end
+    wait_window(w, 40);
+    expect_slot_count(6, "three slots after a cut while the responses are built");
+    check_flags(NO_FLAGS, "after the cuts while the responses are built");
 
-  // A slot is cut off by a COMMIT with ENABLE 0 after 100 samples, and the next configuration comes with ENABLE 1.
-  // The RTL restarts the cut slot with the descriptor of its first start, so the second slot is exact only with the
-  // rst_n pulse in between.
-  task automatic reenable_slot(int first_slot, int second_slot, bit reset_between);
-    bit reached;
-    int w;
-    configure(first_slot);
-    wait_ready($sformatf("K %0d before ENABLE 0", case_k[first_slot]));
-    drive_burst(first_slot, 0, 0, 100);
-    reg_write(CTRL, ctrl_word(case_k[first_slot], 1'b0));
+    // ENABLE 0 while the engine runs on a burst and the next slot's samples arrive: the burst is finished, and the
+    // next slot is dropped at the restart, which comes before the factorization ends
+    configure(0);
+    wait_ready("burst before ENABLE 0 while the engine runs");
+    burst_slot(0, random_between(1, 65));
+    windows[0] = expect_slot(0, EXACT);
+    reg_read(ENGINE_CYCLES, engine_cycles);
+    make_junk(case_k[0]);
+    drive_burst(JUNK, random_between(2000, 8000), 0, random_between(100, 300));
+    commit_disable(0, "ENABLE 0 while the engine runs");
+    configure(1);
+    wait_ready("restart while the engine runs");
+    expect_read(ENGINE_CYCLES, engine_cycles, 32'h00FF_FFFF, "restart before the burst's factorization ends");
+    wait_edge(last_chip_edge[0] + BURST_ENGINE_END);
+    burst_slot(1, random_between(1, 65));
+    windows[1] = expect_slot(1, EXACT);
+
+    // ENABLE 0 while the first burst's symbols leave, with the next slot open: estimates first, then samples. It is
+    // dropped with its responses, and the slot after the restart sends all its estimates again.
+    wait_edge(window_start[windows[0]] - random_between(3000, 4000));
+    make_junk(case_k[1]);
+    drive_estimates(JUNK, 0, 1);
+    drive_burst(JUNK, random_between(1000, 1200), 0, random_between(100, 300));
+    reg_write(CTRL, ctrl_word(case_k[1], 1'b0));
+    wait_edge(window_start[windows[0]] + 10);
     reg_write(COMMIT, random_word());
-    wait_not_pending(100, "ENABLE 0 in mid-slot", reached);
-    wait_reg(10);
-    if (reset_between)
-      datapath_reset(random_between(4, 12));
-    configure(second_slot);
-    wait_ready($sformatf("K %0d after ENABLE 0 in mid-slot", case_k[second_slot]));
-    burst_slot(second_slot, random_between(1, 65));
-    w = expect_slot(second_slot, EXACT);
+    check(clk_edges < window_end(windows[0]) - 8, $sformatf(
+          "COMMIT with ENABLE 0 acknowledged while symbols leave, %0d cycles after the first soft symbol",
+          clk_edges - window_start[windows[0]]));
+    wait_not_pending(100, "ENABLE 0 while symbols leave", reached);
+    expect_read(STATUS, 32'h0, 1 << READY, "ENABLE 0 while symbols leave, READY");
+    configure(2);
+    wait_ready("restart after ENABLE 0 while symbols leave");
+    burst_slot(2, random_between(1, 65));
+    w = expect_slot(2, EXACT);
     wait_window(w, 40);
-  endtask
-
-  // RUN: REENABLE
-  // The same without the rst_n pulse. By the specification's section Configuration per slot the K 5 slot must be
-  // exact, and the RTL fails it. The run is kept out of the sign-off's bench lists as a known miss.
-  task automatic test_reenable();
-    load_case(0);
-    load_case(1);
-    start_up();
-    reenable_slot(0, 1, 1'b0);
-    expect_slot_count(1, "slot after ENABLE 0 in mid-slot");
+    expect_slot_count(9, "three slots after ENABLE 0 and 1 while slots were open");
+    check_flags(NO_FLAGS, "after ENABLE 0 and 1 while slots were open");
+    expect_idle("after ENABLE 0 and 1 while slots were open");
   endtask
 
   // RUN: TIMING
@@ -3009,10 +3161,9 @@
       "resets":    run_cycles = 360_000;
       "power":     run_cycles = 360_000;
       "errors":    run_cycles = 330_000;
-      "framing":   run_cycles = 400_000;
+      "framing":   run_cycles = 700_000;
       "timing":    run_cycles = 90_000;
       "extremes":  run_cycles = 330_000;
-      "reenable":  run_cycles = 150_000;
       default:     run_cycles = 1000;
     endcase
 
@@ -3027,7 +3178,6 @@
       "framing":   test_framing();
       "timing":    test_timing();
       "extremes":  test_extremes();
-      "reenable":  test_reenable();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     if ($test$plusargs("check_meetings") && test_name != "codes")
