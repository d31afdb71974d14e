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
  logic row_ready;
  logic last_row_taken_q;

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
    .row_ready        (row_ready),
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
    .retire_data      (),
    .proof_last_row_taken (last_row_taken_q)
  );

  // ROW RULE
  // The slot's last row is the last one until the next engine start, and rows start below column 176, the end of
  // the widest slot. The row_order proof shows both on the row generator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_row_taken_q <= 1'b0;
    else if (engine_start)
      last_row_taken_q <= 1'b0;
    else if (row_valid && row_ready && row_first && row_slot_last)
      last_row_taken_q <= 1'b1;
  end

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
      assume (!(row_valid && row_first && last_row_taken_q));
      assume (!(row_valid && row_first && row_first_column >= 8'd176));
    end
  end

endmodule
