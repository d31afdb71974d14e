// Registers on the solver's global clock, which this front end honours and the SystemVerilog one does not.
module proof_clock (
  (* gclk *) input wire global_clock,
  output wire clk
);

  // One clk phase per solver step, so a clk cycle takes two steps.
  reg phase = 1'b0;

  always @(posedge global_clock)
    phase <= !phase;

  assign clk = phase;

endmodule

// Starts at 0. The SystemVerilog front end cannot pass parameters to a module it did not read, so there are none.
module proof_step_register (
  (* gclk *) input wire global_clock,
  input  wire d,
  output reg  q
);

  initial q = 1'b0;

  always @(posedge global_clock)
    q <= d;

endmodule
