#!/usr/bin/env python3
"""Cells and nets that differ between the start and final DEF of a layout change.

A cell is added or removed by its name, resized when its master changed and moved when its place, orientation or
status changed. A net is rerouted when its wiring (ROUTED and the statements after it) differs, new when only the final
DEF has it, and removed when only the start has it. Fill cells, given by a master pattern, are counted apart.
"""
import argparse
import fnmatch
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED|FIRM)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    net_name = None
    net_text = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets" and net_name is not None:
                    raise SystemExit(f"layout_changes: {path}: net {net_name} does not end")
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if not match:
                    raise SystemExit(f"layout_changes: {path}: cannot read component line {line.strip()[:100]}")
                place = PLACE.search(match.group(3))
                cells[match.group(1)] = (match.group(2), place.groups() if place else None)
            else:
                stripped = line.strip()
                if net_name is None:
                    if not stripped.startswith("- "):
                        raise SystemExit(f"layout_changes: {path}: cannot read net line {stripped[:100]}")
                    net_name = stripped.split()[1]
                    net_text = [stripped]
                else:
                    net_text.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(net_text)
                    routed = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b.*", text)
                    wiring = routed.group(0) if routed else ""
                    nets[net_name] = hashlib.sha1(wiring.encode()).hexdigest() if wiring else None
                    net_name = None
    if not cells or not nets:
        raise SystemExit(f"layout_changes: {path} has no components or no nets")
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--fill", default="sg13g2_fill_*", help="master pattern of fill cells")
    parser.add_argument("--estimate", help="estimate to print beside the figures")
    parser.add_argument("--details", help="file for the lists of cells and nets")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)

    def is_fill(master):
        return fnmatch.fnmatch(master, args.fill)

    groups = {key: {"logic": [], "fill": []} for key in ("added", "removed", "resized", "moved")}
    for name, (master, place) in final_cells.items():
        if name not in start_cells:
            groups["added"]["fill" if is_fill(master) else "logic"].append(f"{name} {master}")
    for name, (master, place) in start_cells.items():
        kind = "fill" if is_fill(master) else "logic"
        if name not in final_cells:
            groups["removed"][kind].append(f"{name} {master}")
            continue
        final_master, final_place = final_cells[name]
        if final_master != master:
            groups["resized"][kind].append(f"{name} {master} {final_master}")
        if final_place != place:
            groups["moved"][kind].append(f"{name} {place} {final_place}")
    rerouted = sorted(name for name in start_nets if name in final_nets and start_nets[name] != final_nets[name])
    new_nets = sorted(name for name in final_nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in final_nets)

    print(f"start {args.start}")
    print(f"final {args.final}")
    print()
    print(f"{'figure':<20} {'logic':>8} {'fill':>8}")
    for key in ("added", "removed", "resized", "moved"):
        print(f"cells_{key:<14} {len(groups[key]['logic']):>8} {len(groups[key]['fill']):>8}")
    print(f"{'nets_rerouted':<20} {len(rerouted):>8}    nets of both DEFs whose wiring differs")
    print(f"{'nets_new':<20} {len(new_nets):>8}    routed anew")
    print(f"{'nets_removed':<20} {len(gone_nets):>8}")
    if args.estimate:
        print()
        print(f"Estimate ({args.estimate}):")
        with open(args.estimate) as handle:
            sys.stdout.write(handle.read())
    if args.details:
        with open(args.details, "w") as handle:
            for key in ("added", "removed", "resized", "moved"):
                for kind in ("logic", "fill"):
                    for row in sorted(groups[key][kind]):
                        handle.write(f"{key} {kind} {row}\n")
            for name in rerouted:
                handle.write(f"rerouted {name}\n")
            for name in new_nets:
                handle.write(f"new_net {name}\n")
            for name in gone_nets:
                handle.write(f"removed_net {name}\n")


if __name__ == "__main__":
    main()
