// Vectoring unit, rotation lanes, pending-row banks, retire buffers and window macros for proofs, with outputs free
// in every cycle.
module zfeq_vectoring #(
  parameter int SLOTS     = 24,
  parameter int TAG_WIDTH = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  pair_valid,
  input  logic [4:0]            pair_slot,
  input  logic [31:0]           pair_x,
  input  logic                  pair_retire,
  input  logic [TAG_WIDTH-1:0]  pair_tag,
  output logic                  announce_valid,
  output logic [TAG_WIDTH-1:0]  announce_tag,
  output logic [4:0]            announce_slot,
  output logic                  phase_valid,
  output logic [TAG_WIDTH-1:0]  phase_tag,
  output logic                  phase_quadrant,
  output logic [13:0]           phase_bits,
  output logic                  theta_valid,
  output logic [TAG_WIDTH-1:0]  theta_tag,
  output logic [13:0]           theta_bits,
  output logic                  diag_valid,
  output logic [TAG_WIDTH-1:0]  diag_tag,
  output logic                  diag_retire,
  output logic [15:0]           diag_value
);

  (* anyseq *) logic                 free_announce_valid;
  (* anyseq *) logic [TAG_WIDTH-1:0] free_announce_tag;
  (* anyseq *) logic [4:0]           free_announce_slot;
  (* anyseq *) logic                 free_phase_valid;
  (* anyseq *) logic [TAG_WIDTH-1:0] free_phase_tag;
  (* anyseq *) logic                 free_phase_quadrant;
  (* anyseq *) logic [13:0]          free_phase_bits;
  (* anyseq *) logic                 free_theta_valid;
  (* anyseq *) logic [TAG_WIDTH-1:0] free_theta_tag;
  (* anyseq *) logic [13:0]          free_theta_bits;
  (* anyseq *) logic                 free_diag_valid;
  (* anyseq *) logic [TAG_WIDTH-1:0] free_diag_tag;
  (* anyseq *) logic                 free_diag_retire;
  (* anyseq *) logic [15:0]          free_diag_value;

  assign announce_valid = free_announce_valid;
  assign announce_tag   = free_announce_tag;
  assign announce_slot  = free_announce_slot;
  assign phase_valid    = free_phase_valid;
  assign phase_tag      = free_phase_tag;
  assign phase_quadrant = free_phase_quadrant;
  assign phase_bits     = free_phase_bits;
  assign theta_valid    = free_theta_valid;
  assign theta_tag      = free_theta_tag;
  assign theta_bits     = free_theta_bits;
  assign diag_valid     = free_diag_valid;
  assign diag_tag       = free_diag_tag;
  assign diag_retire    = free_diag_retire;
  assign diag_value     = free_diag_value;

endmodule

module zfeq_rotation_lane #(
  parameter int SLOT_BITS = 3,
  parameter int TAG_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [31:0]           in_x,
  input  logic                  in_quadrant,
  input  logic [13:0]           in_phase,
  input  logic [SLOT_BITS-1:0]  in_slot,
  input  logic [7:0]            in_address,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  output logic                  read_enable,
  output logic [7:0]            read_address,
  input  logic [31:0]           read_data,
  output logic [SLOT_BITS-1:0]  theta_slot,
  input  logic [13:0]           theta_bits,
  output logic                  out_valid,
  output logic [31:0]           out_r,
  output logic [31:0]           out_x,
  output logic [SLOT_BITS-1:0]  out_slot,
  output logic [7:0]            out_address,
  output logic [TAG_WIDTH-1:0]  out_tag
);

  (* anyseq *) logic                 free_read_enable;
  (* anyseq *) logic [7:0]           free_read_address;
  (* anyseq *) logic [SLOT_BITS-1:0] free_theta_slot;
  (* anyseq *) logic                 free_out_valid;
  (* anyseq *) logic [31:0]          free_out_r;
  (* anyseq *) logic [31:0]          free_out_x;
  (* anyseq *) logic [SLOT_BITS-1:0] free_out_slot;
  (* anyseq *) logic [7:0]           free_out_address;
  (* anyseq *) logic [TAG_WIDTH-1:0] free_out_tag;

  assign read_enable  = free_read_enable;
  assign read_address = free_read_address;
  assign theta_slot   = free_theta_slot;
  assign out_valid    = free_out_valid;
  assign out_r        = free_out_r;
  assign out_x        = free_out_x;
  assign out_slot     = free_out_slot;
  assign out_address  = free_out_address;
  assign out_tag      = free_out_tag;

endmodule

module zfeq_pending_bank #(
  parameter int ROWS      = 8,
  parameter int DEPTH     = 9,
  parameter int SLOT_BITS = $clog2(ROWS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic [SLOT_BITS-1:0] clear_slot,
  input  logic                 row_push,
  input  logic [SLOT_BITS-1:0] row_slot,
  input  logic [31:0]          row_data,
  input  logic                 lane_push,
  input  logic [SLOT_BITS-1:0] lane_slot,
  input  logic [31:0]          lane_data,
  input  logic                 pop,
  input  logic [SLOT_BITS-1:0] pop_slot,
  output logic [31:0]          pop_data,
  output logic [ROWS-1:0]      filled
);

  (* anyseq *) logic [31:0]     free_data;
  (* anyseq *) logic [ROWS-1:0] free_filled;

  assign pop_data = free_data;
  assign filled = free_filled;

endmodule

module zfeq_sram_2p_256x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  (* anyseq *) logic [31:0] free_data;

  assign read_data = free_data;

endmodule
