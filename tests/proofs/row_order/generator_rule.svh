  // PROOF
  // The slot's last row is the last one until the next engine start, and rows start below column 176.
  logic last_row_taken_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_row_taken_q <= 1'b0;
    else if (engine_start)
      last_row_taken_q <= 1'b0;
    else if (row_valid && row_ready && row_first && row_slot_last)
      last_row_taken_q <= 1'b1;
  end

  always @* begin
    if (rst_n) begin
      assert (!(last_row_taken_q && row_valid && row_first));
      assert (!(row_valid && row_first && row_first_column >= 8'd176));
    end
  end

