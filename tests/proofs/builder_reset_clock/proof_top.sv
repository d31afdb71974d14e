module proof_top (
  input  logic global_clock,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        est_valid,
  input  logic [23:0] est_data,
  input  logic        enable,
  input  logic        restart,
  input  logic [2:0]  k_minus_1,
  input  logic [31:0] codes,
  input  logic [15:0] scramble,
  input  logic        engine_start,
  input  logic        rows_done,
  input  logic        resp_read_enable,
  input  logic [7:0]  resp_read_address,
  input  logic [47:0] memory_word
);

  logic clk;

  proof_clock u_clock (
    .global_clock (global_clock),
    .clk          (clk)
  );

  // BUILDERS
  logic        estimate_first     [2];
  logic        estimates_done     [2];
  logic        estimates_complete [2];
  logic        estimate_early     [2];
  logic        responses_ready    [2];
  logic        busy               [2];
  logic [47:0] resp_read_data     [2];
  logic [1:0]  state              [2];
  logic        gated_clk          [2];
  logic        loaded             [2];
  logic [59:0] memory_port        [2];
  logic [106:0] control           [2];
  logic [14:0] pipeline           [2];
  logic [167:0] data              [2];

  zfeq_response_builder u_original (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .est_valid          (est_valid),
    .est_data           (est_data),
    .enable             (enable),
    .restart            (restart),
    .k_minus_1          (k_minus_1),
    .codes              (codes),
    .scramble           (scramble),
    .estimate_first     (estimate_first[0]),
    .estimates_done     (estimates_done[0]),
    .estimates_complete (estimates_complete[0]),
    .estimate_early     (estimate_early[0]),
    .responses_ready    (responses_ready[0]),
    .engine_start       (engine_start),
    .rows_done          (rows_done),
    .busy               (busy[0]),
    .resp_read_enable   (resp_read_enable),
    .resp_read_address  (resp_read_address),
    .resp_read_data     (resp_read_data[0]),
    .proof_memory_word  (memory_word),
    .proof_state        (state[0]),
    .proof_gated_clk    (gated_clk[0]),
    .proof_loaded       (loaded[0]),
    .proof_memory_port  (memory_port[0]),
    .proof_control      (control[0]),
    .proof_pipeline     (pipeline[0]),
    .proof_data         (data[0])
  );

  zfeq_response_builder_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .est_valid          (est_valid),
    .est_data           (est_data),
    .enable             (enable),
    .restart            (restart),
    .k_minus_1          (k_minus_1),
    .codes              (codes),
    .scramble           (scramble),
    .estimate_first     (estimate_first[1]),
    .estimates_done     (estimates_done[1]),
    .estimates_complete (estimates_complete[1]),
    .estimate_early     (estimate_early[1]),
    .responses_ready    (responses_ready[1]),
    .engine_start       (engine_start),
    .rows_done          (rows_done),
    .busy               (busy[1]),
    .resp_read_enable   (resp_read_enable),
    .resp_read_address  (resp_read_address),
    .resp_read_data     (resp_read_data[1]),
    .proof_memory_word  (memory_word),
    .proof_state        (state[1]),
    .proof_gated_clk    (gated_clk[1]),
    .proof_loaded       (loaded[1]),
    .proof_memory_port  (memory_port[1]),
    .proof_control      (control[1]),
    .proof_pipeline     (pipeline[1]),
    .proof_data         (data[1])
  );

  // ENVIRONMENT
  // Scan is off in normal operation, and the trace starts in reset. Every other input is free in every step.
  logic started;

  proof_step_register u_started (
    .global_clock (global_clock),
    .d            (1'b1),
    .q            (started)
  );

  always @* begin
    assume (!scan_en);
    if (!started)
      assume (!rst_n);
  end

  // PROPERTIES
  // The macros see the same accesses, and resp_read_data matches from the gated edge after the first macro read
  // since reset, which comes before READY. The register groups make the proof inductive. The gated clocks differ
  // only in the clk high phase that follows a reset release on a rising clk edge, while both builders are idle.
  // Bits of control: 0 loaded, 1 macro read since reset, 4:2 read_valid_q, 73 result_pending_q.
  logic clk_seen = 1'b0;

  always_ff @(posedge clk)
    clk_seen <= 1'b1;

  always @* begin
    assert (estimate_first[0] == estimate_first[1]);
    assert (estimates_done[0] == estimates_done[1]);
    assert (estimates_complete[0] == estimates_complete[1]);
    assert (estimate_early[0] == estimate_early[1]);
    assert (responses_ready[0] == responses_ready[1]);
    assert (busy[0] == busy[1]);
    assert (state[0] == state[1]);
    assert (memory_port[0] == memory_port[1]);
    assert (!memory_port[0][59] || gated_clk[0] == gated_clk[1]);
    assert (loaded[0] == loaded[1]);
    assert (!loaded[0] || control[0][1]);
    assert (!control[0][2] || memory_port[0][59:58] == 2'b10);
    assert (!control[0][3] || control[0][1]);
    assert (!control[0][4] || loaded[0]);
    assert (!control[0][73] || loaded[0]);
    assert (!(state[0] inside {2'd2, 2'd3}) || loaded[0]);
    if (loaded[0])
      assert (resp_read_data[0] == resp_read_data[1]);

    assert (control[0] == control[1]);
    assert (pipeline[0] == pipeline[1]);
    assert (data[0][167:24] == data[1][167:24]);
    if (clk_seen)
      assert (data[0][23:0] == data[1][23:0]);
    if (gated_clk[0] != gated_clk[1])
      assert (state[0] == 2'd0 && !busy[0] && memory_port[0][59:58] == 2'b00 && control[0][4:0] == 5'd0
              && !loaded[0]);
  end

endmodule
