--- a/tb/zfeq_tb.sv
+++ b/tb/zfeq_tb.sv
@@ -184,11 +184,14 @@
 
   bit aborting = 1'b0;
 
-  task automatic load_case(int slot);
+  // Cases of another run are read under that run's name.
+  task automatic load_case(int slot, string run = "");
+    string name;
     string path;
     if (aborting)
       return;
-    path = $sformatf("tests/cases/%s_%0d.hex", test_name, slot);
+    name = (run == "") ? test_name : run;
+    path = $sformatf("tests/cases/%s_%0d.hex", name, slot);
     foreach (load_buffer[i])
       load_buffer[i] = '0;
     load_buffer[0] = 48'hFFFF;
@@ -202,7 +205,7 @@
     foreach (load_buffer[i])
       case_words[slot][i] = load_buffer[i];
     case_k[slot] = int'(load_buffer[0]);
-    case_name[slot] = $sformatf("%s_%0d", test_name, slot);
+    case_name[slot] = $sformatf("%s_%0d", name, slot);
   endtask
 
   // Random data for slots whose symbols are never compared.
@@ -1524,6 +1527,19 @@
     end
   endtask
 
+  // For a second case in one run. start_up() asserts both resets and powers up at once, so the domain is powered down
+  // first and the switch seen open, or the power-up could find pwr_ack still at 1. reg_clk goes back to the run's
+  // own period.
+  real run_reg_period;
+
+  task automatic power_off_for_start_up(string label);
+    @(negedge reg_clk);
+    reg_period = run_reg_period;
+    power_down(label);
+    wait (pwr_ack === 1'b0);
+    wait_reg(2);
+  endtask
+
   // RUN: WORKLOAD
   task automatic test_workload();
     int          windows [2];
@@ -3374,6 +3390,343 @@
     expect_idle("after the extreme slots");
   endtask
 
+  // RUN: EVENT FLAGS
+  // The events of each case fall between two reg_clk edges, at least EVENT_MARGIN clk cycles from either. The
+  // snapshot request leaves a reg_clk flop and reaches the datapath through a synchronizer, so the datapath takes a
+  // snapshot only a few clk cycles after a reg_clk edge, and all events of a case land in one snapshot interval. At
+  // 100 kHz a reg_clk period holds 1,382 clk cycles, room for 512 events. The run slows reg_clk to that after the
+  // power-up, to keep the run short, unless +reg_period_ns sets the period, and fails if the events do not fit.
+  localparam real EVENT_REG_PERIOD = 10000.0;
+  localparam int  EVENT_MARGIN     = 64;
+  localparam int  FLAG_READ_EDGE   = 14;   // capture within 12 edges, flag at the next, seen by a read one edge later
+  localparam int  FOLLOWER         = 8;    // slot index of the random slot behind the overrun one
+
+  longint event_first_edge = -1;
+  longint event_last_edge = -1;
+  longint event_first_reg = -1;
+  longint event_last_reg = -1;
+  real    event_lead_gap = 0.0;            // from the reg_clk edge before the first event
+  real    event_trail_gap = 0.0;           // from the last event to the next reg_clk edge
+
+  always @(posedge clk) begin
+    if (clk_edges + 1 == event_first_edge) begin
+      event_first_reg = reg_edges;
+      event_lead_gap = $realtime - reg_rise_time;
+    end
+    if (clk_edges + 1 == event_last_edge) begin
+      event_last_reg = reg_edges;
+      event_trail_gap = reg_rise_time + reg_period - $realtime;
+    end
+  end
+
+  // Returns at a falling clk edge. A sender that starts at the next one has its word `lead` taken EVENT_MARGIN clk
+  // cycles after a reg_clk edge, and that word starts the `events` events.
+  task automatic align_events(int lead, int events, string label, output bit aligned);
+    real period;
+    real target;
+    real phase;
+    period = clk_high + clk_low;
+    aligned = reg_period >= real'(2 * EVENT_MARGIN + events) * period;
+    if (!aligned) begin
+      fail($sformatf("%s: reg_clk period %0.1f ns too short for %0d events between two of its edges", label,
+                     reg_period, events));
+      return;
+    end
+    forever begin
+      @(negedge clk);
+      target = $realtime + period + clk_low + real'(lead) * period;
+      phase = target - reg_rise_time - reg_period * $floor((target - reg_rise_time) / reg_period);
+      if (phase >= real'(EVENT_MARGIN) * period && phase < real'(EVENT_MARGIN + 1) * period)
+        break;
+    end
+    event_first_edge = clk_edges + 2 + lead;
+    event_last_edge = event_first_edge + events - 1;
+  endtask
+
+  function automatic void check_event_spacing(string label);
+    real margin;
+    margin = real'(EVENT_MARGIN) * (clk_high + clk_low) - 0.01;
+    check(event_first_reg == event_last_reg && event_lead_gap >= margin && event_trail_gap >= margin, $sformatf(
+          "%s: events between two reg_clk edges, %0.0f ns after one and %0.0f ns before the next", label,
+          event_lead_gap, event_trail_gap));
+  endfunction
+
+  // The flag must read 1, and the others as given, at the FLAG_READ_EDGE-th reg_clk edge after the last event. It
+  // stays set through the next snapshot, clears on a write of 1 and stays clear through the snapshot after that.
+  task automatic check_event_flag(logic [3:0] flag, logic [3:0] others, string label);
+    logic [31:0] value;
+    access_at(event_last_reg + FLAG_READ_EDGE, 1'b0, STATUS, 32'h0, value, label);
+    if (value[3:0] !== (flag | others))
+      fail($sformatf("%s: STATUS flags %b in the read at reg_clk edge %0d after the last event, expected %b", label,
+                     value[3:0], FLAG_READ_EDGE, flag | others));
+    else
+      pass($sformatf("%s: STATUS flags %b in the read at reg_clk edge %0d after the last event", label, value[3:0],
+                     FLAG_READ_EDGE));
+    wait_reg(SNAPSHOT_EDGES);
+    read_status(value);
+    check((value[3:0] & flag) == flag, $sformatf("%s: flags %b still set %0d reg_clk cycles later", label, flag,
+                                                 SNAPSHOT_EDGES));
+    clear_flags(flag, label);
+    wait_reg(SNAPSHOT_EDGES);
+    read_status(value);
+    check((value[3:0] & flag) == 0, $sformatf("%s: flags %b still clear %0d reg_clk cycles after the write", label,
+                                              flag, SNAPSHOT_EDGES));
+  endtask
+
+  // A burst slot without estimates, then the next slot's samples straight after it. No ring chip is released, so
+  // the first 320 of them fill the ring and each further one overruns.
+  task automatic overrun_events(int events);
+    string label;
+    int    total;
+    int    windows [2];
+    bit    aligned;
+    label = $sformatf("%0d overruns", events);
+    total = RING_CHIPS + events;
+    fresh_flags(label);
+    wait_ready(label);
+    align_events(RING_CHIPS, events, label, aligned);
+    if (!aligned)
+      return;
+    for (int i = 0; i < total; i++) begin
+      @(negedge clk);
+      smp_valid = 1'b1;
+      smp_data = case_words[JUNK][SAMPLE_BASE + i % DATA_CHIPS];
+      if (i == DATA_CHIPS - 1)
+        last_chip_edge[JUNK] = clk_edges + 1;
+      if (i == 2 * DATA_CHIPS - 1)
+        last_chip_edge[FOLLOWER] = clk_edges + 1;
+    end
+    @(negedge clk);
+    smp_valid = 1'b0;
+    smp_data = {random_word(), 16'(random_word())};
+    check_event_spacing(label);
+    if (event_first_edge - last_chip_edge[JUNK] != RING_CHIPS - DATA_CHIPS + 1)
+      fail($sformatf("%s: first overrun %0d cycles after the last chip", label,
+                     event_first_edge - last_chip_edge[JUNK]));
+
+    // the received slots miss their estimate window and are dropped at their output time
+    windows[0] = expect_slot(JUNK, UNDEFINED);
+    windows[1] = windows[0];
+    if (total >= 2 * DATA_CHIPS)
+      windows[1] = expect_slot(FOLLOWER, DROPPED);
+    check_event_flag(OVERRUN, EST_LATE, label);
+    wait_window(windows[1], 40);
+    wait_reg(SNAPSHOT_EDGES + 1);
+    check_flags(LATE | EST_LATE, $sformatf("%s: received slots after their output time", label));
+    clear_flags(LATE | EST_LATE, label);
+  endtask
+
+  // A burst slot with its estimates right behind its samples, then more words five cycles after its last one, all
+  // while the slot holds the response memory.
+  task automatic early_estimate_events(int events);
+    string label;
+    int    lead;
+    int    w;
+    bit    aligned;
+    label = $sformatf("%0d early estimate words", events);
+    lead = DATA_CHIPS + 32 * case_k[0] + 4;
+    fresh_flags(label);
+    wait_ready(label);
+    make_junk(8);
+
+    align_events(lead, events, label, aligned);
+    if (!aligned)
+      return;
+    fork
+      drive_burst(0, 0);
+      drive_estimates(0, DATA_CHIPS, 0);
+      drive_estimates(JUNK, lead, 0, 0, events);
+    join
+    w = expect_slot(0, EXACT);
+    check_event_spacing(label);
+    if (event_first_edge - last_estimate_edge[0] != 5 || last_estimate_edge[JUNK] != event_last_edge)
+      fail($sformatf("%s: words at edges %0d to %0d, bench expected %0d to %0d", label,
+                     last_estimate_edge[0] + 5, last_estimate_edge[JUNK], event_first_edge, event_last_edge));
+
+    check_event_flag(EST_EARLY, NO_FLAGS, label);
+    wait_window(w, 40);
+    check_flags(NO_FLAGS, $sformatf("%s: after the slot", label));
+    expect_slot_count(1, label);
+  endtask
+
+  task automatic test_event_flags();
+    load_case(0, "event_flags");
+    start_up();
+    make_junk(1);
+    case_k[FOLLOWER] = case_k[JUNK];
+    case_name[FOLLOWER] = "random, next slot";
+    configure(JUNK);
+    if (!$test$plusargs("reg_period_ns=")) begin
+      @(negedge reg_clk);
+      reg_period = EVENT_REG_PERIOD;
+      note($sformatf("reg_clk period %0.1f ns from here", reg_period));
+    end
+    overrun_events(256);
+    datapath_reset(4);
+    overrun_events(512);
+    datapath_reset(4);
+    configure(0);
+    early_estimate_events(256);
+  endtask
+
+  // RUN: ESTIMATE LOSS
+  // The first word of slot b comes while slot a holds the response memory and is dropped as early, so b stays one
+  // word short, misses its window and is dropped as LATE at its output time. Each slot sent in full from the output
+  // time of the slot ahead must then be exact at the fixed latency. Slot x, with no estimate at all, holds a disable
+  // until its own drop, and the slot after the restart must be exact as well.
+  localparam int EARLY_WORD_GAP = 10;
+  localparam int DROP_SETTLE    = 200;
+
+  // RELEASE EDGE
+  // A silent slot, a burst without estimate words, is dropped as LATE and released at the RELEASE_EDGE-th edge after
+  // its last chip, together with a word taken at the edge before. The next slot sends its words on consecutive cycles
+  // from `offset` edges after that chip, then its samples. With the first word at RELEASE_EDGE the slot must be exact.
+  // One edge earlier that word goes with the silent slot, the slot stays one word short and is dropped as LATE in
+  // turn, and the slot sent from its output time must be exact.
+  localparam int RELEASE_EDGE = LATENCY - 2;
+
+  task automatic release_edge_case(int slot, int next_slot, int offset);
+    string       label;
+    bit          one_short;
+    int          w;
+    longint      first_word;
+    logic [3:0]  flags;
+    logic [31:0] slot_count;
+    one_short = offset < RELEASE_EDGE;
+    label = $sformatf("first word at edge %0d after the silent slot", offset);
+    fresh_flags(label);
+    reg_read(SLOT_COUNT, slot_count);
+
+    // silent slot
+    make_junk(random_between(1, 8));
+    configure(JUNK);
+    wait_ready(label);
+    drive_burst(JUNK, 0);
+    w = expect_slot(JUNK, DROPPED);
+    configure(slot);
+    wait_ready($sformatf("%s, next configuration", label));
+    expect_flags(EST_LATE, NO_FLAGS, $sformatf("%s, silent slot at the end of its window", label));
+    clear_flags(EST_LATE, "EST_LATE");
+
+    // next slot, words then samples
+    wait_edge(last_chip_edge[JUNK] + offset - 1);
+    drive_estimates(slot, 0, 0);
+    first_word = last_estimate_edge[slot] - 32 * case_k[slot] + 1;
+    if (first_word != last_chip_edge[JUNK] + offset)
+      fail($sformatf("%s: bench took the first word at edge %0d", label, first_word - last_chip_edge[JUNK]));
+    drive_burst(slot, random_between(0, 20));
+    w = expect_slot(slot, one_short ? DROPPED : EXACT);
+    wait_edge(last_chip_edge[slot] + 32 * case_k[slot] + 64 + 1);
+    flags = one_short ? LATE | EST_LATE : LATE;
+    expect_flags(flags, NO_FLAGS, $sformatf("%s, silent slot dropped, next slot past its estimate window", label));
+    clear_flags(flags, label);
+
+    // a short slot is dropped and released in turn; the slot after it goes from its output time
+    if (one_short) begin
+      configure(next_slot);
+      wait_ready($sformatf("%s, configuration after the short slot", label));
+      wait_edge(window_start[w] + random_between(0, 15));
+      burst_slot(next_slot, 1);
+      w = expect_slot(next_slot, EXACT);
+      expect_flags(LATE, NO_FLAGS, $sformatf("%s, short slot dropped at its output time", label));
+      clear_flags(LATE, "LATE");
+    end
+    wait_window(w, 40);
+    check_flags(NO_FLAGS, $sformatf("%s, after the last slot", label));
+    expect_slot_count(int'(slot_count) + 1, $sformatf("%s, one slot output", label));
+    expect_idle(label);
+  endtask
+
+  task automatic test_estimate_loss();
+    int windows [4];
+    int short_slot;
+    int silent_slot;
+    for (int slot = 0; slot < 6; slot++)
+      load_case(slot, "estimate_loss");
+    start_up();
+
+    // slot a, and the first word of b ten cycles after a's last word
+    configure(0);
+    wait_ready("slot a");
+    make_junk(case_k[0]);
+    fork
+      drive_burst(0, 0);
+      drive_estimates(0, DATA_CHIPS, 0);
+      drive_estimates(JUNK, DATA_CHIPS + 32 * case_k[0] - 1 + EARLY_WORD_GAP, 0, 0, 1);
+    join
+    windows[0] = expect_slot(0, EXACT);
+    if (last_estimate_edge[JUNK] - last_estimate_edge[0] != EARLY_WORD_GAP)
+      fail($sformatf("b's first word %0d cycles after a's last word", last_estimate_edge[JUNK] -
+                     last_estimate_edge[0]));
+    expect_flags(EST_EARLY, NO_FLAGS, "b's first word while a holds the response memory");
+    clear_flags(EST_EARLY, "EST_EARLY");
+    wait_window(windows[0], 40);
+    expect_idle("a's symbols out");
+
+    // slot b: samples, then its other 32K - 1 words
+    fork
+      drive_burst(JUNK, 0);
+      drive_estimates(JUNK, DATA_CHIPS, 0, 1);
+    join
+    short_slot = expect_slot(JUNK, UNDEFINED);
+    configure(1);
+    wait_ready("c's configuration, committed while b waits for its last word");
+    expect_flags(EST_LATE, NO_FLAGS, "b one word short at the end of its window");
+    clear_flags(EST_LATE, "EST_LATE");
+
+    // slots c and d, each in full from the output time of the slot ahead
+    wait_edge(window_start[short_slot] + random_between(0, 15));
+    burst_slot(1, 1);
+    windows[1] = expect_slot(1, EXACT);
+    note($sformatf("c's first sample %0d cycles after b's output time",
+                   last_chip_edge[1] - DATA_CHIPS + 1 - window_start[short_slot]));
+    expect_flags(LATE, NO_FLAGS, "b dropped at its output time");
+    clear_flags(LATE, "LATE");
+    configure(2);
+    wait_ready("d's configuration");
+    wait_edge(window_start[windows[1]] + random_between(0, 15));
+    burst_slot(2, 1);
+    windows[2] = expect_slot(2, EXACT);
+    wait_window(windows[2], 40);
+    check_flags(NO_FLAGS, "after c and d");
+    expect_slot_count(3, "a, c and d output, b dropped");
+    expect_idle("after d");
+    datapath_reset(4);
+
+    // slot x without estimates, and ENABLE 0 after its last chip: x holds the disable until its drop
+    fresh_flags("slot x");
+    make_junk(1);
+    configure(JUNK);
+    wait_ready("slot x");
+    drive_burst(JUNK, 0);
+    silent_slot = expect_slot(JUNK, DROPPED);
+    commit_disable(JUNK, "ENABLE 0 after x's last chip");
+    expect_flags(EST_LATE, NO_FLAGS, "x without estimates at the end of its window");
+    clear_flags(EST_LATE, "EST_LATE");
+    wait_edge(window_start[silent_slot] + DROP_SETTLE);
+    expect_flags(LATE, NO_FLAGS, "x dropped at its output time");
+    clear_flags(LATE, "LATE");
+    expect_read(CTRL, 32'h0, 32'h1, "ENABLE after x's drop");
+    expect_read(COMMIT, 32'h0, 32'h1, "PENDING after x's drop");
+    expect_read(STATUS, 32'h0, 1 << READY, "READY after x's drop");
+    expect_idle("x dropped");
+    send_ignored(random_between(1, DATA_CHIPS), random_between(1, 256));
+    expect_busy(1'b0, "samples and estimates after x's drop ignored");
+
+    // slot y from chip 0 after ENABLE rises again
+    configure(3);
+    wait_ready("slot y after the restart");
+    burst_slot(3, 1);
+    windows[3] = expect_slot(3, EXACT);
+    wait_window(windows[3], 40);
+    check_flags(NO_FLAGS, "after y");
+    expect_slot_count(1, "y output, x dropped");
+    expect_idle("after y");
+
+    release_edge_case(4, 5, RELEASE_EDGE);
+    release_edge_case(4, 5, RELEASE_EDGE - 1);
+  endtask
+
   // MAIN
   int run_cycles = 0;
 
@@ -3405,6 +3758,7 @@
       clk_period = 7.233;
     if (!$value$plusargs("reg_period_ns=%f", reg_period))
       reg_period = 40.0;
+    run_reg_period = reg_period;
     if ($value$plusargs("expect_shift=%d", expect_shift))
       $display("NOTE %s: every timed expectation moved by %0d reg_clk edges, a bad case", test_name, expect_shift);
     random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
@@ -3429,10 +3783,12 @@
       "registers": run_cycles = 400_000;
       "resets":    run_cycles = 360_000;
       "power":     run_cycles = 420_000;
-      "errors":    run_cycles = 330_000;
+      "errors":    run_cycles = 1_450_000;
       "framing":   run_cycles = 700_000;
       "timing":    run_cycles = 90_000;
       "extremes":  run_cycles = 330_000;
+      "event_flags":   run_cycles = 600_000;
+      "estimate_loss": run_cycles = 700_000;
       default:     run_cycles = 1000;
     endcase
 
@@ -3443,10 +3799,19 @@
       "registers": test_registers();
       "resets":    test_resets();
       "power":     test_power();
-      "errors":    test_errors();
+      "errors": begin
+        // the event flag and estimate loss cases follow, each from its own start-up
+        test_errors();
+        power_off_for_start_up("power-down after the errors");
+        test_event_flags();
+        power_off_for_start_up("power-down after the event flags");
+        test_estimate_loss();
+      end
       "framing":   test_framing();
       "timing":    test_timing();
       "extremes":  test_extremes();
+      "event_flags":   test_event_flags();
+      "estimate_loss": test_estimate_loss();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     if ($test$plusargs("check_meetings") && test_name != "codes")
