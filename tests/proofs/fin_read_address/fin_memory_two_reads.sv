// Finished-row memory for proofs: the stored word is free, and both read registers are kept, the macro's own
// (loaded only when write_enable is 0) and the mutant's (also loaded in a write cycle, with any value).
module zfeq_sram_1p_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,
  output logic [63:0] read_through
);

  (* anyseq *) logic [63:0] stored;
  (* anyseq *) logic [63:0] written;

  always_ff @(posedge clk) begin
    if (enable && write_enable)
      read_through <= written;
    else if (enable)
      read_through <= stored;

    if (enable && !write_enable)
      read_data <= stored;
  end

endmodule
