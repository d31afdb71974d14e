module proof_top (
  input  logic global_clock,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_k_minus_1,
  input  logic [31:0] cfg_codes,
  input  logic [15:0] cfg_scramble,
  input  logic        sts_req,

  input  logic        sample_first,
  input  logic        last_chip,
  input  logic        middle_chip,
  input  logic        middle_gap,
  input  logic        overrun,
  input  logic        estimate_first,
  input  logic        estimates_done,
  input  logic        estimates_complete,
  input  logic        estimate_early,
  input  logic        responses_ready,
  input  logic        rows_done,
  input  logic        row_generator_busy,
  input  logic        units_busy,
  input  logic        slot_sent,
  input  logic        slot_late,

  input  logic        row_valid,
  input  logic [31:0] row_data,
  input  logic [7:0]  row_column,
  input  logic        row_rhs,
  input  logic        row_rhs_index,
  input  logic        row_first,
  input  logic [7:0]  row_first_column,
  input  logic        row_short,
  input  logic        row_retire,
  input  logic        row_slot_last,

  input  logic        reorder_free
);

  logic clk;

  proof_clock u_clock (
    .global_clock (global_clock),
    .clk          (clk)
  );

  // UNITS
  logic        engine_start;
  logic [2:0]  engine_k_minus_1;
  logic        engine_done;
  logic        engine_busy;
  logic [23:0] engine_cycles;
  logic        fin_free;
  logic        fin_held;
  logic        retire_valid;
  logic [7:0]  retire_pivot;
  logic [4:0]  retire_index;
  logic [31:0] retire_data;

  zfeq_slot_control u_slot_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_req            (cfg_req),
    .cfg_enable         (cfg_enable),
    .cfg_k_minus_1      (cfg_k_minus_1),
    .cfg_codes          (cfg_codes),
    .cfg_scramble       (cfg_scramble),
    .cfg_ack            (),
    .sts_req            (sts_req),
    .sts_ack            (),
    .sts_snapshot       (),
    .enable             (),
    .restart            (),
    .sample_first       (sample_first),
    .last_chip          (last_chip),
    .middle_chip        (middle_chip),
    .middle_gap         (middle_gap),
    .overrun            (overrun),
    .estimate_first     (estimate_first),
    .estimates_done     (estimates_done),
    .estimates_complete (estimates_complete),
    .estimate_early     (estimate_early),
    .responses_ready    (responses_ready),
    .rows_done          (rows_done),
    .row_generator_busy (row_generator_busy),
    .response_k_minus_1 (),
    .response_codes     (),
    .response_scramble  (),
    .fin_free           (fin_free),
    .engine_busy        (engine_busy),
    .engine_cycles      (engine_cycles),
    .engine_start       (engine_start),
    .engine_k_minus_1   (engine_k_minus_1),
    .slot_sent          (slot_sent),
    .slot_late          (slot_late),
    .units_busy         (units_busy)
  );

  zfeq_givens_control u_givens_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .engine_start     (engine_start),
    .engine_k_minus_1 (engine_k_minus_1),
    .engine_done      (engine_done),
    .engine_busy      (engine_busy),
    .engine_cycles    (engine_cycles),
    .row_valid        (row_valid),
    .row_ready        (),
    .row_data         (row_data),
    .row_column       (row_column),
    .row_rhs          (row_rhs),
    .row_rhs_index    (row_rhs_index),
    .row_first        (row_first),
    .row_first_column (row_first_column),
    .row_short        (row_short),
    .row_retire       (row_retire),
    .row_slot_last    (row_slot_last),
    .fin_free         (fin_free),
    .retire_valid     (retire_valid),
    .retire_pivot     (retire_pivot),
    .retire_index     (retire_index),
    .retire_data      (retire_data)
  );

  zfeq_back_substitution u_back_substitution (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .engine_start     (engine_start),
    .engine_k_minus_1 (engine_k_minus_1),
    .engine_done      (engine_done),
    .retire_valid     (retire_valid),
    .retire_pivot     (retire_pivot),
    .retire_index     (retire_index),
    .retire_data      (retire_data),
    .fin_free         (fin_free),
    .reorder_free     (reorder_free),
    .result_valid     (),
    .result_index     (),
    .result_block     (),
    .result_data      (),
    .result_k_minus_1 (),
    .backsub_done     (),
    .proof_fin_held   (fin_held)
  );

  // ENVIRONMENT
  // Scan is off in normal operation, and the trace starts in reset.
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
  // An engine run ends, and an element retires, only while the finished rows are free. The other lines make it
  // inductive.
  always @* begin
    if (rst_n) begin
      assert (!(engine_done && fin_held));
      assert (!(engine_start && engine_busy));
      assert (!(engine_start && fin_held));
      assert (!(engine_start && engine_done));
      assert (!(engine_done && engine_busy));
      assert (!(engine_busy && fin_held));
      assert (!(retire_valid && fin_held));
    end
  end

endmodule
