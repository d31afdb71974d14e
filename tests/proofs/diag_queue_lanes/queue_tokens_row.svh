  // ROW TOKENS AND PIPELINES
  // A row holds one token at a time until its last pivot: its x, a pair before the announcement, a forward still
  // to issue, or a forward in a lane. The facts are proved for one row, which is any row.
  logic [SLOT_BITS-1:0] proof_row;

  always_ff @(posedge clk)
    proof_row <= proof_row;

  always @* begin
    if (rst_n) begin
      if (row_active_q[proof_row]) begin
        assert (next_pivot_q[proof_row] >= row_first_q[proof_row]
                && next_pivot_q[proof_row] <= row_last_q[proof_row] + 8'd1);
      end else begin
        assert (!pivot_x_valid_q[proof_row] && !awaiting_phase_q[proof_row] && !proof_forward_task[proof_row]
                && !proof_forward[proof_row]);
        assert (!proof_pair[proof_row]);
        for (int l = 0; l < LANES; l++)
          assert (!task_active_q[l][proof_row]);
      end
      if (pivot_x_valid_q[proof_row])
        assert (!awaiting_phase_q[proof_row] && !proof_forward_task[proof_row] && !proof_forward[proof_row]
                && !proof_pair[proof_row]);
      if (awaiting_phase_q[proof_row])
        assert (!proof_forward_task[proof_row] && !proof_forward[proof_row]);
      if (proof_forward_task[proof_row])
        assert (!proof_forward[proof_row] && !(task_forward_q[0][proof_row] && task_forward_q[1][proof_row]));
      assert (awaiting_phase_q[proof_row] == proof_early_pair[proof_row]);
      if (next_pivot_q[proof_row] == row_last_q[proof_row] + 8'd1)
        assert (!pivot_x_valid_q[proof_row] && !proof_forward_task[proof_row] && !proof_forward[proof_row]);
      if (proof_pair[proof_row])
        assert (next_pivot_q[proof_row] != row_first_q[proof_row]);
      for (int l = 0; l < LANES; l++) begin
        if (task_forward_q[l][proof_row])
          assert (task_active_q[l][proof_row]);
        if (task_active_q[l][proof_row])
          assert (!awaiting_phase_q[proof_row] && next_pivot_q[proof_row] != row_first_q[proof_row]
                  && task_pivot_q[proof_row] == next_pivot_q[proof_row] - 8'd1);
        if (row_lane_done_q[proof_row][l])
          assert (!task_active_q[l][proof_row] && !proof_pair[proof_row]
                  && next_pivot_q[proof_row] == row_last_q[proof_row] + 8'd1);
      end

      // at most one pair of the row, and at most one forward of the row
      for (int i = 0; i < PAIR_STAGES; i++) begin
        if (vector_valid[i] && proof_pair_row[i] == proof_row) begin
          assert (row_active_q[proof_row]);
          if (i <= 4)
            assert (proof_pair_pivot[i] == next_pivot_q[proof_row] - 8'd1);
          for (int k = i + 1; k < PAIR_STAGES; k++)
            assert (!(vector_valid[k] && proof_pair_row[k] == proof_row));
        end
      end
      for (int e = 0; e < ENTRIES; e++)
        if (proof_entry_forward[e] && proof_entry_row[e] == proof_row)
          for (int f = e + 1; f < ENTRIES; f++)
            assert (!(proof_entry_forward[f] && proof_entry_row[f] == proof_row));

      for (int l = 0; l < LANES; l++) begin
        for (int j = 0; j < LANE_STAGES; j++) begin
          if (lane_valid[l][j] && proof_entry_row[l*LANE_STAGES+j] == proof_row) begin
            assert (row_active_q[proof_row]);
            assert (!row_lane_done_q[proof_row][l]);
            if (proof_entry_tag[l*LANE_STAGES+j][TAG_ROW_DONE]) begin
              assert (!task_active_q[l][proof_row]);
              assert (next_pivot_q[proof_row] == row_last_q[proof_row] + 8'd1);
              for (int y = 0; y < j; y++)
                assert (!(lane_valid[l][y] && proof_entry_row[l*LANE_STAGES+y] == proof_row));
            end
            // a pair of the same row is at least six stages further on
            if (proof_entry_tag[l*LANE_STAGES+j][TAG_FORWARD] || proof_entry_tag[l*LANE_STAGES+j][TAG_ROW_DONE])
              for (int i = 0; i < PAIR_STAGES; i++)
                if (vector_valid[i] && proof_pair_row[i] == proof_row)
                  assert (i >= j + 6);
          end
        end
      end
    end
  end

