#!/usr/bin/env python3
"""Bad case of the ECO 3 netlist check: a routed netlist with the D inputs of two registers swapped."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", action="append", required=True, help="RTL name of a register, twice")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.register) != 2:
        sys.exit("swap_data: two registers are needed")

    with open(args.netlist) as handle:
        text = handle.read()
    spans = []
    for register in args.register:
        head = re.compile(r"^ *\S+ \\" + re.escape(register) + r"\$_\w+_ +\(", re.M)
        found = list(head.finditer(text))
        if len(found) != 1:
            sys.exit(f"swap_data: {len(found)} flops of {register} in {args.netlist}")
        end = text.index(");", found[0].end())
        data = re.compile(r"\.D\(([^()]+)\)").search(text, found[0].end(), end)
        if data is None:
            sys.exit(f"swap_data: the flop of {register} has no D pin")
        spans.append((data.start(1), data.end(1), data.group(1)))
    (first_start, first_end, first), (second_start, second_end, second) = sorted(spans)
    if first == second:
        sys.exit("swap_data: both registers read the same net")
    text = text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"swap_data: {args.out}, D of {args.register[0]} and {args.register[1]} swapped ({first.strip()}, "
          f"{second.strip()})")


if __name__ == "__main__":
    main()
