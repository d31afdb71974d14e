  // DIAGONAL QUEUE
  // Credits cover the queue and the retiring pairs in the vectoring unit. The queue is popped at least every
  // third cycle while it holds an entry, so it fills faster than that only from the pairs in the last stages.
  always @* begin
    if (rst_n) begin
      assert (diag_used_q <= 3'(DIAG_DEPTH));
      assert ({1'b0, diag_used_q} == {1'b0, diag_count} + proof_retiring);
      assert (retire_turn_q != 2'd3);
      assert (diag_count == '0 || (busy_q && !done_q));
      if (retire_turn_q != 2'd2)
        assert (diag_count + 3'(vector_valid[12] && vector_retire[12]) <= 3'd3);
      if (retire_turn_q == 2'd0)
        assert (diag_count + 3'(vector_valid[12] && vector_retire[12]) + 3'(vector_valid[11] && vector_retire[11])
                <= 3'd3);
      assert (diag_count < 3'd4);
    end
  end

  // BEFORE THE FIRST RUN
  // No element retires and no run ends before the first engine start after reset. The back substitution's proof
  // takes this as given.
  logic proof_run_started_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      proof_run_started_q <= 1'b0;
    else if (engine_start)
      proof_run_started_q <= 1'b1;
  end

  always @* begin
    if (rst_n && !proof_run_started_q)
      assert (!busy_q && !done_q && !retire_valid_q && diag_count == '0 && lane_count[0] == '0 && lane_count[1] == '0);
  end

