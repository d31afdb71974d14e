  // ENGINE AND ROW ORDER
  always @* begin
    if (rst_n) begin
      assert (state_q inside {STATE_CLEAR, STATE_IDLE, STATE_RUN});
      assert (state_q != STATE_RUN || busy_q);
      assert (!start_pending_q || (busy_q && state_q == STATE_CLEAR));
      assert (!done_q || !busy_q);
      assert (row_count_q <= (SLOT_BITS+1)'(ROWS));
      assert (tail_q == head_q + SLOT_BITS'(row_count_q));
      assert (!last_row_done_q || (row_active_q == '0 && proof_last_row_taken));
      for (int s = 0; s < ROWS; s++) begin
        assert (row_active_q[s] == ((SLOT_BITS+1)'(SLOT_BITS'(SLOT_BITS'(s) - head_q)) < row_count_q));
        if (row_active_q[s]) begin
          assert (state_q == STATE_RUN);
          assert (row_first_q[s] < 8'd176);
          assert (row_last_q[s] >= row_first_q[s] && row_last_q[s] < 8'd192);
          if (row_slot_last_q[s])
            assert (SLOT_BITS'(s) == tail_q - SLOT_BITS'(1) && proof_last_row_taken);
        end
      end
    end
  end

