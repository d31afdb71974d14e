#!/usr/bin/env python3
"""Check that a kept abstract LEF still stands for a changed layout.

Every shape that the new GDS has and the old one has not is compared, layer by layer from the first routing layer up,
with the LEF's OBS of its layer (of both metals it joins, for a cut). A shape outside OBS is allowed only where the
router of the top cannot reach it: it must not touch the free area that connects to the block's edge or to a pin,
through overlaps between the free areas of neighbouring routing layers. Exit 0 only if no added shape is reachable and
none lies on a layer that the top does not route over the block.
"""
import argparse
import sys
import time

import klayout.db as db

# The top's TopMetal1 over the block carries power straps only, and TopMetal2 belongs to the chip, so its router
# sees the block on Metal1 to Metal5 alone.
ROUTED_BY_TOP = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")


def fail(message):
    sys.exit(f"lef_cover: {message}")


def layer_stack(tech_lef):
    stack = []
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if name is None and words[0] == "LAYER" and len(words) == 2:
                name = words[1]
            elif name is not None and words[0] == "TYPE":
                kind = words[1].rstrip(";")
                if kind == "ROUTING" or (kind == "CUT" and stack):
                    stack.append((name, kind))
            elif name is not None and words == ["END", name]:
                name = None
    while stack and stack[-1][1] != "ROUTING":
        stack.pop()
    if not stack:
        fail(f"no routing layers in {tech_lef}")
    return stack


def layer_numbers(map_file, names):
    numbers = {}
    with open(map_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] in names:
                numbers.setdefault(words[0], set()).add(int(words[2]))
    missing = [name for name in names if name not in numbers]
    if missing:
        fail(f"{map_file} maps no GDS layer for {', '.join(missing)}")
    return numbers


def read_lef(path):
    macro = None
    size = None
    obs = {}
    pins = {}
    pin = None
    shapes = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue

            # OBS OR PORT GEOMETRY
            if shapes is not None:
                if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                    layer = words[1]
                    shapes.setdefault(layer, [])
                elif words[0] == "RECT" and layer and len(words) == 6 and words[5] == ";":
                    shapes[layer].append(tuple(float(value) for value in words[1:5]))
                elif words == ["END"]:
                    shapes = None
                    layer = None
                else:
                    fail(f"{path}:{number}: a geometry statement that this check does not read: {line.strip()}")
                continue

            if words[0] == "MACRO":
                if macro is not None:
                    fail(f"{path} holds more than one MACRO")
                macro = words[1]
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif pin is not None and words == ["END", pin]:
                pin = None
            elif pin is not None and words == ["PORT"]:
                shapes = pins
            elif words == ["OBS"]:
                shapes = obs
    if macro is None or size is None or not obs or not pins:
        fail(f"{path} lacks its MACRO, SIZE, pin shapes or OBS")
    if shapes is not None or pin is not None:
        fail(f"{path} ends inside a PIN or OBS")
    return macro, size, obs, pins


def read_gds(path, macro):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro]:
        fail(f"{path} has the top cells {', '.join(tops)}, not {macro} alone")
    return layout, layout.cell(macro)


def changed_area(old, new, numbers):
    """Boxes outside of which the two layouts are equal, from a cell by cell comparison.

    A shape or instance found in one layout only adds its box, and a layer found in one layout only adds the box of
    its shapes. A cell other than the top that differs adds the boxes of the top's instances that contain it, in both
    layouts.
    """
    boxes = []
    changed = set()
    missing = []
    current = {}
    checked = {number for layer in numbers.values() for number in layer}

    def begin_cell(cell_old, cell_new):
        current["cell"] = cell_old.name

    def begin_layer(info, index_old, index_new):
        current["checked"] = info.layer in checked

    def instance(layout):
        def record(array, properties):
            if current["cell"] == old.top_cell().name:
                boxes.append(array.bbox(layout))
            else:
                changed.add(current["cell"])
        return record

    def shape(item, *properties):
        if current["cell"] != old.top_cell().name:
            changed.add(current["cell"])
        elif current["checked"]:
            boxes.append(item.bbox())

    diff = db.LayoutDiff()
    diff.on_begin_cell += begin_cell
    diff.on_begin_layer += begin_layer
    diff.on_cell_in_a_only += lambda cell: changed.add(cell.name)
    diff.on_cell_in_b_only += lambda cell: changed.add(cell.name)
    diff.on_layer_in_a_only += lambda info: missing.append(info)
    diff.on_layer_in_b_only += lambda info: missing.append(info)
    diff.on_instance_in_a_only += instance(old)
    diff.on_instance_in_b_only += instance(new)
    for kind in ("polygon", "path", "box", "edge"):
        for side in ("a", "b"):
            event = getattr(diff, f"on_{kind}_in_{side}_only")
            event += shape
            setattr(diff, f"on_{kind}_in_{side}_only", event)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.BoxesAsPolygons
             | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.NoTextDetails | db.LayoutDiff.NoProperties)
    diff.compare(old, new, flags)

    # LAYERS AND CELLS OF ONE LAYOUT
    for info in missing:
        for layout in (old, new):
            index = layout.find_layer(info)
            if info.layer in checked and index is not None:
                boxes.append(layout.top_cell().bbox_per_layer(index))
    for layout in (old, new):
        affected = set()
        for name in changed:
            cell = layout.cell(name)
            if cell is not None:
                affected.add(cell.cell_index())
                affected.update(cell.caller_cells())
        if affected:
            for inst in layout.top_cell().each_inst():
                if inst.cell_index in affected:
                    boxes.append(inst.bbox())
    return db.Region([box for box in boxes if not box.empty()]).merged(), len(boxes), sorted(changed)


def reachable_free(routed, blocked, pins, outline, dbu, threads):
    """Free area of each routed layer that the top's router can reach, and all free area.

    A free part is reached if it touches the outline or a pin of its layer, or overlaps a reached part of the routed
    layer below or above, where a via could be dropped.
    """
    scratch = db.Layout()
    scratch.dbu = dbu
    cell = scratch.create_cell("free")
    store = db.DeepShapeStore()
    store.threads = threads

    def deep(region):
        index = scratch.layer()
        cell.shapes(index).insert(region)
        return db.Region(cell.begin_shapes_rec(index), store)

    # START AT THE EDGE AND THE PINS
    block = db.Region(outline)
    frame = block - block.sized(-1)
    free = {}
    reached = {}
    pending = {}
    for name in routed:
        free[name] = deep(block - blocked[name])
        reached[name], pending[name] = free[name].split_interacting(deep(frame + pins.get(name, db.Region())))

    # GROW THROUGH OVERLAPS
    fresh = dict(reached)
    rounds = 0
    while any(not region.is_empty() for region in fresh.values()):
        rounds += 1
        found = {}
        for position, name in enumerate(routed):
            links = db.Region()
            for neighbour in routed[max(position - 1, 0):position] + routed[position + 1:position + 2]:
                links += fresh[neighbour]
            found[name], pending[name] = pending[name].split_overlapping(links)
        for name in routed:
            reached[name] += found[name]
        fresh = found

    # The store splits large polygons, so the regions are merged again as they are copied out flat.
    return ({name: db.Region(list(reached[name].each())).merged() for name in routed},
            {name: db.Region(list(free[name].each())).merged() for name in routed}, rounds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the kept abstract LEF")
    parser.add_argument("--old-gds", required=True, help="the layout that the LEF was written from")
    parser.add_argument("--new-gds", required=True, help="the changed layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--map", required=True, help="layer map of the flow")
    parser.add_argument("--list", type=int, default=10, help="shapes listed per layer and kind")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    start = time.time()

    # INPUTS
    stack = layer_stack(args.tech_lef)
    numbers = layer_numbers(args.map, [name for name, _ in stack])
    macro, size, obs_rects, pin_rects = read_lef(args.lef)
    unknown = sorted((set(obs_rects) | set(pin_rects)) - {name for name, _ in stack})
    if unknown:
        fail(f"OBS or pins on layers outside the stack: {', '.join(unknown)}")
    metals = [name for name, kind in stack if kind == "ROUTING"]
    routed = [name for name in metals if name in ROUTED_BY_TOP]
    if routed != list(ROUTED_BY_TOP) or metals[:len(routed)] != routed:
        fail(f"the stack does not start with the routing layers {', '.join(ROUTED_BY_TOP)}: {', '.join(metals)}")
    old, old_top = read_gds(args.old_gds, macro)
    new, new_top = read_gds(args.new_gds, macro)
    dbu = old.dbu
    if abs(new.dbu - dbu) > 1e-12:
        fail(f"the database units differ: {dbu} and {new.dbu}")
    outline = db.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
    for path, cell in ((args.old_gds, old_top), (args.new_gds, new_top)):
        if not outline.contains(cell.bbox().p1) or not outline.contains(cell.bbox().p2):
            fail(f"{path} reaches beyond the LEF's SIZE: {cell.dbbox()}")

    def merged(rects):
        return db.Region([db.Box(*(round(value / dbu) for value in rect)) for rect in rects]).merged()

    obs = {name: merged(rects) for name, rects in obs_rects.items()}
    pins = {name: merged(rects) for name, rects in pin_rects.items()}
    print(f"lef      {args.lef} ({macro}, SIZE {size[0]:g} by {size[1]:g})")
    print(f"old gds  {args.old_gds}")
    print(f"new gds  {args.new_gds}")
    print(f"layers   {' '.join(name for name, _ in stack)}")
    print(f"routed   {' '.join(routed)} over the block; TopMetal1 (power straps) and TopMetal2 (the chip's) are not,")
    print(f"         so every added shape above {routed[-1]} fails")

    # REACHABLE FREE AREA
    # The free area is the outline less the OBS and pins of the layer. Via size and spacing are left out, which can
    # only link more free area than a router could use.
    blocked = {name: obs.get(name, db.Region()) + pins.get(name, db.Region()) for name in routed}
    reached, free, rounds = reachable_free(routed, blocked, pins, outline, dbu, args.threads)
    print(f"free     parts of the LEF's free area, reached from the outline and pins through overlaps of neighbouring "
          f"layers in {rounds} rounds")
    print(f"{'layer':<10} {'free':>7} {'um2':>11} {'reached':>7} {'um2':>11}")
    reachable = {}
    for name in routed:
        reachable[name] = reached[name] + pins.get(name, db.Region())
        row = []
        for part in (free[name], reached[name]):
            row += [f"{part.count():>7}", f"{part.area() * dbu * dbu:>11.3f}"]
        print(f"{name:<10} {' '.join(row)}")

    # CHANGED AREA
    # The comparison goes cell by cell, so that the flat XOR below needs only the shapes near a change.
    area, items, changed = changed_area(old, new, numbers)
    print(f"changes  {items} shapes and instances in one layout only, cells changed below the top: "
          f"{', '.join(changed) or 'none'}, changed area {area.area() * dbu * dbu:.1f} um2")

    # XOR BY LAYER
    # The LEF has no OBS on cut layers, so a cut counts as covered only where the OBS of both metals it joins lies,
    # and as reachable where either metal's reachable area or pins touch it.
    heading = " ".join(f"{part:>7} {'um2':>11}" for part in ("added", "removed", "outside", "reach"))
    print(f"{'layer':<10} {'purposes':<22} {heading}")
    totals = {"outside": 0, "reachable": 0, "unrouted": 0}
    for position, (name, kind) in enumerate(stack):
        if kind == "ROUTING":
            joined = [name]
            allowed = obs.get(name, db.Region())
        else:
            joined = [stack[position - 1][0], stack[position + 1][0]]
            allowed = obs.get(joined[0], db.Region()) & obs.get(joined[1], db.Region())
        regions = []
        purposes = set()
        for path, layout, top in ((args.old_gds, old, old_top), (args.new_gds, new, new_top)):
            indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in numbers[name]]
            purposes.update(str(layout.get_info(index)) for index in indexes)
            if name in obs and not any(not top.bbox_per_layer(index).empty() for index in indexes):
                fail(f"{path} has no shapes on {name}, where the LEF has OBS")
            shapes = db.RecursiveShapeIterator(layout, top, indexes, area, False) if indexes else None
            regions.append((db.Region(shapes) if shapes else db.Region()) & area)
        added = regions[1] - regions[0]
        removed = regions[0] - regions[1]
        outside = added - allowed
        routable = all(metal in routed for metal in joined)
        if routable:
            near = db.Region()
            for metal in joined:
                near += reachable[metal]
            reach = outside.interacting(near)
        else:
            reach = added
            totals["unrouted"] += added.count()
        row = []
        for part in (added, removed, outside, reach):
            row += [f"{part.count():>7}", f"{part.area() * dbu * dbu:>11.3f}"]
        print(f"{name:<10} {','.join(sorted(purposes)) or '-':<22} {' '.join(row)}")
        for label, part in (("outside", outside), ("reachable" if routable else "unrouted", reach)):
            shapes = sorted(part.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))
            for polygon in shapes[:args.list]:
                box = polygon.bbox().to_dtype(dbu)
                print(f"  {label} {name}: {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"
                      f" area {polygon.area() * dbu * dbu:.4f} um2")
            if len(shapes) > args.list:
                print(f"  {label} {name}: {len(shapes) - args.list} more")
        totals["outside"] += outside.count()
        totals["reachable"] += reach.count() if routable else 0

    print(f"time     {time.time() - start:.1f} s")
    status = 0
    if totals["unrouted"]:
        print(f"FAIL: {totals['unrouted']} added shapes lie on layers that the top does not route over the block")
        status = 1
    if totals["reachable"]:
        print(f"FAIL: {totals['reachable']} added shapes outside the LEF's OBS can be reached by the top's router")
        status = 1
    if not status:
        print(f"pass: {totals['outside']} added shapes lie outside the LEF's OBS, none within reach of the top's "
              f"router")
    return status


if __name__ == "__main__":
    sys.exit(main())
