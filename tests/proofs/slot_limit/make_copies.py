#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "lib"))
import copies  # noqa: E402

SLOT = "rtl/core/zfeq_slot_control.sv"
RING = "rtl/core/zfeq_sample_ring.sv"
SCHEDULER = "rtl/core/zfeq_output_scheduler.sv"

SLOTS_FULL = "  assign slots_full = (slots_received == 2'd3) || outputs_pending_q[2];\n"
SLOTS_FULL_BAD = "  assign slots_full = (slots_received == 2'd3);\n"

# The bad case also shortens a slot to four chips, so that BMC reaches a fifth last chip within its deadline.
SLOT_LENGTH = """  localparam logic [9:0] LAST_CHIP = 10'd703;
  localparam logic [9:0] MIDDLE_CHIP = 10'd448;
"""
SLOT_LENGTH_BAD = """  localparam logic [9:0] LAST_CHIP = 10'd3;
  localparam logic [9:0] MIDDLE_CHIP = 10'd2;
"""

SLOT_PROOF = """  // PROOF
  assign proof_slots_received  = slots_received;
  assign proof_outputs_pending = outputs_pending_q;

endmodule
"""

# The scheduler's own SVA is restated in a form the front end reads. deadline_room is checked in every solver step,
# which covers the clk edges that the SVA samples, and results_only_while_free becomes the rule for the free
# result inputs.
SCHEDULER_PROOF = """  // PROOF
  assign proof_deadline_count = deadline_count;
  assign proof_streaming      = stream_read;

  always @* begin
    if (rst_n) begin
      if (result_valid)
        assume (!stream_read && state != FULL);
      if (last_chip)
        deadline_room: assert (deadline_count != 3'(DEADLINES) || deadline_hit);
    end
  end

endmodule
"""


def slot_control(bad):
    text = copies.read_rtl(SLOT)
    if not copies.slot_limit(text):
        raise SystemExit(f"{SLOT}: no slot limit in this copy")
    if bad:
        text = copies.replace_once(text, SLOTS_FULL, SLOTS_FULL_BAD, SLOT)
    text = copies.drop_section(text, "  // ASSERTIONS\n", SLOT)
    text = copies.add_ports(text, "  input  logic        units_busy",
                            ["output logic [1:0]  proof_slots_received",
                             "output logic [2:0]  proof_outputs_pending"], SLOT)
    body, tail = text.rsplit("endmodule", 1)
    if tail.strip():
        raise SystemExit(f"{SLOT}: text after the last endmodule")
    return body + SLOT_PROOF


def scheduler():
    text = copies.read_rtl(SCHEDULER)
    text = copies.add_ports(text, "  output logic        slot_output",
                            ["output logic [2:0]  proof_deadline_count",
                             "output logic        proof_streaming"], SCHEDULER)
    return copies.strip_checks(text, "  // ASSERTIONS\n", SCHEDULER) + SCHEDULER_PROOF


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true", help="refuse a slot only while three wait for their rows")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    ring = copies.read_rtl(RING)
    if args.bad:
        ring = copies.replace_once(ring, SLOT_LENGTH, SLOT_LENGTH_BAD, RING)
        copies.write_diff(args.out, SLOT, copies.replace_once(copies.read_rtl(SLOT), SLOTS_FULL, SLOTS_FULL_BAD, SLOT))
        copies.write_diff(args.out, RING, ring, "ring.diff")

    copies.write(args.out, "zfeq_slot_control_proof.sv", slot_control(args.bad))
    copies.write(args.out, "zfeq_sample_ring_proof.sv", ring)
    copies.write(args.out, "zfeq_output_scheduler_proof.sv", scheduler())
    copies.write(args.out, "zfeq_sync.sv", copies.read_rtl("rtl/lib/zfeq_sync.sv"))


if __name__ == "__main__":
    main()
