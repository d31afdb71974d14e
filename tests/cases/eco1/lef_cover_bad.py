#!/usr/bin/env python3
"""Bad cases of eco/lef_cover.py: release 1.1's zfeq_core GDS with one Metal3 wire where its LEF has no OBS.

Each wire lies in free Metal3 of the LEF that the top's router can reach, at least 6 um from every OBS rectangle and
pin, so the check must report exactly this shape as reachable and nothing else. The edge wire lies in free area that
runs out to the block's edge on Metal3. The via wire lies in a closed hole of the Metal3 OBS (525.63 to 544.69 by 1363
to 1381.7 um) that touches neither the edge nor a pin and overlaps no free Metal2, and is reached only through the
free Metal4 above it.
"""
import argparse
import sys

import klayout.db as db

LAYER = "Metal3"
WIRES = {
    "edge": (2195.0, 1480.0, 2205.0, 1480.2),  # um, 2 um2
    "via": (532.0, 1372.0, 538.0, 1372.2),  # um, 1.2 um2
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="release 1.1's zfeq_core GDS")
    parser.add_argument("--map", required=True, help="layer map of the flow")
    parser.add_argument("--wire", required=True, choices=sorted(WIRES))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    wire = WIRES[args.wire]

    drawing = None
    with open(args.map) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == LAYER and "NET" in words[1].split(","):
                drawing = (int(words[2]), int(words[3]))
    if drawing is None:
        sys.exit(f"lef_cover_bad: {args.map} has no drawing layer for {LAYER}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    top.shapes(layout.layer(*drawing)).insert(db.DBox(*wire))
    layout.write(args.out)
    print(f"lef_cover_bad: {args.out}, {LAYER} ({drawing[0]}/{drawing[1]}) {args.wire} wire "
          f"{' '.join(f'{value:.3f}' for value in wire)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
