#!/usr/bin/env python3
import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "lib"))
import copies  # noqa: E402

GENERATOR = "rtl/core/zfeq_row_generator.sv"
SLOT = "rtl/core/zfeq_slot_control.sv"
BUILDER = "rtl/core/zfeq_response_builder.sv"

# The bad generator also starts on a free input, which opens its clock gate and loads the code count as
# engine_start does.
START_PORT = "  input  logic        engine_start,\n"
BAD_START = """
  (* anyseq *) logic proof_early_start;
  logic              proof_start;

  assign proof_start = engine_start || proof_early_start;
"""


# ECO 1's builder takes a drop input, which the slot control drives in zfeq_core. Here it is a free input and the slot
# control's drop_responses is left open, so the rule is proved for any drop pattern, the core's among them. The claim
# holds as before because READY seen is cleared by the core reset alone, never by a drop.
DROP_PORT = "  input  logic        drop,"
TOP_LAST_INPUT = "  input  logic        row_ready\n"
SLOT_DROP_PORT = "  output logic        drop_responses,"
RESTART_PIN = "    .restart            (restart),\n"
BUILDER_INSTANCE = "  zfeq_response_builder u_response_builder (\n"


def proof_top():
    with open(os.path.join(HERE, "proof_top.sv.in")) as handle:
        top = handle.read()
    if DROP_PORT in copies.read_rtl(BUILDER):
        if SLOT_DROP_PORT not in copies.read_rtl(SLOT):
            raise SystemExit(f"{SLOT}: no drop_responses output beside the builder's drop input")
        top = copies.replace_once(top, TOP_LAST_INPUT, "  input  logic        row_ready,\n  input  logic        drop\n",
                                  "proof_top")
        if top.count(BUILDER_INSTANCE) != 1:
            raise SystemExit(f"proof_top: expected one '{BUILDER_INSTANCE.strip()}'")
        units, builder = top.split(BUILDER_INSTANCE)
        units = copies.replace_once(units, RESTART_PIN, RESTART_PIN + "    .drop_responses     (),\n", "proof_top")
        builder = copies.replace_once(builder, RESTART_PIN, RESTART_PIN + "    .drop               (drop),\n",
                                      "proof_top")
        top = units + BUILDER_INSTANCE + builder
    if copies.slot_limit(copies.read_rtl(SLOT)):
        top = copies.slot_limit_pins(top)
    return top


def generator(bad):
    text = copies.read_rtl(GENERATOR)
    text = copies.add_ports(text, "  output logic        row_slot_last",
                            ["output logic        proof_issue_active",
                             "output logic [2:0]  proof_response_reads"], GENERATOR)
    if bad:
        text = copies.replace_once(text, START_PORT, "  input  logic        proof_start,\n", GENERATOR)
        text = re.sub(r"\bengine_start\b", "proof_start", text)
        text = copies.replace_once(text, "  input  logic        proof_start,\n", START_PORT, GENERATOR)
        text = copies.replace_once(text, "  localparam int DEPTH = 4;\n", "  localparam int DEPTH = 4;\n" + BAD_START,
                                   GENERATOR)
    body, tail = text.rsplit("endmodule", 1)
    if tail.strip():
        raise SystemExit(f"{GENERATOR}: text after the last endmodule")
    return body + """  // PROOF
  assign proof_issue_active   = issue_active_q;
  assign proof_response_reads = read_valid_q & ~read_ring_q;

endmodule
"""


def section(name):
    with open(os.path.join(HERE, name)) as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true", help="let the row generator start without engine_start")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    copies.write(args.out, "zfeq_row_generator_proof.sv", generator(args.bad))
    copies.write(args.out, "zfeq_slot_control_proof.sv",
                 copies.drop_section(copies.read_rtl(SLOT), "  // ASSERTIONS\n", SLOT))
    copies.write(args.out, "zfeq_response_builder_proof.sv", copies.read_rtl(BUILDER))
    copies.write(args.out, "zfeq_sync.sv", copies.read_rtl("rtl/lib/zfeq_sync.sv"))

    # The bad case keeps the rule alone, so that it is the rule that fails.
    properties = section("read_rule.svh")
    if not args.bad:
        properties += "\n" + section("read_invariants.svh")
    copies.write(args.out, "read_properties.svh", properties)
    copies.write(args.out, "proof_top.sv", proof_top())


if __name__ == "__main__":
    main()
