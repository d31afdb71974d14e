module zfeq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SLOT AND LATENCY
  localparam int LATENCY        = 46656;
  localparam int CHIP_CYCLES    = 108;
  localparam int SLOT_POSITIONS = 864;
  localparam int BLOCK_CHIPS    = 352;
  localparam int MIDAMBLE_CHIPS = 144;
  localparam int DATA_CHIPS     = 704;
  localparam int SYMBOLS        = 22;
  localparam int ENGINE_BUDGET  = 58000;
  localparam int RING_CHIPS     = 1024;
  localparam int SNAPSHOT_SETTLE = 20;     // reg_clk cycles, well above the snapshot's few cycles of age
  localparam int SNAPSHOT_EDGES = 12;      // reg_clk cycles from an event until its counter shows it

  // CASE FILE LAYOUT
  localparam int CASE_WORDS    = 'h480;
  localparam int ESTIMATE_BASE = 'h010;
  localparam int SAMPLE_BASE   = 'h110;
  localparam int EXPECTED_BASE = 'h3D0;
  localparam int SLOTS         = 10;
  localparam int JUNK          = 9;       // slot index of bench-made random data

  // REGISTER MAP
  localparam logic [7:0] CTRL          = 8'h00;
  localparam logic [7:0] CODE_SEL      = 8'h04;
  localparam logic [7:0] SCRAMBLE      = 8'h08;
  localparam logic [7:0] COMMIT        = 8'h0C;
  localparam logic [7:0] POWER         = 8'h10;
  localparam logic [7:0] STATUS        = 8'h14;
  localparam logic [7:0] SLOT_COUNT    = 8'h18;
  localparam logic [7:0] ENGINE_CYCLES = 8'h1C;

  localparam logic [3:0] NO_FLAGS  = 4'b0000;
  localparam logic [3:0] LATE      = 4'b0001;
  localparam logic [3:0] OVERRUN   = 4'b0010;
  localparam logic [3:0] EST_EARLY = 4'b0100;
  localparam logic [3:0] EST_LATE  = 4'b1000;

  localparam int BUSY      = 8;
  localparam int READY     = 9;
  localparam int CORE_ON   = 10;

  localparam int STATE_OFF     = 0;
  localparam int STATE_WAIT_ON = 1;
  localparam int STATE_SETTLE  = 2;
  localparam int STATE_RELEASE = 3;
  localparam int STATE_ON      = 4;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  logic        est_valid = 1'b0;
  logic [23:0] est_data = '0;
  logic        sym_valid;
  logic [47:0] sym_data;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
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

  // BENCH STATE
  string       test_name;
  int unsigned seed;
  real         clk_period;
  real         reg_period;
  real         reg_rise_time = 0.0;
  real         clk_rise_time = 0.0;
  real         clk_half;              // mean half period
  real         clk_high;
  real         clk_low;
  int          errors = 0;
  int          reported = 0;
  bit          finished = 1'b0;
  int unsigned random_state;
  longint      clk_edges = 0;
  longint      reg_edges = 0;

  // Filled by the probes bound into the RTL below. They stay at -1 on a netlist, which has no such modules.
  int          largest_diagonal = -1;
  int          deepest_diagonal_queue = -1;
  int          deepest_lane_queue = -1;
  int          domain_resets_checked = 0;
  bit          register_side_bound = 1'b0;
  int          commit_meetings = 0;
  int          flag_meetings = 0;

  real         pwr_on_delay = 500.0;
  real         pwr_off_delay = 500.0;
  real         pwr_ack_fall_time = -1.0e6;
  bit          switch_manual = 1'b0;        // pwr_ack driven by the test instead of the switch model
  int          expect_shift = 0;            // bad cases only: moves every timed expectation by this many edges

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(random_word() % 1000) / 1000.0;
  endfunction

  // REPORTING
  function automatic void fail(string message);
    errors++;
    reported++;
    if (reported <= 60)
      $display("FAIL %s: %s (clk edge %0d, %0.1f ns)", test_name, message, clk_edges, $realtime);
    if (reported == 60)
      $display("FAIL %s: further failures not printed", test_name);
  endfunction

  function automatic void pass(string message);
    $display("PASS %s: %s", test_name, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %s: %s", test_name, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (condition)
      pass(message);
    else
      fail(message);
  endfunction

  // CASES
  logic [47:0] case_words [SLOTS][CASE_WORDS];
  logic [47:0] load_buffer [CASE_WORDS];
  int          case_k [SLOTS];
  string       case_name [SLOTS];
  longint      last_chip_edge [SLOTS];
  longint      last_estimate_edge [SLOTS];

  bit aborting = 1'b0;

  task automatic load_case(int slot);
    string path;
    if (aborting)
      return;
    path = $sformatf("tests/cases/%s_%0d.hex", test_name, slot);
    foreach (load_buffer[i])
      load_buffer[i] = '0;
    load_buffer[0] = 48'hFFFF;
    $readmemh(path, load_buffer);
    if (load_buffer[0] < 1 || load_buffer[0] > 8) begin
      fail($sformatf("case file %s missing or unreadable", path));
      aborting = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
    foreach (load_buffer[i])
      case_words[slot][i] = load_buffer[i];
    case_k[slot] = int'(load_buffer[0]);
    case_name[slot] = $sformatf("%s_%0d", test_name, slot);
  endtask

  // Random data for slots whose symbols are never compared.
  task automatic make_junk(int k_codes);
    case_words[JUNK][0] = 48'(k_codes);
    case_words[JUNK][1] = 48'(random_word());
    case_words[JUNK][2] = 48'(random_word() & 32'hFFFF);
    for (int i = 0; i < 256; i++)
      case_words[JUNK][ESTIMATE_BASE + i] = 48'({12'(random_between(-400, 400)), 12'(random_between(-400, 400))});
    for (int i = 0; i < DATA_CHIPS; i++)
      case_words[JUNK][SAMPLE_BASE + i] = {12'(random_between(-600, 600)), 12'(random_between(-600, 600)),
                                           12'(random_between(-600, 600)), 12'(random_between(-600, 600))};
    case_k[JUNK] = k_codes;
    case_name[JUNK] = "random";
  endtask

  function automatic logic [31:0] code_sel_of(int slot);
    return case_words[slot][1][31:0];
  endfunction

  function automatic logic [31:0] scramble_of(int slot);
    return case_words[slot][2][31:0];
  endfunction

  // Unused CTRL bits carry random values, which the block must drop.
  function automatic logic [31:0] ctrl_word(int k_codes, bit enable);
    logic [31:0] word;
    word = random_word() & ~32'h71;
    word[6:4] = 3'(k_codes - 1);
    word[0] = enable;
    return word;
  endfunction

  // CLOCKS AND EDGE COUNTS
  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  always @(posedge reg_clk)
    reg_edges <= reg_edges + 1;

  task automatic run_clk(real phase);
    #(phase);
    forever begin
      clk = 1'b1;
      clk_rise_time = $realtime;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  endtask

  task automatic run_reg_clk(real phase);
    #(phase);
    forever begin
      reg_clk = 1'b1;
      reg_rise_time = $realtime;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  endtask

  task automatic wait_clk(longint cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  task automatic wait_edge(longint target);
    while (clk_edges + 1 < target)
      @(negedge clk);
  endtask

  // POWER SWITCH
  // The switch closes pwr_on_delay after pwr_req rises and opens pwr_off_delay after it falls. It stands aside while
  // a test drives pwr_ack itself.
  initial begin
    forever begin
      wait (pwr_req === 1'b1 && !switch_manual);
      #(pwr_on_delay);
      if (pwr_req === 1'b1 && !switch_manual) begin
        clear_of_reg_edge();
        pwr_ack = 1'b1;
        wait (pwr_req !== 1'b1 || switch_manual);
        if (!switch_manual) begin
          #(pwr_off_delay);
          if (!switch_manual) begin
            clear_of_reg_edge();
            pwr_ack = 1'b0;
            pwr_ack_fall_time = $realtime;
          end
        end
      end
    end
  end

  // A pwr_ack change on a reg_clk edge would leave the port model a cycle apart from the synchronizer, so the switch
  // moves half a nanosecond off the edge.
  task automatic clear_of_reg_edge();
    real since;
    since = $realtime - reg_rise_time;
    if (since < 0.05 || reg_period - since < 0.05)
      #0.5;
  endtask

  // The switch reports open for a while and closes again, with the rail kept up.
  task automatic switch_glitch(real length);
    clear_of_reg_edge();
    pwr_ack = 1'b0;
    #(length);
    clear_of_reg_edge();
    pwr_ack = 1'b1;
  endtask

  // A power-up may close the switch only after the controller has seen it open. The pwr_ack cases of the power run
  // break this on purpose and check their own outcomes.
  always @(posedge pwr_req) begin
    if (test_mode == 1'b0 && reg_rst_n === 1'b1 && !switch_manual) begin
      if (pwr_ack !== 1'b0)
        fail("pwr_req rose while pwr_ack was still 1");
      else if ($realtime - pwr_ack_fall_time < reg_period)
        fail("pwr_req rose less than one reg_clk cycle after pwr_ack fell");
    end
  end

  // SYMBOL SCOREBOARD
  typedef enum int {EXACT, DROPPED, EXACT_OR_DROPPED, UNDEFINED, TRUNCATED} outcome_t;

  localparam int WINDOWS = 64;
  int       window_total = 0;
  int       window_slot [WINDOWS];
  longint   window_start [WINDOWS];
  int       window_length [WINDOWS];
  outcome_t window_kind [WINDOWS];
  bit       window_cancelled [WINDOWS];
  bit       window_done [WINDOWS];
  bit       window_stopped [WINDOWS];
  int       window_good [WINDOWS];
  int       window_bad [WINDOWS];
  int       window_valid [WINDOWS];
  string    window_first_error [WINDOWS];
  longint   window_closed_reg_edge [WINDOWS];
  bit       outputs_zero = 1'b0;
  bit          symbols_may_clear = 1'b1;  // a reset or power-down since the last valid word
  logic [47:0] held_word = '0;
  longint   outputs_zero_edge = 0;
  longint   latency_measured = -1;
  longint   latency_from_edge = -1;

  function automatic int expect_slot(int slot, outcome_t kind);
    int w;
    w = window_total;
    window_total++;
    window_slot[w] = slot;
    window_start[w] = last_chip_edge[slot] + LATENCY;
    window_length[w] = SYMBOLS * case_k[slot];
    window_kind[w] = kind;
    window_cancelled[w] = 1'b0;
    window_done[w] = 1'b0;
    window_stopped[w] = 1'b0;
    window_good[w] = 0;
    window_bad[w] = 0;
    window_valid[w] = 0;
    window_first_error[w] = "";
    return w;
  endfunction

  function automatic longint window_end(int w);
    return window_start[w] + window_length[w];
  endfunction

  // A datapath reset ends every slot in progress: later windows must stay silent, a running one may stop.
  function automatic void cancel_windows();
    symbols_may_clear = 1'b1;
    for (int w = 0; w < window_total; w++) begin
      if (!window_done[w]) begin
        window_cancelled[w] = 1'b1;
        if (clk_edges + 1 < window_start[w])
          window_kind[w] = DROPPED;
        else if (window_kind[w] != UNDEFINED)
          window_kind[w] = TRUNCATED;
      end
    end
  endfunction

  function automatic string symbol_text(logic [47:0] word);
    return $sformatf("(%0d,%0d | %0d,%0d)", $signed(word[47:36]), $signed(word[35:24]), $signed(word[23:12]),
                     $signed(word[11:0]));
  endfunction

  function automatic void window_error(int w, string message);
    window_bad[w]++;
    if (window_first_error[w] == "")
      window_first_error[w] = message;
  endfunction

  function automatic void compare_symbol(int w, int unknown);
    logic [47:0] expected;
    int          slot;
    slot = window_slot[w];
    expected = case_words[slot][EXPECTED_BASE + unknown];
    window_valid[w]++;
    if (sym_data === expected)
      window_good[w]++;
    else
      window_error(w, $sformatf("unknown %0d (symbol %0d, code %0d) got %s expected %s", unknown,
                                unknown / case_k[slot], unknown % case_k[slot], symbol_text(sym_data),
                                symbol_text(expected)));
  endfunction

  function automatic void close_window(int w);
    string name;
    name = case_name[window_slot[w]];
    window_done[w] = 1'b1;
    window_closed_reg_edge[w] = reg_edges;
    case (window_kind[w])
      EXACT:
        if (window_bad[w] == 0)
          pass($sformatf("slot %s: %0d soft symbols bit-exact, first at %0d cycles after the last chip", name,
                         window_good[w], LATENCY));
        else
          fail($sformatf("slot %s: %0d of %0d words wrong or missing; first: %s", name, window_bad[w],
                         window_length[w], window_first_error[w]));
      DROPPED:
        if (window_bad[w] == 0)
          pass($sformatf("slot %s: no sym_valid in its window (%s)", name,
                         window_cancelled[w] ? "cleared by reset" : "dropped"));
        else
          fail($sformatf("slot %s: %0d words in the window of a slot that must not appear", name, window_bad[w]));
      TRUNCATED:
        if (window_bad[w] == 0)
          pass($sformatf("slot %s: %0d words before the reset, all exact, none after", name, window_good[w]));
        else
          fail($sformatf("slot %s: stopped by reset, %0d bad words; first: %s", name, window_bad[w],
                         window_first_error[w]));
      default:
        note($sformatf("slot %s: symbols undefined by the specification, %0d words seen", name, window_valid[w]));
    endcase
  endfunction

  function automatic void check_symbols();
    longint take;
    int     w;
    int     unknown;
    take = clk_edges + 1;

    if ((rst_n === 1'b0 || (outputs_zero && take >= outputs_zero_edge)) && (sym_valid !== 1'b0 || sym_data !== '0))
      fail($sformatf("symbol outputs not 0 %s: valid %b data %h", rst_n === 1'b0 ? "during rst_n" :
                     "with the domain off", sym_valid, sym_data));

    // last word held between slots
    if (rst_n !== 1'b1 || reg_rst_n !== 1'b1 || outputs_zero)
      symbols_may_clear = 1'b1;
    if (sym_valid === 1'b1) begin
      held_word = sym_data;
      symbols_may_clear = 1'b0;
    end else if (sym_data !== held_word) begin
      if (!(sym_data === '0 && symbols_may_clear))
        fail($sformatf("sym_data %s between slots, last word %s", symbol_text(sym_data), symbol_text(held_word)));
      held_word = sym_data;
    end

    if (test_mode === 1'b0 && scan_out[7:0] !== 8'h00)
      fail($sformatf("scan_out[7:0] %h outside test mode", scan_out[7:0]));

    if (latency_from_edge >= 0 && latency_measured < 0 && sym_valid === 1'b1)
      latency_measured = take - latency_from_edge;

    w = -1;
    for (int i = 0; i < window_total; i++)
      if (!window_done[i] && take >= window_start[i] && take < window_end(i))
        w = i;

    if (w < 0) begin
      if (sym_valid !== 1'b0)
        fail($sformatf("sym_valid outside every expected window, data %s", symbol_text(sym_data)));
      return;
    end

    unknown = int'(take - window_start[w]);
    if (unknown == 0 && window_kind[w] == EXACT_OR_DROPPED)
      window_kind[w] = (sym_valid === 1'b1) ? EXACT : DROPPED;

    case (window_kind[w])
      EXACT:
        if (sym_valid !== 1'b1)
          window_error(w, $sformatf("sym_valid low at unknown %0d", unknown));
        else
          compare_symbol(w, unknown);
      DROPPED:
        if (sym_valid !== 1'b0)
          window_error(w, $sformatf("sym_valid at unknown %0d", unknown));
      TRUNCATED:
        if (sym_valid === 1'b1) begin
          if (window_stopped[w])
            window_error(w, $sformatf("sym_valid again at unknown %0d after it stopped", unknown));
          else
            compare_symbol(w, unknown);
        end else begin
          window_stopped[w] = 1'b1;
        end
      default:
        if (sym_valid === 1'b1)
          window_valid[w]++;
    endcase

    if (take == window_end(w) - 1)
      close_window(w);
  endfunction

  always @(negedge clk)
    check_symbols();

  // REGISTER PORT AND POWER CONTROLLER MODEL
  // Follows the port from its inputs at each reg_clk edge: requests taken, the working registers, POWER.REQUEST and
  // the power state with its counts, so that every acknowledge, read value and pwr_req level is checked at once.
  localparam int STATE_CLOSE = 5;
  localparam int STATE_DROP  = 6;

  localparam int SETTLE_CYCLES  = 64;
  localparam int RELEASE_CYCLES = 16;
  localparam int CLOSE_CYCLES   = 8;

  bit          port_checked = 1'b0;        // from the first reg_rst_n on
  bit [1:0]    model_reset_sync = '0;      // reg_rst_n release, two edges
  bit          model_ack = 1'b0;
  bit          model_read = 1'b0;
  logic [7:0]  model_read_address = '0;
  logic [31:0] model_read_value = '0;
  logic [31:0] model_read_mask = '0;
  int          model_read_state = 0;
  bit          model_enable = 1'b0;
  logic [2:0]  model_k_minus_1 = '0;
  logic [31:0] model_codes = '0;
  logic [15:0] model_scramble = '0;
  bit          model_request = 1'b0;
  int          model_state = STATE_OFF;
  int          model_count = 0;
  bit [1:0]    model_open_seen = '0;       // pwr_ack seen at 0, two edges
  bit          model_pwr_req = 1'b0;
  int          model_taken_state = 0;      // power state at the edge that took the last request
  longint      port_accesses = 0;
  int          power_reads_at_change = 0;

  function automatic void reset_port_model();
    model_reset_sync = '0;
    model_ack = 1'b0;
    model_read = 1'b0;
    model_enable = 1'b0;
    model_k_minus_1 = '0;
    model_codes = '0;
    model_scramble = '0;
    model_request = 1'b0;
    model_state = STATE_OFF;
    model_count = 0;
    model_open_seen = '0;
    model_pwr_req = 1'b0;
  endfunction

  // A reset asserted on a falling reg_clk edge is checked from the next one on.
  bit register_reset_seen = 1'b0;

  always @(negedge reg_rst_n) begin
    port_checked = 1'b1;
    reset_port_model();
  end

  function automatic int next_power_state(output int count);
    int state;
    state = model_state;
    count = (model_count > 0) ? model_count - 1 : 0;
    case (model_state)
      STATE_OFF:
        if (model_request && model_open_seen[1])
          state = STATE_WAIT_ON;
      STATE_WAIT_ON, STATE_SETTLE, STATE_RELEASE, STATE_ON:
        if (!model_request) begin
          state = STATE_CLOSE;
          count = CLOSE_CYCLES - 1;
        end else if (model_state == STATE_WAIT_ON && !model_open_seen[1]) begin
          state = STATE_SETTLE;
          count = SETTLE_CYCLES - 1;
        end else if (model_state == STATE_SETTLE && model_count == 0) begin
          state = STATE_RELEASE;
          count = RELEASE_CYCLES - 1;
        end else if (model_state == STATE_RELEASE && model_count == 0) begin
          state = STATE_ON;
        end
      STATE_CLOSE:
        if (model_count == 0)
          state = STATE_DROP;
      default:
        state = STATE_OFF;
    endcase
    return state;
  endfunction

  // Value and mask of a read taken now; fields that follow the datapath are masked.
  function automatic void expected_read(logic [7:0] address, output logic [31:0] value, output logic [31:0] mask);
    value = '0;
    mask = 32'hFFFF_FFFF;
    case (address)
      CTRL:          value = {25'd0, model_k_minus_1, 3'd0, model_enable};
      CODE_SEL:      value = model_codes;
      SCRAMBLE:      value = {16'd0, model_scramble};
      COMMIT:        mask = 32'hFFFF_FFFE;
      POWER:         value = {25'd0, 3'(model_state), 3'd0, model_request};
      STATUS:        mask = 32'hFFFF_F8F0;
      SLOT_COUNT:    mask = 32'h0000_0000;
      ENGINE_CYCLES: mask = 32'hFF00_0000;
      default:       value = '0;
    endcase
  endfunction

  always @(posedge reg_clk) begin
    bit released;
    bit access;
    int state;
    int count;
    released = model_reset_sync[1];
    if (reg_rst_n !== 1'b1) begin
      reset_port_model();
    end else if (!released) begin
      model_ack = 1'b0;
      model_read = 1'b0;
      model_reset_sync = {model_reset_sync[0], 1'b1};
    end else begin
      access = (reg_req === 1'b1) && !model_ack;
      state = next_power_state(count);
      model_read = access && reg_we !== 1'b1;
      if (access) begin
        port_accesses++;
        model_taken_state = model_state;
      end
      if (model_read) begin
        model_read_address = reg_addr;
        model_read_state = model_state;
        expected_read(reg_addr, model_read_value, model_read_mask);
        if (reg_addr == POWER && state != model_state)
          power_reads_at_change++;
      end
      if (access && reg_we === 1'b1) begin
        case (reg_addr)
          CTRL: begin
            model_enable = reg_wdata[0];
            model_k_minus_1 = reg_wdata[6:4];
          end
          CODE_SEL: model_codes = reg_wdata;
          SCRAMBLE: model_scramble = reg_wdata[15:0];
          POWER:    model_request = reg_wdata[0];
          default: ;
        endcase
      end
      model_ack = access;
      model_state = state;
      model_count = count;
      model_pwr_req = state != STATE_OFF && state != STATE_DROP;
      model_open_seen = {model_open_seen[0], pwr_ack !== 1'b1};
    end
  end

  always @(negedge reg_clk) begin
    if (port_checked && reg_rst_n !== 1'b1 && register_reset_seen) begin
      if (reg_ack !== 1'b0 || reg_rdata !== '0)
        fail($sformatf("reg_ack %b, reg_rdata %h during reg_rst_n", reg_ack, reg_rdata));
      if (pwr_req !== 1'b0 && test_mode === 1'b0)
        fail("pwr_req is 1 during reg_rst_n");
    end else if (port_checked && reg_rst_n === 1'b1) begin
      if (reg_ack !== model_ack)
        fail($sformatf("reg_ack %b where the port takes %s", reg_ack, model_ack ?
                       "a request at the edge before" : "no request"));
      if (model_read) begin
        if ((reg_rdata & model_read_mask) !== (model_read_value & model_read_mask))
          fail($sformatf("read of %02h returned %h, expected %h (mask %h)", model_read_address, reg_rdata,
                         model_read_value, model_read_mask));
        if (model_read_address == STATUS && reg_rdata[CORE_ON] === 1'b1 && model_read_state != STATE_ON)
          fail($sformatf("STATUS reads CORE_ON 1 in power state %0d", model_read_state));
        if (model_read_address == STATUS && reg_rdata[READY] === 1'b1 && reg_rdata[CORE_ON] !== 1'b1)
          fail("STATUS reads READY 1 with CORE_ON 0");
      end else if (reg_rdata !== '0) begin
        fail($sformatf("reg_rdata %h outside the acknowledge of a read", reg_rdata));
      end
      if (pwr_req !== (model_pwr_req | test_mode))
        fail($sformatf("pwr_req %b in power state %0d (test_mode %b)", pwr_req, model_state, test_mode));
    end
    register_reset_seen = reg_rst_n !== 1'b1;
  end

  // REGISTER ACCESS
  longint last_ack_edge = 0;
  bit     ack_seen_flag = 1'b0;      // pulses when the task sees an acknowledge

  function automatic logic [31:0] defined_bits(logic [7:0] address);
    case (address)
      CTRL:          return 32'h0000_0071;
      CODE_SEL:      return 32'hFFFF_FFFF;
      SCRAMBLE:      return 32'h0000_FFFF;
      COMMIT:        return 32'h0000_0001;
      POWER:         return 32'h0000_0071;
      STATUS:        return 32'h0000_070F;
      SLOT_COUNT:    return 32'hFFFF_FFFF;
      ENGINE_CYCLES: return 32'h00FF_FFFF;
      default:       return 32'h0000_0000;
    endcase
  endfunction

  // Drives one request and waits for its acknowledge. With chained set, the next request follows in the
  // cycle after the acknowledge, which the block must ignore and serve in the cycle after that.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit chained = 1'b0);
    int waited;
    if (!chained)
      @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : random_word();
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1)
        break;
      if (reg_rst_n === 1'b1)
        waited++;
      if (waited > 16) begin
        fail($sformatf("request to %02h never acknowledged", address));
        break;
      end
    end
    read_data = reg_rdata;
    last_ack_edge = reg_edges + 1;
    ack_seen_flag = ~ack_seen_flag;
    if (!write && (read_data & ~defined_bits(address)) != 0)
      fail($sformatf("register %02h reads %h, unused bits set", address, read_data));
    if (!write && address == POWER && read_data[6:4] > 3'd6)
      fail($sformatf("POWER.STATE reads undefined code %0d", read_data[6:4]));
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = 1'(random_word());
    reg_addr = 8'(random_word());
    reg_wdata = random_word();
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string label);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %h, expected %h (mask %h)", label, address, value, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read(STATUS, value);
  endtask

  // Polls STATUS until the bit reaches the level; returns 0 on time-out.
  task automatic wait_status(int index, bit level, int reads, string label, output bit reached);
    logic [31:0] value;
    reached = 1'b0;
    for (int i = 0; i < reads; i++) begin
      read_status(value);
      if (value[index] == level) begin
        reached = 1'b1;
        break;
      end
    end
    if (!reached)
      fail($sformatf("%s: STATUS bit %0d not %0d after %0d reads", label, index, level, reads));
  endtask

  task automatic wait_ready(string label);
    bit reached;
    wait_status(READY, 1'b1, 400, label, reached);
  endtask

  task automatic wait_not_pending(int reads, string label, output bit reached);
    logic [31:0] value;
    reached = 1'b0;
    for (int i = 0; i < reads; i++) begin
      reg_read(COMMIT, value);
      if (value[0] == 1'b0) begin
        reached = 1'b1;
        break;
      end
    end
    if (!reached)
      fail($sformatf("%s: COMMIT.PENDING still 1 after %0d reads", label, reads));
  endtask

  task automatic configure(int slot, bit enable = 1'b1);
    reg_write(CTRL, ctrl_word(case_k[slot], enable));
    reg_write(CODE_SEL, code_sel_of(slot));
    reg_write(SCRAMBLE, scramble_of(slot) | (random_word() & 32'hFFFF_0000));
    reg_write(COMMIT, random_word());
  endtask

  task automatic check_flags(logic [3:0] expected, string label);
    logic [31:0] value;
    read_status(value);
    if (value[3:0] !== expected)
      fail($sformatf("%s: STATUS flags %b, expected %b", label, value[3:0], expected));
    else
      pass($sformatf("%s: STATUS flags %b", label, value[3:0]));
  endtask

  task automatic clear_flags(logic [3:0] flags, string label);
    logic [31:0] value;
    reg_write(STATUS, (random_word() & 32'hFFFF_FFF0) | 32'(flags));
    for (int i = 0; i < 10; i++) begin
      read_status(value);
      if ((value[3:0] & flags) == 0)
        break;
    end
    if ((value[3:0] & flags) != 0)
      fail($sformatf("%s: flags %b still set after writing 1", label, value[3:0] & flags));
    else
      pass($sformatf("%s: flags %b cleared by writing 1", label, flags));
  endtask

  // Waits for the flags to appear, then lets the status snapshot settle, so that a later clear comes after
  // every event of the case has reached the register side, and checks all four.
  task automatic expect_flags(logic [3:0] expected, logic [3:0] optional, string label);
    logic [31:0] value;
    for (int i = 0; i < 20; i++) begin
      read_status(value);
      if ((value[3:0] & expected) == expected)
        break;
    end
    wait_reg(SNAPSHOT_SETTLE);
    read_status(value);
    if ((value[3:0] & ~optional) !== expected)
      fail($sformatf("%s: STATUS flags %b, expected %b", label, value[3:0], expected));
    else
      pass($sformatf("%s: STATUS flags %b", label, value[3:0]));
  endtask

  task automatic expect_slot_count(int expected, string label);
    logic [31:0] value;
    for (int i = 0; i < 10; i++) begin
      reg_read(SLOT_COUNT, value);
      if (value == 32'(expected))
        break;
    end
    check(value == 32'(expected), $sformatf("%s: SLOT_COUNT %0d (expected %0d)", label, value, expected));
  endtask

  task automatic expect_idle(string label, int reads = 20);
    bit reached;
    wait_status(BUSY, 1'b0, reads, label, reached);
  endtask

  // Flags left over from an earlier case are reported once and cleared, so cases stay independent.
  task automatic fresh_flags(string label);
    logic [31:0] value;
    read_status(value);
    if (value[3:0] != 0) begin
      fail($sformatf("%s: STATUS flags %b before the case, expected 0000", label, value[3:0]));
      reg_write(STATUS, 32'hF);
      wait_reg(20);
    end
  endtask

  // TIMED ACCESS
  // A request presented in the cycle before reg_clk edge n is taken at edge n, where reg_edges reaches n, and reads
  // the register as it was just before that edge. Timed accesses chain every second edge.
  task automatic settle_on_reg_clk();
    if (reg_clk !== 1'b0 || $realtime - reg_rise_time >= reg_period - 0.01)
      @(negedge reg_clk);
  endtask

  task automatic access_at(longint edge_number, bit write, logic [7:0] address, logic [31:0] data,
                           output logic [31:0] read_data, input string label);
    settle_on_reg_clk();
    if (reg_edges >= edge_number) begin
      fail($sformatf("%s: bench too late for an access at reg_clk edge %0d", label, edge_number));
      read_data = '0;
      return;
    end
    while (reg_edges < edge_number - 1)
      @(negedge reg_clk);
    reg_access(write, address, data, read_data, 1'b1);
    if (last_ack_edge - 1 != edge_number)
      fail($sformatf("%s: access meant for reg_clk edge %0d taken at %0d", label, edge_number, last_ack_edge - 1));
  endtask

  // pwr_ack driven by the test, changing a fraction of a reg_clk period after edge n
  task automatic pwr_ack_at(longint edge_number, real fraction, bit level, string label);
    real target;
    settle_on_reg_clk();
    target = reg_rise_time + real'(edge_number - reg_edges + fraction) * reg_period;
    if (target <= $realtime)
      fail($sformatf("%s: bench too late for pwr_ack after reg_clk edge %0d", label, edge_number));
    else
      #(target - $realtime);
    pwr_ack = level;
    if (!level)
      pwr_ack_fall_time = $realtime;
  endtask

  function automatic string state_name(int state);
    case (state)
      STATE_OFF:     return "OFF";
      STATE_WAIT_ON: return "WAIT_ON";
      STATE_SETTLE:  return "SETTLE";
      STATE_RELEASE: return "RELEASE";
      STATE_ON:      return "ON";
      STATE_CLOSE:   return "CLOSE";
      STATE_DROP:    return "DROP";
      default:       return $sformatf("code %0d", state);
    endcase
  endfunction

  // POWER.STATE read at edge `offset` after the reference edge, which the message names
  task automatic state_at(longint reference, string reference_name, int offset, int state, string label);
    logic [31:0] value;
    access_at(reference + offset, 1'b0, POWER, 32'h0, value, label);
    if (int'(value[6:4]) != state)
      fail($sformatf("%s: POWER.STATE %s in the read at reg_clk edge %0d after %s, expected %s", label,
                     state_name(int'(value[6:4])), offset, reference_name, state_name(state)));
  endtask

  task automatic ready_at(longint reference, string reference_name, int offset, bit ready, string label);
    logic [31:0] value;
    access_at(reference + offset, 1'b0, STATUS, 32'h0, value, label);
    if (value[READY] !== ready)
      fail($sformatf("%s: READY %0d in the read at reg_clk edge %0d after %s, expected %0d", label, value[READY],
                     offset, reference_name, ready));
    if (value[CORE_ON] !== 1'b1)
      fail($sformatf("%s: CORE_ON 0 in the read at reg_clk edge %0d after %s", label, offset, reference_name));
  endtask

  // POWER CONTROL
  task automatic read_power_state(output int state, output logic [31:0] value);
    reg_read(POWER, value);
    state = int'(value[6:4]);
  endtask

  // Requests power and follows POWER.STATE to ON, checking the order and the timed states.
  task automatic power_up(string label, bit timed = 1'b1);
    reg_write(POWER, 32'h1 | (random_word() & 32'hFFFF_FF8E));
    follow_power_up(label, timed);
  endtask

  longint on_read_edge = 0;               // edge that took the first read of STATE ON

  task automatic follow_power_up(string label, bit timed, bit core_on = 1'b1);
    logic [31:0] value;
    int          state;
    int          previous;
    longint      first_seen [7];
    longint      last_seen [7];
    bit          reached;
    foreach (first_seen[i]) begin
      first_seen[i] = -1;
      last_seen[i] = -1;
    end
    previous = STATE_OFF;
    reached = 1'b0;
    for (int i = 0; i < 2000; i++) begin
      read_power_state(state, value);
      if (value[0] !== 1'b1)
        fail($sformatf("%s: POWER.REQUEST reads 0 after writing 1", label));
      if (state < previous || state > STATE_ON)
        fail($sformatf("%s: POWER.STATE went %0d to %0d during power-up", label, previous, state));
      if (first_seen[state] < 0)
        first_seen[state] = last_ack_edge;
      last_seen[state] = last_ack_edge;
      previous = state;
      if (state == STATE_ON) begin
        reached = 1'b1;
        on_read_edge = last_ack_edge - 1;
        break;
      end
    end
    if (!reached) begin
      fail($sformatf("%s: POWER.STATE never reached ON", label));
      return;
    end
    if (pwr_req !== 1'b1)
      fail($sformatf("%s: pwr_req low in state ON", label));
    if (timed && first_seen[STATE_SETTLE] >= 0 && first_seen[STATE_RELEASE] >= 0) begin
      longint settle_low;
      longint settle_high;
      longint release_low;
      longint release_high;
      settle_low = last_seen[STATE_SETTLE] - first_seen[STATE_SETTLE];
      settle_high = first_seen[STATE_RELEASE] - last_seen[STATE_WAIT_ON];
      release_low = last_seen[STATE_RELEASE] - first_seen[STATE_RELEASE];
      release_high = first_seen[STATE_ON] - last_seen[STATE_SETTLE];
      if (settle_low > 66 || (last_seen[STATE_WAIT_ON] >= 0 && settle_high < 62))
        fail($sformatf("%s: SETTLE lasted between %0d and %0d reg_clk cycles, not 64", label, settle_low,
                       settle_high));
      if (release_low > 18 || release_high < 14)
        fail($sformatf("%s: RELEASE lasted between %0d and %0d reg_clk cycles, not 16", label, release_low,
                       release_high));
    end else if (timed) begin
      fail($sformatf("%s: SETTLE or RELEASE never seen during power-up", label));
    end
    if (core_on) begin
      wait_status(CORE_ON, 1'b1, 20, label, reached);
      outputs_zero = 1'b0;
    end
  endtask

  // Drops REQUEST and waits for OFF.
  task automatic power_down(string label);
    logic [31:0] value;
    int          state;
    bit          reached;
    cancel_windows();
    reg_write(POWER, random_word() & 32'hFFFF_FFFE);
    reached = 1'b0;
    for (int i = 0; i < 100; i++) begin
      read_power_state(state, value);
      if (state == STATE_OFF) begin
        reached = 1'b1;
        break;
      end
    end
    if (!reached)
      fail($sformatf("%s: POWER.STATE never reached OFF", label));
    outputs_zero = 1'b1;
    outputs_zero_edge = clk_edges + 2;
  endtask

  // REQUEST 0, then POWER and STATUS read in the two cycles after its acknowledge.
  task automatic power_down_read_back(string label);
    logic [31:0] value;
    int          state;
    bit          reached;
    cancel_windows();
    reg_write(POWER, random_word() & 32'hFFFF_FFFE);
    reg_access(1'b0, POWER, 32'h0, value, 1'b1);
    check(value[6:4] == 3'(STATE_CLOSE) && value[0] == 1'b0, $sformatf("%s: POWER %h right after REQUEST 0", label,
                                                                        value));
    reg_access(1'b0, STATUS, 32'h0, value, 1'b1);
    check(value[CORE_ON] == 1'b0 && value[READY] == 1'b0, $sformatf("%s: STATUS %h in CLOSE", label, value));
    reached = 1'b0;
    for (int i = 0; i < 100 && !reached; i++) begin
      read_power_state(state, value);
      reached = state == STATE_OFF;
    end
    if (!reached)
      fail($sformatf("%s: POWER.STATE never reached OFF", label));
    outputs_zero = 1'b1;
    outputs_zero_edge = clk_edges + 2;
  endtask

  // REQUEST 0 and at once REQUEST 1: the power-down completes (pwr_req falls after CLOSE and DROP) and
  // pwr_req rises again only after the switch has reported open.
  task automatic power_cycle_back_to_back(string label);
    longint written;
    longint fallen;
    bit     ack_closed;
    cancel_windows();
    reg_write(POWER, 32'h0);
    written = last_ack_edge;
    fork
      reg_write(POWER, 32'h1);
      begin
        fallen = -1;
        for (int i = 0; i < 40; i++) begin
          @(negedge reg_clk);
          if (pwr_req === 1'b0) begin
            fallen = reg_edges + 1;
            break;
          end
        end
      end
    join
    ack_closed = (pwr_ack === 1'b1);
    if (fallen < 0)
      fail($sformatf("%s: pwr_req did not fall after REQUEST 0", label));
    else
      check(fallen - written >= 9 && fallen - written <= 12,
            $sformatf("%s: pwr_req fell %0d reg_clk edges after REQUEST 0 (CLOSE 8 cycles, DROP 1)", label,
                      fallen - written));
    check(ack_closed, $sformatf("%s: REQUEST 1 written while pwr_ack was still 1", label));
    outputs_zero = 1'b1;
    outputs_zero_edge = clk_edges + 2;
    for (int i = 0; i < 2000 && pwr_ack === 1'b1; i++) begin
      @(negedge reg_clk);
      if (pwr_req !== 1'b0)
        fail($sformatf("%s: pwr_req high while the switch still reports closed", label));
    end
    follow_power_up(label, 1'b1);
  endtask

  // POWER SEQUENCE AT THE EDGE
  // SETTLE starts at the third reg_clk edge after pwr_ack rises, RELEASE 64 edges and ON 80 edges later. CORE_ON is
  // set as ON is entered, and the configuration transfer starts at the next edge. The datapath takes it within three
  // clk cycles, before the following reg_clk edge, and its acknowledge passes a two-flop synchronizer, so READY is set
  // at the fourth edge after ON. A read taken at an edge still returns the value before it, so the reads without
  // late_end fall on these edges and see the old value, and those with late_end fall on the edge after and see the new.
  localparam int SEEN_EDGES     = 3;       // from a pwr_ack change to the state change it makes
  localparam int READY_AFTER_ON = 4;

  // pwr_ack rose after edge rise_edge; with fall_offset, it falls again half a cycle after that many edges more.
  task automatic settle_edges(longint rise_edge, bit late_end, string label, int fall_offset = -1);
    string from;
    int    settle;
    int    on;
    from = "the rise of pwr_ack";
    settle = SEEN_EDGES + expect_shift;
    on = settle + SETTLE_CYCLES + RELEASE_CYCLES;
    fork
      if (fall_offset >= 0)
        pwr_ack_at(rise_edge + fall_offset, 0.5, 1'b0, label);
      if (!late_end) begin
        state_at(rise_edge, from, settle, STATE_WAIT_ON, label);
        state_at(rise_edge, from, settle + SETTLE_CYCLES, STATE_SETTLE, label);
        state_at(rise_edge, from, on, STATE_RELEASE, label);
        ready_at(rise_edge, from, on + READY_AFTER_ON, 1'b0, label);
        ready_at(rise_edge, from, on + READY_AFTER_ON + 2, 1'b1, label);
      end else begin
        state_at(rise_edge, from, settle + 1, STATE_SETTLE, label);
        state_at(rise_edge, from, settle + SETTLE_CYCLES + 1, STATE_RELEASE, label);
        state_at(rise_edge, from, on + 1, STATE_ON, label);
        ready_at(rise_edge, from, on + READY_AFTER_ON - 1, 1'b0, label);
        ready_at(rise_edge, from, on + READY_AFTER_ON + 1, 1'b1, label);
      end
    join
    outputs_zero = 1'b0;
  endtask

  // REQUEST 0 taken at edge W: CLOSE at W+1, DROP with pwr_req low at W+9, OFF at W+10. With fall_offset, pwr_ack
  // falls a fraction of a cycle after edge W plus that offset; with request_again, REQUEST 1 is written back at once
  // and taken in CLOSE, and WAIT_ON follows OFF at the next edge when pwr_ack has been seen at 0 by then.
  task automatic power_down_edges(bit late_end, string label, real fall_offset = -1.0, bit request_again = 1'b0);
    logic [31:0] unused;
    longint      written;
    string       from;
    int          drop;
    int          off;
    int          close_read;
    from = "the REQUEST 0 write";
    cancel_windows();
    settle_on_reg_clk();
    written = reg_edges + 1;
    drop = 1 + CLOSE_CYCLES + expect_shift;
    off = drop + 1;
    close_read = 2;
    fork
      if (fall_offset >= 0.0)
        pwr_ack_at(written + $rtoi(fall_offset), fall_offset - $floor(fall_offset), 1'b0, label);
      begin
        access_at(written, 1'b1, POWER, random_word() & 32'hFFFF_FFFE, unused, label);
        if (request_again) begin
          access_at(written + 2, 1'b1, POWER, 32'h1 | (random_word() & 32'hFFFF_FF8E), unused, label);
          close_read = 4;
        end
        state_at(written, from, close_read, STATE_CLOSE, label);
        if (!late_end) begin
          state_at(written, from, drop, STATE_CLOSE, label);
          state_at(written, from, off + 1, STATE_OFF, label);
          if (request_again)
            state_at(written, from, off + 3, STATE_WAIT_ON, label);
        end else begin
          state_at(written, from, drop + 1, STATE_DROP, label);
          state_at(written, from, off + 2, request_again ? STATE_WAIT_ON : STATE_OFF, label);
        end
      end
    join
    if (pwr_req !== request_again)
      fail($sformatf("%s: pwr_req %b after the power-down", label, pwr_req));
    outputs_zero = 1'b1;
    outputs_zero_edge = clk_edges + 2;
  endtask

  // REQUEST 1 written at the next edge, which is returned
  task automatic power_request_edge(string label, output longint written);
    logic [31:0] unused;
    settle_on_reg_clk();
    written = reg_edges + 1;
    access_at(written, 1'b1, POWER, 32'h1 | (random_word() & 32'hFFFF_FF8E), unused, label);
  endtask

  // READY AFTER rst_n
  // With the power state ON, the domain reset releases at the fifth clk edge after rst_n rises. The register side's
  // reset synchronizer lets go at the second reg_clk edge after that, the transfer starts at the third, the datapath
  // takes it within three clk cycles and its acknowledge passes the synchronizer, so READY is set at the sixth reg_clk
  // edge after the domain release. Counted from rst_n that is the sixth edge, or the seventh when a reg_clk edge falls
  // between rst_n and the domain release. The bench picks a release time that gives the case it wants.
  localparam int RELEASE_CLK_EDGES   = 5;
  localparam int READY_AFTER_RELEASE = 6;
  int ready_after_rst_n_cases [2] = '{0, 0};

  // reg_clk edges in (from, to]; close when either end lies within 0.1 ns of one
  function automatic int reg_edges_within(real from, real to, output bit close);
    real phase_from;
    real phase_to;
    phase_from = (from - reg_rise_time) - reg_period * $floor((from - reg_rise_time) / reg_period);
    phase_to = (to - reg_rise_time) - reg_period * $floor((to - reg_rise_time) / reg_period);
    close = phase_from < 0.1 || reg_period - phase_from < 0.1 || phase_to < 0.1 || reg_period - phase_to < 0.1;
    return $rtoi($floor((to - reg_rise_time) / reg_period) - $floor((from - reg_rise_time) / reg_period));
  endfunction

  // A read of STATUS, SLOT_COUNT or ENGINE_CYCLES is taken at the edge that ends the reg_clk cycle in which rst_n
  // falls. Its value is undefined, but it must be acknowledged, and reads during the reset must show the counters,
  // BUSY, CORE_ON and READY at 0 and the flags kept. rst_n then rises at a time picked for edge_between.
  task automatic ready_after_rst_n(bit late_end, bit edge_between, string label);
    logic [31:0] value;
    logic [31:0] status_before;
    logic [7:0]  address;
    real         period;
    real         rise_time;
    real         release_time;
    longint      base;
    int          between;
    int          ready_offset;
    bit          close;
    bit          found;
    read_status(status_before);
    case (random_word() % 3)
      0:       address = STATUS;
      1:       address = SLOT_COUNT;
      default: address = ENGINE_CYCLES;
    endcase
    cancel_windows();
    @(negedge reg_clk);
    fork
      begin
        @(negedge reg_clk);
        reg_access(1'b0, address, 32'h0, value, 1'b1);
      end
      begin
        #(reg_period / 2.0 + 0.5 + random_fraction() * (reg_period - 1.0));
        rst_n = 1'b0;
      end
    join
    read_status(value);
    if (value[10:8] !== 3'b000 || value[3:0] !== status_before[3:0])
      fail($sformatf("%s: STATUS %h during rst_n, flags before %b", label, value, status_before[3:0]));
    expect_read(SLOT_COUNT, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: SLOT_COUNT during rst_n", label));
    expect_read(ENGINE_CYCLES, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: ENGINE_CYCLES during rst_n", label));

    period = clk_high + clk_low;
    found = 1'b0;
    for (int attempt = 0; attempt < 400 && !found; attempt++) begin
      rise_time = clk_rise_time + real'(1 + attempt / 4) * period + 0.5 + random_fraction() * (period - 1.0);
      release_time = clk_rise_time + real'(1 + attempt / 4 + RELEASE_CLK_EDGES) * period;
      between = reg_edges_within(rise_time, release_time, close);
      found = !close && between == int'(edge_between);
    end
    if (!found) begin
      fail($sformatf("%s: no rst_n release time with %0d reg_clk edges before the domain release", label,
                     edge_between));
      rise_time = $realtime + 0.5;
    end
    #(rise_time - $realtime);
    rst_n = 1'b1;
    base = reg_edges;
    ready_offset = READY_AFTER_RELEASE + between + expect_shift;
    if (!late_end) begin
      ready_at(base, "rst_n rose", ready_offset, 1'b0, label);
      ready_at(base, "rst_n rose", ready_offset + 2, 1'b1, label);
    end else begin
      ready_at(base, "rst_n rose", ready_offset - 1, 1'b0, label);
      ready_at(base, "rst_n rose", ready_offset + 1, 1'b1, label);
    end
    if (found)
      ready_after_rst_n_cases[between]++;
  endtask

  // RESETS
  task automatic pulse_rst_n(int cycles);
    cancel_windows();
    rst_n = 1'b0;
    #(2.0 * clk_half * cycles);
    rst_n = 1'b1;
  endtask

  // reg_rst_n clears the clamp-open request at once. The request synchronizer and the clamp stage close the clamps
  // at the third clk edge, the symbol registers take 0 at the fourth, and the monitor indexes that output by the
  // fifth.
  localparam int REGISTER_RESET_EDGES = 5;

  task automatic pulse_reg_rst_n(int cycles);
    cancel_windows();
    reg_rst_n = 1'b0;
    outputs_zero = 1'b1;
    outputs_zero_edge = clk_edges + REGISTER_RESET_EDGES;
    #(reg_period * cycles);
    reg_rst_n = 1'b1;
  endtask

  // Datapath reset at a random point of a clk cycle.
  task automatic datapath_reset(int cycles = 4);
    @(negedge clk);
    #(random_fraction() * 2.0 * clk_half);
    pulse_rst_n(cycles);
  endtask

  // STIMULUS
  // Each task waits `delay` falling clk edges and then drives its first word, so two tasks forked together
  // keep an exact cycle offset. Inputs change on the falling edge and are taken on the next rising edge.
  task automatic drive_estimates(int slot, longint delay, int gap_max, int first = 0, int count = -1);
    int words;
    int gap;
    words = (count < 0) ? 32 * case_k[slot] - first : count;
    repeat (delay) @(negedge clk);
    for (int i = first; i < first + words; i++) begin
      @(negedge clk);
      est_valid = 1'b1;
      est_data = case_words[slot][ESTIMATE_BASE + i][23:0];
      last_estimate_edge[slot] = clk_edges + 1;
      gap = (gap_max > 0 && i < first + words - 1) ? random_between(0, gap_max) : 0;
      repeat (gap) begin
        @(negedge clk);
        est_valid = 1'b0;
        est_data = 24'(random_word());
      end
    end
    @(negedge clk);
    est_valid = 1'b0;
    est_data = 24'(random_word());
  endtask

  task automatic drive_burst(int slot, longint delay, int first = 0, int count = DATA_CHIPS);
    repeat (delay) @(negedge clk);
    for (int chip = first; chip < first + count; chip++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_data = case_words[slot][SAMPLE_BASE + chip];
      if (chip == DATA_CHIPS - 1)
        last_chip_edge[slot] = clk_edges + 1;
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_data = {random_word(), 16'(random_word())};
  endtask

  function automatic int chip_at(int position);
    if (position < BLOCK_CHIPS)
      return position;
    if (position >= BLOCK_CHIPS + MIDAMBLE_CHIPS && position < 2 * BLOCK_CHIPS + MIDAMBLE_CHIPS)
      return position - MIDAMBLE_CHIPS;
    return -1;
  endfunction

  // Chip position p of the slot starts at falling edge 108p; positions end at `positions` (864 with the guard).
  task automatic drive_chip_rate(int slot, int first_position = 0, int positions = SLOT_POSITIONS);
    int chip;
    for (int position = first_position; position < positions; position++) begin
      chip = chip_at(position);
      @(negedge clk);
      if (chip >= 0) begin
        smp_valid = 1'b1;
        smp_data = case_words[slot][SAMPLE_BASE + chip];
        if (chip == DATA_CHIPS - 1)
          last_chip_edge[slot] = clk_edges + 1;
      end
      @(negedge clk);
      smp_valid = 1'b0;
      smp_data = {random_word(), 16'(random_word())};
      repeat (CHIP_CYCLES - 2) @(negedge clk);
    end
  endtask

  // Falling-edge offset, from the slot's chip 0, of the last cycle before data chip 448 is taken.
  localparam int ESTIMATE_DEADLINE = (448 + MIDAMBLE_CHIPS) * CHIP_CYCLES - 1;
  localparam int MIDAMBLE_START    = BLOCK_CHIPS * CHIP_CYCLES;

  task automatic chip_rate_slot(int slot, longint estimate_offset, int gap_max, bit guard = 1'b1);
    fork
      drive_chip_rate(slot, 0, guard ? SLOT_POSITIONS : 2 * BLOCK_CHIPS + MIDAMBLE_CHIPS);
      if (estimate_offset >= 0)
        drive_estimates(slot, estimate_offset, gap_max);
    join
  endtask

  // Samples on consecutive cycles; the first estimate is taken `estimate_delay` cycles after the last chip.
  task automatic burst_slot(int slot, int estimate_delay);
    fork
      drive_burst(slot, 0);
      drive_estimates(slot, DATA_CHIPS - 1 + estimate_delay, 0);
    join
  endtask

  // Estimates first, then the samples on consecutive cycles `pause` cycles after the last estimate.
  task automatic estimates_first_slot(int slot, int pause, int gap_max);
    drive_estimates(slot, 0, gap_max);
    drive_burst(slot, pause);
  endtask

  // Random samples at chip rate or on consecutive cycles until a reset has come and gone (which: 0 rst_n,
  // 1 reg_rst_n) or until stream_stop. After a reset the sender adds a sample and an estimate in each of the
  // three clk cycles after the release, which the block must ignore, and then stays silent until READY.
  bit stream_stop = 1'b0;

  task automatic stream_through(int which, bit chip_rate);
    bit     seen;
    int     after;
    longint cycle;
    bit     in_reset;
    seen = 1'b0;
    after = 0;
    cycle = 0;
    stream_stop = 1'b0;
    forever begin
      @(negedge clk);
      in_reset = (which == 0) ? (rst_n === 1'b0) : (which == 1) ? (reg_rst_n === 1'b0) : 1'b0;
      if (in_reset)
        seen = 1'b1;
      if ((seen && !in_reset) || stream_stop) begin
        if (after == 3 || which == 2) begin
          smp_valid = 1'b0;
          est_valid = 1'b0;
          break;
        end
        after++;
        smp_valid = 1'b1;
        smp_data = {random_word(), 16'(random_word())};
        est_valid = 1'b1;
        est_data = 24'(random_word());
      end else begin
        smp_valid = !chip_rate || (cycle % CHIP_CYCLES == 0);
        smp_data = case_words[JUNK][SAMPLE_BASE + int'((chip_rate ? cycle / CHIP_CYCLES : cycle) % DATA_CHIPS)];
        cycle++;
      end
    end
  endtask

  task automatic wait_window(int w, int margin = 8);
    wait_edge(window_end(w) + margin);
  endtask

  // START-UP
  // Both resets from just after time zero, with random input data and random valids that the block must ignore.
  bit input_noise = 1'b0;

  // Samples taken at the edge of an estimate word, the densest meeting of the two streams
  int sample_estimate_meetings = 0;

  always @(posedge clk)
    if (!input_noise && rst_n === 1'b1 && smp_valid === 1'b1 && est_valid === 1'b1)
      sample_estimate_meetings++;

  initial begin
    forever begin
      @(negedge clk);
      if (input_noise) begin
        smp_valid = 1'(random_word());
        smp_data = {random_word(), 16'(random_word())};
        est_valid = 1'(random_word());
        est_data = 24'(random_word());
      end
    end
  end

  task automatic start_up(bit power = 1'b1);
    real datapath_hold;
    real register_hold;
    // A reset that is low from time zero has no falling edge, which registers that start at 1 would miss.
    #1ps;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    outputs_zero = 1'b1;
    outputs_zero_edge = 6;
    input_noise = 1'b1;
    datapath_hold = 2.0 * clk_half * random_between(4, 40) + random_fraction() * 10.0;
    register_hold = reg_period * random_between(4, 12) + random_fraction() * 10.0;
    fork
      begin
        #(datapath_hold);
        rst_n = 1'b1;
      end
      begin
        #(register_hold);
        reg_rst_n = 1'b1;
      end
    join
    @(negedge clk);
    input_noise = 1'b0;
    smp_valid = 1'b0;
    est_valid = 1'b0;
    wait_reg(3);
    if (power) begin
      power_up("start-up");
    end
  endtask

  // RUN: WORKLOAD
  task automatic test_workload();
    int          windows [2];
    int          expected;
    logic [31:0] value;
    longint      engine_cycles;
    load_case(0);
    load_case(1);
    start_up();
    configure(0);
    wait_ready("first configuration");

    fork
      begin
        latency_from_edge = -1;
        chip_rate_slot(0, MIDAMBLE_START + random_between(0, 3000), 2);
        windows[0] = expect_slot(0, EXACT);
        chip_rate_slot(1, MIDAMBLE_START + random_between(0, 3000), 2, 1'b0);
        windows[1] = expect_slot(1, EXACT);
      end
      begin
        // second slot's configuration, committed during the first slot's block 2
        wait_clk(600 * CHIP_CYCLES);
        configure(1);
        wait_ready("second configuration");
      end
      begin
        wait (last_chip_edge[0] > 0);
        latency_from_edge = last_chip_edge[0];
      end
    join

    wait_window(windows[0], 40);
    $display("FIGURE latency_cycles %0d", latency_measured);
    check(latency_measured == LATENCY, $sformatf("first soft symbol %0d cycles after the last data chip",
                                                 latency_measured));
    reg_read(ENGINE_CYCLES, value);
    engine_cycles = longint'(value[23:0]);
    $display("FIGURE givens_cycles %0d", engine_cycles);
    check(engine_cycles > 0 && engine_cycles <= ENGINE_BUDGET,
          $sformatf("ENGINE_CYCLES %0d after the first eight-code slot (budget %0d)", engine_cycles,
                    ENGINE_BUDGET));
    expected_engine_cycles(case_k[0], 1'b1, expected);
    check(engine_cycles == longint'(expected),
          $sformatf("ENGINE_CYCLES %0d after the first eight-code slot at chip rate (expected %0d)", engine_cycles,
                    expected));

    wait_window(windows[1], 40);
    expect_slot_count(2, "after two slots");
    check_flags(NO_FLAGS, "after two chip-rate slots");
    expect_idle("after two chip-rate slots");
  endtask

  // RUN: BURST
  // Slots 5 and 6 take the back substitution to its limits: full-scale responses with the largest diagonals, then
  // repeated codes with diagonals of 0 and saturated unknowns.
  localparam int BURST_SLOTS = 7;

  task automatic test_burst();
    int   windows [BURST_SLOTS];
    int   delays [BURST_SLOTS];
    int   output_slots;
    bit   reached;
    for (int slot = 0; slot < BURST_SLOTS; slot++) begin
      load_case(slot);
      delays[slot] = random_between(1, 65);
    end
    delays[0] = 1;
    delays[2] = 65;                        // last estimate 32K + 64 cycles after the last chip
    output_slots = 0;
    start_up();

    for (int slot = 0; slot < BURST_SLOTS; slot++) begin
      configure(slot);
      wait_ready($sformatf("K %0d", case_k[slot]));
      burst_slot(slot, delays[slot]);
      windows[slot] = expect_slot(slot, case_k[slot] <= 6 ? EXACT : DROPPED);
      note($sformatf("K %0d burst, last estimate %0d cycles after the last chip", case_k[slot],
                     last_estimate_edge[slot] - last_chip_edge[slot]));
      wait_status(BUSY, 1'b1, 20, $sformatf("K %0d burst in progress", case_k[slot]), reached);
      wait_window(windows[slot], 40);
      if (case_k[slot] <= 6) begin
        output_slots++;
        check_flags(NO_FLAGS, $sformatf("K %0d burst", case_k[slot]));
        expect_slot_count(output_slots, $sformatf("K %0d burst", case_k[slot]));
      end else begin
        expect_flags(LATE, NO_FLAGS, $sformatf("K %0d burst dropped", case_k[slot]));
        expect_slot_count(output_slots, $sformatf("K %0d burst dropped", case_k[slot]));
        clear_flags(LATE, "LATE");
      end
      if (case_k[slot] <= 6) begin
        expect_idle($sformatf("K %0d burst done", case_k[slot]));
      end else begin
        // A dropped slot may still be in the engine at its output time; it must end within one slot.
        wait_status(BUSY, 1'b0, 2400, $sformatf("K %0d dropped burst ends", case_k[slot]), reached);
        if (reached)
          note($sformatf("K %0d dropped burst: BUSY low %0d cycles after the output time", case_k[slot],
                         clk_edges - window_start[windows[slot]]));
      end
    end
  endtask

  // RUN: CODES
  // Adjacent chip-rate slots, each configured during the one before it, with K rising and falling, then a burst
  // close behind the last of them.
  task automatic test_codes();
    int order [8] = '{2, 0, 3, 1, 6, 4, 7, 5};
    int windows [9];
    int previous_k;
    int next_slot;
    longint offset;
    longint gap;
    for (int slot = 0; slot < 9; slot++)
      load_case(slot);
    start_up();
    configure(order[0]);
    wait_ready("first configuration");

    previous_k = 0;
    for (int i = 0; i < 8; i++) begin
      int slot;
      slot = order[i];
      // After a slot that is slower than the samples, estimates wait for the midamble.
      if (previous_k >= 7)
        offset = MIDAMBLE_START + random_between(0, 2000);
      else if (case_k[slot] == 4)
        offset = ESTIMATE_DEADLINE - (32 * case_k[slot] - 1);
      else
        offset = random_between(20, 60) * CHIP_CYCLES;
      next_slot = (i < 7) ? order[i + 1] : 8;
      fork
        chip_rate_slot(slot, offset, case_k[slot] == 4 ? 0 : 1, i < 7);
        begin
          wait_clk(560 * CHIP_CYCLES);
          configure(next_slot);
          wait_ready($sformatf("configuration for K %0d", case_k[next_slot]));
        end
      join
      windows[i] = expect_slot(slot, EXACT);
      if (case_k[slot] == 4)
        note($sformatf("K 4 estimates end %0d cycles before data chip 448",
                       (last_chip_edge[slot] - (DATA_CHIPS - 1 - 448) * CHIP_CYCLES) - last_estimate_edge[slot]));
      previous_k = case_k[slot];
    end

    // The burst's factorization ends 15,000 to 25,000 cycles before the output time of the slot ahead of it, so its
    // back substitution waits for the reorder buffer. Both slots must still leave exact and on time. The gap leaves
    // room for the burst's own back substitution, which starts only after that output.
    gap = random_between(4000, 12000);
    wait_clk(gap);
    wait_ready("burst behind the chip-rate slots");
    burst_slot(8, random_between(1, 65));
    windows[8] = expect_slot(8, EXACT);
    note($sformatf("K %0d burst from %0d cycles after the last chip-rate slot, output %0d cycles after that slot's",
                   case_k[8], gap, window_start[windows[8]] - window_end(windows[7])));

    wait_window(windows[8], 40);
    expect_slot_count(9, "after eight chip-rate slots and a burst");
    check_flags(NO_FLAGS, "after eight chip-rate slots and a burst");
    check_meetings();
  endtask

  // Chip-rate slots take their estimates while their samples arrive, and each must still be exact. The codes run
  // checks that the two met at all; +check_meetings asks the same of another run, for the bad case.
  function automatic void check_meetings();
    check(sample_estimate_meetings > 0, $sformatf("%0d samples taken at the edge of an estimate word",
                                                  sample_estimate_meetings));
  endfunction

  // RUN: REGISTERS
  function automatic bit unmapped(logic [7:0] address);
    return address > ENGINE_CYCLES || address[1:0] != 2'b00;
  endfunction

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] chained [8];
    logic [7:0]  addresses [8];
    int          windows [3];
    bit          reached;
    for (int slot = 0; slot < 3; slot++)
      load_case(slot);
    start_up(1'b0);

    // reset values
    addresses = '{CTRL, CODE_SEL, SCRAMBLE, COMMIT, POWER, STATUS, SLOT_COUNT, ENGINE_CYCLES};
    foreach (addresses[i])
      expect_read(addresses[i], 32'h0, 32'hFFFF_FFFF, "reset value");
    for (int address = 0; address < 'h100; address++)
      if (unmapped(8'(address)))
        expect_read(8'(address), 32'h0, 32'hFFFF_FFFF, "unmapped address");
    pass("every register and all 248 unmapped byte addresses read 0 after reg_rst_n");

    // read-write fields
    reg_write(CTRL, 32'hFFFF_FFFF);
    expect_read(CTRL, 32'h71, 32'hFFFF_FFFF, "CTRL all ones");
    pattern = random_word();
    reg_write(CODE_SEL, pattern);
    expect_read(CODE_SEL, pattern, 32'hFFFF_FFFF, "CODE_SEL pattern");
    reg_write(CODE_SEL, ~pattern);
    expect_read(CODE_SEL, ~pattern, 32'hFFFF_FFFF, "CODE_SEL inverse");
    pattern = random_word();
    reg_write(SCRAMBLE, pattern);
    expect_read(SCRAMBLE, pattern & 32'hFFFF, 32'hFFFF_FFFF, "SCRAMBLE pattern");
    reg_write(CTRL, 32'h0000_0050);
    expect_read(CTRL, 32'h50, 32'hFFFF_FFFF, "CTRL K field");

    // read-only fields and unmapped writes
    reg_write(POWER, 32'hFFFF_FFFE);
    expect_read(POWER, 32'h0, 32'hFFFF_FFFF, "POWER with REQUEST 0 and the state bits written");
    reg_write(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writing ones");
    reg_write(SLOT_COUNT, random_word());
    expect_read(SLOT_COUNT, 32'h0, 32'hFFFF_FFFF, "SLOT_COUNT is read-only");
    reg_write(ENGINE_CYCLES, random_word());
    expect_read(ENGINE_CYCLES, 32'h0, 32'hFFFF_FFFF, "ENGINE_CYCLES is read-only");
    for (int address = 0; address < 'h100; address++)
      if (unmapped(8'(address)))
        reg_write(8'(address), random_word());
    for (int address = 0; address < 'h100; address++)
      if (unmapped(8'(address)))
        expect_read(8'(address), 32'h0, 32'hFFFF_FFFF, "unmapped address after a write");
    expect_read(CTRL, 32'h50, 32'hFFFF_FFFF, "CTRL after unmapped writes");
    expect_read(SCRAMBLE, pattern & 32'hFFFF, 32'hFFFF_FFFF, "SCRAMBLE after unmapped writes");
    pass("access types of every field and of unmapped addresses");

    // a read in the cycle after a write's acknowledge sees the write
    pattern = random_word();
    reg_write(CODE_SEL, pattern);
    reg_access(1'b0, CODE_SEL, 32'h0, value, 1'b1);
    check(value === pattern, "read of CODE_SEL presented in the acknowledge cycle of its write returns the new value");

    // back-to-back requests
    reg_write(CTRL, 32'h31);
    reg_write(SCRAMBLE, 32'h1234);
    @(negedge reg_clk);
    for (int i = 0; i < 8; i++)
      reg_access(1'b0, i[0] ? SCRAMBLE : CTRL, 32'h0, chained[i], i > 0);
    foreach (chained[i])
      if (chained[i] !== (i[0] ? 32'h1234 : 32'h31))
        fail($sformatf("back-to-back read %0d returned %h", i, chained[i]));
    pass("eight back-to-back reads, each presented in the cycle after the previous acknowledge");

    // commit with the domain off, then a configuration write while pending
    configure(0);
    expect_read(COMMIT, 32'h1, 32'hFFFF_FFFF, "PENDING after a commit with the domain off");
    expect_read(STATUS, 32'h0, 1 << READY, "READY while the domain is off");
    wait_reg(60);
    expect_read(COMMIT, 32'h1, 32'hFFFF_FFFF, "PENDING held while the domain is off");
    reg_write(CTRL, ctrl_word(2, 1'b1));
    reg_write(CODE_SEL, random_word());
    reg_write(SCRAMBLE, random_word());
    pass("commit acknowledged with the domain off and held pending");
    power_up("power-up with a pending commit");
    wait_not_pending(100, "commit sent after power-up", reached);
    wait_ready("after power-up");
    expect_read(CTRL, 32'h0, 32'h0, "CTRL readable");

    // commit during a slot: the new configuration only applies to the next slot
    fork
      burst_slot(0, random_between(1, 65));
      begin
        wait_clk(random_between(100, 600));
        configure(1);
      end
    join
    windows[0] = expect_slot(0, EXACT);
    wait_not_pending(100, "commit during a slot", reached);

    // status reads across the slot's output must be old or new, never a mixture
    begin
      longint previous;
      longint counted_edge;
      previous = 0;
      counted_edge = 0;
      while (clk_edges < window_end(windows[0]) + 400) begin
        reg_read(SLOT_COUNT, value);
        if (value < previous || value > 1)
          fail($sformatf("SLOT_COUNT read %0d after %0d while one slot completes", value, previous));
        if (value == 1 && previous == 0)
          counted_edge = last_ack_edge - 1;
        previous = value;
        read_status(value);
        if (value[3:0] != 0)
          fail($sformatf("STATUS flags %b during the first slot", value[3:0]));
        if (clk_edges < window_start[windows[0]] - 200 && value[BUSY] !== 1'b1)
          fail("BUSY 0 while the slot is in progress");
        if (clk_edges > window_end(windows[0]) + 200 && value[BUSY] !== 1'b0)
          fail("BUSY 1 after the slot's output");
      end
      check(previous == 1, "SLOT_COUNT steps from 0 to 1 across the output, no other value read");
      check(counted_edge - window_closed_reg_edge[windows[0]] <= SNAPSHOT_EDGES + 3,
            $sformatf("SLOT_COUNT first read 1 at %0d reg_clk edges after the last symbol, bound %0d and 3 for reads every fourth edge",
                      counted_edge - window_closed_reg_edge[windows[0]], SNAPSHOT_EDGES));
    end

    // commit while the datapath is in reset, replaced by a second commit before the transfer
    rst_n = 1'b0;
    cancel_windows();
    wait_reg(3);
    make_junk(random_between(1, 8));
    reg_write(CTRL, ctrl_word(case_k[JUNK], 1'b1));
    reg_write(CODE_SEL, code_sel_of(JUNK));
    reg_write(SCRAMBLE, scramble_of(JUNK));
    reg_write(COMMIT, 32'h0);
    expect_read(COMMIT, 32'h1, 32'hFFFF_FFFF, "PENDING with the datapath in reset");
    configure(1);
    expect_read(COMMIT, 32'h1, 32'hFFFF_FFFF, "PENDING after a second commit");
    reg_write(CTRL, ctrl_word(random_between(1, 8), 1'b1));
    reg_write(CODE_SEL, random_word());
    wait_reg(20);
    expect_read(COMMIT, 32'h1, 32'hFFFF_FFFF, "PENDING until the datapath leaves reset");
    #(random_fraction() * reg_period);
    rst_n = 1'b1;
    wait_not_pending(100, "commit after rst_n", reached);
    wait_ready("after rst_n");

    // the slot must use the second commit; STATUS W1C races with early estimates meanwhile
    burst_slot(1, random_between(1, 65));
    windows[1] = expect_slot(1, EXACT);
    wait_clk(400);
    fork
      begin
        // early estimate words, each dropped and flagged
        make_junk(case_k[1]);
        drive_estimates(JUNK, 0, 3, 0, 400);
      end
      begin
        wait_clk(60);
        for (int i = 0; i < 24 && flag_meetings < 2; i++) begin
          reg_write(STATUS, 32'h4);
          wait_reg(random_between(0, 3));
        end
      end
    join
    expect_flags(EST_EARLY, NO_FLAGS, "EST_EARLY set again by events after each write of 1");
    clear_flags(EST_EARLY, "EST_EARLY");
    wait_window(windows[1], 40);
    expect_slot_count(1, "second slot after rst_n");
    pass("W1C racing continuous events leaves the flag set");
    if (register_side_bound)
      check(flag_meetings > 0, $sformatf("a write of 1 met the setting of its flag at %0d edges, the flag stayed set",
                                         flag_meetings));
    else
      note("no register-side check in this design view, same-edge W1C hits not counted");

    // second COMMIT close behind the first, with the domain on
    commit_sweep(windows[2]);

    // reg_rst_n clears the flags and the committed ENABLE
    make_junk(case_k[2]);
    drive_estimates(JUNK, random_between(100, 400), 1, 0, 16);
    expect_flags(EST_EARLY, NO_FLAGS, "early estimates after the last slot");
    wait_window(windows[2], 40);
    expect_slot_count(1, "slot after the commit sweeps");
    pulse_reg_rst_n(4);
    wait_reg(3);
    expect_read(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reg_rst_n with EST_EARLY set");
    power_up("power-up after reg_rst_n");
    begin
      bit wrong;
      wrong = 1'b0;
      for (int i = 0; i < 25; i++) begin
        read_status(value);
        wrong |= value[CORE_ON] !== 1'b1 || value[READY] !== 1'b0 || value[BUSY] !== 1'b0;
      end
      check(!wrong, "after reg_rst_n and a power-up: CORE_ON 1, READY and BUSY 0 for 50 reg_clk cycles");
    end
    reg_write(CTRL, ctrl_word(case_k[2], 1'b1));
    reg_write(COMMIT, random_word());
    wait_ready("COMMIT with ENABLE 1 after reg_rst_n");
  endtask

  // Reads COMMIT and STATUS back to back after a COMMIT. PENDING falls once, READY never reads 1 ahead of a PENDING
  // read of 1, and the STATUS read right after the first PENDING read of 0 shows the last committed ENABLE.
  task automatic follow_commit(bit enable, string label);
    logic [31:0] value;
    bit          settled;
    bit          ready_seen;
    settled = 1'b0;
    ready_seen = 1'b0;
    for (int i = 0; i < 40 && !settled; i++) begin
      reg_access(1'b0, COMMIT, 32'h0, value, i > 0);
      settled = value[0] == 1'b0;
      if (!settled && ready_seen)
        fail($sformatf("%s: PENDING reads 1 after READY read 1", label));
      reg_access(1'b0, STATUS, 32'h0, value, 1'b1);
      if (settled && (value[READY] !== enable || value[CORE_ON] !== 1'b1))
        fail($sformatf("%s: STATUS %h right after PENDING read 0, READY expected %0d", label, value, enable));
      if (value[READY] === 1'b1)
        ready_seen = 1'b1;
    end
    if (!settled)
      fail($sformatf("%s: PENDING still 1 after 40 reads", label));
    reg_read(COMMIT, value);
    if (value[0] !== 1'b0)
      fail($sformatf("%s: PENDING reads 1 again with no COMMIT", label));
  endtask

  // The second COMMIT is taken 4 to 10 reg_clk edges after the first, across the first one's transfer and the edge
  // at which its acknowledge is taken. Then the same with the first COMMIT waiting in rst_n and the second taken 1
  // to 15 edges after the release. The two differ in ENABLE, so one sample shows which the datapath holds.
  task automatic commit_sweep(output int window);
    logic [31:0] unused;
    bit          first_enable;
    bit          reached;
    int          misses;
    misses = errors;
    for (int trial = 0; trial < 21; trial++) begin
      first_enable = 1'(random_word());
      make_junk(random_between(1, 8));
      reg_write(CTRL, ctrl_word(case_k[JUNK], first_enable));
      reg_write(CODE_SEL, code_sel_of(JUNK));
      reg_write(COMMIT, random_word());
      reg_access(1'b1, CTRL, ctrl_word(random_between(1, 8), !first_enable), unused, 1'b1);
      wait_reg(trial % 7);
      reg_access(1'b1, COMMIT, random_word(), unused, 1'b1);
      follow_commit(!first_enable, $sformatf("second COMMIT %0d edges after the first", 4 + trial % 7));
      probe_enable(!first_enable, $sformatf("second COMMIT %0d edges after the first", 4 + trial % 7));
      wait_status(CORE_ON, 1'b1, 20, "after the probe", reached);
      wait_reg(20);
    end
    check(errors == misses, "second COMMIT 4 to 10 edges after the first: PENDING and READY in order, last ENABLE held");

    misses = errors;
    for (int offset = 0; offset < 14; offset++) begin
      first_enable = offset[0];
      rst_n = 1'b0;
      cancel_windows();
      wait_reg(2);
      make_junk(random_between(1, 8));
      reg_write(CTRL, ctrl_word(case_k[JUNK], first_enable));
      reg_write(CODE_SEL, code_sel_of(JUNK));
      reg_write(COMMIT, random_word());
      reg_write(CTRL, ctrl_word(random_between(1, 8), !first_enable));
      #(1.0 + random_fraction() * (reg_period - 2.0));
      rst_n = 1'b1;
      @(negedge reg_clk);
      wait_reg(offset);
      reg_access(1'b1, COMMIT, random_word(), unused, 1'b1);
      follow_commit(!first_enable, $sformatf("second COMMIT %0d cycles after rst_n", offset));
      probe_enable(!first_enable, $sformatf("second COMMIT %0d cycles after rst_n", offset));
      wait_status(CORE_ON, 1'b1, 20, "after the probe", reached);
      wait_reg(20);
    end
    check(errors == misses, "second COMMIT 1 to 15 edges after rst_n: PENDING and READY in order, last ENABLE held");

    // last round with slot 2's codes in both, the first with another K and ENABLE 0, then the slot
    reg_write(CTRL, ctrl_word(random_between(1, 8), 1'b0));
    reg_write(CODE_SEL, code_sel_of(2));
    reg_write(SCRAMBLE, scramble_of(2));
    reg_write(COMMIT, random_word());
    reg_access(1'b1, CTRL, ctrl_word(case_k[2], 1'b1), unused, 1'b1);
    reg_access(1'b1, COMMIT, random_word(), unused, 1'b1);
    follow_commit(1'b1, "second COMMIT with slot 2's configuration");
    burst_slot(2, random_between(1, 65));
    window = expect_slot(2, EXACT);
    if (register_side_bound)
      check(commit_meetings > 0, $sformatf("a COMMIT met the taking of an earlier transfer's acknowledge at %0d edges",
                                           commit_meetings));
    else
      note("no register-side check in this design view, COMMIT meetings not counted");
  endtask

  // RUN: RESETS
  task automatic commit_config(int slot, string label);
    bit reached;
    configure(slot);
    wait_not_pending(100, label, reached);
  endtask

  task automatic commit_junk(bit enable, string label);
    bit reached;
    make_junk(random_between(1, 8));
    reg_write(CTRL, ctrl_word(case_k[JUNK], enable));
    reg_write(CODE_SEL, code_sel_of(JUNK));
    reg_write(SCRAMBLE, scramble_of(JUNK));
    reg_write(COMMIT, random_word());
    wait_not_pending(100, label, reached);
  endtask

  // rst_n at minimum length while random samples stream; a request in the first reg_clk cycle after it.
  task automatic mid_traffic_rst_n(int slot, string label);
    logic [31:0] value;
    make_junk(random_between(1, 8));
    fork
      stream_through(0, random_word() % 2 == 0);
      begin
        wait_clk(random_between(20, 300));
        datapath_reset(4);
      end
      begin
        @(posedge rst_n);
        reg_read(CTRL, value);
        if (value[6:4] != 3'(case_k[slot] - 1) || value[0] !== 1'b1)
          fail($sformatf("%s: CTRL reads %h in the first reg_clk cycle after rst_n", label, value));
      end
    join
  endtask

  task automatic check_registers_kept(int slot, string label);
    logic [31:0] value;
    reg_read(CTRL, value);
    if (value[6:4] != 3'(case_k[slot] - 1) || value[0] !== 1'b1)
      fail($sformatf("%s: CTRL reads %h", label, value));
    expect_read(CODE_SEL, code_sel_of(slot), 32'hFFFF_FFFF, label);
    expect_read(SCRAMBLE, scramble_of(slot), 32'h0000_FFFF, label);
    expect_read(POWER, 32'h41, 32'h71, label);
  endtask

  task automatic run_checked_burst(int slot, string label);
    int w;
    wait_ready(label);
    burst_slot(slot, random_between(1, 65));
    w = expect_slot(slot, EXACT);
    wait_window(w, 40);
  endtask

  // reg_rst_n (with rst_n as well when both is set), at minimum length, in traffic; then a request and a
  // sample in the first cycle after the release.
  task automatic register_reset_in_traffic(bit both, string label, bit register_first = 1'b0);
    logic [31:0] value;
    make_junk(random_between(1, 8));
    fork
      stream_through(1, 1'b0);
      begin
        wait_clk(random_between(20, 200));
        #(random_fraction() * reg_period);
        fork
          pulse_reg_rst_n(4);
          if (both) begin
            #(random_fraction() * 3.0 * reg_period);
            pulse_rst_n(register_first ? 30 : 4);
          end
        join
      end
      begin
        @(negedge reg_rst_n);
        @(posedge reg_rst_n);
        reg_read(CTRL, value);
        check(value == 0, $sformatf("%s: request in the first reg_clk cycle after reg_rst_n reads CTRL %h", label,
                                    value));
      end
    join
    expect_read(POWER, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: POWER after reg_rst_n", label));
    expect_read(COMMIT, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: COMMIT after reg_rst_n", label));
    expect_read(CODE_SEL, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: CODE_SEL after reg_rst_n", label));
    expect_read(STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: STATUS after reg_rst_n", label));
    check(pwr_req === 1'b0, $sformatf("%s: pwr_req low after reg_rst_n", label));
    wait_clk(40);
  endtask

  // One sample, then BUSY must follow the committed ENABLE; a datapath reset clears the slot again.
  task automatic probe_enable(bit enable, string label);
    logic [31:0] value;
    bit reached;
    bit busy;
    if (enable) begin
      wait_ready(label);
    end else begin
      wait_not_pending(100, label, reached);
      wait_status(CORE_ON, 1'b1, 40, label, reached);
      wait_reg(30);
    end
    @(negedge clk);
    smp_valid = 1'b1;
    smp_data = {random_word(), 16'(random_word())};
    @(negedge clk);
    smp_valid = 1'b0;
    busy = 1'b0;
    for (int i = 0; i < 8; i++) begin
      read_status(value);
      busy |= value[BUSY];
    end
    if (busy != enable)
      fail($sformatf("%s: BUSY %0d after one sample with committed ENABLE %0d", label, busy, enable));
    datapath_reset(4);
  endtask

  // The register side learns that the datapath has left reset through a two-flop reset synchronizer on reg_clk, so
  // a STATUS read taken at the first or second reg_clk edge after rst_n rises must show CORE_ON and READY at 0.
  // READY is set at the sixth or seventh reg_clk edge after rst_n rises (READY AFTER rst_n above). The polls below
  // read STATUS every third edge, so the first read of READY 1 comes by the tenth edge, and with a COMMIT read in
  // between (STATUS every sixth edge) by the thirteenth.
  localparam int READY_AFTER_RST_N = 10;
  longint latest_ready = 0;

  task automatic status_across_release(int edge_number, bit with_commit, string label);
    logic [31:0] value;
    bit          reached;
    longint      release_edge;
    longint      ready_edges;
    @(negedge reg_clk);
    #(random_fraction() * reg_period / 2.0);
    cancel_windows();
    rst_n = 1'b0;
    read_status(value);
    if (value[CORE_ON] !== 1'b0 || value[READY] !== 1'b0)
      fail($sformatf("%s: STATUS %h during rst_n, CORE_ON or READY set", label, value));

    @(negedge reg_clk);
    if (edge_number == 1) begin
      fork
        read_status(value);
        begin
          @(negedge reg_clk);
          #(0.5 + random_fraction() * (reg_period / 2.0 - 1.0));
          rst_n = 1'b1;
          release_edge = reg_edges;
        end
      join
    end else begin
      #(0.5 + random_fraction() * (reg_period / 2.0 - 1.0));
      rst_n = 1'b1;
      release_edge = reg_edges;
      read_status(value);
    end
    if (value[CORE_ON] !== 1'b0 || value[READY] !== 1'b0)
      fail($sformatf("%s: STATUS %h in the read taken at reg_clk edge %0d after rst_n rose, CORE_ON or READY set",
                     label, value, edge_number));

    // The configuration goes out again by itself, with PENDING 0. READY rises once, within the bound.
    reached = 1'b0;
    for (int i = 0; i < 12 && !reached; i++) begin
      if (with_commit) begin
        reg_read(COMMIT, value);
        if (value[0] !== 1'b0)
          fail($sformatf("%s: PENDING reads 1 while the configuration is sent again after rst_n", label));
      end
      read_status(value);
      reached = value[READY];
    end
    ready_edges = last_ack_edge - 1 - release_edge;
    if (!reached || ready_edges > READY_AFTER_RST_N + (with_commit ? 3 : 0))
      fail($sformatf("%s: READY %s %0d reg_clk edges after rst_n rose, bound %0d", label, reached ? "first read" :
                     "not read", ready_edges, READY_AFTER_RST_N));
    if (!with_commit && ready_edges > latest_ready)
      latest_ready = ready_edges;
    for (int i = 0; i < 3; i++) begin
      read_status(value);
      if (value[READY] !== 1'b1)
        fail($sformatf("%s: READY fell again after rst_n", label));
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit          reached;
    int          enable;
    int          misses;
    for (int slot = 0; slot < 4; slot++)
      load_case(slot);
    pwr_on_delay = 60.0 + random_fraction() * 200.0;
    pwr_off_delay = 60.0 + random_fraction() * 200.0;

    // random start, with a request held across the first reg_rst_n release
    fork
      start_up(1'b0);
      begin
        #(1.0);
        reg_access(1'b0, CTRL, 32'h0, value);
        check(value == 0, "request presented during reg_rst_n is served after it, CTRL reads 0");
      end
    join
    power_up("start-up");

    // rst_n alone in traffic after an odd number of commits
    commit_junk(1'b1, "first commit");
    commit_junk(1'b0, "second commit");
    commit_config(0, "third commit");
    mid_traffic_rst_n(0, "rst_n after three commits");
    check_registers_kept(0, "registers after rst_n");
    run_checked_burst(0, "slot after rst_n, three commits before it");
    expect_slot_count(1, "one slot after rst_n");

    // again after an even number of commits; the counters restart
    commit_junk(1'b1, "fourth commit");
    commit_config(1, "fifth commit");
    mid_traffic_rst_n(1, "rst_n after two more commits");
    expect_slot_count(0, "SLOT_COUNT restarts at 0 after rst_n");
    check_registers_kept(1, "registers after the second rst_n");
    run_checked_burst(1, "slot after rst_n, two commits before it");

    // reg_rst_n alone in traffic, then both together, each at minimum length
    register_reset_in_traffic(1'b0, "reg_rst_n alone");
    power_up("after reg_rst_n");
    configure(2);
    run_checked_burst(2, "slot after reg_rst_n");
    // both in traffic, rst_n released first with odd seeds and reg_rst_n first with even ones
    register_reset_in_traffic(1'b1, "both resets", seed % 2 == 0);
    power_up("after both resets");
    configure(3);
    run_checked_burst(3, $sformatf("slot after both resets, %s released first", seed % 2 == 0 ? "reg_rst_n" :
                                   "rst_n"));

    // rst_n swept over the clk cycles of a COMMIT transfer
    misses = errors;
    for (int offset = 0; offset < 64; offset++) begin
      enable = offset % 3 != 0;
      wait_reg(40);
      make_junk(random_between(1, 8));
      reg_write(CTRL, ctrl_word(case_k[JUNK], enable[0]));
      reg_write(CODE_SEL, code_sel_of(JUNK));
      fork
        reg_write(COMMIT, random_word());
        begin
          @(ack_seen_flag);
          #((offset + random_fraction()) * 2.0 * clk_half);
          pulse_rst_n(4);
        end
      join
      probe_enable(enable[0], $sformatf("rst_n %0d clk cycles after a COMMIT acknowledge", offset));
    end
    check(errors == misses, "rst_n in each of 64 clk cycles after a COMMIT: the last ENABLE is in effect after each");

    // reg_rst_n swept over the reg_clk cycles of a COMMIT transfer
    misses = errors;
    for (int offset = 0; offset < 10; offset++) begin
      make_junk(random_between(1, 8));
      reg_write(CTRL, ctrl_word(case_k[JUNK], 1'b1));
      fork
        reg_write(COMMIT, random_word());
        begin
          @(ack_seen_flag);
          #((offset + random_fraction()) * reg_period);
          pulse_reg_rst_n(4);
        end
      join
      wait_reg(4);
      expect_read(COMMIT, 32'h0, 32'hFFFF_FFFF, "PENDING after reg_rst_n");
      expect_read(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after reg_rst_n");
      power_up($sformatf("power-up after reg_rst_n %0d cycles into a COMMIT transfer", offset), 1'b0);
      reg_write(CTRL, ctrl_word(case_k[JUNK], 1'b1));
      reg_write(COMMIT, 32'h0);
      probe_enable(1'b1, $sformatf("commit after reg_rst_n %0d cycles into a transfer", offset));
    end
    check(errors == misses, "reg_rst_n in each of 10 reg_clk cycles after a COMMIT: reset values, next commit completes");

    // STATUS reads taken at the first and second reg_clk edges after rst_n rises
    misses = errors;
    for (int trial = 0; trial < 8; trial++)
      status_across_release(1 + trial % 2, trial[1], $sformatf("rst_n release %0d", trial));
    check(errors == misses, "CORE_ON and READY read 0 during rst_n and at the first two reg_clk edges after it");
    note($sformatf("READY read 1 at most %0d reg_clk edges after rst_n rose, STATUS read every third edge",
                   latest_ready));

    // READY at its edge after rst_n, from both sides, with and without a reg_clk edge before the domain release
    misses = errors;
    for (int trial = 0; trial < 8; trial++)
      if (trial[0])
        ready_after_rst_n(1'b1, trial[1], "READY after rst_n, latest edge");
      else
        ready_after_rst_n(1'b0, trial[1], "READY after rst_n, earliest edge");
    check(errors == misses, $sformatf({"READY set at the %0dth reg_clk edge after rst_n in %0d trials and at the ",
                                       "%0dth in %0d; reads in the cycle of rst_n acknowledged"}, READY_AFTER_RELEASE,
                                      ready_after_rst_n_cases[0], READY_AFTER_RELEASE + 1, ready_after_rst_n_cases[1]));

    // ENABLE rising by a COMMIT acts before READY reads 1: samples sent for two reg_clk cycles from the acknowledge
    // on are taken, although the STATUS read that follows them still shows READY 0
    reg_write(CTRL, ctrl_word(case_k[3], 1'b0));
    reg_write(COMMIT, random_word());
    wait_not_pending(100, "ENABLE 0 before the early samples", reached);
    reg_write(CTRL, ctrl_word(case_k[3], 1'b1));
    fork
      begin
        reg_write(COMMIT, random_word());
        read_status(value);
      end
      begin
        @(ack_seen_flag);
        repeat ($rtoi(2.0 * reg_period / (2.0 * clk_half))) begin
          @(negedge clk);
          smp_valid = 1'b1;
          smp_data = {random_word(), 16'(random_word())};
        end
        @(negedge clk);
        smp_valid = 1'b0;
      end
    join
    if (value[READY] === 1'b0) begin
      wait_status(BUSY, 1'b1, 10, "samples sent between the COMMIT of ENABLE 1 and READY", reached);
      if (reached)
        pass("samples sent between the COMMIT of ENABLE 1 and READY are taken");
    end else begin
      note("READY already read 1 after the early samples, ENABLE ahead of READY not shown");
    end
    wait_ready("after the early samples");
    datapath_reset(4);

    configure(3);
    run_checked_burst(3, "slot after the reset sweeps");
  endtask

  // RUN: POWER
  // The polls read every third edge from the first read of ON, which comes within three edges of ON, so READY, set at
  // the fourth edge after ON, is read at the second poll after it.
  localparam int READY_POLL_AFTER_ON = 6;

  task automatic test_power();
    logic [31:0] value;
    int          state;
    int          w;
    bit          reached;
    for (int slot = 0; slot < 3; slot++)
      load_case(slot);
    pwr_on_delay = 1000.0 + random_fraction() * 2000.0;
    pwr_off_delay = 1000.0 + random_fraction() * 2000.0;
    start_up(1'b0);

    // domain off: samples ignored, outputs 0, pwr_req low
    configure(0);
    make_junk(1);
    drive_burst(JUNK, 0, 0, DATA_CHIPS);
    drive_estimates(JUNK, 0, 0);
    wait_clk(200);
    check(pwr_req === 1'b0, "pwr_req low in OFF");
    expect_read(POWER, 32'h0, 32'hFFFF_FFFF, "POWER in OFF");

    // test mode in OFF raises pwr_req whatever the state; shorter than the switch's delay, so the rail stays off
    @(posedge reg_clk);
    #(reg_period / 4.0);
    test_mode = 1'b1;
    #1;
    check(pwr_req === 1'b1, "pwr_req 1 as soon as test_mode rises in OFF");
    expect_read(POWER, 32'h0, 32'hFFFF_FFFF, "POWER in test mode");
    wait_clk(40);
    @(posedge reg_clk);
    #(reg_period / 4.0);
    test_mode = 1'b0;
    #1;
    check(pwr_req === 1'b0 && scan_out[7:0] === 8'h00, "pwr_req and scan_out[7:0] 0 again after test mode");
    expect_read(POWER, 32'h0, 32'hFFFF_FFFF, "POWER after test mode");
    #(pwr_on_delay);

    // REQUEST withdrawn during WAIT_ON and during SETTLE
    reg_write(POWER, 32'h1);
    read_power_state(state, value);
    check(state == STATE_WAIT_ON && pwr_req === 1'b1, $sformatf("WAIT_ON with pwr_req 1 (state %0d)", state));
    power_down("REQUEST 0 in WAIT_ON");
    reg_write(POWER, 32'h1);
    for (int i = 0; i < 400; i++) begin
      read_power_state(state, value);
      if (state == STATE_SETTLE)
        break;
    end
    check(state == STATE_SETTLE, "SETTLE reached");
    power_down("REQUEST 0 in SETTLE");
    reg_write(POWER, 32'h1);
    for (int i = 0; i < 400; i++) begin
      read_power_state(state, value);
      if (state == STATE_RELEASE)
        break;
    end
    check(state == STATE_RELEASE, "RELEASE reached");
    power_down("REQUEST 0 in RELEASE");
    check(pwr_req === 1'b0, "REQUEST withdrawn in WAIT_ON, SETTLE and RELEASE ends in OFF");

    // full power-up with the switch reporting open for a while in SETTLE, RELEASE and ON, which the controller
    // ignores; a one-code burst on consecutive cycles follows
    reg_write(POWER, 32'h1);
    fork
      follow_power_up("power-up with pwr_ack dropping", 1'b1);
      begin
        wait (pwr_ack === 1'b1);
        wait_reg(10);
        switch_glitch(1000.0);
        wait_reg(40);
        switch_glitch(200.0);
        wait_reg(20);
        switch_glitch(1000.0);
      end
    join
    wait_ready("after the power-up with pwr_ack dropping");
    check(last_ack_edge - 1 - on_read_edge <= READY_POLL_AFTER_ON, $sformatf(
          "READY first read %0d reg_clk edges after the first read of STATE ON, bound %0d",
          last_ack_edge - 1 - on_read_edge, READY_POLL_AFTER_ON));
    wait_not_pending(100, "commit made while off", reached);
    run_checked_burst(0, "one-code burst after power-up");

    // POWER writes that leave REQUEST at 1, with the state bits written
    for (int i = 0; i < 3; i++)
      reg_write(POWER, 32'h1 | (random_word() & 32'hFFFF_FFFE));
    expect_read(STATUS, 1 << READY, 1 << READY, "READY after three POWER writes of REQUEST 1 in ON");

    // reg_rst_n while the next slot's symbols leave
    configure(1);
    wait_ready("second slot");
    burst_slot(1, random_between(1, 65));
    w = expect_slot(1, EXACT);
    wait_edge(window_start[w] + random_between(1, 20));
    #(random_fraction() * 2.0 * clk_half);
    pulse_reg_rst_n(4);
    wait_clk(40);
    check(pwr_req === 1'b0, "pwr_req low after reg_rst_n in mid-slot");
    expect_read(POWER, 32'h0, 32'hFFFF_FFFF, "POWER after reg_rst_n");

    // power-up at once, while the switch still reports closed
    power_up("power-up right after reg_rst_n");
    configure(2);
    run_checked_burst(2, "one-code burst after reg_rst_n");

    // power-down read back at once: CLOSE, with CORE_ON and READY 0; the domain reset clears the counters
    power_down_read_back("power-down after the slot");
    expect_read(STATUS, 32'h0, 32'h0000_0700, "STATUS with the domain off");
    expect_read(SLOT_COUNT, 32'h0, 32'hFFFF_FFFF, "SLOT_COUNT with the domain off");
    expect_read(ENGINE_CYCLES, 32'h0, 32'hFFFF_FFFF, "ENGINE_CYCLES with the domain off");

    // REQUEST 1 taken in DROP: the power-down completes and the controller waits for the switch to open
    power_up("power-up from OFF");
    cancel_windows();
    reg_write(POWER, 32'h0);
    wait_reg(7);
    reg_write(POWER, 32'h1);
    check(model_taken_state == STATE_DROP, $sformatf("REQUEST 1 taken in state %0d, DROP expected", model_taken_state));
    outputs_zero = 1'b1;
    outputs_zero_edge = clk_edges + 2;
    follow_power_up("power-up after REQUEST 1 in DROP", 1'b1);

    // power cycle with rst_n held: the sequence runs, the domain stays in reset until the release
    cancel_windows();
    rst_n = 1'b0;
    power_down("power-down with rst_n asserted");
    reg_write(POWER, 32'h1);
    follow_power_up("power-up with rst_n asserted", 1'b1, 1'b0);
    for (int i = 0; i < 5; i++)
      expect_read(STATUS, 32'h0, 32'h0000_0700, "STATUS in ON with rst_n asserted");
    #(random_fraction() * reg_period);
    rst_n = 1'b1;
    wait_status(CORE_ON, 1'b1, 20, "CORE_ON after rst_n with the domain on", reached);
    outputs_zero = 1'b0;
    wait_ready("after rst_n with the domain on");
    ready_after_rst_n(1'b0, 1'b0, "READY after rst_n, earliest edge");
    ready_after_rst_n(1'b1, 1'b1, "READY after rst_n, latest edge");

    // off then on back to back; the commit comes back by itself
    power_cycle_back_to_back("off and on back to back");
    run_checked_burst(2, "one-code burst after a power cycle, configuration kept");
    expect_slot_count(1, "SLOT_COUNT restarts after a power cycle");

    power_ack_cases();
    run_checked_burst(2, "one-code burst after the pwr_ack cases");
  endtask

  // Each pwr_ack case reads one side of its edges, and the two power runs (seeds 1 and 3) take opposite sides.
  function automatic bit case_side(int index);
    return 1'((seed >> 1) + index);
  endfunction

  // pwr_ack off its handshake, with the test driving it. The controller looks at pwr_ack only in OFF and WAIT_ON,
  // through a two-flop synchronizer, so a change acts at the third reg_clk edge after it and is ignored in every other
  // state. The cases run from ON with ENABLE 1 committed, and end in ON with the switch model back in charge.
  task automatic power_ack_cases();
    logic [31:0] value;
    longint      written;
    longint      rise_edge;
    bit          late_end;
    bit          wrong;
    int          state;
    string       label;
    switch_manual = 1'b1;

    // falls in ON: ON, CORE_ON and READY stay
    label = "pwr_ack falls in ON";
    late_end = case_side(0);
    settle_on_reg_clk();
    pwr_ack_at(reg_edges + 1, 0.5, 1'b0, label);
    wrong = 1'b0;
    for (int i = 0; i < 10; i++) begin
      read_status(value);
      wrong |= value[CORE_ON] !== 1'b1 || value[READY] !== 1'b1;
      read_power_state(state, value);
      wrong |= state != STATE_ON;
    end
    check(!wrong, $sformatf("%s: ON, CORE_ON and READY held for 60 reg_clk cycles with pwr_ack 0", label));
    power_down_edges(late_end, label);

    // never rises: WAIT_ON until REQUEST 0
    label = "pwr_ack never rises";
    late_end = case_side(1);
    power_request_edge(label, written);
    state_at(written, "the REQUEST 1 write", 2, STATE_WAIT_ON, label);
    wrong = 1'b0;
    for (int i = 0; i < 20; i++) begin
      read_power_state(state, value);
      wrong |= state != STATE_WAIT_ON || pwr_req !== 1'b1;
      read_status(value);
      wrong |= value[10:8] !== 3'b000;
    end
    check(!wrong, $sformatf("%s: WAIT_ON with pwr_req 1 and CORE_ON 0 for 120 reg_clk cycles", label));
    power_down_edges(late_end, label);

    // rises late: WAIT_ON for as long as it takes, then the normal sequence
    label = "pwr_ack rises late";
    late_end = case_side(2);
    power_request_edge(label, written);
    wrong = 1'b0;
    for (int i = 0; i < 34; i++) begin
      read_power_state(state, value);
      wrong |= state != STATE_WAIT_ON;
    end
    check(!wrong, $sformatf("%s: WAIT_ON for over 100 reg_clk cycles, longer than SETTLE and RELEASE together",
                            label));
    rise_edge = reg_edges + 1;
    pwr_ack_at(rise_edge, random_between(10, 90) / 100.0, 1'b1, label);
    settle_edges(rise_edge, late_end, label);

    // falls in CLOSE, with REQUEST 1 written back in CLOSE: WAIT_ON at the edge after OFF
    label = "pwr_ack falls in CLOSE";
    late_end = case_side(3);
    power_down_edges(late_end, label, 1.75, 1'b1);
    rise_edge = reg_edges + 2;
    pwr_ack_at(rise_edge, 0.5, 1'b1, label);
    settle_edges(rise_edge, late_end, label);

    // falls in DROP: OFF at the usual edge
    label = "pwr_ack falls in DROP";
    late_end = case_side(4);
    power_down_edges(late_end, label, 9.25);

    // rises in OFF before REQUEST 1 and is seen there: OFF until it falls
    label = "pwr_ack rises in OFF";
    late_end = case_side(5);
    settle_on_reg_clk();
    pwr_ack_at(reg_edges + 1, 0.5, 1'b1, label);
    wait_reg(4);
    power_request_edge(label, written);
    off_until_fall(late_end, label, written);
    rise_edge = reg_edges + 3;
    pwr_ack_at(rise_edge, 0.5, 1'b1, label);
    settle_edges(rise_edge, late_end, label);

    // still 1 in OFF after a power-down: OFF until it falls
    label = "pwr_ack still 1 in OFF";
    late_end = case_side(6);
    power_down_edges(late_end, label);
    wait_reg(2);
    power_request_edge(label, written);
    off_until_fall(late_end, label, written);

    // pulses in WAIT_ON: one between two edges is not seen, one across an edge starts the sequence, which then runs
    // to ON with pwr_ack 0
    label = "pwr_ack pulse in WAIT_ON";
    late_end = case_side(7);
    settle_on_reg_clk();
    rise_edge = reg_edges + 2;
    pwr_ack_at(rise_edge, 0.2, 1'b1, label);
    pwr_ack_at(rise_edge, 0.6, 1'b0, label);
    state_at(rise_edge, "a pulse between two edges", 6, STATE_WAIT_ON, label);
    settle_on_reg_clk();
    rise_edge = reg_edges + 1;
    pwr_ack_at(rise_edge, 0.75, 1'b1, label);
    pwr_ack_at(rise_edge + 1, 0.25, 1'b0, label);
    settle_edges(rise_edge, late_end, label);
    note($sformatf("%s: domain reset released and clamps open with pwr_ack 0", label));
    power_down_edges(late_end, label);

    // falls in SETTLE or in RELEASE: ON follows on time with pwr_ack 0
    label = "pwr_ack falls in SETTLE";
    late_end = case_side(8);
    power_request_edge(label, written);
    rise_edge = written + 4;
    pwr_ack_at(rise_edge, 0.5, 1'b1, label);
    settle_edges(rise_edge, late_end, label, SEEN_EDGES + 10);
    note($sformatf("%s: domain reset released and clamps open with pwr_ack 0", label));
    power_down_edges(late_end, label);

    label = "pwr_ack falls in RELEASE";
    late_end = case_side(9);
    power_request_edge(label, written);
    rise_edge = written + 4;
    pwr_ack_at(rise_edge, 0.5, 1'b1, label);
    settle_edges(rise_edge, late_end, label, SEEN_EDGES + SETTLE_CYCLES + 6);
    note($sformatf("%s: clamps open with pwr_ack 0", label));
    power_down_edges(late_end, label);

    // rises before pwr_req, less than two edges ahead of WAIT_ON: taken as the acknowledge
    label = "pwr_ack rises before pwr_req";
    late_end = case_side(10);
    settle_on_reg_clk();
    written = reg_edges + 2;
    rise_edge = late_end ? written : written - 1;
    fork
      access_at(written, 1'b1, POWER, 32'h1, value, label);
      pwr_ack_at(rise_edge, late_end ? 0.5 : 0.75, 1'b1, label);
    join
    settle_edges(rise_edge, late_end, label);

    switch_manual = 1'b0;
  endtask

  // REQUEST 1 taken at edge `written` in OFF with pwr_ack 1: OFF and pwr_req 0 until pwr_ack falls, then WAIT_ON at
  // the third edge after the fall. pwr_ack stays 0.
  task automatic off_until_fall(bit late_end, string label, longint written);
    logic [31:0] value;
    longint      fall_edge;
    bit          wrong;
    int          state;
    state_at(written, "the REQUEST 1 write", 2, STATE_OFF, label);
    wrong = 1'b0;
    for (int i = 0; i < 10; i++) begin
      read_power_state(state, value);
      wrong |= state != STATE_OFF || pwr_req !== 1'b0;
    end
    check(!wrong, $sformatf("%s: OFF with pwr_req 0 for 30 reg_clk cycles after REQUEST 1", label));
    settle_on_reg_clk();
    fall_edge = reg_edges + 1;
    pwr_ack_at(fall_edge, 0.5, 1'b0, label);
    if (!late_end) begin
      state_at(fall_edge, "the fall of pwr_ack", SEEN_EDGES + expect_shift, STATE_OFF, label);
      state_at(fall_edge, "the fall of pwr_ack", SEEN_EDGES + expect_shift + 2, STATE_WAIT_ON, label);
    end else begin
      state_at(fall_edge, "the fall of pwr_ack", SEEN_EDGES + expect_shift + 1, STATE_WAIT_ON, label);
    end
  endtask

  // RUN: ERRORS
  task automatic test_errors();
    int          w;
    int          w_late;
    bit          reached;
    logic [31:0] value;
    logic [31:0] engine_cycles;
    for (int slot = 0; slot < 4; slot++)
      load_case(slot);
    start_up();

    // early estimates while the response memory holds the slot before
    configure(0);
    wait_ready("slot before the early estimates");
    burst_slot(0, random_between(1, 65));
    w = expect_slot(0, EXACT);
    make_junk(case_k[0]);
    drive_estimates(JUNK, random_between(100, 400), 1, 0, 16);
    expect_flags(EST_EARLY, NO_FLAGS, "early estimates");
    clear_flags(EST_EARLY, "EST_EARLY");
    wait_window(w, 40);
    check_flags(NO_FLAGS, "after the slot before the early estimates, no estimate since the clear");
    datapath_reset(random_between(4, 12));

    // estimates one cycle past their burst window
    fresh_flags("late estimates in a burst");
    configure(2);
    wait_ready("late estimates");
    burst_slot(2, 66);
    w_late = expect_slot(2, EXACT_OR_DROPPED);
    note($sformatf("last estimate %0d cycles after the last chip, window %0d", last_estimate_edge[2] - last_chip_edge[2],
                   32 * case_k[2] + 64));
    expect_flags(EST_LATE, LATE, "estimates complete after their window");
    wait_window(w_late, 40);
    clear_flags(EST_LATE | LATE, "EST_LATE");

    // chip rate: the last estimate arrives with data chip 448 instead of before it
    fresh_flags("late estimates at chip rate");
    configure(3);
    wait_ready("late estimates at chip rate");
    chip_rate_slot(3, ESTIMATE_DEADLINE + 1 - (32 * case_k[3] - 1), 0, 1'b0);
    w_late = expect_slot(3, EXACT_OR_DROPPED);
    note($sformatf("last estimate taken with data chip %0d", 703 - (last_chip_edge[3] - last_estimate_edge[3]) / CHIP_CYCLES));
    expect_flags(EST_LATE, LATE, "estimates complete with data chip 448 at chip rate");
    wait_window(w_late, 40);
    clear_flags(EST_LATE | LATE, "EST_LATE at chip rate");

    // two bursts too close: overrun
    fresh_flags("overrun");
    configure(1);
    wait_ready("overrun");
    burst_slot(1, random_between(1, 65));
    w = expect_slot(1, UNDEFINED);
    make_junk(case_k[1]);
    drive_burst(JUNK, 0, 0, RING_CHIPS - DATA_CHIPS + 8);
    expect_flags(OVERRUN, LATE, "second burst into a full ring");

    // rst_n with OVERRUN set: the counters and BUSY read 0 during and after it, the flag stays, a write of 0 keeps it
    reg_read(SLOT_COUNT, value);
    reg_read(ENGINE_CYCLES, engine_cycles);
    note($sformatf("before rst_n with OVERRUN set: SLOT_COUNT %0d, ENGINE_CYCLES %0d", value, engine_cycles[23:0]));
    cancel_windows();
    rst_n = 1'b0;
    wait_reg(2);
    for (int i = 0; i < 2; i++) begin
      read_status(value);
      if ((i == 0 ? value[10:8] : 3'(value[BUSY])) != 0 || (value[3:0] & ~LATE) != OVERRUN)
        fail($sformatf("STATUS %h %s rst_n with OVERRUN set", value, i == 0 ? "during" : "after"));
      expect_read(SLOT_COUNT, 32'h0, 32'hFFFF_FFFF, "SLOT_COUNT across rst_n");
      expect_read(ENGINE_CYCLES, 32'h0, 32'hFFFF_FFFF, "ENGINE_CYCLES across rst_n");
      if (i == 0) begin
        #(random_fraction() * reg_period);
        rst_n = 1'b1;
        wait_status(CORE_ON, 1'b1, 20, "CORE_ON after rst_n with OVERRUN set", reached);
        wait_reg(SNAPSHOT_SETTLE);
      end
    end
    reg_write(STATUS, random_word() & 32'hFFFF_FFF0);
    expect_read(STATUS, 32'(OVERRUN), 32'(OVERRUN), "OVERRUN after writing 0 to every flag");
    pass("rst_n clears SLOT_COUNT, ENGINE_CYCLES and BUSY and keeps OVERRUN, which a write of 0 leaves set");

    // the domain reset of a power cycle keeps OVERRUN as well; +clear_before_power_cycle clears it first, the bad case
    if ($test$plusargs("clear_before_power_cycle"))
      reg_write(STATUS, 32'(OVERRUN));
    power_down("power-down with OVERRUN set");
    read_status(value);
    check(value[10:8] == 3'b000 && (value[3:0] & ~LATE) == OVERRUN,
          $sformatf("STATUS %h with the domain off: CORE_ON, READY and BUSY 0, OVERRUN kept", value));
    expect_read(SLOT_COUNT, 32'h0, 32'hFFFF_FFFF, "SLOT_COUNT with the domain off");
    expect_read(ENGINE_CYCLES, 32'h0, 32'hFFFF_FFFF, "ENGINE_CYCLES with the domain off");
    power_up("power-up with OVERRUN set");
    wait_reg(SNAPSHOT_SETTLE);
    read_status(value);
    check((value[3:0] & ~LATE) == OVERRUN, $sformatf("STATUS %h after the power cycle, OVERRUN kept", value));
    clear_flags(OVERRUN | LATE, "OVERRUN");
    datapath_reset(4);
    wait_ready("after overrun");
    check_flags(NO_FLAGS, "after the overrun and a datapath reset");
  endtask

  // RUN: FRAMING
  task automatic test_framing();
    int   w;
    bit   reached;
    for (int slot = 0; slot < 4; slot++)
      load_case(slot);
    start_up();
    configure(0);
    wait_ready("first configuration");

    // rst_n in mid-slot while the sender keeps streaming, then silence until READY and chip 0
    make_junk(case_k[0]);
    fork
      stream_through(0, 1'b1);
      begin
        wait_clk(random_between(10, 50) * CHIP_CYCLES);
        datapath_reset(random_between(4, 20));
      end
    join
    wait_ready("restart after rst_n");
    chip_rate_slot(0, MIDAMBLE_START + random_between(0, 1000), 1, 1'b0);
    w = expect_slot(0, EXACT);
    wait_window(w, 40);

    // samples and estimates with ENABLE 0 are ignored; ENABLE rises with a new configuration, estimates first
    reg_write(CTRL, ctrl_word(case_k[0], 1'b0));
    reg_write(COMMIT, 32'h0);
    wait_not_pending(100, "ENABLE 0", reached);
    wait_reg(10);
    make_junk(case_k[0]);
    fork
      drive_burst(JUNK, 0, 0, 350);
      drive_estimates(JUNK, 20, 1);
    join
    configure(1);
    wait_ready("ENABLE rises");
    begin
      longint sent_edge;
      bit     reached;
      drive_estimates(1, 0, 0, 0, 1);
      sent_edge = reg_edges;
      wait_status(BUSY, 1'b1, 8, "first estimate word of a slot", reached);
      check(last_ack_edge - 1 - sent_edge <= SNAPSHOT_EDGES + 1, $sformatf(
            "BUSY first read %0d reg_clk edges after the slot's first estimate word, bound %0d and 1 for reads every second edge",
            last_ack_edge - 1 - sent_edge, SNAPSHOT_EDGES));
      drive_estimates(1, 0, 2, 1);
      drive_burst(1, random_between(0, 100));
    end
    w = expect_slot(1, EXACT);
    wait_window(w, 40);

    // power cycle in mid-slot while streaming; samples first after the new configuration
    make_junk(case_k[1]);
    fork
      stream_through(2, 1'b1);
      begin
        wait_clk(random_between(5, 20) * CHIP_CYCLES);
        power_down("power-down in mid-slot");
        wait_clk(3 * CHIP_CYCLES);
        stream_stop = 1'b1;
      end
    join
    power_up("power-up after the mid-slot power-down", 1'b0);
    configure(2);
    wait_ready("after the power cycle");
    burst_slot(2, random_between(1, 65));
    w = expect_slot(2, EXACT);
    wait_window(w, 40);

    // a commit between a slot's estimates and its samples does not reach that slot
    configure(3);
    wait_ready("estimates before the commit");
    drive_estimates(3, 0, 0);
    make_junk(random_between(1, 8));
    reg_write(CTRL, ctrl_word(case_k[JUNK], 1'b1));
    reg_write(CODE_SEL, code_sel_of(JUNK));
    reg_write(COMMIT, 32'h0);
    wait_not_pending(100, "commit between estimates and samples", reached);
    drive_burst(3, 0);
    w = expect_slot(3, EXACT);
    wait_window(w, 40);
    expect_slot_count(2, "two slots since the power cycle");
    check_flags(NO_FLAGS, "after the framing cases");

    // ENABLE 0 in mid-slot, with a rst_n pulse before ENABLE rises again with another configuration
    reenable_slot(2, 3, 1'b1);
    expect_slot_count(1, "slot after ENABLE 0 in mid-slot and rst_n");
  endtask

  // A slot is cut off by a COMMIT with ENABLE 0 after 100 samples, and the next configuration comes with ENABLE 1.
  // The RTL restarts the cut slot with the descriptor of its first start, so the second slot is exact only with the
  // rst_n pulse in between.
  task automatic reenable_slot(int first_slot, int second_slot, bit reset_between);
    bit reached;
    int w;
    configure(first_slot);
    wait_ready($sformatf("K %0d before ENABLE 0", case_k[first_slot]));
    drive_burst(first_slot, 0, 0, 100);
    reg_write(CTRL, ctrl_word(case_k[first_slot], 1'b0));
    reg_write(COMMIT, random_word());
    wait_not_pending(100, "ENABLE 0 in mid-slot", reached);
    wait_reg(10);
    if (reset_between)
      datapath_reset(random_between(4, 12));
    configure(second_slot);
    wait_ready($sformatf("K %0d after ENABLE 0 in mid-slot", case_k[second_slot]));
    burst_slot(second_slot, random_between(1, 65));
    w = expect_slot(second_slot, EXACT);
    wait_window(w, 40);
  endtask

  // RUN: REENABLE
  // The same without the rst_n pulse. By the specification's section Configuration per slot the K 5 slot must be
  // exact, and the RTL fails it. The run is kept out of the sign-off's bench lists as a known miss.
  task automatic test_reenable();
    load_case(0);
    load_case(1);
    start_up();
    reenable_slot(0, 1, 1'b0);
    expect_slot_count(1, "slot after ENABLE 0 in mid-slot");
  endtask

  // RUN: TIMING
  // The engine's schedule depends only on K and on when the rows become available, not on the data or on when the
  // estimates end, so a burst from idle takes the same number of factorization cycles every time. The expected counts
  // come from the schedule model of the specification's section Engine, generated into a case file: words 0 to 7 are
  // a burst from idle for K = 1 to 8, words 8 to 15 chip rate with the start two cycles after data chip 448.
  localparam string ENGINE_CYCLES_FILE = "tests/cases/engine_cycles.hex";
  localparam int    ENGINE_CASES       = 16;

  // A missing or short file leaves 0, which no engine run gives, and fails the run.
  task automatic expected_engine_cycles(int k_codes, bit chip_rate, output int cycles);
    logic [23:0] counts [ENGINE_CASES];
    foreach (counts[i])
      counts[i] = '0;
    $readmemh(ENGINE_CYCLES_FILE, counts);
    cycles = int'(counts[(chip_rate ? 8 : 0) + k_codes - 1]);
    if (cycles == 0)
      fail($sformatf("%s has no count for K %0d (chip rate %0d)", ENGINE_CYCLES_FILE, k_codes, chip_rate));
  endtask

  // Power-down order of the strip, as the specification's section Power sequence timing states it. The controller
  // enters CLOSE on the reg_clk edge after the one that takes POWER.REQUEST = 0. Its clamp-open request then passes
  // the synchronizer and the clamp stage on clk, and the symbol registers take the clamped outputs one edge later.
  // A clk edge that meets the reg_clk edge may fall on either side of it, which costs one edge. The core keeps its
  // last word until the domain reset two clk edges after the clamps, so a clamp that stays open shows on the symbol
  // ports in between.
  localparam int REQUEST_SYNC_STAGES = 2;
  localparam int CLAMP_STAGE         = 1;
  localparam int SYMBOL_STAGE        = 1;
  localparam int EDGE_SKEW           = 1;

  // clk edges after the last one before the CLOSE edge, up to the first whose symbol output must be 0
  localparam int SYMBOLS_CLOSED = REQUEST_SYNC_STAGES + CLAMP_STAGE + SYMBOL_STAGE + EDGE_SKEW;

  // The symbol monitor indexes each output by the edge after the one that made it.
  localparam int CLAMP_EDGES = SYMBOLS_CLOSED + 1;

  longint clk_at_reg_edge = 0;             // clk edges before the latest reg_clk edge

  always @(posedge reg_clk)
    clk_at_reg_edge = clk_edges;

  task automatic test_timing();
    int          w;
    int          expected;
    logic [31:0] value;
    load_case(0);
    start_up();
    configure(0);
    wait_ready("K 3 burst from idle");
    burst_slot(0, random_between(1, 65));
    w = expect_slot(0, EXACT);
    wait_window(w, 40);
    reg_read(ENGINE_CYCLES, value);
    expected_engine_cycles(case_k[0], 1'b0, expected);
    check(value[23:0] == 24'(expected),
          $sformatf("K %0d burst from idle: ENGINE_CYCLES %0d (expected %0d)", case_k[0], value[23:0], expected));
    expect_slot_count(1, "after the K 3 burst");
    check_flags(NO_FLAGS, "after the K 3 burst");
    expect_idle("after the K 3 burst");

    // power-down from idle while the ports still show the slot's last word
    check(sym_data !== '0, "symbol data holds the last word before the power-down, so the clamps have a word to cut");
    symbols_may_clear = 1'b1;
    reg_write(POWER, random_word() & 32'hFFFF_FFFE);
    check(reg_edges == last_ack_edge, "CLOSE entered on the reg_clk edge just seen, the one after REQUEST 0 was taken");
    outputs_zero = 1'b1;
    outputs_zero_edge = clk_at_reg_edge + CLAMP_EDGES;
    for (int i = 0; i < 40; i++) begin
      int state;
      read_power_state(state, value);
      if (state == STATE_OFF)
        break;
    end
    check(value[6:4] == 3'(STATE_OFF), "power-down from idle reaches OFF");
    wait_clk(20);
  endtask

  // RUN: EXTREMES
  // Eight full-scale codes whose responses and symbols add in phase, so that the diagonals and the samples reach
  // their largest values, then eight codes with repeated columns (diagonals of 0, saturated unknowns), both at chip
  // rate. A two-code burst follows once the ring is free again. Its factorization ends before the singular slot's
  // output time, so its back substitution waits for the reorder buffer.
  localparam int RING_FREE_CYCLES = 26000;     // after a chip-rate K 8 slot's last chip, engine end about 22,500

  task automatic test_extremes();
    int     windows [3];
    longint gap;
    for (int slot = 0; slot < 3; slot++)
      load_case(slot);
    start_up();
    configure(0);
    wait_ready("in-phase slot");

    fork
      begin
        chip_rate_slot(0, MIDAMBLE_START + random_between(0, 3000), 2);
        windows[0] = expect_slot(0, EXACT);
        chip_rate_slot(1, MIDAMBLE_START + random_between(0, 3000), 2, 1'b0);
        windows[1] = expect_slot(1, EXACT);
      end
      begin
        wait_clk(600 * CHIP_CYCLES);
        configure(1);
        wait_ready("singular slot");
      end
    join

    configure(2);
    wait_ready("burst behind the singular slot");
    gap = RING_FREE_CYCLES + random_between(0, 1000);
    wait_edge(last_chip_edge[1] + gap);
    burst_slot(2, random_between(1, 65));
    windows[2] = expect_slot(2, EXACT);
    note($sformatf("K %0d burst %0d cycles after the singular slot's last chip, output %0d cycles after that slot's",
                   case_k[2], gap, window_start[windows[2]] - window_end(windows[1])));

    wait_window(windows[2], 40);
    expect_slot_count(3, "after the extreme slots");
    check_flags(NO_FLAGS, "after the extreme slots");
    expect_idle("after the extreme slots");
  endtask

  // MAIN
  int run_cycles = 0;

  initial begin
    wait (clk_half > 0.0);
    run_clk(1.0 + random_fraction() * 2.0 * clk_half);
  end

  initial begin
    wait (clk_half > 0.0);
    run_reg_clk(1.0 + random_fraction() * reg_period);
  end

  // Watchdog: a hung run ends with BENCH FAIL.
  initial begin
    wait (run_cycles > 0);
    #(real'(run_cycles) * 2.0 * clk_half);
    fail($sformatf("watchdog: run not finished after %0d clk cycles", run_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.233;
    if (!$value$plusargs("reg_period_ns=%f", reg_period))
      reg_period = 40.0;
    if ($value$plusargs("expect_shift=%d", expect_shift))
      $display("NOTE %s: every timed expectation moved by %0d reg_clk edges, a bad case", test_name, expect_shift);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    void'(random_word());
    foreach (last_chip_edge[i]) begin
      last_chip_edge[i] = -1;
      last_estimate_edge[i] = -1;
    end
    // Both phases on the 1 ps grid, adding up to the period exactly.
    clk_high = real'($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
    clk_low = real'($rtoi(clk_period * 1000.0 + 0.5)) / 1000.0 - clk_high;
    clk_half = (clk_high + clk_low) / 2.0;
    $display("NOTE %s: seed %0d, clk period %0.3f ns, reg_clk period %0.1f ns", test_name, seed, 2.0 * clk_half,
             reg_period);

    case (test_name)
      "workload":  run_cycles = 260_000;
      "burst":     run_cycles = 480_000;
      "codes":     run_cycles = 900_000;
      "registers": run_cycles = 400_000;
      "resets":    run_cycles = 360_000;
      "power":     run_cycles = 360_000;
      "errors":    run_cycles = 330_000;
      "framing":   run_cycles = 400_000;
      "timing":    run_cycles = 90_000;
      "extremes":  run_cycles = 330_000;
      "reenable":  run_cycles = 150_000;
      default:     run_cycles = 1000;
    endcase

    case (test_name)
      "workload":  test_workload();
      "burst":     test_burst();
      "codes":     test_codes();
      "registers": test_registers();
      "resets":    test_resets();
      "power":     test_power();
      "errors":    test_errors();
      "framing":   test_framing();
      "timing":    test_timing();
      "extremes":  test_extremes();
      "reenable":  test_reenable();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    if ($test$plusargs("check_meetings") && test_name != "codes")
      check_meetings();
    finished = 1'b1;

    for (int w = 0; w < window_total; w++)
      if (!window_done[w] && !window_cancelled[w] && clk_edges < window_end(w))
        fail($sformatf("slot %s: run ended before its window", case_name[window_slot[w]]));
    $display("NOTE %s: %0d clk cycles simulated", test_name, clk_edges);
    if (largest_diagonal >= 0) begin
      $display("FIGURE diagonal_largest %0d", largest_diagonal);
      $display("FIGURE retire_diagonal_deepest %0d", deepest_diagonal_queue);
      $display("FIGURE retire_lane_deepest %0d", deepest_lane_queue);
    end else begin
      note("no diagonal or retire probe in this design view");
    end
    note($sformatf("power-down order checked at %0d domain resets", domain_resets_checked));
    note($sformatf("register port model: %0d requests, %0d POWER reads taken at a state change", port_accesses,
                   power_reads_at_change));
    if (errors == 0 && finished)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
