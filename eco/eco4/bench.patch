--- a/tb/zfeq_tb.sv
+++ b/tb/zfeq_tb.sv
@@ -184,14 +184,16 @@
 
   bit aborting = 1'b0;
 
-  // Cases of another run are read under that run's name.
-  task automatic load_case(int slot, string run = "");
+  // Cases of another run are read under that run's name, and `file` picks another of its files for this slot.
+  task automatic load_case(int slot, string run = "", int file = -1);
     string name;
     string path;
     if (aborting)
       return;
     name = (run == "") ? test_name : run;
-    path = $sformatf("tests/cases/%s_%0d.hex", name, slot);
+    if (file < 0)
+      file = slot;
+    path = $sformatf("tests/cases/%s_%0d.hex", name, file);
     foreach (load_buffer[i])
       load_buffer[i] = '0;
     load_buffer[0] = 48'hFFFF;
@@ -205,7 +207,7 @@
     foreach (load_buffer[i])
       case_words[slot][i] = load_buffer[i];
     case_k[slot] = int'(load_buffer[0]);
-    case_name[slot] = $sformatf("%s_%0d", name, slot);
+    case_name[slot] = $sformatf("%s_%0d", name, file);
   endtask
 
   // Random data for slots whose symbols are never compared.
@@ -3727,6 +3729,248 @@
     release_edge_case(4, 5, RELEASE_EDGE - 1);
   endtask
 
+  // RUN: FLOOD
+  // A sender without back-pressure can put more slots in flight than the block has room for. A slot whose last data
+  // chip comes while three received slots wait for their rows, or four wait for their output time, is refused there
+  // and counted as LATE at once. The flood costs its own slots alone: once its last slot has passed its output time
+  // and BUSY reads 0, a slot sent by the rules must be exact at the fixed latency, with no datapath reset.
+  localparam int RECOVERY = 5;           // slot index of the slot sent after each flood
+
+  int flood_first_window = 0;
+
+  // Random slots under consecutive indices, for slots whose symbols are never compared
+  task automatic junk_slots(int k_codes, int first, int count);
+    for (int slot = first; slot < first + count; slot++) begin
+      make_junk(k_codes);
+      case_words[slot] = case_words[JUNK];
+      case_k[slot] = k_codes;
+      case_name[slot] = $sformatf("flood %0d", slot + 1);
+      last_chip_edge[slot] = -1;
+      last_estimate_edge[slot] = -1;
+    end
+  endtask
+
+  // Slots on consecutive cycles, with each slot's words straight after its samples when `words` is set. drive_burst
+  // and drive_estimates leave a cycle without a valid at the end, which a flood must not have.
+  task automatic drive_flood(int first, int count, bit words);
+    for (int slot = first; slot < first + count; slot++) begin
+      for (int chip = 0; chip < DATA_CHIPS; chip++) begin
+        @(negedge clk);
+        smp_valid = 1'b1;
+        smp_data = case_words[slot][SAMPLE_BASE + chip];
+        est_valid = 1'b0;
+        est_data = 24'(random_word());
+      end
+      last_chip_edge[slot] = clk_edges + 1;
+      for (int word = 0; words && word < 32 * case_k[slot]; word++) begin
+        @(negedge clk);
+        smp_valid = 1'b0;
+        smp_data = {random_word(), 16'(random_word())};
+        est_valid = 1'b1;
+        est_data = case_words[slot][ESTIMATE_BASE + word][23:0];
+        last_estimate_edge[slot] = clk_edges + 1;
+      end
+    end
+    @(negedge clk);
+    smp_valid = 1'b0;
+    smp_data = {random_word(), 16'(random_word())};
+    est_valid = 1'b0;
+    est_data = 24'(random_word());
+  endtask
+
+  // Slots whose windows are closed and that sent a word, since the flood run's start-up
+  function automatic int flood_slots_output();
+    int count;
+    count = 0;
+    for (int w = flood_first_window; w < window_total; w++)
+      if (window_valid[w] > 0)
+        count++;
+    return count;
+  endfunction
+
+  // Called in the cycle that drives the slot's last chip or soon after
+  task automatic refused_late(int slot, string label);
+    logic [31:0] value;
+    wait_reg(SNAPSHOT_SETTLE);
+    read_status(value);
+    check(value[0] === 1'b1, $sformatf("%s: %s refused, LATE %b in the read %0d cycles after its last chip", label,
+                                       case_name[slot], value[0], clk_edges - last_chip_edge[slot]));
+  endtask
+
+  // The flood's last slot has passed its output time. BUSY must fall, the received slots' outcomes must have set
+  // `flags`, and the next slot, sent by the rules, must leave exact. Without `send` the next case sends that slot.
+  task automatic after_flood(int last_slot, logic [3:0] flags, string label, bit send = 1'b1);
+    int w;
+    wait_edge(last_chip_edge[last_slot] + LATENCY);
+    expect_idle($sformatf("%s, output time of the last slot passed", label));
+    expect_flags(flags, NO_FLAGS, $sformatf("%s, received slots at their output times", label));
+    clear_flags(flags, label);
+    if (!send)
+      return;
+    wait_ready($sformatf("%s, slot after the flood", label));
+    burst_slot(RECOVERY, random_between(1, 65));
+    w = expect_slot(RECOVERY, EXACT);
+    wait_window(w, 40);
+    check_flags(NO_FLAGS, $sformatf("%s, after the slot sent by the rules", label));
+    expect_slot_count(flood_slots_output(), $sformatf("%s, slots output", label));
+    expect_idle($sformatf("%s, after the slot sent by the rules", label));
+  endtask
+
+  // SILENT BURSTS
+  // Burst slots without words on consecutive cycles. The first three wait for rows that never come and each later
+  // one is refused. While a refused slot's samples arrive the ring holds 2,112 unreleased chips or more, so OVERRUN,
+  // written back to 0 there, must be set again by that slot's own samples, and LATE stays clear up to its last chip.
+  task automatic silent_flood(int slots, int k_codes, int recovery_file, string label);
+    logic [31:0] value;
+    longint      last_chip;
+    junk_slots(k_codes, 0, slots);
+    if (recovery_file >= 0)
+      load_case(RECOVERY, "codes", recovery_file);
+    fresh_flags(label);
+    configure(0);
+    wait_ready(label);
+
+    fork
+      drive_flood(0, slots, 1'b0);
+      for (int slot = 3; slot < slots; slot++) begin
+        wait (last_chip_edge[slot - 1] >= 0);
+        last_chip = last_chip_edge[slot - 1] + DATA_CHIPS;
+        if (slot > 3)
+          refused_late(slot - 1, label);
+        reg_write(STATUS, 32'(OVERRUN | LATE));
+        wait_reg(SNAPSHOT_SETTLE);
+        read_status(value);
+        if (clk_edges + 1 >= last_chip)
+          fail($sformatf("%s: bench read STATUS after the last chip of %s", label, case_name[slot]));
+        check((value[3:0] & (OVERRUN | LATE)) == OVERRUN, $sformatf(
+              "%s: %s in progress, OVERRUN set again after a write of 1, LATE clear (flags %b)", label,
+              case_name[slot], value[3:0]));
+      end
+    join
+    refused_late(slots - 1, label);
+    for (int slot = 0; slot < slots; slot++)
+      void'(expect_slot(slot, DROPPED));
+
+    wait_edge(last_chip_edge[slots - 1] + 32 * k_codes + 64 + 1);
+    expect_flags(LATE | OVERRUN | EST_LATE, NO_FLAGS, $sformatf("%s, every estimate window closed", label));
+    expect_busy(1'b1, $sformatf("%s, three slots waiting", label));
+    clear_flags(LATE | OVERRUN | EST_LATE, label);
+    if (recovery_file >= 0)
+      configure(RECOVERY);
+    after_flood(slots - 1, LATE, label, recovery_file >= 0);
+  endtask
+
+  // SLOTS WITH THEIR WORDS
+  // Three burst slots, each with its words straight after its samples. The second and third slots' words come while
+  // the first holds the response memory and are dropped, and their samples overrun the first slot's chips. Only two
+  // received slots wait at the third slot's last chip, so none is refused.
+  task automatic words_flood(int k_codes, int recovery_file, string label);
+    junk_slots(k_codes, 0, 3);
+    load_case(RECOVERY, "codes", recovery_file);
+    fresh_flags(label);
+    configure(0);
+    wait_ready(label);
+
+    drive_flood(0, 3, 1'b1);
+    void'(expect_slot(0, UNDEFINED));
+    void'(expect_slot(1, DROPPED));
+    void'(expect_slot(2, DROPPED));
+
+    wait_edge(last_chip_edge[2] + 32 * k_codes + 64 + 1);
+    expect_flags(OVERRUN | EST_EARLY | EST_LATE, NO_FLAGS, $sformatf("%s, every estimate window closed", label));
+    expect_busy(1'b1, $sformatf("%s, three slots waiting", label));
+    clear_flags(OVERRUN | EST_EARLY | EST_LATE, label);
+    configure(RECOVERY);
+    after_flood(2, LATE, label);
+  endtask
+
+  // A burst from idle shows its own count in ENGINE_CYCLES once its factorization, and with it its rows, has ended.
+  // The next slot starts BURST_ENGINE_END cycles after the slot's last chip.
+  task automatic rows_generated(int slot, string label);
+    logic [31:0] value;
+    int          expected;
+    wait_edge(last_chip_edge[slot] + BURST_ENGINE_END - 100);
+    expected_engine_cycles(case_k[slot], 1'b0, expected);
+    reg_read(ENGINE_CYCLES, value);
+    check(value[23:0] == 24'(expected), $sformatf("%s: ENGINE_CYCLES %0d before the slot after %s, its burst count %0d",
+                                                  label, value[23:0], case_name[slot], expected));
+    wait_edge(last_chip_edge[slot] + BURST_ENGINE_END);
+  endtask
+
+  // FOUR SLOTS WAITING FOR THEIR OUTPUT TIME
+  // A and B in full, each once the slot ahead has generated its rows, which ENGINE_CYCLES confirms. C, D and E follow
+  // back to back, all before A's output time. C's words are taken, D's come while C holds the response memory, and D
+  // overruns C's chips. At E's last chip A, B, C and D wait for their output time and only C and D for rows, so E is
+  // refused. A and B must be exact, C's symbols are undefined, and D never has its words.
+  task automatic output_flood(int recovery_file, string label);
+    string       names [5] = '{"A", "B", "C", "D", "E"};
+    logic [31:0] value;
+    load_case(0, "codes", 0);
+    load_case(1, "codes", 1);
+    junk_slots(case_k[1], 2, 3);
+    for (int slot = 0; slot < 5; slot++)
+      case_name[slot] = $sformatf("%s (%s)", names[slot], case_name[slot]);
+    load_case(RECOVERY, "codes", recovery_file);
+    fresh_flags(label);
+    configure(0);
+    wait_ready(label);
+
+    burst_slot(0, random_between(1, 65));
+    void'(expect_slot(0, EXACT));
+    configure(1);
+    wait_ready($sformatf("%s, B's configuration", label));
+    rows_generated(0, label);
+    burst_slot(1, random_between(1, 65));
+    void'(expect_slot(1, EXACT));
+    rows_generated(1, label);
+
+    fork
+      drive_flood(2, 3, 1'b1);
+      begin
+        wait (last_chip_edge[3] >= 0);
+        wait_edge(last_chip_edge[3] + 32 * case_k[3] + DATA_CHIPS / 2);
+        read_status(value);
+        if (clk_edges + 1 >= last_chip_edge[3] + 32 * case_k[3] + DATA_CHIPS)
+          fail($sformatf("%s: bench read STATUS after E's last chip", label));
+        check(value[3:0] == (OVERRUN | EST_EARLY | EST_LATE), $sformatf(
+              "%s: E in progress, D has overrun C and lost its words, nothing refused or dropped (flags %b)", label,
+              value[3:0]));
+        reg_write(STATUS, 32'(EST_EARLY | EST_LATE));
+      end
+    join
+    refused_late(4, label);
+    check(clk_edges < last_chip_edge[0] + LATENCY, $sformatf("%s: E's last chip %0d cycles ahead of A's output time",
+                                                             label, last_chip_edge[0] + LATENCY - last_chip_edge[4]));
+    void'(expect_slot(2, UNDEFINED));
+    void'(expect_slot(3, DROPPED));
+    void'(expect_slot(4, DROPPED));
+
+    // E's words come while C holds the response memory. Whether a refused slot counts EST_LATE is left open.
+    wait_edge(last_chip_edge[4] + 32 * case_k[4] + 64 + 1);
+    expect_flags(LATE | OVERRUN | EST_EARLY, EST_LATE, $sformatf("%s, E's words dropped", label));
+    clear_flags(LATE | OVERRUN | EST_EARLY | EST_LATE, label);
+    configure(RECOVERY);
+    after_flood(4, LATE, label);
+  endtask
+
+  // +flood_case=N runs case N alone. In the whole run, A of the last case is the slot sent after the five silent
+  // slots, which saves a slot time.
+  task automatic test_flood();
+    int only;
+    if (!$value$plusargs("flood_case=%d", only))
+      only = 0;
+    start_up();
+    flood_first_window = window_total;
+    if (only == 0 || only == 1)
+      silent_flood(4, 3, 4, "four silent slots");
+    if (only == 0 || only == 2)
+      words_flood(6, 1, "three slots with their words");
+    if (only == 0 || only == 3)
+      silent_flood(5, 5, only == 3 ? 3 : -1, "five silent slots");
+    if (only == 0 || only == 4)
+      output_flood(3, "E refused behind four outputs");
+  endtask
+
   // MAIN
   int run_cycles = 0;
 
@@ -3785,10 +4029,11 @@
       "power":     run_cycles = 420_000;
       "errors":    run_cycles = 1_450_000;
       "framing":   run_cycles = 700_000;
-      "timing":    run_cycles = 90_000;
+      "timing":    run_cycles = 700_000;
       "extremes":  run_cycles = 330_000;
       "event_flags":   run_cycles = 600_000;
       "estimate_loss": run_cycles = 700_000;
+      "flood":     run_cycles = 600_000;
       default:     run_cycles = 1000;
     endcase
 
@@ -3808,10 +4053,16 @@
         test_estimate_loss();
       end
       "framing":   test_framing();
-      "timing":    test_timing();
+      "timing": begin
+        // the flood cases follow from their own start-up
+        test_timing();
+        power_off_for_start_up("power-down after the timing cases");
+        test_flood();
+      end
       "extremes":  test_extremes();
       "event_flags":   test_event_flags();
       "estimate_loss": test_estimate_loss();
+      "flood":     test_flood();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     if ($test$plusargs("check_meetings") && test_name != "codes")
