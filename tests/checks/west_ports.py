#!/usr/bin/env python3
"""Each west port of zfeq must reach zfeq_core's pin of the same name by one short wire, and that pin must feed
exactly one buffer inside zfeq_core (a plain buffer, or the delay buffer that hold repair may have made of it)."""

import argparse
import fnmatch
import re
import sys


def read_def(path):
    """Components {name: master} and nets {name: (connections, wire length in um)} of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    scale = float(units.group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise ValueError(f"{path}: no {name} section")
        return match.group(1)

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section("COMPONENTS"), re.M):
        components[match.group(1)] = match.group(2)

    nets = {}
    for record in section("NETS").split(";"):
        record = record.strip()
        if not record:
            continue
        head = re.match(r"- (\S+)", record)
        if not head:
            raise ValueError(f"{path}: unreadable net record '{record[:60]}'")
        routing = record.find("+ ROUTED")
        body = record if routing < 0 else record[:routing]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        length = 0.0
        if routing >= 0:
            for wire in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)",
                                    record[routing:]):
                x0, y0, x1, y1 = wire.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                length += (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / scale
        nets[head.group(1)] = (connections, length)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--core-def", required=True)
    parser.add_argument("--instance", default="u_core")
    parser.add_argument("--ports", nargs="+", default=["smp_*", "est_*"])
    parser.add_argument("--max-length", type=float, default=20.0, help="longest top-level wire, um")
    args = parser.parse_args()

    try:
        top_components, top_nets = read_def(args.top_def)
        core_components, core_nets = read_def(args.core_def)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    faults = []
    checked = 0
    for net, (connections, length) in sorted(top_nets.items()):
        ports = [pin for owner, pin in connections if owner == "PIN"]
        if not any(fnmatch.fnmatchcase(port, pattern) for port in ports for pattern in args.ports):
            continue
        checked += 1
        port = ports[0]
        others = [(owner, pin) for owner, pin in connections if owner != "PIN"]
        if others != [(args.instance, port)] or len(ports) != 1:
            faults.append(f"{port}: the top net reaches {others}, not {args.instance}/{port} alone")
        if length > args.max_length:
            faults.append(f"{port}: {length:.1f} um of top-level wire, over {args.max_length:.1f} um")

        if port not in core_nets:
            faults.append(f"{port}: no net of that name in zfeq_core")
            continue
        loads = [(owner, pin) for owner, pin in core_nets[port][0] if owner != "PIN"]
        loads = [(owner, pin) for owner, pin in loads if not core_components.get(owner, "").startswith("sg13g2_antenna")]
        masters = [core_components.get(owner) for owner, _ in loads]
        if len(loads) != 1 or masters[0] is None or not re.match(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$", masters[0]):
            faults.append(f"{port}: inside zfeq_core the pin feeds {list(zip(loads, masters))}, not one buffer")

    if checked == 0:
        faults.append(f"no port of {args.ports} found in {args.top_def}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"west ports: {checked} checked, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
