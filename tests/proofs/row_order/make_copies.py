#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "lib"))
import copies  # noqa: E402

GENERATOR = "rtl/core/zfeq_row_generator.sv"
SLOT = "rtl/core/zfeq_slot_control.sv"
RING = "rtl/core/zfeq_sample_ring.sv"

RING_LAST_CHIP = "    .last_chip     (),\n"
RING_SAMPLE_FIRST = "    .sample_first  (),\n"


# From ECO 4 the slot control's slots_full goes to the ring. The ring's slot_refused is left open, as its last_chip is.
def slot_limit(top):
    top = copies.slot_limit_pins(top, "slots_full")
    top = copies.replace_once(top, "  logic        rows_done;\n",
                              "  logic        rows_done;\n  logic        slots_full;\n", "proof_top")
    top = copies.replace_once(top, RING_SAMPLE_FIRST,
                              copies.pin_line(RING_SAMPLE_FIRST, "slots_full", "slots_full") + RING_SAMPLE_FIRST,
                              "proof_top")
    return copies.replace_once(top, RING_LAST_CHIP,
                               RING_LAST_CHIP + copies.pin_line(RING_LAST_CHIP, "slot_refused", ""), "proof_top")


# From ECO 3 the slot control releases a slot dropped as LATE that lacks estimate words, and the generator skips its
# chips. The release needs a response slot without complete estimates, which the response builder never has while
# the generator runs that slot's rows, so the harness assumes as much.
def proof_top(release, limit):
    with open(os.path.join(HERE, "proof_top.sv.in")) as handle:
        top = handle.read()
    if limit:
        top = slot_limit(top)
    if not release:
        return top
    top = copies.replace_once(top, "  logic        rows_done;\n",
                              "  logic        rows_done;\n  logic        slot_released;\n", "proof_top")
    top = copies.replace_once(top, "    .restart            (),\n",
                              "    .restart            (),\n    .slot_released      (slot_released),\n", "proof_top")
    top = copies.replace_once(top, "    .engine_k_minus_1  (engine_k_minus_1),\n",
                              "    .engine_k_minus_1  (engine_k_minus_1),\n    .skip_slot         (slot_released),\n",
                              "proof_top")
    return copies.replace_once(top, "    assume (!scan_en);\n",
                               "    assume (!scan_en);\n    if (row_generator_busy || engine_start)\n"
                               "      assume (estimates_complete);\n", "proof_top")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true", help="mark every second-branch row as the slot's last")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    generator = copies.read_rtl(GENERATOR)
    if args.bad:
        generator = copies.replace_once(generator, "row_slot_last <= output_branch_q && (output_chip_q == LAST_CHIP);",
                                        "row_slot_last <= output_branch_q;", GENERATOR)
    body, tail = generator.rsplit("endmodule", 1)
    if tail.strip():
        raise SystemExit(f"{GENERATOR}: text after the last endmodule")
    # The bad case keeps the rule alone.
    with open(os.path.join(HERE, "generator_rule.svh")) as handle:
        properties = handle.read()
    if not args.bad:
        with open(os.path.join(HERE, "generator_invariants.svh")) as handle:
            properties += "\n" + handle.read()
    else:
        properties += "\nendmodule\n"
    copies.write(args.out, "zfeq_row_generator_proof.sv", body + properties)

    slot = copies.read_rtl(SLOT)
    copies.write(args.out, "zfeq_slot_control_proof.sv", copies.drop_section(slot, "  // ASSERTIONS\n", SLOT))
    copies.write(args.out, "proof_top.sv", proof_top("skip_slot" in generator, copies.slot_limit(slot)))
    copies.write(args.out, "zfeq_sample_ring_proof.sv", copies.read_rtl(RING))
    copies.write(args.out, "zfeq_sync.sv", copies.read_rtl("rtl/lib/zfeq_sync.sv"))


if __name__ == "__main__":
    main()
