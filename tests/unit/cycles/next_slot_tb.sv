// ENGINE_CYCLES of a burst slot whose factorization meets the next slot's chip-rate samples, with the cycles that
// the schedule model needs written to a trace for check.py.
`timescale 1ns/1ps
module next_slot_tb;

  localparam int CHIP_CYCLES   = 108;
  localparam int DATA_CHIPS    = 704;
  localparam int CASE_WORDS    = 'h480;
  localparam int ESTIMATE_BASE = 'h010;
  localparam int SAMPLE_BASE   = 'h110;
  localparam int HANDSHAKE     = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  logic        est_valid = 1'b0;
  logic [23:0] est_data = '0;
  logic        sym_valid;
  logic [47:0] sym_data;
  logic        cfg_req = 1'b0;
  logic        cfg_ack;
  logic        sts_req = 1'b0;
  logic        sts_ack;
  logic [88:0] sts_snapshot;
  logic [7:0]  scan_out;
  logic [47:0] words [CASE_WORDS];
  int          k_codes;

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
    .cfg_enable    (1'b1),
    .cfg_k_minus_1 (3'(k_codes - 1)),
    .cfg_codes     (words[1][31:0]),
    .cfg_scramble  (words[2][15:0]),
    .cfg_ack       (cfg_ack),
    .sts_req       (sts_req),
    .sts_ack       (sts_ack),
    .sts_snapshot  (sts_snapshot)
  );

  // TRACE
  // Cycles count rising edges from the reset release, and each event is sampled at the falling edge of its cycle.
  longint cycle = 0;
  longint engine_start = -1;
  longint engine_end = -1;
  int     trace_file;

  always @(posedge clk)
    if (rst_n)
      cycle <= cycle + 1;

  always @(negedge clk) begin
    if (rst_n && trace_file != 0) begin
      if (dut.engine_start && engine_start < 0) begin
        engine_start = cycle;
        $fdisplay(trace_file, "ENGINE %0d", cycle);
      end
      if (dut.u_sample_ring.taken)
        $fdisplay(trace_file, "TAKE %0d %0d", cycle, dut.u_sample_ring.write_count_q);
      if (engine_start >= 0 && engine_end < 0) begin
        if (dut.ring_read_request && !dut.ring_read_grant)
          $fdisplay(trace_file, "REFUSE %0d %0d", cycle - engine_start, dut.ring_read_entry);
        if (dut.row_valid && dut.row_ready)
          $fdisplay(trace_file, "ELEMENT %0d", cycle - engine_start);
        if (dut.engine_done)
          engine_end = cycle;
      end
    end
  end

  task automatic strobe_sample(logic [47:0] data);
    smp_valid = 1'b1;
    smp_data = data;
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  longint x_delay;
  longint a_last;
  logic [23:0] engine_cycles;

  initial begin
    string trace_name;
    if (!$value$plusargs("x_delay=%d", x_delay))
      x_delay = 1000;
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "next_slot.trace";
    foreach (words[i])
      words[i] = '0;
    $readmemh("tests/cases/codes_3.hex", words);
    k_codes = int'(words[0]);
    if (k_codes < 1 || k_codes > 8) begin
      $display("next_slot_tb ERROR: tests/cases/codes_3.hex missing or unreadable");
      $fatal(1);
    end
    trace_file = $fopen(trace_name, "w");
    if (trace_file == 0) begin
      $display("next_slot_tb ERROR: cannot write %s", trace_name);
      $fatal(1);
    end
    $fdisplay(trace_file, "K %0d", k_codes);
    $fdisplay(trace_file, "X_DELAY %0d", x_delay);

    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    cfg_req = 1'b1;
    wait_until(HANDSHAKE);
    if (cfg_ack !== 1'b1) begin
      $display("next_slot_tb ERROR: no configuration acknowledge");
      $fatal(1);
    end
    cfg_req = 1'b0;
    wait_until(2 * HANDSHAKE);

    // slot A: burst, then its estimates
    for (int chip = 0; chip < DATA_CHIPS; chip++)
      strobe_sample(words[SAMPLE_BASE + chip]);
    a_last = cycle - 1;
    for (int word = 0; word < 32 * k_codes; word++) begin
      est_valid = 1'b1;
      est_data = words[ESTIMATE_BASE + word][23:0];
      @(negedge clk);
      est_valid = 1'b0;
    end

    // slot X: chip rate (same case data), its chip 0 x_delay cycles after A's last chip, until A's run has ended
    for (int position = 0; position < 864 && engine_end < 0; position++) begin
      if (position >= 352 && position < 496)
        continue;
      wait_until(a_last + x_delay + position * CHIP_CYCLES);
      if (engine_end < 0)
        strobe_sample(words[SAMPLE_BASE + (position < 352 ? position : position - 144)]);
    end

    wait (engine_end >= 0);
    repeat (4) @(negedge clk);
    sts_req = 1'b1;
    for (int waited = 0; sts_ack !== 1'b1 && waited < HANDSHAKE; waited++)
      @(negedge clk);
    if (sts_ack !== 1'b1) begin
      $display("next_slot_tb ERROR: no status acknowledge");
      $fatal(1);
    end
    engine_cycles = sts_snapshot[55:32];
    sts_req = 1'b0;
    // no overrun, early estimate, late slot or late estimate: the stream is a legal one up to here
    if (sts_snapshot[87:56] != '0) begin
      $display("next_slot_tb ERROR: flags set, snapshot counts %h", sts_snapshot[87:56]);
      $fatal(1);
    end
    $fdisplay(trace_file, "END %0d", engine_cycles);
    $fclose(trace_file);
    $display("next_slot_tb K %0d x_delay %0d: engine start in cycle %0d, ENGINE_CYCLES %0d", k_codes, x_delay,
             engine_start, engine_cycles);
    $finish;
  end

  initial begin
    #5ms;
    $display("next_slot_tb ERROR: watchdog");
    $fatal(1);
  end

endmodule
