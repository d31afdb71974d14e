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

GIVENS_PROPERTIES = """  // PROOF
  always @* begin
    if (rst_n) begin
      assert (state_q inside {STATE_CLEAR, STATE_IDLE} || busy_q);
      assert (state_q inside {STATE_CLEAR, STATE_IDLE, STATE_RUN});
      assert (!start_pending_q || (busy_q && state_q == STATE_CLEAR));
    end
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true", help="let the engine start with the finished rows held")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # The back substitution hands fin_held out, and its own SVA is left out because the front end reads none.
    backsub = copies.read_rtl(BACKSUB)
    backsub = copies.add_ports(backsub, "  output logic        backsub_done", ["output logic        proof_fin_held"],
                               BACKSUB)
    backsub = copies.strip_checks(backsub, "  // ASSERTIONS\n", BACKSUB)
    copies.write(args.out, "zfeq_back_substitution_proof.sv",
                 backsub + "  assign proof_fin_held = fin_held;\n\nendmodule\n")

    # The bad case also clears two window words instead of 216, so that BMC reaches a second engine run.
    givens = copies.strip_checks(copies.read_rtl(GIVENS), "  // CHECKS\n", GIVENS)
    if args.bad:
        givens = copies.replace_once(givens, "localparam int WINDOW_USED = 216;", "localparam int WINDOW_USED = 2;",
                                     GIVENS)
    copies.write(args.out, "zfeq_givens_control_proof.sv", givens + GIVENS_PROPERTIES)

    # The bad case drops fin_free from the engine start, which is the guard this proof rests on.
    slot = copies.read_rtl(SLOT)
    if args.bad:
        slot = copies.replace_once(slot, "samples_far_enough && fin_free && !engine_busy",
                                   "samples_far_enough && !engine_busy", SLOT)
    copies.write(args.out, "zfeq_slot_control_proof.sv", copies.drop_section(slot, "  // ASSERTIONS\n", SLOT))
    copies.write(args.out, "zfeq_sync.sv", copies.read_rtl("rtl/lib/zfeq_sync.sv"))

    with open(os.path.join(HERE, "proof_top.sv.in")) as handle:
        top = handle.read()
    if copies.slot_limit(slot):
        top = copies.slot_limit_pins(top)
    copies.write(args.out, "proof_top.sv", top)


if __name__ == "__main__":
    main()
