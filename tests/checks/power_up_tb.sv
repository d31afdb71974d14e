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
  localparam int  OFF_WATCH     = 100;       // reg_clk cycles watched after each power-down
  localparam int  CLOSE_MARGIN  = 400;       // clk cycles between the latest power-down request and the symbols
  localparam real TIME_LIMIT    = 1_600_000.0;
  localparam real LOSS_HOLD     = 4.0 * REG_PERIOD + 6.0 * (CLK_HIGH + CLK_LOW);  // VDD_EQ kept after pwr_ack falls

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

  localparam int SUPPLY_LOST   = 4;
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
  bit    hold_samples;
  bit    supply_loss;
  event  first_failure;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("FAIL %s: %s (%0.3f ns)", step, message, $realtime);
    if (errors == 1)
      -> first_failure;
  endfunction

  // A bad case ends 100 reg_clk cycles after its first failure, which leaves time for the failures that follow
  // from the same fault.
  initial
    if ($test$plusargs("stop_at_failure")) begin
      @(first_failure);
      #(100 * REG_PERIOD);
      $display("power_up_tb FAIL: %0d failures, stopped after the first", errors);
      $finish;
    end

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
  // through its synchronizer. For that whole time the state net of every zfeq_core flop and clock gate latch, every
  // memory word and read register, and every output of zfeq_core are held at X, so only the clamps stand between
  // the X and the strip.
  bit domain_on = 1'b0;
  int power_downs = 0;

  always @(pwr_req) begin
    if (pwr_req === 1'b1)
      pwr_ack <= #(PWR_ON_DELAY) 1'b1;
    else
      pwr_ack <= #(PWR_OFF_DELAY) 1'b0;
  end

  task automatic supply_off();
    force dut.u_core.sym_valid = 1'bx;
    force dut.u_core.sym_data = 'x;
    force dut.u_core.cfg_ack = 1'bx;
    force dut.u_core.sts_ack = 1'bx;
    force dut.u_core.sts_snapshot = 'x;
    force dut.u_core.scan_out = 'x;
    hold_domain();
    domain_on = 1'b0;
  endtask

  // The cell models kept computing under the held nets, so each primitive is set to x through its notifier before
  // its net is released. A flop whose reset is asserted takes it again at once.
  task automatic supply_on();
    release_domain();
    release dut.u_core.sym_valid;
    release dut.u_core.sym_data;
    release dut.u_core.cfg_ack;
    release dut.u_core.sts_ack;
    release dut.u_core.sts_snapshot;
    release dut.u_core.scan_out;
    domain_on = 1'b1;
  endtask

  initial
    supply_off();

  always @(posedge pwr_ack) begin
    repeat (ACK_SYNC) @(posedge reg_clk);
    if (pwr_ack === 1'b1 && pwr_req === 1'b1 && !domain_on) begin
      $display("NOTE supply: VDD_EQ up, zfeq_core released unknown (%0.3f ns)", $realtime);
      supply_on();
    end
  end

  always @(negedge pwr_req or negedge pwr_ack) begin
    if (domain_on && !(supply_loss && pwr_req === 1'b1)) begin
      $display("NOTE supply: VDD_EQ off, zfeq_core held unknown (%0.3f ns)", $realtime);
      power_downs++;
      supply_off();
    end
  end

  // SUPPLY LOSS
  // The processes of the supply-loss case stand at the end of the module. Placed here they would change the seeds
  // of the processes after them, and so the random draws of the power-up case.
  realtime loss_time;
  realtime pwr_req_fall_time;
  bit      request_due;                  // from the loss until REQUEST is written again

  // DOMAIN MONITOR
  // With the supply off, every state of zfeq_core must read X 1 ps after each edge of either clock, from time zero.
  int  domain_checks = 0;
  int  reported_off_period = -1;

  task automatic check_domain_unknown(string clock);
    int    known_states;
    int    known_words;
    string first;
    count_known_domain(known_states, known_words, first);
    domain_checks++;
    if ((known_states != 0 || known_words != 0) && reported_off_period != power_downs) begin
      reported_off_period = power_downs;
      fail($sformatf("domain state known with VDD_EQ off at a %s edge: %0d flops or latches and %0d memory words, such as %s",
                     clock, known_states, known_words, first));
    end
  endtask

  always @(clk)
    if (!domain_on) begin
      #0.001;
      if (!domain_on)
        check_domain_unknown("clk");
    end

  always @(reg_clk)
    if (!domain_on) begin
      #0.001;
      if (!domain_on)
        check_domain_unknown("reg_clk");
    end

  // MONITOR
  // Every edge of either clock is checked once the values after it have settled, from the release of both port
  // resets to the end of the run.
  bit watching = 1'b0;
  int clk_checks = 0;
  int reg_checks = 0;
  int off_checks = 0;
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
      off_checks++;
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
  // that takes what is seen at a falling edge. With routed delays the outputs are sampled at the rising edge itself,
  // before the edge has reached them, which also makes it edge clk_edges + 1.
  logic [47:0] case_words [2][CASE_WORDS];
  string       case_paths [2];
  bit          routed;
  int          slot_case = 0;
  bit          slot_expected = 1'b0;
  longint      last_chip_edge = -1;
  longint      first_symbol_offset [2] = '{-1, -1};
  int          symbols_good [2];
  int          symbols_seen [2];

  function automatic void check_symbol();
    longint take;
    longint unknown;
    take = clk_edges + 1;
    if (!watching)
      return;
    if (slot_expected && last_chip_edge >= 0) begin
      unknown = take - (last_chip_edge + LATENCY);
      if (unknown >= 0 && unknown < SYMBOLS * K_CODES) begin
        symbols_seen[slot_case]++;
        if (sym_valid !== 1'b1 || sym_data !== case_words[slot_case][EXPECTED_BASE + unknown]) begin
          fail($sformatf("sym_data at unknown %0d (edge %0d after the last chip): valid %b data %h, expected %h",
                         unknown, take - last_chip_edge, sym_valid, sym_data,
                         case_words[slot_case][EXPECTED_BASE + unknown]));
        end else begin
          symbols_good[slot_case]++;
        end
        if (unknown == 0)
          first_symbol_offset[slot_case] = take - last_chip_edge;
      end else if (sym_valid !== 1'b0 && !$isunknown(sym_valid)) begin
        fail($sformatf("sym_valid outside the slot's window, edge %0d after the last chip", take - last_chip_edge));
      end
    end else if (sym_valid !== 1'b0 && !$isunknown(sym_valid)) begin
      fail("sym_valid with no slot to come out");
    end
  endfunction

  always @(negedge clk)
    if (!routed)
      check_symbol();

  always @(posedge clk)
    if (routed)
      check_symbol();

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

  // POWER AND SLOT STEPS
  // The bench is the supply switch: pwr_ack follows pwr_req, and the domain is released as described above.
  task automatic power_up();
    logic [31:0] value;
    int          states_seen [8];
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
  endtask

  task automatic power_down();
    reg_write(POWER, 32'h0);
    poll(POWER, 32'h70, 32'h0, 100, "POWER.STATE OFF after the power-down");
    if (domain_on)
      fail("the domain is still on after the power-down");
  endtask

  // pwr_ack falls in the first half of a reg_clk cycle, clear of both edges. The controller sees it at the third
  // rising edge (L), clears REQUEST and sets SUPPLY_LOST at L+1, and drops pwr_req at L+8.
  task automatic lose_supply();
    logic [31:0] value;
    realtime     delay;
    #(real'($urandom_range(950, 550)) / 1000.0 * REG_PERIOD);
    loss_time = $realtime;
    request_due = 1'b1;
    pwr_ack = 1'b0;
    $display("NOTE bench: pwr_ack falls with pwr_req high (%0.3f ns)", loss_time);
    poll(POWER, 32'h71, 32'h0, 40, "POWER.STATE OFF and REQUEST 0 after the supply loss");
    if (domain_on)
      fail("the domain is still on after the supply loss");
    delay = pwr_req_fall_time - loss_time;
    if (pwr_req !== 1'b0 || delay <= 10.0 * REG_PERIOD || delay > 12.0 * REG_PERIOD)
      fail($sformatf("pwr_req is %b and fell %0.3f ns after pwr_ack, expected 10 to 12 reg_clk periods", pwr_req,
                     delay));
    reg_read(STATUS, value);
    $display("NOTE bench: STATUS reads %h after the supply loss, pwr_req fell %0.3f ns after pwr_ack", value, delay);
    if (value[10:8] !== 3'b000 || value[4:0] !== 5'(1 << SUPPLY_LOST))
      fail($sformatf("STATUS reads %h after the supply loss, expected SUPPLY_LOST alone", value));
  endtask

  task automatic configure(int index);
    reg_write(CTRL, 32'h1 | 32'((K_CODES - 1) << 4));
    reg_write(CODE_SEL, case_words[index][1][31:0]);
    reg_write(SCRAMBLE, case_words[index][2][31:0]);
    reg_write(COMMIT, 32'h0);
  endtask

  // One slot in a burst; the estimates follow the last chip inside their window of 32K + 64 cycles. smp_valid falls
  // after the last chip, since every sample taken is the next slot's chip. The bad case +hold_samples keeps it high.
  task automatic send_slot(int index, int estimate_delay);
    fork
      begin
        for (int chip = 0; chip < DATA_CHIPS; chip++) begin
          @(negedge clk);
          smp_valid = 1'b1;
          smp_data = case_words[index][SAMPLE_BASE + chip];
          if (chip == DATA_CHIPS - 1)
            last_chip_edge = clk_edges + 1;
        end
        if (!hold_samples) begin
          @(negedge clk);
          smp_valid = 1'b0;
        end
      end
      begin
        repeat (DATA_CHIPS - 1 + estimate_delay) @(negedge clk);
        for (int word = 0; word < 32 * K_CODES; word++) begin
          @(negedge clk);
          est_valid = 1'b1;
          est_data = case_words[index][ESTIMATE_BASE + word][23:0];
        end
        @(negedge clk);
        est_valid = 1'b0;
      end
    join
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  task automatic run_slot(int index);
    int estimate_delay;
    estimate_delay = $urandom_range(65, 1);
    slot_case = index;
    slot_expected = 1'b1;
    last_chip_edge = -1;
    send_slot(index, estimate_delay);
    wait (clk_edges > last_chip_edge + LATENCY + SYMBOLS * K_CODES + 40);
    slot_expected = 1'b0;
    if (symbols_seen[index] != SYMBOLS * K_CODES)
      fail($sformatf("%0d of %0d symbol cycles seen", symbols_seen[index], SYMBOLS * K_CODES));
    poll(STATUS, 32'hF, 32'h0, 1, "STATUS flags after the slot");
    poll(SLOT_COUNT, 32'hFFFF_FFFF, 32'h1, 10, "SLOT_COUNT after the slot");
    $display("NOTE slot %0d: %s, %0d of %0d soft symbols bit-exact, estimates from %0d cycles after the last chip",
             index, case_paths[index], symbols_good[index], SYMBOLS * K_CODES, estimate_delay);
  endtask

  // SEQUENCE
  logic [31:0] value;
  int          waived_flops;
  int          close_cycle;
  int          close_estimate_delay;
  bit          skip_first_slot;

  initial begin
    #(TIME_LIMIT);
    fail($sformatf("run not finished after %0.0f ns", TIME_LIMIT));
    $display("power_up_tb FAIL: time limit");
    $finish;
  end

  initial begin
    routed = $test$plusargs("routed");
    supply_loss = $test$plusargs("supply_loss");
    if (!$value$plusargs("case=%s", case_paths[0]))
      case_paths[0] = "tests/cases/power_0.hex";
    if (!$value$plusargs("second_case=%s", case_paths[1]))
      case_paths[1] = "tests/cases/power_1.hex";
    for (int index = 0; index < 2; index++) begin
      for (int i = 0; i < CASE_WORDS; i++)
        case_words[index][i] = 'x;
      $readmemh(case_paths[index], case_words[index]);
      if (case_words[index][0] !== 48'(K_CODES) || $isunknown(case_words[index][EXPECTED_BASE + SYMBOLS * K_CODES - 1])) begin
        $display("power_up_tb FAIL: %s is missing, unreadable or not a case with K = %0d", case_paths[index], K_CODES);
        $finish;
      end
    end
    if (LEFT_OUT != "")
      $display("NOTE bench: %s is left out of the forcing", LEFT_OUT);

    // both resets, each released at a random point up to 40% past its minimum length
    step = "reset";
    #0.0005;
    check_domain_unknown("start");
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

    // power-up through POWER.REQUEST, then one code committed
    step = "power-up";
    power_up();
    step = "configure";
    configure(0);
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

    // A routed run leaves out the first slot, and cuts the next one during its samples or estimates, to stay inside
    // the simulator's time limit.
    skip_first_slot = $test$plusargs("skip_first_slot") || supply_loss;
    hold_samples = $test$plusargs("hold_samples");
    step = "first slot";
    if (!skip_first_slot)
      run_slot(0);

    // A power-down is requested at a random cycle of a further slot, early enough that the clamps close before any
    // of its symbols could come out, so none may. The supply-loss case drops pwr_ack there instead.
    step = supply_loss ? "supply loss in a slot" : "power-down in a slot";
    close_cycle = $urandom_range(skip_first_slot && !supply_loss ? DATA_CHIPS + 96 :
                                 DATA_CHIPS + LATENCY - CLOSE_MARGIN, 1);
    close_estimate_delay = $urandom_range(65, 1);
    slot_expected = 1'b0;
    fork
      send_slot(0, close_estimate_delay);
      begin
        @(negedge clk);
        repeat (close_cycle) @(negedge clk);
        reg_read(STATUS, value);
        $display("NOTE bench: %s %0d cycles after the first chip of a slot whose estimates follow %0d cycles after its last chip, STATUS %h (%0.3f ns)",
                 supply_loss ? "supply loss" : "power-down requested", close_cycle, close_estimate_delay, value,
                 $realtime);
        if (value[3:0] !== 4'h0)
          fail($sformatf("STATUS flags before the power-down read %h", value[3:0]));
        if (supply_loss && value[SUPPLY_LOST] !== 1'b0)
          fail("STATUS.SUPPLY_LOST reads 1 before the supply loss");
        if (supply_loss)
          lose_supply();
        else
          power_down();
      end
    join

    // the second code is committed while the domain is off, and goes over when it is back
    step = "off";
    configure(1);
    poll(COMMIT, 32'h1, 32'h1, 1, "COMMIT.PENDING with the domain off");
    repeat (OFF_WATCH) @(posedge reg_clk);
    if (supply_loss) begin
      poll(POWER, 32'h71, 32'h0, 1, "POWER after the supply loss, before REQUEST is written again");
      reg_write(STATUS, 32'(1 << SUPPLY_LOST));
      poll(STATUS, 32'h1F, 32'h0, 1, "STATUS.SUPPLY_LOST after writing 1");
      request_due = 1'b0;
    end

    step = "second power-up";
    power_up();
    poll(COMMIT, 32'h1, 32'h0, 100, "COMMIT.PENDING after the second power-up");
    poll(STATUS, 1 << READY, 1 << READY, 100, "STATUS.READY after the second power-up");
    reg_read(STATUS, value);
    $display("NOTE bench: STATUS reads %h after the second power-up", value);
    if (value[3:0] !== 4'h0)
      fail($sformatf("STATUS flags after the second power-up read %h", value[3:0]));
    if (supply_loss && value[SUPPLY_LOST] !== 1'b0)
      fail("STATUS.SUPPLY_LOST reads 1 after the second power-up");
    reg_write(STATUS, 32'hF);

    step = "second slot";
    run_slot(1);

    step = "power-down";
    power_down();
    repeat (OFF_WATCH) @(posedge reg_clk);

    $display("power_up_tb: %0d clk and %0d reg_clk edges checked, %0d of them with the domain off", clk_checks,
             reg_checks, off_checks);
    $display("power_up_tb: %0d flop and latch states and %0d memory words of %0d memories held unknown over %0d off periods, checked at %0d edges",
             DOMAIN_STATES, MEMORY_WORDS, MEMORIES, power_downs + 1, domain_checks);
    $display("power_up_tb: %0d strip flops, %0d of them without reset and waived until first known, %0d clamps",
             STRIP_FLOPS, waived_flops, CLAMPS);
    foreach (output_x_edges[name])
      $display("power_up_tb: output %s unknown at %0d checked edges, the last at %0.3f ns", name,
               output_x_edges[name], output_last_x[name]);
    if (errors > 0 || (!skip_first_slot && symbols_good[0] != SYMBOLS * K_CODES)
        || symbols_good[1] != SYMBOLS * K_CODES) begin
      $display("power_up_tb FAIL: %0d failures, %0d and %0d of %0d soft symbols bit-exact", errors, symbols_good[0],
               symbols_good[1], SYMBOLS * K_CODES);
      $finish;
    end
    $display("power_up_tb PASS: %0d slots of %0d soft symbols bit-exact from edge %0d and %0d after the last chip, %s %0d cycles into a slot, clocks at %0.3f and %0.3f ns%s",
             skip_first_slot ? 1 : 2, SYMBOLS * K_CODES, first_symbol_offset[0], first_symbol_offset[1],
             supply_loss ? "supply loss" : "power-down", close_cycle, clk_start, reg_start,
             routed ? ", routed delays" : "");
    $finish;
  end

  // The switch reports open with pwr_req still high. It must keep VDD_EQ up for four reg_clk and six clk periods
  // after pwr_ack falls, so the domain is held unknown only from then on.
  always @(negedge pwr_ack)
    if (supply_loss && pwr_req === 1'b1 && domain_on) begin
      #(LOSS_HOLD);
      if (domain_on) begin
        $display("NOTE supply: VDD_EQ lost, zfeq_core held unknown (%0.3f ns)", $realtime);
        power_downs++;
        supply_off();
      end
    end

  always @(negedge pwr_req)
    pwr_req_fall_time = $realtime;

  always @(posedge pwr_req)
    if (request_due)
      fail("pwr_req rose after the supply loss before REQUEST was written again");

endmodule
