#!/usr/bin/env python3
"""Writes a faulty copy of a routed DEF for the west-port check's bad cases: 'gate' turns the port buffer behind
one zfeq_core pin into an inverter, 'load' adds a second load to one top-level west net, 'detour' stretches one
top-level west wire to 60 um."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--mutation", choices=["gate", "load", "detour"], required=True)
    parser.add_argument("--port", default="smp_data[5]")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    with open(args.def_file) as handle:
        text = handle.read()
    port = re.escape(args.port)

    if args.mutation == "gate":
        net = re.search(rf"^\s*- {port} \( PIN {port} \) \( (\S+) A \)", text, re.M)
        if not net:
            print(f"make_bad_def: no buffer behind {args.port}", file=sys.stderr)
            return 1
        text, count = re.subn(rf"^(\s*- {re.escape(net.group(1))} )\S+", r"\g<1>sg13g2_inv_1", text, count=1, flags=re.M)
    elif args.mutation == "load":
        text, count = re.subn(rf"^(\s*- {port} \( PIN {port} \) \( u_core {port} \))", r"\1 ( u_core est_valid )",
                              text, count=1, flags=re.M)
    else:
        text, count = re.subn(rf"^(\s*- {port} \( PIN {port} \).*?\n\s*\+ ROUTED Metal3 \( \d+ \d+ \) \( )(\d+)( \* \))",
                              lambda match: f"{match.group(1)}{int(match.group(2)) + 50000}{match.group(3)}",
                              text, count=1, flags=re.M)
    if count != 1:
        print(f"make_bad_def: {args.mutation} did not apply to {args.port}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
