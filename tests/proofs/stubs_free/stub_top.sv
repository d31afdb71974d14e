module stub_top (
  input logic clk
);

  // VECTORING AND LANES
  logic        diag_valid;
  logic        diag_retire;
  logic [10:0] diag_tag;
  logic [15:0] diag_value;

  zfeq_vectoring #(
    .SLOTS     (24),
    .TAG_WIDTH (11)
  ) u_vectoring (
    .clk            (clk),
    .rst_n          (1'b1),
    .clear          (1'b0),
    .pair_valid     (1'b0),
    .pair_slot      (5'd0),
    .pair_x         (32'd0),
    .pair_retire    (1'b0),
    .pair_tag       (11'd0),
    .announce_valid (),
    .announce_tag   (),
    .announce_slot  (),
    .phase_valid    (),
    .phase_tag      (),
    .phase_quadrant (),
    .phase_bits     (),
    .theta_valid    (),
    .theta_tag      (),
    .theta_bits     (),
    .diag_valid     (diag_valid),
    .diag_tag       (diag_tag),
    .diag_retire    (diag_retire),
    .diag_value     (diag_value)
  );

  logic       out_valid [2];
  logic [7:0] out_tag   [2];
  logic [2:0] out_slot  [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    zfeq_rotation_lane #(
      .SLOT_BITS (3),
      .TAG_WIDTH (8)
    ) u_lane (
      .clk          (clk),
      .rst_n        (1'b1),
      .in_valid     (1'b0),
      .in_x         (32'd0),
      .in_quadrant  (1'b0),
      .in_phase     (14'd0),
      .in_slot      (3'd0),
      .in_address   (8'd0),
      .in_tag       (8'd0),
      .read_enable  (),
      .read_address (),
      .read_data    (32'd0),
      .theta_slot   (),
      .theta_bits   (14'd0),
      .out_valid    (out_valid[lane]),
      .out_r        (),
      .out_x        (),
      .out_slot     (out_slot[lane]),
      .out_address  (),
      .out_tag      (out_tag[lane])
    );
  end

  // RETIRE BUFFERS
  logic        empty [2];
  logic [44:0] entry;

  zfeq_retire_buffer #(
    .WIDTH (45),
    .DEPTH (8)
  ) u_lane_buffer (
    .clk       (clk),
    .rst_n     (1'b1),
    .push      (1'b0),
    .push_data (45'd0),
    .pop       (1'b0),
    .pop_data  (entry),
    .empty     (empty[0])
  );

  zfeq_retire_buffer #(
    .WIDTH (24),
    .DEPTH (4)
  ) u_diag_buffer (
    .clk       (clk),
    .rst_n     (1'b1),
    .push      (1'b0),
    .push_data (24'd0),
    .pop       (1'b0),
    .pop_data  (),
    .empty     (empty[1])
  );

  // BACK SUBSTITUTION UNITS
  logic [31:0] inverse;
  logic        busy;
  logic [63:0] word;

  zfeq_reciprocal u_reciprocal (
    .clk     (clk),
    .rst_n   (1'b1),
    .start   (1'b0),
    .load    (1'b0),
    .operand (32'd0),
    .inverse (inverse),
    .busy    (busy)
  );

  zfeq_sram_1p_256x64 u_memory (
    .clk          (clk),
    .enable       (1'b0),
    .write_enable (1'b0),
    .address      (8'd0),
    .write_data   (64'd0),
    .write_mask   (64'd0),
    .read_data    (word)
  );

  // COVERS
  // One output each, because a wire left undriven is folded to a constant where it stands alone.
  always @* begin
    cover (diag_valid);
    cover (diag_retire);
    cover (diag_tag == 11'h5a5);
    cover (diag_value == 16'h1234);
    cover (out_valid[0]);
    cover (out_valid[1]);
    cover (out_tag[0][4]);
    cover (out_tag[1] == 8'h69);
    cover (out_slot[1] == 3'd2);
    cover (!empty[0]);
    cover (!empty[1]);
    cover (entry == 45'h1234_5678_9ab);
    cover (busy);
    cover (inverse == 32'hdeadbeef);
    cover (word == 64'h0123_4567_89ab_cdef);
  end

endmodule
