// Retire buffer for proofs, with outputs free in every cycle.
module zfeq_retire_buffer #(
  parameter int WIDTH = 45,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  (* anyseq *) logic [WIDTH-1:0] free_data;
  (* anyseq *) logic             free_empty;

  assign pop_data = free_data;
  assign empty = free_empty;

endmodule
