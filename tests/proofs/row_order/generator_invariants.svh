  // INVARIANTS
  // A stream position is {chip, branch, element}. The issue side runs ahead of the output side by the elements
  // in flight, and ends one position past the last element of chip 351.
  localparam logic [14:0] END_POSITION = {9'd352, 1'b0, 5'd0};

  function automatic logic [14:0] next_position(input logic [14:0] position);
    logic [8:0] chip;
    logic       branch;
    logic [4:0] element;
    logic [4:0] span;
    {chip, branch, element} = position;
    span = ((chip[8:4] != 5'd0) && (chip[3:0] != 4'd15)) ? {codes_q, 1'b0} : {1'b0, codes_q};
    if (element == span + 5'd1) begin
      element = '0;
      if (branch)
        chip = chip + 9'd1;
      branch = !branch;
    end else begin
      element = element + 5'd1;
    end
    next_position = {chip, branch, element};
  endfunction

  logic [14:0] output_position;
  logic [14:0] issue_position;
  logic [14:0] ahead_position;
  logic [2:0]  reads_in_flight;

  always_comb begin
    output_position = {output_chip_q, output_branch_q, output_element_q};
    issue_position  = issue_active_q ? {issue_chip_q, issue_branch_q, issue_element_q} : END_POSITION;
    ahead_position  = output_position;
    for (int n = 1; n <= DEPTH; n++)
      if (3'(n) <= occupancy_q)
        ahead_position = next_position(ahead_position);
    reads_in_flight = 3'(read_valid_q[0]) + 3'(read_valid_q[1]) + 3'(read_valid_q[2]);
  end

  // invariants
  always @* begin
    if (rst_n) begin
      if (last_row_taken_q && output_active_q)
        assert (output_chip_q == LAST_CHIP && output_branch_q && output_element_q != '0);
      if (engine_start)
        assert (!busy);
      assert (occupancy_q <= 3'(DEPTH));
      assert ({1'b0, occupancy_q} == {1'b0, buffered_q} + {1'b0, reads_in_flight});
      if ((row_final_q && row_valid) || rows_done_q)
        assert (!output_active_q && output_position == END_POSITION);
      if (output_active_q) begin
        assert (codes_q != '0);
        assert (output_element_q <= output_span + 5'd1);
        assert (!issue_active_q || issue_element_q <= issue_span + 5'd1);
        assert (output_chip_q <= LAST_CHIP);
        assert (!issue_active_q || issue_chip_q <= LAST_CHIP);
        assert (issue_position == ahead_position);
        assert (symbol_base_q == 8'(codes_q) * 8'(output_chip_q[8:4]));
        assert (previous_base_q == ((output_chip_q[8:4] == 5'd0) ? 8'd0 : symbol_base_q - 8'(codes_q)));
      end else begin
        assert (!issue_active_q && occupancy_q == '0);
      end
      assert (codes_q <= 4'd8);
      assert (row_first_column < 8'd176);
      if (row_valid && row_first)
        assert (output_active_q && output_element_q == 5'd1);
      if (row_valid && row_slot_last)
        assert (output_active_q ? (output_chip_q == LAST_CHIP && output_branch_q) : output_position == END_POSITION);
    end
  end

endmodule
