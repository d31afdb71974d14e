#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

EDGE_ORDER = ["west", "north", "east", "south"]


def fail(message):
    print(f"gen_pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def micron(value):
    return f"{value / 1000:.2f}"


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS$", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path}: no UNITS, DIEAREA from (0 0) or PINS section")
    if units.group(1) != "1000":
        fail(f"{path}: database units of {units.group(1)} per micron, 1000 expected")

    pins = {}
    for statement in re.split(r" ;\s*\n", section.group(2).strip().rstrip(";").strip()):
        name, pin = read_def_pin(path, statement)
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        fail(f"{path}: PINS says {section.group(1)}, {len(pins)} read")
    return (int(die.group(1)), int(die.group(2))), pins


def read_def_pin(path, statement):
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"{path}: unread pin statement '{statement[:60]}'")
    name = tokens[1]
    pin = {"direction": None, "use": None, "shapes": set()}
    ports = []
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            fail(f"{path}: pin {name}: unread token '{tokens[position]}'")
        keyword = tokens[position + 1]
        if keyword == "NET":
            position += 3
        elif keyword == "SPECIAL":
            position += 2
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[position + 2]
            position += 3
        elif keyword == "PORT":
            ports.append({"rects": [], "origin": None})
            position += 2
        elif keyword == "LAYER":
            if not ports:
                ports.append({"rects": [], "origin": None})
            numbers = tokens[position + 3:position + 11]
            if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                fail(f"{path}: pin {name}: unread shape {' '.join(numbers)}")
            rect = tuple(int(numbers[index]) for index in (1, 2, 5, 6))
            ports[-1]["rects"].append((tokens[position + 2], rect))
            position += 11
        elif keyword in ("FIXED", "PLACED"):
            if tokens[position + 6] != "N":
                fail(f"{path}: pin {name}: orientation {tokens[position + 6]}, only N is read")
            ports[-1]["origin"] = (int(tokens[position + 3]), int(tokens[position + 4]))
            position += 7
        else:
            fail(f"{path}: pin {name}: unread keyword '{keyword}'")

    for port in ports:
        if port["origin"] is None:
            fail(f"{path}: pin {name}: a port without a location")
        x0, y0 = port["origin"]
        for layer, (x1, y1, x2, y2) in port["rects"]:
            pin["shapes"].add((layer, (x0 + x1, y0 + y1, x0 + x2, y0 + y2)))
    if not pin["shapes"] or pin["direction"] is None:
        fail(f"{path}: pin {name} has no shape or no direction")
    return name, pin


# LEF
def read_lef(path, macro):
    with open(path) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    pins = {}
    inside = False
    name = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": None, "shapes": set()}
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif words[0] == "END" and len(words) == 2 and words[1] == macro:
            break
        elif name is None:
            continue
        elif words[0] in ("DIRECTION", "USE"):
            pins[name][words[0].lower()] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5:
                fail(f"{path}:{number}: unread RECT")
            rect = tuple(round(float(value) * 1000) for value in words[1:])
            pins[name]["shapes"].add((layer, rect))
        elif words[0] in ("PORT", "END", "SHAPE") or words[0].startswith("ANTENNA"):
            continue
        else:
            fail(f"{path}:{number}: unread line '{line}' in pin {name}")
    if not pins:
        fail(f"{path}: no pins of macro {macro}")
    return pins


def compare_views(def_pins, lef_pins):
    problems = []
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins or name not in def_pins:
            problems.append(f"{name} is only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        if def_pins[name]["direction"] != lef_pins[name]["direction"]:
            problems.append(f"{name}: direction {def_pins[name]['direction']} in the DEF, "
                            f"{lef_pins[name]['direction']} in the LEF")
        if def_pins[name]["shapes"] != lef_pins[name]["shapes"]:
            problems.append(f"{name}: shapes differ between the DEF and the LEF")
    if problems:
        fail("the LEF does not match the DEF: " + "; ".join(problems[:10]))


# SIGNAL PINS
def edge_of(name, shapes, die):
    width, height = die
    x1 = min(rect[0] for _, rect in shapes)
    y1 = min(rect[1] for _, rect in shapes)
    x2 = max(rect[2] for _, rect in shapes)
    y2 = max(rect[3] for _, rect in shapes)
    layers = {layer for layer, _ in shapes}
    if len(layers) != 1:
        fail(f"pin {name} has shapes on {len(layers)} layers")
    centre = ((x1 + x2) // 2, (y1 + y2) // 2)
    if x1 == 0:
        return "west", centre[1], layers.pop(), (x2 - x1, y2 - y1)
    if x2 == width:
        return "east", centre[1], layers.pop(), (x2 - x1, y2 - y1)
    if y1 == 0:
        return "south", centre[0], layers.pop(), (y2 - y1, x2 - x1)
    if y2 == height:
        return "north", centre[0], layers.pop(), (y2 - y1, x2 - x1)
    fail(f"pin {name} does not touch the die edge")


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_pins(rows):
    """Runs of one bus in position order, with a constant index step and pitch."""
    groups = []
    for row in rows:
        base, index = split_name(row["name"])
        last = groups[-1] if groups else None
        if (last and index is not None and last["indices"][-1] is not None and last["base"] == base
                and last["layer"] == row["layer"] and last["direction"] == row["direction"]):
            index_step = index - last["indices"][-1]
            pitch = row["position"] - last["positions"][-1]
            if abs(index_step) == 1 and (len(last["indices"]) == 1 or
                                         (index_step == last["index_step"] and pitch == last["pitch"])):
                last["indices"].append(index)
                last["positions"].append(row["position"])
                last["index_step"] = index_step
                last["pitch"] = pitch
                continue
        groups.append({"base": base, "layer": row["layer"], "direction": row["direction"], "indices": [index],
                       "positions": [row["position"]], "index_step": None, "pitch": None})
    return groups


def signal_table(die, pins):
    rows = {edge: [] for edge in EDGE_ORDER}
    sizes = set()
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, position, layer, size = edge_of(name, pin["shapes"], die)
        sizes.add(size)
        rows[edge].append({"name": name, "position": position, "layer": layer,
                           "direction": pin["direction"].lower()})

    lines = [".. list-table:: Signal pins (positions are pin centres along the edge, from the lower left corner)",
             "   :header-rows: 1", "",
             "   * - Edge", "     - Pins", "     - Dir", "     - Layer", "     - First (um)", "     - Last (um)",
             "     - Pitch (um)"]
    for edge in EDGE_ORDER:
        for group in group_pins(sorted(rows[edge], key=lambda row: row["position"])):
            if group["indices"][0] is None:
                label = group["base"]
            elif len(group["indices"]) == 1:
                label = f"{group['base']}[{group['indices'][0]}]"
            else:
                label = f"{group['base']}[{group['indices'][0]}:{group['indices'][-1]}]"
            single = len(group["positions"]) == 1
            lines += [f"   * - {edge}", f"     - ``{label}``", f"     - {group['direction']}",
                      f"     - {group['layer']}", f"     - {micron(group['positions'][0])}",
                      f"     - {'' if single else micron(group['positions'][-1])}",
                      f"     - {'' if single else micron(group['pitch'])}"]
    return lines, sizes


# SUPPLY PINS
def strap_table(pins):
    lines = [".. list-table:: Supply pins (straps over the given height, x of the strap centres)",
             "   :header-rows: 1", "",
             "   * - Rail", "     - Layer", "     - Straps", "     - Width (um)", "     - First x (um)",
             "     - Last x (um)", "     - Pitch (um)", "     - y from, to (um)"]
    for name in sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")):
        rects = pins[name]["shapes"]
        # Stubs at the strap ends lie inside the strap itself and are left out.
        kept = [(layer, rect) for layer, rect in rects
                if not any(other != rect and other_layer == layer and other[0] <= rect[0] and other[1] <= rect[1]
                           and other[2] >= rect[2] and other[3] >= rect[3] for other_layer, other in rects)]
        groups = {}
        for layer, (x1, y1, x2, y2) in kept:
            groups.setdefault((layer, x2 - x1, y1, y2), []).append((x1 + x2) // 2)
        for (layer, width, y1, y2), centres in sorted(groups.items(), key=lambda item: -len(item[1])):
            centres.sort()
            steps = {b - a for a, b in zip(centres, centres[1:])}
            pitch = micron(steps.pop()) if len(steps) == 1 else ("" if not steps else "varies")
            lines += [f"   * - {name}", f"     - {layer}", f"     - {len(centres)}", f"     - {micron(width)}",
                      f"     - {micron(centres[0])}", f"     - {micron(centres[-1])}", f"     - {pitch}",
                      f"     - {micron(y1)}, {micron(y2)}"]
    return lines


def tap_table(path, pins):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        fail(f"{path}: no [power] sources")
    lines = [".. list-table:: Supply taps",
             "   :header-rows: 1", "",
             "   * - Rail", "     - Layer", "     - x (um)", "     - y (um)"]
    for rail in sorted(sources):
        if rail not in pins:
            fail(f"{path}: tap rail {rail} is no pin of the DEF")
        layers = {layer for layer, _, _ in sources[rail]}
        for layer, x, y in sources[rail]:
            point = (round(x * 1000), round(y * 1000))
            if not any(shape_layer == layer and rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]
                       for shape_layer, rect in pins[rail]["shapes"]):
                fail(f"{path}: the {rail} tap at ({x}, {y}) lies on no {layer} shape of {rail}")
        xs = ", ".join(dict.fromkeys(f"{x:.2f}" for _, x, _ in sources[rail]))
        ys = ", ".join(dict.fromkeys(f"{y:.2f}" for _, _, y in sources[rail]))
        lines += [f"   * - {rail}", f"     - {', '.join(sorted(layers))}", f"     - {xs}", f"     - {ys}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the pin tables of zfeq's integration notes.")
    parser.add_argument("--def", dest="def_path", default="build/zfeq/6_final.def")
    parser.add_argument("--lef", default="build/zfeq/zfeq.lef")
    parser.add_argument("--taps", default="signoff/zfeq.toml")
    parser.add_argument("--macro", default="zfeq")
    parser.add_argument("--run", required=True, help="run that made the layout, named in the output (r05)")
    parser.add_argument("-o", "--output", default="doc/pins.rst")
    arguments = parser.parse_args()

    die, def_pins = read_def(arguments.def_path)
    compare_views(def_pins, read_lef(arguments.lef, arguments.macro))
    signals, sizes = signal_table(die, def_pins)
    if len(sizes) != 1:
        fail(f"signal pins come in {len(sizes)} sizes, one expected")
    depth, width = sizes.pop()

    text = [f".. Generated by doc/gen_pin_table.py --run {arguments.run}; edit the script, not this file.", "",
            f"These tables are generated by ``doc/gen_pin_table.py`` from the top's routed DEF of run "
            f"{arguments.run}, whose pin shapes and directions the script found identical in the top's LEF. "
            f"The die is {micron(die[0])} x {micron(die[1])} um. Every signal pin is a "
            f"{micron(width)} um wide shape reaching {micron(depth)} um in from the die edge.", ""]
    text += signals + [""] + strap_table(def_pins) + [""] + tap_table(arguments.taps, def_pins) + [""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"gen_pin_table: {len(def_pins)} pins written to {arguments.output}")


if __name__ == "__main__":
    main()
