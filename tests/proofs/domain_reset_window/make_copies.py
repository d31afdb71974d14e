#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "lib"))
import copies  # noqa: E402

STAGE = "rtl/top/zfeq_domain_stage.sv"
UNITS = ["rtl/top/zfeq_power_ctrl.sv", "rtl/lib/zfeq_sync.sv", "rtl/lib/zfeq_reset_sync.sv"]

# The mutant clears release_q whenever the release request is low, without waiting for the clamps.
HOLD = "      end else if (!was_open_q && !open_q) begin\n"
MUTANT_HOLD = "      end else if (1'b1) begin\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true", help="keep the mutant's domain reset released on power-down")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    stage = copies.read_rtl(STAGE)
    mutant = copies.replace_once(stage, HOLD, MUTANT_HOLD, STAGE)
    copies.write_diff(args.out, STAGE, mutant)
    # The bad case never asserts the mutant's domain reset on power-down, and the power controller's SETTLE and
    # RELEASE last 2 reg_clk cycles instead of 64 and 16, so that BMC reaches ON.
    power = copies.read_rtl(UNITS[0])
    if args.bad:
        mutant = copies.replace_once(stage, HOLD, "      end else if (!was_open_q && !open_q && !was_released_q) begin\n",
                                     STAGE)
        power = copies.replace_once(power, "SETTLE_CYCLES  = 6'd63;", "SETTLE_CYCLES  = 6'd1;", UNITS[0])
        power = copies.replace_once(power, "RELEASE_CYCLES = 6'd15;", "RELEASE_CYCLES = 6'd1;", UNITS[0])
    mutant = copies.replace_once(mutant, "module zfeq_domain_stage (", "module zfeq_domain_stage_mutant (", STAGE)
    copies.write(args.out, "zfeq_domain_stage_mutant.sv", mutant)
    copies.write(args.out, "zfeq_domain_stage.sv", stage)
    copies.write(args.out, os.path.basename(UNITS[0]), power)
    for path in UNITS[1:]:
        copies.write(args.out, os.path.basename(path), copies.read_rtl(path))


if __name__ == "__main__":
    main()
