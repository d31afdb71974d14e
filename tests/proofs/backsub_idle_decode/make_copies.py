#!/usr/bin/env python3
import argparse
import difflib
import os

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
SOURCE = os.path.join(ROOT, "rtl", "core", "zfeq_back_substitution.sv")

# The mutant reads state[1] as 0 in the IDLE decode that row_code's logic uses, so ROW_INIT (2) decodes as IDLE (0)
# there and loads row_code as IDLE would. Nothing else changes.
IDLE_LOAD = "        ROW_INIT: begin\n"
MUTANT_LOAD = IDLE_LOAD + "          if (pending && reorder_free)\n            row_code <= solve_k_minus_1;\n"

PROPERTIES = """
  // PROOF
  // A solve runs with the finished rows held and nothing pending, so pending never meets ROW_INIT, where the
  // mutant's decode differs. The environment's rule: an engine run ends only while the rows are not held, because
  // the engine starts only when fin_free is 1 and fin_held is set by an engine's end alone.
  logic solving;

  assign solving = state inside {TOP_DIAG, ROW_INIT, ROW_MAC, TAIL_DIAG, TAIL_WAIT, RECIP_REAL, RECIP_IMAG};

  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (!rst_n);
  end

  always @(posedge clk) begin
    assume (!(engine_done && fin_held));
    assert (!(state == ROW_INIT && pending));
    assert (!(solving && pending));
    assert (!solving || fin_held);
    assert (!pending || fin_held);
  end

endmodule
"""


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"{SOURCE}: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true", help="leave out the environment's rule, so the proof must fail")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(SOURCE) as handle:
        text = handle.read()

    mutant = replace_once(text, IDLE_LOAD, MUTANT_LOAD)
    with open(os.path.join(args.out, "zfeq_back_substitution_mutant.sv"), "w") as handle:
        handle.write(mutant)
    with open(os.path.join(args.out, "mutant.diff"), "w") as handle:
        handle.writelines(difflib.unified_diff(text.splitlines(keepends=True), mutant.splitlines(keepends=True),
                                               fromfile="rtl/core/zfeq_back_substitution.sv", tofile="mutant"))

    # The module's own concurrent assertions are left out, because the proof's front end reads no SVA.
    body, tail = text.rsplit("endmodule", 1)
    if tail.strip():
        raise SystemExit(f"{SOURCE}: text after the last endmodule")
    if body.count("  // ASSERTIONS\n") != 1:
        raise SystemExit(f"{SOURCE}: expected one ASSERTIONS section")
    body = body.split("  // ASSERTIONS\n")[0]
    with open(os.path.join(args.out, "zfeq_back_substitution_proof.sv"), "w") as handle:
        properties = PROPERTIES.lstrip("\n")
        if args.bad:
            properties = properties.replace("    assume (!(engine_done && fin_held));\n", "")
        handle.write(body + properties)


if __name__ == "__main__":
    main()
