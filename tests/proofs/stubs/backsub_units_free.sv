// Reciprocal and substitution datapath for proofs, with outputs free in every cycle.
module zfeq_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        load,
  input  logic [31:0] operand,
  output logic [31:0] inverse,
  output logic        busy
);

  (* anyseq *) logic [31:0] free_inverse;
  (* anyseq *) logic        free_busy;

  assign inverse = free_inverse;
  assign busy    = free_busy;

endmodule

module zfeq_substitution_datapath (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        select_init,
  input  logic        select_mac,
  input  logic        select_real,
  input  logic        select_imag,
  input  logic [31:0] element,
  input  logic [3:0]  column,
  input  logic [31:0] inverse,
  output logic        result_valid,
  output logic [23:0] result_data
);

  (* anyseq *) logic        free_valid;
  (* anyseq *) logic [23:0] free_data;

  assign result_valid = free_valid;
  assign result_data  = free_data;

endmodule
