module proof_top (
  input  logic global_clock,
  input  logic rst_n,
  input  logic test_mode,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic power_request,
  input  logic pwr_ack
);

  logic clk;

  proof_clock u_clock (
    .global_clock (global_clock),
    .clk          (clk)
  );

  // REGISTER-SIDE RESET, POWER CONTROLLER AND BOTH DOMAIN STAGES
  logic reg_rst_sync_n;
  logic pwr_req;
  logic clamp_open_request;
  logic domain_release_request;
  logic clamp_open  [2];
  logic core_rst_n  [2];
  logic strip_rst_n [2];

  zfeq_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (reg_rst_sync_n)
  );

  zfeq_power_ctrl u_power_ctrl (
    .clk                    (reg_clk),
    .rst_n                  (reg_rst_sync_n),
    .test_mode              (test_mode),
    .power_request          (power_request),
    .pwr_ack                (pwr_ack),
    .pwr_req                (pwr_req),
    .clamp_open_request     (clamp_open_request),
    .domain_release_request (domain_release_request),
    .state                  ()
  );

  zfeq_domain_stage u_original (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (test_mode),
    .clamp_open_request     (clamp_open_request),
    .domain_release_request (domain_release_request),
    .clamp_open             (clamp_open[0]),
    .core_rst_n             (core_rst_n[0]),
    .strip_rst_n            (strip_rst_n[0])
  );

  zfeq_domain_stage_mutant u_mutant (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (test_mode),
    .clamp_open_request     (clamp_open_request),
    .domain_release_request (domain_release_request),
    .clamp_open             (clamp_open[1]),
    .core_rst_n             (core_rst_n[1]),
    .strip_rst_n            (strip_rst_n[1])
  );

  // ENVIRONMENT
  // Functional mode, and both resets asserted in the first step. A reg_clk rising edge comes at least 11 steps
  // after the one before (39.8 ns at 3.6 ns a step, against a 40 ns reg_clk period).
  logic       started;
  logic       reg_clk_q;
  logic       reg_clk_rise;
  logic [3:0] since_rise;
  logic [3:0] since_rise_inverted;
  logic [3:0] since_rise_next;

  assign reg_clk_rise    = reg_clk && !reg_clk_q;
  assign since_rise      = ~since_rise_inverted;
  assign since_rise_next = reg_clk_rise ? 4'd1 : (since_rise == 4'd15) ? 4'd15 : since_rise + 4'd1;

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
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_since_rise
    proof_step_register u_since_rise (
      .global_clock (global_clock),
      .d            (!since_rise_next[bit_index]),
      .q            (since_rise_inverted[bit_index])
    );
  end

  // The switch is assumed to close only on request: pwr_ack rises only while pwr_req is 1. It may fall at any time,
  // as it does on a supply loss. Without the rule pwr_ack can fall in CLOSE and rise again with pwr_req falling, and
  // the controller then passes OFF at once and powers up again with the switch never reported open, so the domain
  // need not be unpowered between the two resets. This is the proof's one unproved input assumption.
  logic pwr_ack_q;

  proof_step_register u_pwr_ack (
    .global_clock (global_clock),
    .d            (pwr_ack),
    .q            (pwr_ack_q)
  );

  always @* begin
    if (started && !pwr_ack_q && pwr_ack)
      assume (pwr_req);
    assume (!test_mode);
    if (!started)
      assume (!rst_n && !reg_rst_n && !reg_clk);
    if (reg_clk_rise)
      assume (since_rise >= 4'd11);
  end

  // DIVERGENCE FLAG
  // Set while the two domain resets differ and kept until the domain is unpowered, because a core that left its
  // reset at another time may hold other state until then. Unpowered means the switch reports itself open (pwr_ack
  // and pwr_req both 0). VDD_EQ is not modelled, and a switch that opens for less than its hold-up time need not
  // take the domain's state away.
  logic diverged_q;
  logic diverged;
  logic unpowered;

  assign unpowered = !pwr_req && !pwr_ack;
  assign diverged  = diverged_q || core_rst_n[0] != core_rst_n[1];

  proof_step_register u_diverged (
    .global_clock (global_clock),
    .d            (diverged && !unpowered),
    .q            (diverged_q)
  );

  // PROPERTIES
  // The clamps match, and they stay closed from a difference until power-off. The domain resets differ only with
  // the mutant's asserted, never across a reg_clk edge unless the register side is itself in reset, and a
  // difference ends with both asserted. So every register-side flop either samples the same reset in both or is
  // reset in both when the difference ends.
  logic differ;
  logic differed;

  assign differ = core_rst_n[0] != core_rst_n[1];

  proof_step_register u_differed (
    .global_clock (global_clock),
    .d            (differ),
    .q            (differed)
  );

  always @* begin
    assert (clamp_open[0] == clamp_open[1]);
    assert (strip_rst_n[0] == strip_rst_n[1]);
    if (diverged)
      assert (!clamp_open[0]);
    if (differ)
      assert (!core_rst_n[1] && (!reg_clk_rise || !reg_rst_sync_n));
    if (differed && !differ)
      assert (!core_rst_n[0]);
  end

endmodule
