  // ROW TOKENS AND PIPELINES
  // A row holds one token at a time until its last pivot: its x, a pair before the announcement, a forward still
  // to issue, or a forward in a lane. Here the facts are taken for every row, as diag_queue_tokens proves them
  // for any one row.
  always @* begin
    if (rst_n) begin
      for (int s = 0; s < ROWS; s++) begin
        if (row_active_q[s]) begin
          assert (next_pivot_q[s] >= row_first_q[s] && next_pivot_q[s] <= row_last_q[s] + 8'd1);
        end else begin
          assert (!pivot_x_valid_q[s] && !awaiting_phase_q[s] && !proof_forward_task[s] && !proof_forward[s]);
          assert (!proof_pair[s]);
          for (int l = 0; l < LANES; l++)
            assert (!task_active_q[l][s]);
        end
        if (pivot_x_valid_q[s])
          assert (!awaiting_phase_q[s] && !proof_forward_task[s] && !proof_forward[s] && !proof_pair[s]);
        if (awaiting_phase_q[s])
          assert (!proof_forward_task[s] && !proof_forward[s]);
        if (proof_forward_task[s])
          assert (!proof_forward[s] && !(task_forward_q[0][s] && task_forward_q[1][s]));
        assert (awaiting_phase_q[s] == proof_early_pair[s]);
        if (next_pivot_q[s] == row_last_q[s] + 8'd1)
          assert (!pivot_x_valid_q[s] && !proof_forward_task[s] && !proof_forward[s]);
        if (proof_pair[s])
          assert (next_pivot_q[s] != row_first_q[s]);
        for (int l = 0; l < LANES; l++) begin
          if (task_forward_q[l][s])
            assert (task_active_q[l][s]);
          if (task_active_q[l][s])
            assert (!awaiting_phase_q[s] && next_pivot_q[s] != row_first_q[s]
                    && task_pivot_q[s] == next_pivot_q[s] - 8'd1);
          if (row_lane_done_q[s][l])
            assert (!task_active_q[l][s] && !proof_pair[s] && next_pivot_q[s] == row_last_q[s] + 8'd1);
        end
      end

      // at most one pair of a row, and at most one forward of a row
      for (int i = 0; i < PAIR_STAGES; i++) begin
        if (vector_valid[i]) begin
          assert (row_active_q[proof_pair_row[i]]);
          if (i <= 4)
            assert (proof_pair_pivot[i] == next_pivot_q[proof_pair_row[i]] - 8'd1);
          for (int k = i + 1; k < PAIR_STAGES; k++)
            assert (!(vector_valid[k] && proof_pair_row[k] == proof_pair_row[i]));
        end
      end
      for (int e = 0; e < ENTRIES; e++)
        if (proof_entry_forward[e])
          for (int f = e + 1; f < ENTRIES; f++)
            assert (!(proof_entry_forward[f] && proof_entry_row[f] == proof_entry_row[e]));

      for (int l = 0; l < LANES; l++) begin
        for (int j = 0; j < LANE_STAGES; j++) begin
          if (lane_valid[l][j]) begin
            assert (row_active_q[proof_entry_row[l*LANE_STAGES+j]]);
            assert (!row_lane_done_q[proof_entry_row[l*LANE_STAGES+j]][l]);
            if (proof_entry_tag[l*LANE_STAGES+j][TAG_ROW_DONE]) begin
              assert (!task_active_q[l][proof_entry_row[l*LANE_STAGES+j]]);
              assert (next_pivot_q[proof_entry_row[l*LANE_STAGES+j]]
                      == row_last_q[proof_entry_row[l*LANE_STAGES+j]] + 8'd1);
              for (int y = 0; y < j; y++)
                assert (!(lane_valid[l][y] && proof_entry_row[l*LANE_STAGES+y] == proof_entry_row[l*LANE_STAGES+j]));
            end
            // a pair of the same row is at least six stages further on
            if (proof_entry_tag[l*LANE_STAGES+j][TAG_FORWARD] || proof_entry_tag[l*LANE_STAGES+j][TAG_ROW_DONE])
              for (int i = 0; i < PAIR_STAGES; i++)
                if (vector_valid[i] && proof_pair_row[i] == proof_entry_row[l*LANE_STAGES+j])
                  assert (i >= j + 6);
          end
        end
      end
    end
  end

