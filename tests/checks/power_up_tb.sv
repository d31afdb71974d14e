module power_up_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HIGH      = 3.617;
  localparam real CLK_LOW       = 3.616;
  localparam real REG_PERIOD    = 40.0;
  localparam int  RESET_CYCLES  = 4;
  localparam real PWR_ON_DELAY  = 700.0;
  localparam real PWR_OFF_DELAY = 300.0;
  localparam int  ACK_SYNC      = 3;         // reg_clk edges until the power state takes pwr_ack
  localparam int  LATENCY       = 46656;
  localparam int  DATA_CHIPS    = 704;
  localparam int  SYMBOLS       = 22;
  localparam int  K_CODES       = 1;
  localparam int  OFF_WATCH     = 100;       // reg_clk cycles watched after the power-down
  localparam real TIME_LIMIT    = 600_000.0;

  // CASE FILE LAYOUT
  localparam int CASE_WORDS    = 'h480;
  localparam int ESTIMATE_BASE = 'h010;
  localparam int SAMPLE_BASE   = 'h110;
  localparam int EXPECTED_BASE = 'h3D0;

  // REGISTER MAP
  localparam logic [7:0] CTRL       = 8'h00;
  localparam logic [7:0] CODE_SEL   = 8'h04;
  localparam logic [7:0] SCRAMBLE   = 8'h08;
  localparam logic [7:0] COMMIT     = 8'h0C;
  localparam logic [7:0] POWER      = 8'h10;
  localparam logic [7:0] STATUS     = 8'h14;
  localparam logic [7:0] SLOT_COUNT = 8'h18;

  localparam int READY         = 9;
  localparam int CORE_ON       = 10;
  localparam int STATE_SETTLE  = 2;
  localparam int STATE_RELEASE = 3;
  localparam int STATE_ON      = 4;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        smp_valid = 1'bx;
  logic [47:0] smp_data = 'x;
  logic        est_valid = 1'bx;
  logic [23:0] est_data = 'x;
  logic        sym_valid;
  logic [47:0] sym_data;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'bx;
  logic        reg_req = 1'bx;
  logic        reg_we = 1'bx;
  logic [7:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        pwr_req;
  logic        pwr_ack = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  zfeq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .est_valid (est_valid),
    .est_data  (est_data),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .pwr_req   (pwr_req),
    .pwr_ack   (pwr_ack),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  `include "power_up_netlist.svh"

  // REPORTING
  int    errors = 0;
  string step = "start";

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("FAIL %s: %s (%0.3f ns)", step, message, $realtime);
  endfunction

  // CLOCKS
  real clk_start;
  real reg_start;
  longint clk_edges = 0;

  initial begin
    clk_start = real'($urandom_range(1000, 1)) / 1000.0 * (CLK_HIGH + CLK_LOW);
    reg_start = real'($urandom_range(1000, 1)) / 1000.0 * REG_PERIOD;
    fork
      begin
        #(clk_start);
        forever begin
          clk = 1'b1;
          #(CLK_HIGH);
          clk = 1'b0;
          #(CLK_LOW);
        end
      end
      begin
        #(reg_start);
        forever #(REG_PERIOD / 2.0) reg_clk = !reg_clk;
      end
    join
  end

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  // SUPPLY SWITCH AND SWITCHED DOMAIN
  // The domain counts as off from the fall of pwr_req (or of pwr_ack) until the power state has taken pwr_ack
  // through its synchronizer. Every core output is forced to X for that time, so only the clamps stand between
  // the X and the strip.
  bit domain_on = 1'b0;
  int forced_checks = 0;

  always @(pwr_req) begin
    if (pwr_req === 1'b1)
      pwr_ack <= #(PWR_ON_DELAY) 1'b1;
    else
      pwr_ack <= #(PWR_OFF_DELAY) 1'b0;
  end

  task automatic force_core_outputs();
    force dut.u_core.sym_valid = 1'bx;
    force dut.u_core.sym_data = 'x;
    force dut.u_core.cfg_ack = 1'bx;
    force dut.u_core.sts_ack = 1'bx;
    force dut.u_core.sts_snapshot = 'x;
    force dut.u_core.scan_out = 'x;
    domain_on = 1'b0;
  endtask

  task automatic release_core_outputs();
    release dut.u_core.sym_valid;
    release dut.u_core.sym_data;
    release dut.u_core.cfg_ack;
    release dut.u_core.sts_ack;
    release dut.u_core.sts_snapshot;
    release dut.u_core.scan_out;
    domain_on = 1'b1;
  endtask

  initial
    force_core_outputs();

  always @(posedge pwr_ack) begin
    repeat (ACK_SYNC) @(posedge reg_clk);
    if (pwr_ack === 1'b1 && pwr_req === 1'b1 && !domain_on) begin
      $display("NOTE supply: VDD_EQ up, core outputs released (%0.3f ns)", $realtime);
      release_core_outputs();
    end
  end

  always @(negedge pwr_req or negedge pwr_ack) begin
    if (domain_on) begin
      $display("NOTE supply: VDD_EQ off, core outputs forced to X (%0.3f ns)", $realtime);
      force_core_outputs();
    end
  end

  // MONITOR
  // Every edge of either clock is checked once the values after it have settled, from the release of both port
  // resets to the end of the run.
  bit watching = 1'b0;
  int clk_checks = 0;
  int reg_checks = 0;
  bit strip_reported [STRIP_FLOPS];
  bit strip_known [STRIP_FLOPS];
  bit output_reported [string];
  int output_x_edges [string];
  realtime output_last_x [string];
  bit clamp_reported [CLAMPS];

  function automatic void expect_known(logic [63:0] value, int width, string name);
    string bits;
    if (!$isunknown(value))
      return;
    output_x_edges[name]++;
    output_last_x[name] = $realtime;
    if (!output_reported.exists(name)) begin
      output_reported[name] = 1'b1;
      bits = $sformatf("%b", value);
      fail($sformatf("output %s is %s", name, bits.substr(64 - width, 63)));
    end
  endfunction

  function automatic void check_edge(string clock);
    expect_known(sym_valid, 1, "sym_valid");
    expect_known(sym_data, 48, "sym_data");
    expect_known(reg_ack, 1, "reg_ack");
    expect_known(reg_rdata, 32, "reg_rdata");
    expect_known(pwr_req, 1, "pwr_req");
    expect_known(scan_out, 10, "scan_out");
    for (int i = 0; i < STRIP_FLOPS; i++)
      if (!$isunknown(strip_q[i]))
        strip_known[i] = 1'b1;
      else if (!strip_reported[i] && (strip_known[i] || !strip_waived[i])) begin
        strip_reported[i] = 1'b1;
        fail($sformatf("strip flop %s is %b at a %s edge", strip_names[i], strip_q[i], clock));
      end

    // With the domain off, the X must sit at every clamp input and every clamp must hold 0.
    if (!domain_on) begin
      forced_checks++;
      for (int i = 0; i < CLAMPS; i++)
        if (!clamp_reported[i] && (clamp_data[i] !== 1'bx || clamp_out[i] !== 1'b0)) begin
          clamp_reported[i] = 1'b1;
          fail($sformatf("clamp %s has data %b and output %b with the domain off", clamp_names[i], clamp_data[i],
                         clamp_out[i]));
        end
      if (sym_valid !== 1'b0 || sym_data !== '0)
        if (!output_reported.exists("off")) begin
          output_reported["off"] = 1'b1;
          fail($sformatf("symbol outputs not 0 with the domain off: valid %b data %h", sym_valid, sym_data));
        end
    end
  endfunction

  always @(clk)
    if (watching) begin
      #0.001;
      check_edge("clk");
      clk_checks++;
    end

  always @(reg_clk)
    if (watching) begin
      #0.001;
      check_edge("reg_clk");
      reg_checks++;
    end

  // SYMBOL CHECK
  // Inputs change on the falling edge of clk and are taken on the next rising edge, so edge clk_edges + 1 is the one
  // that takes what is seen at a falling edge.
  logic [47:0] case_words [CASE_WORDS];
  longint      last_chip_edge = -1;
  longint      first_symbol_edge = -1;
  int          symbols_good = 0;
  int          symbols_seen = 0;

  always @(negedge clk) begin
    longint take;
    int     unknown;
    take = clk_edges + 1;
    if (watching && last_chip_edge >= 0) begin
      unknown = int'(take - (last_chip_edge + LATENCY));
      if (unknown >= 0 && unknown < SYMBOLS * K_CODES) begin
        symbols_seen++;
        if (sym_valid !== 1'b1 || sym_data !== case_words[EXPECTED_BASE + unknown]) begin
          fail($sformatf("sym_data at unknown %0d (edge %0d after the last chip): valid %b data %h, expected %h",
                         unknown, take - last_chip_edge, sym_valid, sym_data, case_words[EXPECTED_BASE + unknown]));
        end else begin
          symbols_good++;
        end
      end else if (sym_valid !== 1'b0 && !$isunknown(sym_valid)) begin
        fail($sformatf("sym_valid outside the slot's window, edge %0d after the last chip", take - last_chip_edge));
      end
      if (unknown == 0)
        first_symbol_edge = take;
    end else if (watching && sym_valid !== 1'b0 && !$isunknown(sym_valid)) begin
      fail("sym_valid before the slot");
    end
  end

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    for (int waited = 0; ; waited++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1)
        break;
      if (waited == 8) begin
        fail($sformatf("no reg_ack within 8 reg_clk cycles of a request to %02h", address));
        break;
      end
    end
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'(~address);
    reg_wdata = $urandom;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  // Polls a register until the masked bits read the expected value.
  task automatic poll(logic [7:0] address, logic [31:0] mask, logic [31:0] expected, int reads, string what);
    logic [31:0] value;
    for (int i = 0; i < reads; i++) begin
      reg_read(address, value);
      if ((value & mask) === expected)
        return;
    end
    fail($sformatf("%s: register %02h reads %h after %0d reads, expected %h under mask %h", what, address, value,
                   reads, expected, mask));
  endtask

  // SEQUENCE
  logic [31:0] value;
  string       case_path;
  int          known_flops;
  int          known_words;
  string       first_known;
  int          estimate_delay;
  int          states_seen [8];
  int          waived_flops;

  initial begin
    #(TIME_LIMIT);
    fail($sformatf("run not finished after %0.0f ns", TIME_LIMIT));
    $display("power_up_tb FAIL: time limit");
    $finish;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_path))
      case_path = "tests/cases/power_0.hex";
    foreach (case_words[i])
      case_words[i] = 'x;
    $readmemh(case_path, case_words);
    if (case_words[0] !== 48'(K_CODES) || $isunknown(case_words[EXPECTED_BASE + SYMBOLS * K_CODES - 1])) begin
      $display("power_up_tb FAIL: %s is missing, unreadable or not a case with K = %0d", case_path, K_CODES);
      $finish;
    end
    estimate_delay = $urandom_range(65, 1);

    // start state: the switched domain wholly unknown
    #0.0005;
    count_known_core_state(known_flops, known_words, first_known);
    if (known_flops != 0 || known_words != 0)
      fail($sformatf("%0d core flops and %0d memory words known at the start, such as %s", known_flops,
                     known_words, first_known));

    // both resets, each released at a random point up to 40% past its minimum length
    step = "reset";
    #0.0005;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    est_valid = 1'b0;
    est_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    fork
      #(real'(RESET_CYCLES) * (CLK_HIGH + CLK_LOW) * (1.0 + real'($urandom_range(400, 10)) / 1000.0)) rst_n = 1'b1;
      #(real'(RESET_CYCLES) * REG_PERIOD * (1.0 + real'($urandom_range(400, 10)) / 1000.0)) reg_rst_n = 1'b1;
    join
    watching = 1'b1;
    repeat (3) @(posedge reg_clk);

    // power-up through POWER.REQUEST; the bench is the supply switch
    step = "power-up";
    reg_write(POWER, 32'h1);
    for (int i = 0; i < 400; i++) begin
      reg_read(POWER, value);
      states_seen[value[6:4]]++;
      if (value[6:4] === 3'(STATE_ON))
        break;
    end
    if (value[6:4] !== 3'(STATE_ON))
      fail($sformatf("POWER reads %h after 400 reads, state ON never reached", value));
    else if (states_seen[STATE_SETTLE] == 0 || states_seen[STATE_RELEASE] == 0)
      fail("SETTLE or RELEASE never read during the power-up");
    if (!domain_on)
      fail("POWER.STATE is ON while the bench still holds the domain off");
    poll(STATUS, 1 << CORE_ON, 1 << CORE_ON, 40, "CORE_ON after the power-up");

    // one code, committed
    step = "configure";
    reg_write(CTRL, 32'h1 | 32'((K_CODES - 1) << 4));
    reg_write(CODE_SEL, case_words[1][31:0]);
    reg_write(SCRAMBLE, case_words[2][31:0]);
    reg_write(COMMIT, 32'h0);
    poll(COMMIT, 32'h1, 32'h0, 100, "COMMIT.PENDING");
    poll(STATUS, 1 << READY, 1 << READY, 100, "STATUS.READY");
    waived_flops = 0;
    foreach (strip_waived[i])
      if (strip_waived[i]) begin
        waived_flops++;
        if (!strip_known[i])
          fail($sformatf("strip flop %s, waived until it is first known, is still %b at READY", strip_names[i],
                         strip_q[i]));
      end

    // one slot in a burst; the estimates follow the last chip inside their window of 32K + 64 cycles
    step = "slot";
    fork
      for (int chip = 0; chip < DATA_CHIPS; chip++) begin
        @(negedge clk);
        smp_valid = 1'b1;
        smp_data = case_words[SAMPLE_BASE + chip];
        if (chip == DATA_CHIPS - 1)
          last_chip_edge = clk_edges + 1;
      end
      begin
        repeat (DATA_CHIPS - 1 + estimate_delay) @(negedge clk);
        for (int word = 0; word < 32 * K_CODES; word++) begin
          @(negedge clk);
          est_valid = 1'b1;
          est_data = case_words[ESTIMATE_BASE + word][23:0];
        end
        @(negedge clk);
        est_valid = 1'b0;
      end
    join
    @(negedge clk);
    smp_valid = 1'b0;
    wait (clk_edges > last_chip_edge + LATENCY + SYMBOLS * K_CODES + 40);
    if (symbols_seen != SYMBOLS * K_CODES)
      fail($sformatf("%0d of %0d symbol cycles seen", symbols_seen, SYMBOLS * K_CODES));
    poll(STATUS, 32'hF, 32'h0, 1, "STATUS flags after the slot");
    poll(SLOT_COUNT, 32'hFFFF_FFFF, 32'h1, 10, "SLOT_COUNT after the slot");

    // power-down, then the domain off again
    step = "power-down";
    reg_write(POWER, 32'h0);
    poll(POWER, 32'h70, 32'h0, 100, "POWER.STATE OFF after the power-down");
    if (domain_on)
      fail("the domain is still on after the power-down");
    repeat (OFF_WATCH) @(posedge reg_clk);

    $display("power_up_tb: %0d clk and %0d reg_clk edges checked, %0d of them with the domain off", clk_checks,
             reg_checks, forced_checks);
    $display("power_up_tb: %0d core flops and %0d memories unknown at the start, %0d clamps", CORE_FLOPS, MEMORIES,
             CLAMPS);
    $display("power_up_tb: %0d strip flops, %0d of them without reset and waived until first known", STRIP_FLOPS,
             waived_flops);
    foreach (output_x_edges[name])
      $display("power_up_tb: output %s unknown at %0d checked edges, the last at %0.3f ns", name,
               output_x_edges[name], output_last_x[name]);
    if (errors > 0 || symbols_good != SYMBOLS * K_CODES) begin
      $display("power_up_tb FAIL: %0d failures, %0d of %0d soft symbols bit-exact", errors, symbols_good,
               SYMBOLS * K_CODES);
      $finish;
    end
    $display("power_up_tb PASS: %0d soft symbols bit-exact from edge %0d after the last chip, estimates from %0d cycles after it, clocks at %0.3f and %0.3f ns",
             symbols_good, first_symbol_edge - last_chip_edge, estimate_delay, clk_start, reg_start);
    $finish;
  end

endmodule
