module scan_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS     = 10;
  localparam int  REG_CHAIN  = 8;
  localparam int  MAX_LENGTH = 4096;
  localparam int  EXTRA      = 16;
  localparam int  HOLD       = 32;
  localparam real PERIOD     = 50.0;

  // PORTS
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;
  logic        sym_valid;
  logic [47:0] sym_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        pwr_req;

  zfeq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (1'b0),
    .smp_data  (48'd0),
    .est_valid (1'b0),
    .est_data  (24'd0),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .pwr_req   (pwr_req),
    .pwr_ack   (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;
  int chain_count;

  initial begin
    if (!$value$plusargs("chain_count=%d", chain_count) || chain_count != CHAINS)
      $fatal(1, "scan_top_tb FAIL: +chain_count must be %0d", CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "scan_top_tb FAIL: no usable +chain_length_%0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // SHIFT AND COMPARE
  // Each chain keeps the bits that its own clock took in. After n edges of that clock, scan_out must read X while
  // n is below the chain length and the bit taken n - length edges earlier from then on. Every step pulses clk and
  // then reg_clk, so a flop on the wrong clock shortens its chain by one. The hold phases pulse one clock alone,
  // so a whole chain on the wrong clock moves when it must hold.
  logic applied [CHAINS][$];
  int   shifts [CHAINS];
  int   errors = 0;
  int   mismatches [CHAINS];
  int   compared [CHAINS];
  int   unknown [CHAINS];
  int   supply_drops = 0;
  int   steps = 0;

  function automatic void fail(int chain, string message);
    errors++;
    mismatches[chain]++;
    if (mismatches[chain] <= 5)
      $display("FAIL chain %0d: %s (%0.1f ns)", chain, message, $realtime);
  endfunction

  task automatic pulse(input bit on_clk, input bit on_reg_clk);
    #(PERIOD / 4);
    if (on_clk) clk = 1'b1;
    #(PERIOD / 4);
    clk = 1'b0;
    if (on_reg_clk) reg_clk = 1'b1;
    #(PERIOD / 4);
    reg_clk = 1'b0;
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain == REG_CHAIN ? on_reg_clk : on_clk) begin
        applied[chain].push_back(scan_in[chain]);
        shifts[chain]++;
      end
    end
  endtask

  task automatic compare();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts[chain] < length[chain]) begin
        if (scan_out[chain] !== 1'bx)
          fail(chain, $sformatf("scan_out reads %b after %0d of %0d shifts", scan_out[chain], shifts[chain],
                                length[chain]));
        else
          unknown[chain]++;
      end else if (scan_out[chain] !== applied[chain][shifts[chain] - length[chain]]) begin
        fail(chain, $sformatf("scan_out reads %b after %0d shifts, the bit taken %0d shifts earlier was %b",
                              scan_out[chain], shifts[chain], length[chain],
                              applied[chain][shifts[chain] - length[chain]]));
      end else begin
        compared[chain]++;
      end
    end
    if (pwr_req !== 1'b1) begin
      supply_drops++;
      errors++;
      if (supply_drops <= 5)
        $display("FAIL pwr_req reads %b in test mode (%0.1f ns)", pwr_req, $realtime);
    end
  endtask

  task automatic run(input int count, input bit on_clk, input bit on_reg_clk);
    for (int step = 0; step < count; step++) begin
      scan_in = CHAINS'($urandom);
      pulse(on_clk, on_reg_clk);
      compare();
      steps++;
    end
  endtask

  initial begin
    #0;
    foreach (compared[chain]) begin
      shifts[chain] = 0;
      compared[chain] = 0;
      unknown[chain] = 0;
      mismatches[chain] = 0;
    end

    // PHASES
    run(3 * longest + EXTRA, 1'b1, 1'b1);
    run(HOLD, 1'b1, 1'b0);
    run(HOLD, 1'b0, 1'b1);
    run(HOLD, 1'b1, 1'b1);

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: length %0d on %s, %0d shifts, unknown for %0d steps, %0d bits equal, %0d mismatches",
               chain, length[chain], chain == REG_CHAIN ? "reg_clk" : "clk", shifts[chain], unknown[chain],
               compared[chain], mismatches[chain]);
    if (errors == 0) begin
      $display("scan_top_tb PASS: %0d chains, %0d steps at %0.0f ns, pwr_req high throughout", CHAINS, steps, PERIOD);
    end else begin
      $error("scan_top_tb FAIL: %0d mismatches, pwr_req low in %0d steps", errors - supply_drops, supply_drops);
    end
    $finish;
  end

endmodule
