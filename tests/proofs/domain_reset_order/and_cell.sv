// Behavioural stand-in for the kit's two-input AND, which the clamps instantiate.
module sg13g2_and2_1 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A & B;

endmodule
