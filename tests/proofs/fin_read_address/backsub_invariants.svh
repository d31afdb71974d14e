  // RETIRE RULES
  // Nothing retires or ends before the first engine start after reset, which diag_queue_lanes proves on the Givens
  // control. The other lines are the unit's own rules on the retire stream, from its assertions, and are not proved
  // on the Givens control.
  logic run_started_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      run_started_q <= 1'b0;
    else if (engine_start)
      run_started_q <= 1'b1;
  end

  always @* begin
    if (rst_n && !run_started_q)
      assume (!retire_valid && !engine_done);
    if (rst_n && retire_valid) begin
      assume (retire_pivot <= retire_top_row);
      assume (retire_pivot <= next_pivot);
      assume (retire_new || next_pivot - retire_pivot <= 8'(ROW_TABLE));
      assume (retire_index[4] ? retire_index[3:1] == 3'd0 : retire_index < element_length - 5'd2);
    end
    if (rst_n && engine_done)
      assume (next_pivot == retire_top_row + 8'd1);
  end

  // ROW BASES
  // Row sK + k starts at element s(2K^2 + 2K - K(K-1)/2) + k(2K + 2) - k(k-1)/2, and the rows of the last symbol
  // are K shorter. Symbol 22 stands for the end of the last row.
  function automatic logic [11:0] base_of(input logic [4:0] symbol, input logic [2:0] code,
                                          input logic [2:0] k_minus_1);
    logic [11:0] codes;
    logic [11:0] per_symbol;
    logic [11:0] rows;
    codes = 12'(k_minus_1) + 12'd1;
    per_symbol = codes * (codes + codes + 12'd2) - ((codes * (codes - 12'd1)) >> 1);
    if (symbol < LAST_SYMBOL) begin
      rows = 12'(code);
      return 12'(symbol) * per_symbol + rows * (codes + codes + 12'd2) - ((rows * (rows - 12'd1)) >> 1);
    end
    rows = (symbol == LAST_SYMBOL) ? 12'(code) : codes;
    return 12'd21 * per_symbol + rows * (codes + 12'd2) - ((rows * (rows - 12'd1)) >> 1);
  endfunction

  logic [7:0]  retire_codes;
  logic [7:0]  solve_codes;
  logic [2:0]  last_entry;
  logic [4:0]  last_symbol;
  logic [2:0]  last_code;

  always_comb begin
    retire_codes = 8'(retire_k_minus_1) + 8'd1;
    solve_codes  = 8'(solve_k_minus_1) + 8'd1;
    last_entry   = 3'(next_pivot - 8'd1);
    if (next_code == 3'd0) begin
      last_symbol = next_symbol - 5'd1;
      last_code   = retire_k_minus_1;
    end else begin
      last_symbol = next_symbol;
      last_code   = next_code - 3'd1;
    end
  end

  // retire side
  always @* begin
    if (rst_n && !run_started_q)
      assert (next_pivot == 8'd0 && !pending && !solving);
    if (rst_n && run_started_q) begin
      assert (next_code <= retire_k_minus_1);
      assert (next_symbol <= LAST_SYMBOL || (next_symbol == LAST_SYMBOL + 5'd1 && next_code == 3'd0));
      assert (next_pivot == 8'(next_symbol) * retire_codes + 8'(next_code));
      assert (next_base == base_of(next_symbol, next_code, retire_k_minus_1));
      assert (next_length == row_length(next_symbol, next_code, retire_k_minus_1));
      if (next_pivot != 8'd0) begin
        assert (13'(row_base_table[last_entry]) + 13'(row_length_table[last_entry]) == 13'(next_base));
        assert (row_length_table[last_entry] == row_length(last_symbol, last_code, retire_k_minus_1));
      end
      for (int i = 0; i < ROW_TABLE; i++)
        if (next_pivot >= 8'(ROW_TABLE) || 8'(i) < next_pivot)
          assert (13'(row_base_table[i]) + 13'(row_length_table[i]) <= 13'(next_base));
    end
    if (rst_n && retire_valid)
      assert (retire_element[11:9] < 3'(MACROS));
  end

  // solve side
  always @* begin
    if (rst_n) begin
      if (pending || solving)
        assert (top_base == base_of(LAST_SYMBOL, solve_k_minus_1, solve_k_minus_1));
      if (solving) begin
        assert (row_code <= solve_k_minus_1 && row_symbol <= LAST_SYMBOL);
        assert (row == 8'(row_symbol) * solve_codes + 8'(row_code));
        assert (row_base == base_of(row_symbol, row_code, solve_k_minus_1));
        assert (row_len == row_length(row_symbol, row_code, solve_k_minus_1));
        if (state == ROW_MAC)
          assert (distance != 4'd0 && 5'(distance) <= row_len - 5'd3);
      end
      if (slot_read || slot_write)
        assert (slot_element[11:9] < 3'(MACROS));
    end
  end

  // read pipeline
  always @* begin
    if (rst_n) begin
      if (slot_capture.kind inside {SLOT_DIAG, SLOT_INIT, SLOT_MAC})
        assert (slot_capture.macro < 3'(MACROS) && read_through[slot_capture.macro] == read_data[slot_capture.macro]
                && solving);
      if (slot_request.kind inside {SLOT_DIAG, SLOT_INIT, SLOT_MAC})
        assert (slot_request.macro < 3'(MACROS) && request_enable[slot_request.macro] && !request_write && solving);
      assert (!(solving && pending));
      assert (!solving || fin_held);
      assert (!pending || fin_held);
      assert (state <= DRAIN);
    end
  end

