#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "lib"))
import copies  # noqa: E402

SLOT = "rtl/core/zfeq_slot_control.sv"

PORTS = ["output logic        proof_status_request",
         "output logic        proof_window_expired",
         "output logic        proof_rate_late",
         "output logic [31:0] proof_counts"]

PROOF = """  // PROOF
  assign proof_status_request = status_request;
  assign proof_window_expired = window_expired;
  assign proof_rate_late      = rate_late;
  assign proof_counts         = {window_late_count_q, early_count_q, overrun_count_q, late_count_q};

endmodule
"""

# ECO 3's counts stop short of their last snapshot, and release 1.3's wrap.
HELD_COUNTS = """      late_count_q <= event_count(late_count_q, 2'(slot_late),
                                  snapshot_take ? late_count_q : sts_snapshot[63:56]);
      overrun_count_q <= event_count(overrun_count_q, 2'(overrun),
                                     snapshot_take ? overrun_count_q : sts_snapshot[71:64]);
      early_count_q <= event_count(early_count_q, 2'(estimate_early),
                                   snapshot_take ? early_count_q : sts_snapshot[79:72]);
      window_late_count_q <= event_count(window_late_count_q, 2'(window_expired) + 2'(rate_late),
                                         snapshot_take ? window_late_count_q : sts_snapshot[87:80]);
"""
WRAPPING_COUNTS = """      late_count_q <= late_count_q + 8'(slot_late);
      overrun_count_q <= overrun_count_q + 8'(overrun);
      early_count_q <= early_count_q + 8'(estimate_early);
      window_late_count_q <= window_late_count_q + 8'(window_expired) + 8'(rate_late);
"""

# ECO 4 counts a refused slot as LATE too.
LATE_COUNT = """      late_count_q <= event_count(late_count_q, 2'(slot_late),
"""
LATE_COUNT_REFUSED = """      late_count_q <= event_count(late_count_q, 2'(slot_late) + 2'(slot_refused),
"""
WRAPPING_LATE_COUNT = "      late_count_q <= late_count_q + 8'(slot_late);\n"
WRAPPING_LATE_COUNT_REFUSED = "      late_count_q <= late_count_q + 8'(slot_late) + 8'(slot_refused);\n"
LATE_EVENT = "  assign events = {window_expired || rate_late, estimate_early, overrun, slot_late};\n"
LATE_EVENT_REFUSED = ("  assign events = {window_expired || rate_late, estimate_early, overrun,"
                      " slot_late || slot_refused};\n")

# Outputs that ECO 1 and ECO 3 added, left open where the copy has them
LATER_OUTPUTS = {"  output logic        drop_responses,": "    .drop_responses       (),\n",
                 "  output logic        slot_released,": "    .slot_released        (),\n"}
RESTART_PIN = "    .restart              (),\n"


def counts():
    if copies.slot_limit(copies.read_rtl(SLOT)):
        return (HELD_COUNTS.replace(LATE_COUNT, LATE_COUNT_REFUSED),
                WRAPPING_COUNTS.replace(WRAPPING_LATE_COUNT, WRAPPING_LATE_COUNT_REFUSED))
    return HELD_COUNTS, WRAPPING_COUNTS


def slot_control(bad):
    text = copies.drop_section(copies.read_rtl(SLOT), "  // ASSERTIONS\n", SLOT)
    if bad:
        text = copies.replace_once(text, *counts(), SLOT)
    text = copies.add_ports(text, "  input  logic        units_busy", PORTS, SLOT)
    body, tail = text.rsplit("endmodule", 1)
    if tail.strip():
        raise SystemExit(f"{SLOT}: text after the last endmodule")
    return body + PROOF


def proof_top():
    with open(os.path.join(HERE, "proof_top.sv.in")) as handle:
        top = handle.read()
    pins = "".join(pin for port, pin in LATER_OUTPUTS.items() if port in copies.read_rtl(SLOT))
    top = copies.replace_once(top, RESTART_PIN, RESTART_PIN + pins, "proof_top")
    if copies.slot_limit(copies.read_rtl(SLOT)):
        top = copies.slot_limit_pins(top)
        top = copies.replace_once(top, LATE_EVENT, LATE_EVENT_REFUSED, "proof_top")
    return top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true", help="put back the counts that wrap between snapshots")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    slot = slot_control(args.bad)
    if args.bad:
        copies.write_diff(args.out, SLOT, copies.replace_once(copies.read_rtl(SLOT), *counts(), SLOT))
    copies.write(args.out, "zfeq_slot_control_proof.sv", slot)
    copies.write(args.out, "zfeq_sync.sv", copies.read_rtl("rtl/lib/zfeq_sync.sv"))
    copies.write(args.out, "proof_top.sv", proof_top())


if __name__ == "__main__":
    main()
