#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "lib"))
import copies  # noqa: E402

BACKSUB = "rtl/core/zfeq_back_substitution.sv"
MEMORY = "rtl/lib/zfeq_sram_1p_256x64.sv"

# Every fin macro also hands out the read register of the mutant, which loads the written word in a write cycle.
DECLARATIONS = """  logic [63:0] read_through [MACROS];
  logic [63:0] capture_through [MACROS];
  logic [63:0] selected_through;
  logic [31:0] element_through;

"""

PROPERTIES = """  // PROOF
  // Read data is taken only as the diagonal operand or by an INIT or MAC slot, and there both read registers must
  // agree, so the mutant's write-through never reaches the reciprocal or the datapath. The two lines after the
  // first follow the read down the request and capture stages.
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

  // Not proved here: every solve and retire address lies inside the five macros.
  always @* begin
    if (rst_n && (slot_read || slot_write))
      assume (slot_element[11:9] < 3'(MACROS));
    if (rst_n && retire_valid)
      assume (retire_element[11:9] < 3'(MACROS));
  end

  always @* begin
    if (rst_n) begin
      if (slot_select.kind inside {SLOT_DIAG, SLOT_INIT, SLOT_MAC})
        assert (element_through == element);
      if (slot_capture.kind inside {SLOT_DIAG, SLOT_INIT, SLOT_MAC})
        assert (slot_capture.macro < 3'(MACROS) && read_through[slot_capture.macro] == read_data[slot_capture.macro]
                && solving);
      if (slot_request.kind inside {SLOT_DIAG, SLOT_INIT, SLOT_MAC})
        assert (slot_request.macro < 3'(MACROS) && request_enable[slot_request.macro] && !request_write && solving);
      assert (!(solving && pending));
      assert (!solving || fin_held);
      assert (!pending || fin_held);
      assert (state <= DRAIN);
    end
  end

  assign proof_fin_held = fin_held;

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true", help="let an element retire during a solve")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Scripted mutant for the record: fin macros read in write cycles too.
    memory = copies.read_rtl(MEMORY)
    mutant = copies.replace_once(memory, ".A_REN       (!write_enable),", ".A_REN       (1'b1),", MEMORY)
    copies.write(args.out, "zfeq_sram_1p_256x64_mutant.sv", mutant)
    copies.write_diff(args.out, MEMORY, mutant)

    backsub = copies.read_rtl(BACKSUB)
    backsub = copies.add_ports(backsub, "  output logic        backsub_done", ["output logic        proof_fin_held"],
                               BACKSUB)
    for macro in range(5):
        backsub = copies.replace_once(backsub, f"    .read_data    (read_data[{macro}])\n",
                                      f"    .read_data    (read_data[{macro}]),\n"
                                      f"    .read_through (read_through[{macro}])\n", BACKSUB)
    backsub = copies.replace_once(backsub, "  // FINISHED ROWS\n", DECLARATIONS + "  // FINISHED ROWS\n", BACKSUB)
    backsub = copies.strip_checks(backsub, "  // ASSERTIONS\n", BACKSUB)
    copies.write(args.out, "zfeq_back_substitution_proof.sv", backsub + PROPERTIES)

    top = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "proof_top.sv.in")).read()
    if args.bad:
        top = copies.replace_once(top, "    assume (!(retire_valid && fin_held));\n", "", "proof_top")
    copies.write(args.out, "proof_top.sv", top)


if __name__ == "__main__":
    main()
