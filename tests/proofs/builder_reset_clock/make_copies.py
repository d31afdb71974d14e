#!/usr/bin/env python3
import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "lib"))
import copies  # noqa: E402

BUILDER = "rtl/core/zfeq_response_builder.sv"

# The mutant leaves the gate closed in reset.
GATE = "    .enable      (busy || est_valid_q || !rst_n),\n"
MUTANT_GATE = "    .enable      (busy || est_valid_q || 1'b0),\n"
BAD_GATE = "    .enable      (busy || 1'b0 || 1'b0),\n"

PORTS = ["input  logic [47:0] proof_memory_word",
         "output logic [1:0]  proof_state",
         "output logic        proof_gated_clk",
         "output logic        proof_loaded",
         "output logic [59:0] proof_memory_port",
         "output logic [106:0] proof_control",
         "output logic [14:0] proof_pipeline",
         "output logic [167:0] proof_data"]

# Both macros see the same accesses, which the proof asserts, so they hold the same words and a read returns one
# shared word. A read at edge E reaches resp_read_data at the next gated edge, and proof_loaded marks that point.
PROOF = """  // PROOF
  logic proof_read_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      proof_read_q <= 1'b0;
      proof_loaded <= 1'b0;
    end else begin
      if (memory_enable_q && !memory_write_enable_q)
        proof_read_q <= 1'b1;
      if (proof_read_q)
        proof_loaded <= 1'b1;
    end
  end

  // Register groups that match in both builders, each bit of the read pipeline only where its stage is valid
  assign proof_control = {est_valid_q, state_q, word_count_q, phase_q, build_code_q, output_q, tap_q,
                          result_address_q, result_pending_q, accumulator_q[0], accumulator_q[1], accumulator_q[2],
                          accumulator_q[3], read_valid_q, proof_read_q, proof_loaded};

  for (genvar stage = 0; stage < 3; stage++) begin : g_proof_pipeline
    assign proof_pipeline[5 * stage +: 5] = read_valid_q[stage] ? {read_first_q[stage], read_last_q[stage],
                                                                   read_negative_q[stage], read_turns_q[stage]} : 5'd0;
  end

  assign proof_data = {proof_read_q ? memory_dout : 48'd0, proof_loaded ? read_data_q : 48'd0,
                       memory_write_enable_q ? memory_write_data_q : 48'd0, est_data_q};

  assign proof_state       = state_q;
  assign proof_gated_clk   = gated_clk;
  assign proof_memory_port = {memory_enable_q, memory_write_enable_q, memory_address_q, memory_upper_q, memory_lower_q,
                              (memory_write_enable_q && memory_upper_q) ? memory_write_data_q[47:24] : 24'd0,
                              (memory_write_enable_q && memory_lower_q) ? memory_write_data_q[23:0] : 24'd0};

endmodule
"""

# ECO 1's builder takes a drop input from the slot control. It is one free input shared by both builders, as the
# one slot control drives it in zfeq_core, so every drop pattern the core can make is covered. A drop only returns
# FILL or READY to IDLE and clears the build, and proof_loaded clears in reset alone, so the claim is unchanged.
DROP_PORT = "  input  logic        drop,"
TOP_RESTART = "  input  logic        restart,\n"
RESTART_PIN = "    .restart            (restart),\n"
DROP_PIN = "    .drop               (drop),\n"

MACRO = """  always_ff @(posedge gated_clk)
    if (memory_enable_q && !memory_write_enable_q)
      memory_dout <= proof_memory_word;
"""


def builder(name, gate):
    text = copies.read_rtl(BUILDER)
    text = copies.replace_once(text, GATE, gate, BUILDER)
    text = copies.replace_once(text, "module zfeq_response_builder (", f"module {name} (", BUILDER)
    text = copies.add_ports(text, "  output logic [47:0] resp_read_data", PORTS, BUILDER)
    macro = re.search(r"  zfeq_sram_1p_256x48 u_resp \(\n.*?\n  \);\n", text, re.S)
    if not macro:
        raise SystemExit(f"{BUILDER}: no response macro")
    text = text[:macro.start()] + MACRO + text[macro.end():]
    body, tail = text.rsplit("endmodule", 1)
    if tail.strip():
        raise SystemExit(f"{BUILDER}: text after the last endmodule")
    return body + PROOF


def proof_top():
    with open(os.path.join(HERE, "proof_top.sv.in")) as handle:
        top = handle.read()
    if DROP_PORT in copies.read_rtl(BUILDER):
        top = copies.replace_once(top, TOP_RESTART, TOP_RESTART + DROP_PORT + "\n", "proof_top")
        top = copies.replace_all(top, RESTART_PIN, RESTART_PIN + DROP_PIN, 2, "proof_top")
    return top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true", help="also keep the mutant's gate closed for an arriving estimate")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    original = copies.read_rtl(BUILDER)
    copies.write_diff(args.out, BUILDER, copies.replace_once(original, GATE, MUTANT_GATE, BUILDER))
    copies.write(args.out, "zfeq_response_builder_proof.sv", builder("zfeq_response_builder", GATE))
    copies.write(args.out, "zfeq_response_builder_mutant.sv",
                 builder("zfeq_response_builder_mutant", BAD_GATE if args.bad else MUTANT_GATE))
    copies.write(args.out, "proof_top.sv", proof_top())


if __name__ == "__main__":
    main()
