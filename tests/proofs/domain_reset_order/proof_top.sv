module proof_top (
  input  logic        global_clock,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,

  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  input  logic        est_valid,
  input  logic [23:0] est_data,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        pwr_ack,

  input  logic        core_sym_valid,
  input  logic [47:0] core_sym_data,
  input  logic        core_cfg_ack,
  input  logic        core_sts_ack,
  input  logic [88:0] core_sts_snapshot,
  input  logic [7:0]  core_scan_out,
  input  logic        count_done
);

  logic clk;

  proof_clock u_clock (
    .global_clock (global_clock),
    .clk          (clk)
  );

  // STRIPS
  // Both strips take the same core outputs. That is exact while both cores have seen the same inputs since the
  // domain was last unpowered, and harmless while both clamps are closed, which the properties below prove.
  logic        sym_valid         [2];
  logic [47:0] sym_data          [2];
  logic        reg_ack           [2];
  logic [31:0] reg_rdata         [2];
  logic        pwr_req           [2];
  logic [9:0]  scan_out          [2];
  logic        clamp_open        [2];
  logic [54:0] core_inputs       [2];

  zfeq_strip u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .est_valid         (est_valid),
    .est_data          (est_data),
    .sym_valid         (sym_valid[0]),
    .sym_data          (sym_data[0]),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack[0]),
    .reg_rdata         (reg_rdata[0]),
    .pwr_req           (pwr_req[0]),
    .pwr_ack           (pwr_ack),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out[0]),
    .core_sym_valid    (core_sym_valid),
    .core_sym_data     (core_sym_data),
    .core_cfg_ack      (core_cfg_ack),
    .core_sts_ack      (core_sts_ack),
    .core_sts_snapshot (core_sts_snapshot),
    .core_scan_out     (core_scan_out),
    .proof_count_done  (count_done),
    .proof_clamp_open  (clamp_open[0]),
    .proof_core_inputs (core_inputs[0])
  );

  zfeq_strip_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .est_valid         (est_valid),
    .est_data          (est_data),
    .sym_valid         (sym_valid[1]),
    .sym_data          (sym_data[1]),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack[1]),
    .reg_rdata         (reg_rdata[1]),
    .pwr_req           (pwr_req[1]),
    .pwr_ack           (pwr_ack),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out[1]),
    .core_sym_valid    (core_sym_valid),
    .core_sym_data     (core_sym_data),
    .core_cfg_ack      (core_cfg_ack),
    .core_sts_ack      (core_sts_ack),
    .core_sts_snapshot (core_sts_snapshot),
    .core_scan_out     (core_scan_out),
    .proof_count_done  (count_done),
    .proof_clamp_open  (clamp_open[1]),
    .proof_core_inputs (core_inputs[1])
  );

  // ENVIRONMENT
  // Functional mode, and both port resets asserted in the first steps. A reg_clk rising edge comes at least 11
  // steps after the one before (39.8 ns at 3.6 ns a step, against a 40 ns reg_clk period).
  logic       started;
  logic       reg_clk_q;
  logic       reg_clk_rise;
  logic [3:0] since_rise;

  assign reg_clk_rise = reg_clk && !reg_clk_q;

  proof_step_register u_started (
    .global_clock (global_clock),
    .d            (1'b1),
    .q            (started)
  );

  proof_step_register u_reg_clk (
    .global_clock (global_clock),
    .d            (reg_clk),
    .q            (reg_clk_q)
  );

  // Held inverted, so that the register's initial 0 reads as 15 steps since a rise.
  logic [3:0] since_rise_inverted;
  logic [3:0] since_rise_next;

  assign since_rise      = ~since_rise_inverted;
  assign since_rise_next = reg_clk_rise ? 4'd1 : (since_rise == 4'd15) ? 4'd15 : since_rise + 4'd1;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_since_rise
    proof_step_register u_since_rise (
      .global_clock (global_clock),
      .d            (!since_rise_next[bit_index]),
      .q            (since_rise_inverted[bit_index])
    );
  end

  always @* begin
    assume (!test_mode);
    if (!started)
      assume (!rst_n && !reg_rst_n && !reg_clk);
    if (reg_clk_rise)
      assume (since_rise >= 4'd11);
  end

  // DIVERGENCE FLAG
  // Set while the two cores see different inputs and kept until the domain is unpowered (pwr_req and pwr_ack both
  // 0), because a core that saw other inputs may hold other state until then.
  logic diverged_q;
  logic diverged;
  logic unpowered;

  assign unpowered = !pwr_req[0] && !pwr_req[1] && !pwr_ack;
  assign diverged  = diverged_q || core_inputs[0] != core_inputs[1];

  proof_step_register u_diverged (
    .global_clock (global_clock),
    .d            (diverged && !unpowered),
    .q            (diverged_q)
  );

  // PROPERTIES
  always @* begin
    if (diverged)
      assert (!clamp_open[0] && !clamp_open[1]);
    assert (sym_valid[0] == sym_valid[1]);
    assert (sym_data[0] == sym_data[1]);
    assert (reg_ack[0] == reg_ack[1]);
    assert (reg_rdata[0] == reg_rdata[1]);
    assert (pwr_req[0] == pwr_req[1]);
    assert (scan_out[0] == scan_out[1]);
  end

endmodule
