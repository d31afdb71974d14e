module proof_top (
  input  logic global_clock,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        engine_start,
  input  logic [2:0]  engine_k_minus_1,
  input  logic        fin_held,

  input  logic        row_valid,
  input  logic [31:0] row_data,
  input  logic [7:0]  row_column,
  input  logic        row_rhs,
  input  logic        row_rhs_index,
  input  logic        row_first,
  input  logic [7:0]  row_first_column,
  input  logic        row_short,
  input  logic        row_retire,
  input  logic        row_slot_last
);

  logic clk;

  proof_clock u_clock (
    .global_clock (global_clock),
    .clk          (clk)
  );

  // GIVENS CONTROL
  logic engine_done;
  logic engine_busy;
  logic fin_free;

  // The back substitution drives fin_free this way.
  assign fin_free = !fin_held && !engine_done;

  zfeq_givens_control u_givens_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .engine_start     (engine_start),
    .engine_k_minus_1 (engine_k_minus_1),
    .engine_done      (engine_done),
    .engine_busy      (engine_busy),
    .engine_cycles    (),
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
    .retire_valid     (),
    .retire_pivot     (),
    .retire_index     (),
    .retire_data      ()
  );

  // ENVIRONMENT
  // Scan is off in normal operation, and the trace starts in reset. The slot control never starts a busy engine,
  // and the finished rows are never held while the engine is busy. Both rules are proved by fin_guard.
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
    if (rst_n) begin
      assume (!(engine_start && engine_busy));
      assume (!(engine_busy && fin_held));
    end
  end

endmodule
