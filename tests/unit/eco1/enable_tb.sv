// zfeq_core unit test of clearing and setting ENABLE: a COMMIT at a critical edge of a slot, then the restart.
`timescale 1ns/1ps
module enable_tb;

  // SLOT TIMING
  localparam int CHIP_CYCLES   = 108;
  localparam int DATA_CHIPS    = 704;
  localparam int MIDDLE_CHIP   = 448;
  localparam int LAST_CHIP     = 703;
  localparam int SYMBOLS       = 22;
  localparam int ESTIMATE_CHIP = 320;     // chip-rate estimates start here, after the previous slot's rows
  localparam int START_CYCLES  = 40;      // from the reset release to the first slot's first strobe
  localparam int HANDSHAKE_CYCLES = 64;   // bound of one handshake phase

  // The core drives a slot's first word in the cycle that starts 46,654 edges after the edge that took its last
  // chip. The strip's symbol register and the receiver's edge make the 46,656 of the interface.
  localparam int SYMBOL_CYCLES = 46654;

  // A finished burst slot of K = 7 or 8 is dropped as late, and its rows end up to about 53,500 cycles after its
  // last chip. The slot after it then starts this much later, so that its estimates find the response memory free.
  localparam int LATE_ROWS_DELAY = 20000;

  // CASE FILES
  localparam int CASE_WORDS    = 'h480;
  localparam int ESTIMATE_BASE = 'h010;
  localparam int SAMPLE_BASE   = 'h110;
  localparam int EXPECTED_BASE = 'h3D0;
  localparam int ENGINE_CASES  = 16;

  localparam int SLOT_A = 0;    // the slot that the COMMIT meets
  localparam int SLOT_B = 1;    // the restarted slot, with the configuration of the COMMIT
  localparam int SLOT_C = 2;    // the slot after it
  localparam int SLOT_X = 3;    // a second slot that is open when ENABLE falls

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  logic        est_valid = 1'b0;
  logic [23:0] est_data = '0;
  logic        sym_valid;
  logic [47:0] sym_data;
  logic        cfg_req = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [2:0]  cfg_k_minus_1 = '0;
  logic [31:0] cfg_codes = '0;
  logic [15:0] cfg_scramble = '0;
  logic        cfg_ack;
  logic        sts_req = 1'b0;
  logic        sts_ack;
  logic [88:0] sts_snapshot;
  logic [7:0]  scan_out;

  always #5 clk = !clk;

  zfeq_core dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .cfg_req       (cfg_req),
    .cfg_enable    (cfg_enable),
    .cfg_k_minus_1 (cfg_k_minus_1),
    .cfg_codes     (cfg_codes),
    .cfg_scramble  (cfg_scramble),
    .cfg_ack       (cfg_ack),
    .sts_req       (sts_req),
    .sts_ack       (sts_ack),
    .sts_snapshot  (sts_snapshot)
  );

  // REPORTING
  string run_name;
  string corrupt = "";      // bad cases only: one expected value that the checks must then find wrong
  int    errors = 0;
  int    bench_errors = 0;
  bit    trace = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("FAIL %s: %s", run_name, message);
  endfunction

  function automatic void bench_error(string message);
    bench_errors++;
    $display("ERROR %s: %s (cycle %0d)", run_name, message, cycle);
  endfunction

  // CYCLES
  // cycle counts rising edges. A strobe seen at a falling edge belongs to that cycle and acts at the next edge, and
  // an input driven at a falling edge is taken at the next edge, so its strobe falls in the cycle after the drive.
  longint cycle = 0;
  bit     halt = 1'b0;      // ends the senders of the calibration pass
  bit     stop_a = 1'b0;    // ends slot A's samples

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic wait_cycle(longint target, string what);
    if (cycle > target && !halt)
      bench_error($sformatf("%s meant for cycle %0d", what, target));
    while (cycle < target && !halt)
      @(negedge clk);
  endtask

  // CASES
  logic [47:0] case_words [4][CASE_WORDS];
  logic [47:0] load_buffer [CASE_WORDS];
  int          case_k [4];
  logic [23:0] engine_counts [ENGINE_CASES];

  task automatic load_case(int slot, string name);
    string path;
    path = $sformatf("tests/cases/%s.hex", name);
    foreach (load_buffer[i])
      load_buffer[i] = '0;
    load_buffer[0] = 48'hFFFF;
    $readmemh(path, load_buffer);
    if (load_buffer[0] < 1 || load_buffer[0] > 8) begin
      bench_error($sformatf("case file %s missing or unreadable", path));
      finish_run();
    end
    foreach (load_buffer[i])
      case_words[slot][i] = load_buffer[i];
    case_k[slot] = int'(load_buffer[0]);
  endtask

  // A missing or short file leaves a 0, which no engine run gives.
  function automatic int engine_cycles_of(int k_codes, bit chip_rate);
    int count;
    count = int'(engine_counts[(chip_rate ? 8 : 0) + k_codes - 1]);
    if (count == 0)
      bench_error($sformatf("tests/cases/engine_cycles.hex has no count for K %0d", k_codes));
    return count;
  endfunction

  // DRIVERS
  // Chip n of a slot has its strobe at base + n * spacing.
  task automatic send_samples(int slot, longint base, int spacing, bit stoppable);
    for (int chip = 0; chip < DATA_CHIPS; chip++) begin
      wait_cycle(base + chip * spacing - 1, "sample");
      if (halt || (stoppable && stop_a))
        break;
      smp_valid = 1'b1;
      smp_data = case_words[slot][SAMPLE_BASE + chip];
      @(negedge clk);
      smp_valid = 1'b0;
    end
  endtask

  task automatic send_estimates(int slot, longint base);
    for (int word = 0; word < 32 * case_k[slot]; word++) begin
      wait_cycle(base + word - 1, "estimate");
      if (halt)
        break;
      est_valid = 1'b1;
      est_data = case_words[slot][ESTIMATE_BASE + word][23:0];
      @(negedge clk);
      est_valid = 1'b0;
    end
  endtask

  // The configuration request passes a two-flop synchronizer, so the take falls two cycles after the drive.
  task automatic commit_at(longint take, bit enable_bit, int slot, string what);
    int waited;
    wait_cycle(take - 2, what);
    if (halt)
      return;
    if (cfg_ack !== 1'b0)
      bench_error($sformatf("%s: configuration handshake not idle", what));
    cfg_enable = enable_bit;
    cfg_k_minus_1 = 3'(case_k[slot] - 1);
    cfg_codes = case_words[slot][1][31:0];
    cfg_scramble = case_words[slot][2][15:0];
    cfg_req = 1'b1;
    for (waited = 0; cfg_ack !== 1'b1 && waited < HANDSHAKE_CYCLES; waited++)
      @(negedge clk);
    if (cfg_ack !== 1'b1)
      bench_error($sformatf("%s: no acknowledge", what));
    else if (cycle != take + 1)
      bench_error($sformatf("%s taken in cycle %0d, meant for %0d", what, cycle - 1, take));
    cfg_req = 1'b0;
    for (waited = 0; cfg_ack !== 1'b0 && waited < HANDSHAKE_CYCLES; waited++)
      @(negedge clk);
    if (trace)
      $display("%0d COMMIT %s, ENABLE %0d, K %0d", take - origin, what, enable_bit, case_k[slot]);
  endtask

  // Snapshot fields: [88] BUSY, then the counts of window or rate late estimates, early estimates, overruns and late
  // slots, ENGINE_CYCLES and SLOT_COUNT.
  task automatic read_snapshot(longint at, string what, output logic [88:0] value);
    int waited;
    wait_cycle(at, what);
    sts_req = 1'b1;
    for (waited = 0; sts_ack !== 1'b1 && waited < HANDSHAKE_CYCLES; waited++)
      @(negedge clk);
    if (sts_ack !== 1'b1)
      bench_error($sformatf("%s: no status acknowledge", what));
    value = sts_snapshot;
    sts_req = 1'b0;
    for (waited = 0; sts_ack !== 1'b0 && waited < HANDSHAKE_CYCLES; waited++)
      @(negedge clk);
    if (trace)
      $display("%0d STATUS %s: BUSY %0d, SLOT_COUNT %0d, ENGINE_CYCLES %0d, counts late %0d overrun %0d early %0d window %0d",
               at - origin, what, value[88], value[31:0], value[55:32], value[63:56], value[71:64], value[79:72],
               value[87:80]);
  endtask

  // PROBES
  longint origin = 0;
  longint ready_cycle;
  longint rows_cycle;
  longint fall_cycle;
  bit     watch_fall = 1'b0;
  bit     watch_restart = 1'b0;
  int     restarts;
  longint symbol_cycles [$];
  logic [47:0] symbol_words [$];

  always @(negedge clk) begin
    if (rst_n) begin
      if (sym_valid) begin
        symbol_cycles.push_back(cycle);
        symbol_words.push_back(sym_data);
      end
      if (dut.responses_ready && ready_cycle < 0)
        ready_cycle = cycle;
      if (dut.rows_done && rows_cycle < 0)
        rows_cycle = cycle;
      if (watch_fall && !dut.enable && fall_cycle < 0)
        fall_cycle = cycle;
      if (watch_restart && dut.restart)
        restarts++;
      if (trace) begin
        if (dut.sample_first)
          $display("%0d first sample", cycle - origin);
        else if (dut.estimate_first)
          $display("%0d first estimate", cycle - origin);
        if (dut.middle_chip)
          $display("%0d chip 448", cycle - origin);
        if (dut.last_chip)
          $display("%0d last chip", cycle - origin);
        if (dut.estimates_done)
          $display("%0d estimates done", cycle - origin);
        if (dut.engine_start)
          $display("%0d engine start, K %0d", cycle - origin, dut.engine_k_minus_1 + 1);
        if (dut.rows_done)
          $display("%0d rows done", cycle - origin);
        if (dut.engine_done)
          $display("%0d engine done, %0d cycles", cycle - origin, dut.engine_cycles);
        if (dut.restart)
          $display("%0d restart", cycle - origin);
        if (dut.slot_sent)
          $display("%0d slot sent", cycle - origin);
        if (dut.slot_late)
          $display("%0d slot late", cycle - origin);
      end
    end
  end

  logic enable_seen = 1'b0;

  always @(negedge clk) begin
    if (trace && rst_n && dut.enable !== enable_seen)
      $display("%0d ENABLE %0d", cycle - origin, dut.enable);
    enable_seen <= dut.enable;
  end

  // SCENARIO
  // Offsets are counted from slot A's first strobe. The reference is the strobe cycle of the edge the COMMIT meets,
  // and offset is the COMMIT's take cycle minus that cycle, so 0 is the same cycle.
  string  scenario;
  int     k_codes;
  int     offset;
  int     estimate_shift;   // moves slot A's estimates, so that the build can end near chip 448
  bit     a_burst;
  longint a_samples;
  int     a_spacing;
  longint a_estimates;
  bit     has_x;
  longint x_samples;
  int     x_spacing;
  longint x_estimates;
  bit     restart_sweep;    // the offset places the COMMIT that sets ENABLE
  longint first_take;       // restart sweeps: the COMMIT that clears ENABLE
  bit     stop_at_commit;   // slot A's samples stop at that COMMIT
  string  reference;

  task automatic plan();
    int a_words;
    a_words = 32 * k_codes;
    a_burst = scenario.substr(0, 4) == "burst";
    a_spacing = a_burst ? 1 : CHIP_CYCLES;
    has_x = 1'b0;
    restart_sweep = 1'b0;
    case (scenario)
      "rate_middle", "rate_last", "rate_rows", "rate_cancel": begin
        a_samples = 0;
        a_estimates = 300 * CHIP_CYCLES;
        reference = scenario == "rate_middle" ? "middle" : scenario == "rate_last" ? "last" :
                    scenario == "rate_rows" ? "rows" : "fall";
      end
      // The last estimate 21 cycles before chip 448, so the responses are built after it.
      "rate_build", "rate_restart": begin
        a_samples = 0;
        a_estimates = MIDDLE_CHIP * CHIP_CYCLES - 20 - a_words;
        reference = "ready";
      end
      "burst_middle", "burst_next": begin
        a_estimates = 0;
        a_samples = 4000;
        reference = scenario == "burst_middle" ? "middle" : "last";
      end
      "burst_build", "burst_last", "burst_rows", "burst_cancel": begin
        a_samples = 0;
        a_estimates = DATA_CHIPS;
        reference = scenario == "burst_build" ? "ready" : scenario == "burst_last" ? "last" :
                    scenario == "burst_rows" ? "rows" : "fall";
      end
      "burst_restart": begin
        a_estimates = 0;
        a_samples = a_words + 1;
        reference = "ready";
      end
      default: begin
        bench_error($sformatf("unknown scenario %s", scenario));
        finish_run();
      end
    endcase
    if (scenario == "rate_rows") begin
      has_x = 1'b1;
      x_samples = a_samples + DATA_CHIPS * CHIP_CYCLES;
      x_spacing = CHIP_CYCLES;
    end else if (scenario == "burst_rows") begin
      has_x = 1'b1;
      x_samples = a_samples + LAST_CHIP + 1000 + (k_codes >= 7 ? LATE_ROWS_DELAY : 0);
      x_spacing = CHIP_CYCLES;
    end else if (scenario == "burst_next") begin
      has_x = 1'b1;
      x_samples = a_samples + DATA_CHIPS;
      x_spacing = 1;
    end
    a_estimates += estimate_shift;
    if (has_x)
      x_estimates = x_spacing == 1 ? x_samples + DATA_CHIPS : x_samples + ESTIMATE_CHIP * CHIP_CYCLES;
    // The restart sweeps stop slot A's samples at the COMMIT, which lets the restart meet the end of the build. The
    // rule for the sender asks for the rest of the chips first, but the core ignores them while ENABLE is 0.
    stop_at_commit = 1'b0;
    if (scenario == "rate_restart") begin
      restart_sweep = 1'b1;
      stop_at_commit = 1'b1;
      first_take = a_samples + MIDDLE_CHIP * CHIP_CYCLES + 5;
    end else if (scenario == "burst_restart") begin
      restart_sweep = 1'b1;
      stop_at_commit = 1'b1;
      first_take = a_samples + 200;
    end else if (scenario == "rate_cancel") begin
      restart_sweep = 1'b1;
      first_take = a_samples + MIDDLE_CHIP * CHIP_CYCLES + 100;
    end else if (scenario == "burst_cancel") begin
      restart_sweep = 1'b1;
      first_take = a_samples + LAST_CHIP;
    end
  endtask

  // EXPECTED OUTCOME (interface, section Clearing and setting ENABLE)
  // A COMMIT at chip 448 or at the end of the build finishes the slot from the same cycle on, and drops it before;
  // the slot needs both. A burst slot whose last chip is taken in or before the COMMIT's cycle is received and waits
  // for its estimates.
  function automatic bit a_finishes();
    case (scenario)
      "rate_build": return offset >= 0 && event_cycle + offset >= a_samples + MIDDLE_CHIP * a_spacing;
      "rate_middle", "burst_middle", "burst_last": return offset >= 0;
      "rate_restart", "burst_restart": return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // The edge from which a held disable lets ENABLE fall: the second after the last chip or estimate it waits for.
  function automatic longint held_until(longint base);
    case (scenario)
      "rate_middle", "burst_middle", "rate_build", "rate_last", "rate_rows", "burst_next", "rate_cancel":
        return base + a_samples + LAST_CHIP * a_spacing + 2;
      "burst_last", "burst_cancel":
        return base + a_estimates + 32 * k_codes - 1 + 2;
      default:
        return -1;
    endcase
  endfunction

  // A COMMIT with ENABLE 1 taken before the cycle in which the held disable takes effect cancels it.
  function automatic bit cancelled();
    return reference == "fall" && offset < 0;
  endfunction

  // RUN
  longint start;
  longint event_cycle;
  longint take_off;
  longint take_on;
  longint off_read;
  longint fall_expected;
  longint b_samples;
  longint c_samples;
  logic [88:0] status_off;
  logic [88:0] status_restart;
  logic [88:0] status_end;

  task automatic reset_core();
    rst_n = 1'b0;
    cfg_req = 1'b0;
    sts_req = 1'b0;
    smp_valid = 1'b0;
    est_valid = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    origin = cycle;
    start = origin + START_CYCLES;
    halt = 1'b0;
    stop_a = 1'b0;
    watch_fall = 1'b0;
    watch_restart = 1'b0;
    restarts = 0;
    ready_cycle = -1;
    rows_cycle = -1;
    fall_cycle = -1;
    symbol_cycles.delete();
    symbol_words.delete();
    commit_at(origin + 12, 1'b1, SLOT_A, "slot A's configuration");
  endtask

  task automatic send_first_slots();
    fork
      begin
        send_samples(SLOT_A, start + a_samples, a_spacing, 1'b1);
        if (has_x)
          send_samples(SLOT_X, start + x_samples, x_spacing, 1'b0);
      end
      begin
        send_estimates(SLOT_A, start + a_estimates);
        if (has_x)
          send_estimates(SLOT_X, start + x_estimates);
      end
      if (has_x)
        commit_at(start + 100, 1'b1, SLOT_X, "slot X's configuration");
    join
  endtask

  // The first pass runs the same stimulus without the COMMIT up to the event it measures, then the core is reset.
  task automatic calibrate();
    longint found;
    reset_core();
    fork
      send_first_slots();
      begin
        while ((reference == "ready" ? ready_cycle : rows_cycle) < 0 && cycle < start + 300000)
          @(negedge clk);
        found = reference == "ready" ? ready_cycle : rows_cycle;
        halt = 1'b1;
      end
    join
    if (found < 0) begin
      bench_error($sformatf("calibration found no %s event", reference));
      finish_run();
    end
    event_cycle = found - start;
    if (trace)
      $display("calibration: %s at %0d", reference, event_cycle);
  endtask

  function automatic longint a_last_stimulus();
    longint last;
    last = a_samples + LAST_CHIP * a_spacing;
    if (a_estimates + 32 * k_codes - 1 > last)
      last = a_estimates + 32 * k_codes - 1;
    if (has_x) begin
      if (x_samples + LAST_CHIP * x_spacing > last)
        last = x_samples + LAST_CHIP * x_spacing;
      if (x_estimates + 32 * case_k[SLOT_X] - 1 > last)
        last = x_estimates + 32 * case_k[SLOT_X] - 1;
    end
    return start + last;
  endfunction

  task automatic main_pass();
    bit finished;
    finished = a_finishes();
    reset_core();
    case (reference)
      "middle": event_cycle = a_samples + MIDDLE_CHIP * a_spacing;
      "last":   event_cycle = a_samples + LAST_CHIP * a_spacing;
      "fall":   event_cycle = held_until(0);
      default:  ;
    endcase
    take_off = start + (restart_sweep ? first_take : event_cycle + offset);
    fall_expected = take_off + 1;
    if (finished && held_until(start) > fall_expected)
      fall_expected = held_until(start);
    take_on = restart_sweep ? start + event_cycle + offset : a_last_stimulus() + 64;
    if (fall_expected + 64 > take_on && !restart_sweep)
      take_on = fall_expected + 64;
    off_read = take_on - 40 > take_off + 12 ? take_on - 40 : take_off + 12;

    fork
      send_first_slots();
      begin
        watch_fall = 1'b1;
        commit_at(take_off, 1'b0, SLOT_B, "ENABLE 0");
        stop_a = stop_at_commit;
        watch_restart = 1'b1;
        read_snapshot(off_read, "before the restart", status_off);
        commit_at(take_on, 1'b1, SLOT_B, "ENABLE 1");
        read_snapshot(take_on + 10, "after the restart", status_restart);
      end
    join

    b_samples = take_on + 200 + (finished && a_burst && k_codes >= 7 ? LATE_ROWS_DELAY : 0);
    c_samples = b_samples + DATA_CHIPS * CHIP_CYCLES;
    fork
      begin
        send_samples(SLOT_B, b_samples, CHIP_CYCLES, 1'b0);
        send_samples(SLOT_C, c_samples, CHIP_CYCLES, 1'b0);
      end
      begin
        send_estimates(SLOT_B, b_samples + ESTIMATE_CHIP * CHIP_CYCLES);
        send_estimates(SLOT_C, c_samples + ESTIMATE_CHIP * CHIP_CYCLES);
      end
      commit_at(b_samples + 100 * CHIP_CYCLES, 1'b1, SLOT_C, "slot C's configuration");
    join
    read_snapshot(c_samples + LAST_CHIP * CHIP_CYCLES + SYMBOL_CYCLES + SYMBOLS * case_k[SLOT_C] + 300, "at the end",
                  status_end);
  endtask

  // CHECKS
  task automatic check_run();
    bit     finished;
    bit     late;
    bit     x_started;
    longint a_last;
    longint a_gone;
    longint expected_cycles [$];
    logic [47:0] expected_words [$];
    int     expected_slots;
    int     mismatches;
    int     busy_off;
    int     busy_restart;
    string  outcome;
    string  fall;
    logic [23:0] engine_before;

    finished = a_finishes();
    late = finished && a_burst && k_codes >= 7;
    a_last = start + a_samples + LAST_CHIP * a_spacing;
    a_gone = a_last + SYMBOL_CYCLES + SYMBOLS * k_codes + 2;
    x_started = has_x && start + x_samples < fall_expected;

    // ENABLE falls at once, or at the second edge after what the hold waits for, unless the disable is cancelled
    if (cancelled()) begin
      if (fall_cycle >= 0)
        fail($sformatf("ENABLE fell in cycle %0d, expected the disable cancelled", fall_cycle - origin));
    end else if (fall_cycle != fall_expected) begin
      fail($sformatf("ENABLE fell in cycle %0d, expected %0d (COMMIT taken in cycle %0d)", fall_cycle - origin,
                     fall_expected - origin, take_off - origin));
    end
    if (restarts != (cancelled() ? 0 : 1))
      fail($sformatf("%0d restarts after the COMMIT with ENABLE 0", restarts));

    // symbols of every slot that finishes, each at the fixed latency
    expected_slots = 0;
    if (finished && !late) begin
      for (int u = 0; u < SYMBOLS * k_codes; u++) begin
        expected_cycles.push_back(a_last + SYMBOL_CYCLES + u);
        expected_words.push_back(case_words[SLOT_A][EXPECTED_BASE + u]);
      end
      expected_slots++;
    end
    for (int u = 0; u < SYMBOLS * case_k[SLOT_B]; u++) begin
      expected_cycles.push_back(b_samples + LAST_CHIP * CHIP_CYCLES + SYMBOL_CYCLES + u);
      expected_words.push_back(case_words[SLOT_B][EXPECTED_BASE + u]);
    end
    for (int u = 0; u < SYMBOLS * case_k[SLOT_C]; u++) begin
      expected_cycles.push_back(c_samples + LAST_CHIP * CHIP_CYCLES + SYMBOL_CYCLES + u);
      expected_words.push_back(case_words[SLOT_C][EXPECTED_BASE + u]);
    end
    expected_slots += 2;

    mismatches = 0;
    for (int i = 0; i < expected_cycles.size() && i < symbol_cycles.size(); i++) begin
      if (symbol_cycles[i] != expected_cycles[i] || symbol_words[i] !== expected_words[i]) begin
        if (mismatches < 5)
          fail($sformatf("symbol %0d: %h in cycle %0d, expected %h in cycle %0d", i, symbol_words[i],
                         symbol_cycles[i] - origin, expected_words[i], expected_cycles[i] - origin));
        mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("%0d of %0d symbols wrong", mismatches, expected_cycles.size()));
    if (symbol_cycles.size() != expected_cycles.size())
      fail($sformatf("%0d symbols, expected %0d", symbol_cycles.size(), expected_cycles.size()));

    // BUSY while ENABLE is 0 and right after the restart, where a dropped slot leaves the in-flight count
    busy_off = (!finished || x_started || off_read < a_gone) ? 1 : 0;
    busy_restart = (finished && take_on + 10 < a_gone) ? 1 : 0;
    if (corrupt == "busy_off")
      busy_off = 1 - busy_off;
    if (corrupt == "busy_restart")
      busy_restart = 1 - busy_restart;
    if (status_off[88] != 1'(busy_off))
      fail($sformatf("BUSY %0d before the restart, expected %0d", status_off[88], busy_off));
    if (status_restart[88] != 1'(busy_restart))
      fail($sformatf("BUSY %0d after the restart, expected %0d", status_restart[88], busy_restart));

    // A drop leaves ENGINE_CYCLES as it was: 0 when slot A is the one dropped, slot A's count when slot X is. The
    // count itself is not compared with the schedule model here, since slot X's samples can move slot A's ring reads.
    engine_before = corrupt == "engine_drop" ? 24'd1 : status_off[55:32];
    if (!finished && (engine_before != 24'd0 || status_restart[55:32] != 24'd0))
      fail($sformatf("ENGINE_CYCLES %0d before and %0d after the drop of the only slot", engine_before,
                     status_restart[55:32]));
    engine_before = corrupt == "engine_rows" ? status_off[55:32] + 24'd1 : status_off[55:32];
    if (reference == "rows" && (engine_before == 24'd0 || status_restart[55:32] != engine_before))
      fail($sformatf("ENGINE_CYCLES %0d before and %0d after the restart, expected slot A's count in both",
                     engine_before, status_restart[55:32]));

    // counters at the end
    if (status_end[88] !== 1'b0)
      fail("BUSY 1 at the end");
    if (status_end[31:0] != 32'(expected_slots))
      fail($sformatf("SLOT_COUNT %0d, expected %0d", status_end[31:0], expected_slots));
    if (status_end[63:56] != 8'(late))
      fail($sformatf("%0d slots late, expected %0d", status_end[63:56], late));
    if (status_end[71:64] != 8'd0 || status_end[79:72] != 8'd0 || status_end[87:80] != 8'd0)
      fail($sformatf("flags at the end: %0d overruns, %0d early and %0d late estimates", status_end[71:64],
                     status_end[79:72], status_end[87:80]));
    if (status_end[55:32] != 24'(engine_cycles_of(case_k[SLOT_C], 1'b1)))
      fail($sformatf("ENGINE_CYCLES %0d at the end, expected slot C's %0d", status_end[55:32],
                     engine_cycles_of(case_k[SLOT_C], 1'b1)));

    outcome = finished ? (late ? "finished, dropped as late" : "finished") : "dropped";
    fall = fall_cycle < 0 ? "never" : $sformatf("in cycle %0d", fall_cycle - origin);
    $display("%s: event in cycle %0d, ENABLE 0 taken in %0d and 1 in %0d, ENABLE fell %s, %0d restarts, slot A %s, %0d symbols",
             run_name, start + event_cycle - origin, take_off - origin, take_on - origin, fall, restarts, outcome,
             symbol_cycles.size());
  endtask

  task automatic finish_run();
    if (bench_errors > 0) begin
      $display("enable_tb ERROR %s: %0d bench errors", run_name, bench_errors);
      $fatal(1, "enable_tb could not run");
    end else if (errors > 0) begin
      $display("enable_tb FAIL %s: %0d failed checks", run_name, errors);
      $fatal(1, "enable_tb failed");
    end
    $display("enable_tb PASS %s", run_name);
    $finish;
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "rate_middle";
    if (!$value$plusargs("k=%d", k_codes))
      k_codes = 8;
    if (!$value$plusargs("offset=%d", offset))
      offset = 0;
    if (!$value$plusargs("estimate_shift=%d", estimate_shift))
      estimate_shift = 0;
    trace = $test$plusargs("trace");
    void'($value$plusargs("corrupt=%s", corrupt));
    run_name = $sformatf("%s K %0d offset %0d", scenario, k_codes, offset);
    if (estimate_shift != 0)
      run_name = $sformatf("%s estimates %0d", run_name, estimate_shift);
    if (k_codes < 1 || k_codes > 8) begin
      bench_error($sformatf("K %0d", k_codes));
      finish_run();
    end

    load_case(SLOT_A, $sformatf("codes_%0d", k_codes - 1));
    load_case(SLOT_B, "reenable_1");
    load_case(SLOT_C, "reenable_0");
    load_case(SLOT_X, "framing_1");
    if (case_k[SLOT_A] != k_codes) begin
      bench_error($sformatf("codes_%0d holds K %0d", k_codes - 1, case_k[SLOT_A]));
      finish_run();
    end
    foreach (engine_counts[i])
      engine_counts[i] = '0;
    $readmemh("tests/cases/engine_cycles.hex", engine_counts);

    plan();
    @(negedge clk);
    if (reference == "ready" || reference == "rows")
      calibrate();
    main_pass();
    check_run();
    finish_run();
  end

  initial begin
    #20ms;
    bench_error("watchdog");
    finish_run();
  end

endmodule
