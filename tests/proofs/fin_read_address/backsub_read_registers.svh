  // PROOF
  // Read data is taken only as the diagonal operand or by an INIT or MAC slot, and there both read registers must
  // agree, so the mutant's extra loads never reach the reciprocal or the datapath.
  always_ff @(posedge gated_clk)
    capture_through <= read_through;

  always_comb begin
    selected_through = capture_through[0];
    for (int i = 1; i < MACROS; i++)
      if (slot_select.macro == 3'(i)) selected_through = capture_through[i];
  end

  assign element_through = slot_select.half ? selected_through[63:32] : selected_through[31:0];

  logic solving;

  assign solving = state inside {TOP_DIAG, ROW_INIT, ROW_MAC, TAIL_DIAG, TAIL_WAIT, RECIP_REAL, RECIP_IMAG};

  always @* begin
    if (rst_n && slot_select.kind inside {SLOT_DIAG, SLOT_INIT, SLOT_MAC})
      assert (element_through == element);
  end

  assign proof_fin_held = fin_held;
