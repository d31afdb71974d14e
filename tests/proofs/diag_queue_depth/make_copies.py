#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "lib"))
import copies  # noqa: E402

BACKSUB = "rtl/core/zfeq_back_substitution.sv"
GIVENS = "rtl/core/zfeq_givens_control.sv"
SLOT = "rtl/core/zfeq_slot_control.sv"
VECTORING = "rtl/core/zfeq_vectoring.sv"
BUFFER = "rtl/core/zfeq_retire_buffer.sv"
STUBS = os.path.join(os.path.dirname(HERE), "stubs", "givens_units_free.sv")

# Only the diagonal queue is four deep, so the property applies to that instance alone.
BUFFER_PROPERTIES = """  // PROOF
  if (DEPTH == 4) begin : g_depth
    always @* begin
      if (rst_n)
        assert (count_q < (POINTER_BITS+1)'(4));
    end
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true", help="admit retiring pivots without diagonal credits")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    backsub = copies.read_rtl(BACKSUB)
    backsub = copies.add_ports(backsub, "  output logic        backsub_done", ["output logic        proof_fin_held"],
                               BACKSUB)
    backsub = copies.strip_checks(backsub, "  // ASSERTIONS\n", BACKSUB)
    copies.write(args.out, "zfeq_back_substitution_proof.sv",
                 backsub + "  assign proof_fin_held = fin_held;\n\nendmodule\n")

    # The bad case drops the diagonal credit from admission, and clears two window words instead of 216 so that
    # BMC reaches a run.
    givens = copies.strip_checks(copies.read_rtl(GIVENS), "  // CHECKS\n", GIVENS)
    if args.bad:
        givens = copies.replace_once(givens, "(!admit_retire[s] || diag_used_q != 3'(DIAG_DEPTH))", "1'b1", GIVENS)
        givens = copies.replace_once(givens, "localparam int WINDOW_USED = 216;", "localparam int WINDOW_USED = 2;",
                                     GIVENS)
    copies.write(args.out, "zfeq_givens_control_proof.sv", givens + "endmodule\n")

    copies.write(args.out, "zfeq_vectoring_proof.sv",
                 copies.strip_checks(copies.read_rtl(VECTORING), "  // CHECKS\n", VECTORING) + "endmodule\n")
    # The mutant's empty flag ignores count bit 2, so it differs only at a count of 4 or more, which the proof
    # excludes. The copy is written for the record and not read by the proof.
    buffer = copies.read_rtl(BUFFER)
    copies.write_diff(args.out, BUFFER, copies.replace_once(buffer, "  assign empty    = (count_q == '0);\n",
                                                            "  assign empty    = ({1'b0, count_q[1:0]} == '0);\n",
                                                            BUFFER))
    copies.write(args.out, "zfeq_retire_buffer_proof.sv",
                 copies.strip_checks(copies.read_rtl(BUFFER), "  // CHECKS\n", BUFFER) + BUFFER_PROPERTIES)
    copies.write(args.out, "zfeq_slot_control_proof.sv", copies.read_rtl(SLOT))
    copies.write(args.out, "zfeq_sync.sv", copies.read_rtl("rtl/lib/zfeq_sync.sv"))

    # The lanes, pending banks and window macros stay free, and the vectoring unit is the RTL.
    with open(STUBS) as handle:
        stubs = handle.read()
    start = stubs.index("module zfeq_vectoring")
    end = stubs.index("endmodule\n", start) + len("endmodule\n")
    copies.write(args.out, "givens_lanes_free.sv", stubs[end:].lstrip("\n"))


if __name__ == "__main__":
    main()
