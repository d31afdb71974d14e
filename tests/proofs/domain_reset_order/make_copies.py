#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "lib"))
import copies  # noqa: E402

TOP = "rtl/zfeq.sv"
STAGE = "rtl/top/zfeq_domain_stage.sv"
POWER = "rtl/top/zfeq_power_ctrl.sv"
STRIP_UNITS = ["rtl/top/zfeq_regs.sv", "rtl/top/zfeq_symbol_port.sv", "rtl/lib/zfeq_clamp.sv", "rtl/lib/zfeq_sync.sv",
               "rtl/lib/zfeq_reset_sync.sv"]

# The mutant clears release_q whenever the release request is low, without waiting for the clamps.
HOLD = "      end else if (!was_open_q && !open_q) begin\n"
MUTANT_HOLD = "      end else if (1'b1) begin\n"

# Core outputs come in on ports, and what the strip drives into the core goes out on one vector.
CORE_OUTPUTS = """  logic        core_sym_valid;
  logic [47:0] core_sym_data;
  logic        core_cfg_ack;
  logic        core_sts_ack;
  logic [88:0] core_sts_snapshot;
  logic [7:0]  core_scan_out;
"""
STRIP_PORTS = ["input  logic        core_sym_valid",
               "input  logic [47:0] core_sym_data",
               "input  logic        core_cfg_ack",
               "input  logic        core_sts_ack",
               "input  logic [88:0] core_sts_snapshot",
               "input  logic [7:0]  core_scan_out",
               "input  logic        proof_count_done",
               "output logic        proof_clamp_open",
               "output logic [54:0] proof_core_inputs"]
STRIP_OUTPUTS = """  assign proof_clamp_open  = clamp_open;
  assign proof_core_inputs = {core_rst_n, cfg_req, cfg_enable, cfg_k_minus_1, cfg_codes, cfg_scramble, sts_req};

endmodule
"""


def strip(name, stage):
    text = copies.read_rtl(TOP)
    text = copies.replace_once(text, "module zfeq (", f"module {name} (", TOP)
    text = copies.replace_once(text, CORE_OUTPUTS, "", TOP)
    text = copies.add_ports(text, "  output logic [9:0]  scan_out", STRIP_PORTS, TOP)
    core = re.search(r"  zfeq_core u_core \(\n.*?\n  \);\n", text, re.S)
    if not core:
        raise SystemExit(f"{TOP}: no zfeq_core instance")
    text = text[:core.start()] + text[core.end():]
    text = copies.replace_once(text, "  zfeq_domain_stage u_domain_stage (", f"  {stage} u_domain_stage (", TOP)
    text = copies.replace_once(text, "    .state                  (power_state)\n",
                               "    .state                  (power_state),\n    .proof_count_done       (proof_count_done)\n", TOP)
    body, tail = text.rsplit("endmodule", 1)
    if tail.strip():
        raise SystemExit(f"{TOP}: text after the last endmodule")
    return body + STRIP_OUTPUTS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true",
                        help="also hold the mutant's domain reset until the clamps are requested open")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    stage = copies.read_rtl(STAGE)
    mutant = copies.replace_once(stage, HOLD, MUTANT_HOLD, STAGE)
    copies.write_diff(args.out, STAGE, mutant)
    if args.bad:
        mutant = copies.replace_once(mutant, "      if (release_requested) begin\n",
                                     "      if (release_requested && open_requested) begin\n", STAGE)
    mutant = copies.replace_once(mutant, "module zfeq_domain_stage (", "module zfeq_domain_stage_mutant (", STAGE)
    copies.write(args.out, "zfeq_domain_stage_mutant.sv", mutant)
    copies.write(args.out, "zfeq_domain_stage.sv", stage)

    copies.write(args.out, "zfeq_strip.sv", strip("zfeq_strip", "zfeq_domain_stage"))
    copies.write(args.out, "zfeq_strip_mutant.sv", strip("zfeq_strip_mutant", "zfeq_domain_stage_mutant"))
    # Both power controllers end SETTLE, RELEASE and CLOSE when a shared free input says so, which covers the
    # fixed counts and keeps the two copies in step.
    power = copies.read_rtl(POWER)
    if power.count("(count_q == '0)") != 3:
        raise SystemExit(f"{POWER}: expected three count ends")
    power = power.replace("(count_q == '0)", "(proof_count_done)")
    power = copies.add_ports(power, "  output logic [2:0] state", ["input  logic       proof_count_done"], POWER)
    copies.write(args.out, "zfeq_power_ctrl.sv", power)

    for path in STRIP_UNITS:
        copies.write(args.out, os.path.basename(path), copies.read_rtl(path))


if __name__ == "__main__":
    main()
