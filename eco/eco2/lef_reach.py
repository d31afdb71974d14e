#!/usr/bin/env python3
"""Run eco/lef_cover.py with every shape listed, and write the added shapes outside the start LEF's OBS to JSON.

The cover check's own verdict fails on any shape that the top's router can reach. ECO 2 hands off a new LEF, so such
shapes are recorded for the top instead: each with its layer, its box in um, its area and whether it is reachable.
Exit 0 only if the cover run ends with its summary, every listed shape is read, and no added shape lies on a layer
that the top does not route over the block.
"""
import argparse
import json
import re
import subprocess
import sys

NUMBER = r"(-?[\d.]+)"
SHAPE = re.compile(rf"^  (outside|reachable|unrouted) (\w+): {NUMBER} {NUMBER} {NUMBER} {NUMBER} area ([\d.]+) um2$")
MORE = re.compile(r"^  (outside|reachable|unrouted) (\w+): (\d+) more$")
SHOWN = 10                      # shapes printed per layer and kind, as the cover check prints them


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="file for the added shapes outside OBS")
    parser.add_argument("--raw", help="file for the cover check's whole output")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the cover check's command")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("lef_reach: no cover command")
    run = subprocess.run(command + ["--list", "1000000"], capture_output=True, text=True)
    if args.raw:
        with open(args.raw, "w") as handle:
            handle.write(run.stdout)
    problems = []
    if run.returncode not in (0, 1):
        problems.append(f"the cover check ended with {run.returncode}: {run.stderr.strip()[-300:]}")

    # OUTPUT, WITH THE SHAPE LISTS CUT SHORT
    shapes = {"outside": [], "reachable": [], "unrouted": []}
    current = None
    count = 0
    verdict = None
    timed = False

    def flush():
        if current and count > SHOWN:
            print(f"  {current[0]} {current[1]}: {count - SHOWN} more")

    for line in run.stdout.splitlines():
        if MORE.match(line):
            problems.append(f"the cover check cut its list short: {line.strip()}")
        match = SHAPE.match(line)
        if match:
            kind, layer = match.group(1), match.group(2)
            if (kind, layer) != current:
                flush()
                current, count = (kind, layer), 0
            box = [float(value) for value in match.group(3, 4, 5, 6)]
            shapes[kind].append({"layer": layer, "box": box, "area_um2": float(match.group(7))})
            count += 1
            if count <= SHOWN:
                print(line)
            continue
        flush()
        current, count = None, 0
        print(line)
        if line.startswith("time "):
            timed = True
        elif line.startswith("pass:") or line.startswith("FAIL:"):
            verdict = (verdict or []) + [line]
    flush()
    if run.stderr.strip():
        print(run.stderr.rstrip())

    # VERDICT
    if not timed or verdict is None:
        problems.append("the cover check ended without its summary")
    reachable_count = 0
    for line in verdict or []:
        reach = re.match(r"FAIL: (\d+) added shapes outside the LEF's OBS can be reached by the top's router$", line)
        if reach:
            reachable_count = int(reach.group(1))
        elif line.startswith("FAIL:"):
            problems.append(f"the cover check failed otherwise: {line}")
    if reachable_count != len(shapes["reachable"]):
        problems.append(f"{reachable_count} reachable shapes counted, {len(shapes['reachable'])} listed")
    keys = {(shape["layer"], tuple(shape["box"])) for shape in shapes["reachable"]}
    outside = [dict(shape, reachable=(shape["layer"], tuple(shape["box"])) in keys) for shape in shapes["outside"]]
    if sum(shape["reachable"] for shape in outside) != len(keys):
        problems.append("a reachable shape is not among those outside OBS")
    with open(args.json, "w") as handle:
        json.dump({"units": "um", "command": command, "shapes": outside}, handle, indent=1)
        handle.write("\n")

    print()
    layers = sorted({shape["layer"] for shape in outside})
    print(f"added shapes outside the start LEF's OBS: {len(outside)}, reachable by the top's router: {len(keys)}")
    for layer in layers:
        on_layer = [shape for shape in outside if shape["layer"] == layer]
        print(f"  {layer:<10} {len(on_layer):>6} outside {sum(shape['reachable'] for shape in on_layer):>6} reachable")
    if keys:
        boxes = [shape["box"] for shape in outside if shape["reachable"]]
        x_low, x_high = min(box[0] for box in boxes), max(box[2] for box in boxes)
        y_low, y_high = min(box[1] for box in boxes), max(box[3] for box in boxes)
        print(f"  reachable shapes within x {x_low:.3f} to {x_high:.3f} um, y {y_low:.3f} to {y_high:.3f} um")
    print(f"boxes in {args.json}")
    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
