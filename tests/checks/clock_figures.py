#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import statistics
import sys

SKEW_LIMIT = 0.35  # clk flops of both levels, ns
LEAD_WINDOW = (0.5, 1.0)  # memory clock pin ahead of the mean of its capture flops, ns
CLOCKS = ("clk", "reg_clk")
UTILIZATION_KEYS = ("level", "def", "core_area_um2", "macros", "macro_area_um2", "cells", "cell_area_um2",
                    "spacer_area_um2", "utilization", "utilization_with_macros")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# An input that is missing, or that the flow rewrote after the sessions began, fails.
def check_inputs(pairs, digests_path, failures):
    before = {}
    if os.path.isfile(digests_path):
        with open(digests_path) as handle:
            for line in handle:
                value, path = line.split(maxsplit=1)
                before[path.strip()] = value
    lines = []
    for name, path in pairs:
        if not path:
            failures.append(f"input {name} not given")
        elif not os.path.isfile(path):
            failures.append(f"missing input {name}: {path}")
        else:
            value = digest(path)
            lines.append(f"input {name} {path} sha256 {value[:12]}")
            if path not in before:
                failures.append(f"input {name}: {path} has no digest from the start of the sessions")
            elif before[path] != value:
                failures.append(f"input {name}: {path} was rewritten while the sessions ran")
    return lines


def level_of(pin):
    return "zfeq_core" if pin.startswith("u_core/") else "zfeq"


def read_arrivals(path, corner):
    arrivals = {clock: {"flop": {}, "sram": {}} for clock in CLOCKS}
    falling, captures, others = [], {}, 0
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != f"corner {corner}":
        raise ValueError(f"{path}: first line is not 'corner {corner}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) == 4 and fields[0] in ("flop", "sram") and fields[1] in CLOCKS:
            arrivals[fields[1]][fields[0]][fields[2]] = float(fields[3])
        elif len(fields) == 3 and fields[0] == "falling" and fields[1] in CLOCKS:
            falling.append(fields[2])
        elif len(fields) == 3 and fields[0] == "capture":
            captures.setdefault(fields[1], []).append(fields[2])
        elif len(fields) == 3 and fields[0] == "other":
            others += 1
        elif line == "end" and number == len(lines):
            break
        else:
            raise ValueError(f"{path} line {number}: unparsed: {line!r}")
    else:
        raise ValueError(f"{path}: the session did not reach its end")
    return arrivals, falling, captures, others


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def read_utilization(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"(\w+) (\S+)", line.rstrip("\n"))
            if not match or match.group(1) not in UTILIZATION_KEYS:
                raise ValueError(f"{path} line {number}: unparsed: {line.rstrip()!r}")
            values[match.group(1)] = match.group(2)
    missing = [key for key in UTILIZATION_KEYS if key not in values]
    if missing:
        raise ValueError(f"{path}: {', '.join(missing)} missing")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="folder of arrivals_func_CORNER.txt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--lead-corners", nargs="+", default=["slow"], help="corners where the lead window binds")
    parser.add_argument("--utilization", nargs="*", default=[], help="one file per level")
    parser.add_argument("--levels", nargs="*", default=[], help="levels whose utilization must be there")
    parser.add_argument("--input", nargs=2, action="append", default=[], metavar=("NAME", "PATH"))
    parser.add_argument("--digests", required=True, help="sha256sum of the inputs, taken before the sessions")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    failures, lines, notes = [], [], []
    lines.append("clock figures of zfeq, flat across both levels, func mode (ns)")
    lines += check_inputs(args.input, args.digests, failures)
    lines.append(f"{'clock':>8} {'corner':>6} {'pins':>14} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
    lead_lines = []
    for corner in args.corners:
        path = os.path.join(args.arrivals, f"arrivals_func_{corner}.txt")
        if not os.path.isfile(path):
            failures.append(f"{corner}: no clock arrivals ({path})")
            continue
        try:
            arrivals, falling, captures, others = read_arrivals(path, corner)
        except ValueError as error:
            failures.append(f"{corner}: {error}")
            continue
        for pin in falling:
            failures.append(f"{corner}: {pin} is clocked on the falling edge, which these figures do not count")
        for clock in CLOCKS:
            flops, srams = arrivals[clock]["flop"], arrivals[clock]["sram"]
            if not flops:
                failures.append(f"{corner}: no {clock} flops")
                continue
            groups = [("all", {**flops, **srams})]
            groups += [(f"flops {level}", {pin: value for pin, value in flops.items() if level_of(pin) == level})
                       for level in ("zfeq", "zfeq_core")]
            groups += [("flops both", flops), ("srams", srams)]
            for name, pins in groups:
                if not pins:
                    continue
                low, mean, high = spread(list(pins.values()))
                lines.append(f"{clock:>8} {corner:>6} {name:>14} {len(pins):>6} {low:7.3f} {mean:7.3f} {high:7.3f} "
                             f"{high - low:7.3f}")
            low, _, high = spread(list(flops.values()))
            if clock == "clk" and high - low > SKEW_LIMIT:
                failures.append(f"{corner}: clk flop skew {high - low:.3f} ns over {SKEW_LIMIT} ns")
            if clock == "clk" and not any(level_of(pin) == "zfeq" for pin in flops):
                failures.append(f"{corner}: no clk flops in the strip")
            if clock == "clk" and not any(level_of(pin) == "zfeq_core" for pin in flops):
                failures.append(f"{corner}: no clk flops in zfeq_core")
            for pin, arrival in sorted(srams.items()):
                macro = pin.rsplit("/", 1)[0]
                flop_pins = captures.get(macro, [])
                times = [flops[flop] for flop in flop_pins if flop in flops]
                if not times or len(times) != len(flop_pins):
                    failures.append(f"{corner}: {pin}: {len(flop_pins)} capture flops, {len(times)} of them on "
                                    f"{clock}")
                    continue
                lead = statistics.fmean(times) - arrival
                lead_lines.append(f"{corner:>6} {pin:<58} {arrival:7.3f} {len(times):>5} {lead:6.3f} "
                                  f"{min(times) - arrival:6.3f} {max(times) - arrival:6.3f}")
                inside = LEAD_WINDOW[0] <= lead <= LEAD_WINDOW[1]
                lead_lines[-1] += "" if inside else " outside" if corner in args.lead_corners else " outside, not judged"
                if not inside and corner in args.lead_corners:
                    failures.append(f"{corner}: {pin} leads its capture flops by {lead:.3f} ns, outside "
                                    f"{LEAD_WINDOW[0]} to {LEAD_WINDOW[1]} ns")
        if not any(arrivals[clock]["sram"] for clock in CLOCKS):
            failures.append(f"{corner}: no memory clock pins")
        notes.append(f"{corner}: {others} endpoints of the memories' read data are no flop")

    lines.append("")
    lines.append(f"{'corner':>6} {'memory clock pin':<58} {'arrival':>7} {'flops':>5} {'lead':>6} {'least':>6} "
                 f"{'most':>6}")
    lines += lead_lines

    lines.append("")
    lines.append(f"{'level':<10} {'core um2':>11} {'macro um2':>11} {'cell um2':>11} {'cells':>7} {'utilization':>11} "
                 f"{'with macros':>11}")
    found = set()
    for path in args.utilization:
        if not os.path.isfile(path):
            failures.append(f"no utilization figures ({path})")
            continue
        try:
            values = read_utilization(path)
        except ValueError as error:
            failures.append(str(error))
            continue
        found.add(values["level"])
        lines.append(f"{values['level']:<10} {float(values['core_area_um2']):11.0f} "
                     f"{float(values['macro_area_um2']):11.0f} {float(values['cell_area_um2']):11.0f} "
                     f"{values['cells']:>7} {100 * float(values['utilization']):10.1f}% "
                     f"{100 * float(values['utilization_with_macros']):10.1f}%")
    for level in args.levels:
        if level not in found:
            failures.append(f"no utilization figures of {level}")

    lines += notes
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("clock figures: " + ("passed" if not failures else f"{len(failures)} failures"))
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
