#!/usr/bin/env python3
"""Where a block's obstructions grew between two LEF views, and the top's nets whose wiring lies near that growth.

The OBS of each routing layer in the new LEF, less the OBS of that layer in the old one, is the growth. Each net of the
top's DEF is tested segment by segment, and via by via on the metals above and below it, against the growth moved to
the block instance's place and widened by the margin.
"""
import argparse
import re
import sys

import klayout.db as kdb

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}


def fail(message):
    sys.exit(f"top_obs: {message}")


# LEF
def read_obs(path, macro_name):
    regions = {}
    size = None
    inside = False
    in_obs = False
    layer = None
    units = 1000
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "DATABASE" and len(words) >= 3:
                units = int(words[2])
            if words[0] == "MACRO":
                inside = len(words) > 1 and words[1] == macro_name
                continue
            if not inside:
                continue
            if words[0] == "SIZE" and not in_obs:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif in_obs and words[0] == "LAYER":
                layer = words[1]
                regions.setdefault(layer, kdb.Region())
            elif in_obs and words[0] == "RECT":
                values = [value for value in words[1:] if value != ";"]
                if len(values) != 4 or layer is None:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                x0, y0, x1, y1 = (round(float(value) * units) for value in values)
                regions[layer].insert(kdb.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif in_obs:
                fail(f"{path}:{number}: {words[0]} in OBS is not read")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                inside = False
    if size is None:
        fail(f"{path} has no macro {macro_name}")
    for region in regions.values():
        region.merge()
    return regions, size, units


# DEF
def read_def(path, instance):
    place = None
    units = None
    nets = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        fail(f"{path} has no UNITS")
    units = int(match.group(1))
    match = re.search(r"^\s*-\s+" + re.escape(instance) + r"\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                      text, re.M)
    if not match:
        fail(f"{path} does not place {instance}")
    place = (int(match.group(1)), int(match.group(2)), match.group(3))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    for block in re.split(r"\n\s*-\s+", text[text.find("\n", start + 1):end])[1:]:
        name = block.split(None, 1)[0]
        nets[name] = block
    return place, units, nets


TOKEN = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def net_shapes(block, half_width):
    """Boxes by layer of one net's wiring: each segment widened by half_width, each via as a point on both metals."""
    shapes = []
    for statement in re.split(r"\+\s+ROUTED\s+|\bNEW\s+", block)[1:]:
        statement = statement.split("+")[0].split(";")[0]
        words = statement.split(None, 1)
        if not words:
            continue
        layer = words[0]
        last = None
        for token in TOKEN.finditer(words[1] if len(words) > 1 else ""):
            if token.group(1) is not None:
                x = last[0] if token.group(1) == "*" else int(token.group(1))
                y = last[1] if token.group(2) == "*" else int(token.group(2))
                point = (x, y)
                if last is not None:
                    shapes.append((layer, kdb.Box(min(last[0], x), min(last[1], y), max(last[0], x),
                                                  max(last[1], y)).enlarged(half_width, half_width)))
                else:
                    shapes.append((layer, kdb.Box(x, y, x, y).enlarged(half_width, half_width)))
                last = point
            elif token.group(3) is not None:
                dx0, dy0, dx1, dy1 = (int(token.group(index)) for index in range(3, 7))
                shapes.append((layer, kdb.Box(last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            elif token.group(7) is not None and last is not None:
                via = token.group(7)
                cut = next((key for key in sorted(VIA_LAYERS, key=len, reverse=True) if via.startswith(key)), None)
                if cut is None:
                    continue
                for metal in VIA_LAYERS[cut]:
                    shapes.append((metal, kdb.Box(last[0], last[1], last[0], last[1]).enlarged(half_width, half_width)))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-lef", required=True, help="the block's LEF that the top was routed with")
    parser.add_argument("--new-lef", required=True)
    parser.add_argument("--macro", default="zfeq_core")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--instance", default="u_core")
    parser.add_argument("--margin", type=float, default=1.0, help="um around the growth")
    parser.add_argument("--half-width", type=float, default=0.2, help="um, half a wire's width")
    parser.add_argument("--nets", required=True, help="file for the names of the nets near the growth")
    args = parser.parse_args()

    old, old_size, units = read_obs(args.old_lef, args.macro)
    new, new_size, new_units = read_obs(args.new_lef, args.macro)
    if old_size != new_size or units != new_units:
        fail(f"the two LEFs give {args.macro} other sizes or units")
    (x, y, orient), def_units, nets = read_def(args.def_file, args.instance)
    if orient not in ("N", "R0"):
        fail(f"{args.instance} stands in orientation {orient}, which is not handled")
    if def_units != units:
        fail(f"the DEF has {def_units} units a micron, the LEF {units}")

    margin = round(args.margin * units)
    growth = {}
    print(f"obstruction growth of {args.macro}, {args.new_lef} against {args.old_lef}")
    for layer in LAYERS:
        added = new.get(layer, kdb.Region()) - old.get(layer, kdb.Region())
        added.merge()
        area = added.area() / units / units
        bbox = added.bbox()
        where = (f", within x {bbox.left / units:.3f} to {bbox.right / units:.3f} um and y {bbox.bottom / units:.3f} "
                 f"to {bbox.top / units:.3f} um" if not added.is_empty() else "")
        print(f"  {layer}: {added.count()} shapes, {area:.3f} um2{where}")
        if not added.is_empty():
            growth[layer] = added.moved(x, y).sized(margin)
    for layer in new:
        if layer not in LAYERS:
            fail(f"OBS on layer {layer} is not handled")

    near = []
    for name, block in sorted(nets.items()):
        for layer, box in net_shapes(block, round(args.half_width * units)):
            if layer in growth and not growth[layer].interacting(kdb.Region(box)).is_empty():
                near.append(name)
                break
    print(f"nets of {args.def_file} within {args.margin} um of the growth: {len(near)} of {len(nets)}")
    for name in near:
        print(f"  {name}")
    with open(args.nets, "w") as handle:
        handle.write("".join(f"{name}\n" for name in near))


if __name__ == "__main__":
    main()
