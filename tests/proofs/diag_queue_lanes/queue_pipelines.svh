  // PROOF
  localparam int PAIR_STAGES = 13;
  localparam int LANE_STAGES = 17;
  localparam int ENTRIES     = LANES * LANE_STAGES;

  // pipeline contents, lane entries numbered l * 17 + stage
  logic [SLOT_BITS-1:0] proof_pair_row   [PAIR_STAGES];
  logic [7:0]           proof_pair_pivot [PAIR_STAGES];
  logic [ENTRIES-1:0]   proof_entry_valid;
  logic [SLOT_BITS-1:0] proof_entry_row  [ENTRIES];
  logic [LANE_TAG-1:0]  proof_entry_tag  [ENTRIES];
  logic [ENTRIES-1:0]   proof_entry_forward;

  for (genvar i = 0; i < PAIR_STAGES; i++) begin : g_pair
    assign proof_pair_row[i]   = vector_tag[i*PAIR_TAG+8 +: SLOT_BITS];
    assign proof_pair_pivot[i] = vector_tag[i*PAIR_TAG +: 8];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar j = 0; j < LANE_STAGES; j++) begin : g_stage
      assign proof_entry_valid[l*LANE_STAGES+j]   = lane_valid[l][j];
      assign proof_entry_row[l*LANE_STAGES+j]     = lane_slot[l][j*SLOT_BITS +: SLOT_BITS];
      assign proof_entry_tag[l*LANE_STAGES+j]     = lane_tag[l][j*LANE_TAG +: LANE_TAG];
      assign proof_entry_forward[l*LANE_STAGES+j] = lane_valid[l][j] && lane_tag[l][j*LANE_TAG+TAG_FORWARD];
    end
  end

  // per row: pairs in the vectoring unit, before their announcement or at all, and forwards in a lane
  logic [ROWS-1:0] proof_early_pair;
  logic [ROWS-1:0] proof_pair;
  logic [ROWS-1:0] proof_forward;
  logic [ROWS-1:0] proof_forward_task;
  logic [3:0]      proof_retiring;

  always_comb begin
    proof_retiring = '0;
    for (int i = 0; i < PAIR_STAGES; i++)
      proof_retiring = proof_retiring + 4'(vector_valid[i] && vector_retire[i]);

    for (int s = 0; s < ROWS; s++) begin
      proof_early_pair[s] = 1'b0;
      proof_pair[s]       = 1'b0;
      proof_forward[s]    = 1'b0;
      for (int i = 0; i < PAIR_STAGES; i++)
        if (vector_valid[i] && proof_pair_row[i] == SLOT_BITS'(s)) begin
          proof_pair[s] = 1'b1;
          if (i <= 4)
            proof_early_pair[s] = 1'b1;
        end
      for (int e = 0; e < ENTRIES; e++)
        if (proof_entry_forward[e] && proof_entry_row[e] == SLOT_BITS'(s))
          proof_forward[s] = 1'b1;
      proof_forward_task[s] = 1'b0;
      for (int l = 0; l < LANES; l++)
        proof_forward_task[s] = proof_forward_task[s] || task_forward_q[l][s];
    end
  end

