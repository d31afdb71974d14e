#!/usr/bin/env python3
"""Bad input for the growth test: a copy of a block LEF with one more OBS rectangle on a pin's own shape."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.lef) as handle:
        lines = handle.readlines()

    # The pin's first port shape
    start = next((number for number, line in enumerate(lines) if line.split() == ["PIN", args.pin]), None)
    if start is None:
        sys.exit(f"lef_obs_at_pin: no pin {args.pin} in {args.lef}")
    layer = rect = None
    for line in lines[start:]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer is not None:
            rect = line.strip()
            break
        elif words[:1] == ["END"] and words[1:2] == [args.pin]:
            break
    if rect is None:
        sys.exit(f"lef_obs_at_pin: pin {args.pin} has no port shape")

    # One more rectangle on that layer in OBS
    obs = next((number for number, line in enumerate(lines) if line.strip() == "OBS"), None)
    if obs is None:
        sys.exit(f"lef_obs_at_pin: {args.lef} has no OBS")
    lines[obs + 1:obs + 1] = [f"    LAYER {layer} ;\n", f"      {rect}\n"]
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"lef_obs_at_pin: OBS on {layer} at {args.pin}: {rect}")


if __name__ == "__main__":
    main()
