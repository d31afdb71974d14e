#!/usr/bin/env python3
import argparse
import fnmatch
import itertools
import re
import sys
from collections import Counter, defaultdict

CONE_LIMIT = 256
RAIL_BIN = 2000


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lef(path, macros):
    macro = None
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "MACRO" and len(fields) >= 2:
                macro = {"name": fields[1], "class": "", "size": None, "origin": (0.0, 0.0), "pins": {}}
                macros[fields[1]] = macro
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif key == "ORIGIN" and pin is None:
                macro["origin"] = (float(fields[1]), float(fields[2]))
            elif key == "PIN" and len(fields) >= 2:
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][fields[1]] = pin
                layer = None
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = fields[1]
            elif pin is not None and key == "USE":
                pin["use"] = fields[1]
            elif pin is not None and key == "LAYER":
                layer = fields[1]
            elif pin is not None and key == "RECT":
                values = [value for value in fields[1:] if value != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
                x0, y0, x1, y1 = (float(value) for value in values)
                pin["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif pin is not None and key in ("POLYGON", "VIA"):
                raise CheckError(f"{path}:{number}: {key} in pin shapes is not read")
            elif key == "END" and len(fields) >= 2:
                if pin is not None and fields[1] in macro["pins"]:
                    pin = None
                elif fields[1] == macro["name"]:
                    if macro["size"] is None:
                        raise CheckError(f"{path}: macro {macro['name']} has no SIZE")
                    macro = None
                    pin = None


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+')


def read_liberty(path, cells):
    """Pins, directions, functions and state groups of every cell; the timing tables are skipped."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    stack = []
    cell = None
    pin = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind == "pin":
                pin = None
            position += 1
            continue
        if token in (";", ","):
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            value = tokens[position + 2].strip('"')
            if pin is not None and token in ("direction", "function", "three_state", "x_function"):
                pin[token] = value
            position += 3
            continue
        if following != "(":
            raise CheckError(f"{path}: cannot parse near '{' '.join(tokens[position:position + 6])}'")
        close = tokens.index(")", position)
        arguments = [value.strip('"') for value in tokens[position + 2:close] if value != ","]
        position = close + 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            if token == "cell" and len(stack) == 1:
                cell = {"name": arguments[0], "pins": {}, "state": []}
                cells[arguments[0]] = cell
                stack.append("cell")
            elif token == "pin" and cell is not None and stack[-1] == "cell":
                pin = {"direction": ""}
                for name in arguments:
                    cell["pins"][name] = pin
                stack.append("pin")
            elif token in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and stack[-1] == "cell":
                cell["state"].append((token, arguments))
                stack.append(token)
            else:
                stack.append(token)
    if stack:
        raise CheckError(f"{path}: file ends inside a {stack[-1]} group")


FUNCTION_TOKEN = re.compile(r"\s*(!|'|\^|\*|&|\+|\||\(|\)|[A-Za-z_][\w\[\]\.]*|[01])")


def parse_function(text):
    """Liberty function as a tree: ('var', name), ('const', value), ('not', a), ('and'|'or'|'xor', a, b)."""
    tokens = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot parse function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    at = [0]

    def peek():
        return tokens[at[0]]

    def take():
        at[0] += 1
        return tokens[at[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = sum_of()
            if take() != ")":
                raise CheckError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            tree = ("const", token == "1")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            tree = ("var", token)
        else:
            raise CheckError(f"cannot parse function '{text}'")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        tree = primary()
        while peek() == "^":
            take()
            tree = ("xor", tree, primary())
        return tree

    def product():
        tree = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, exclusive())
        return tree

    def sum_of():
        tree = product()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, product())
        return tree

    tree = sum_of()
    if peek() is not None:
        raise CheckError(f"cannot parse function '{text}'")
    return tree


def evaluate(tree, values, mask):
    """Value of a function tree over truth-table columns (integers, one bit a row)."""
    kind = tree[0]
    if kind == "var":
        if tree[1] not in values:
            raise CheckError(f"function names {tree[1]}, which is not an input")
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left, right = evaluate(tree[1], values, mask), evaluate(tree[2], values, mask)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def logic_of(library, master):
    """Inputs and output functions of a combinational cell, or None for a sequential, tri-state or unknown one."""
    cell = library.get(master)
    if cell is None or cell["state"]:
        return None
    inputs = sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "input")
    outputs = {}
    for name, pin in cell["pins"].items():
        if pin["direction"] == "output":
            if "function" not in pin or "three_state" in pin:
                return None
            if "tree" not in pin:
                pin["tree"] = parse_function(pin["function"])
            outputs[name] = pin["tree"]
        elif pin["direction"] != "input":
            return None
    return inputs, outputs


def state_output(library, master, pin):
    """'IQ' or 'IQN' for the output pin of a flop, or None."""
    cell = library.get(master)
    if cell is None or [kind for kind, arguments in cell["state"]] != ["ff"]:
        return None
    state, inverse = cell["state"][0][1][:2]
    function = cell["pins"].get(pin, {}).get("function", "").replace(" ", "")
    return {state: "IQ", inverse: "IQN"}.get(function)


def is_buffer(library, master):
    logic = logic_of(library, master)
    if logic is None or len(logic[0]) != 1 or len(logic[1]) != 1:
        return False
    return evaluate(next(iter(logic[1].values())), {logic[0][0]: 0b10}, 0b11) == 0b10


class Cone:
    """Truth table of a net over named leaves, through combinational cells judged by their Liberty functions.
    driver(net) gives (instance, master, pin), ('PORT', None, name), ('CONST', None, '0' or '1') or None;
    input_net(instance, pin) gives the net on an input; leaf(driver) gives the column of an accepted leaf or None."""

    def __init__(self, library, driver, input_net, leaf, mask):
        self.library = library
        self.driver = driver
        self.input_net = input_net
        self.leaf = leaf
        self.mask = mask
        self.known = {}
        self.cells = {}

    def column(self, net, path=()):
        if net in self.known:
            return self.known[net]
        if net in path:
            raise CheckError(f"net {net} is on a combinational loop")
        if len(path) > CONE_LIMIT or len(self.cells) > CONE_LIMIT:
            raise CheckError(f"the cone passes {CONE_LIMIT} cells")
        found = self.driver(net)
        if found is None:
            raise CheckError(f"net {net} has no single driver")
        instance, master, pin = found
        value = self.leaf(found)
        if value is None:
            if instance == "CONST":
                value = self.mask if pin == "1" else 0
            elif instance == "PORT":
                raise CheckError(f"net {net} comes from port {pin}")
            else:
                logic = logic_of(self.library, master)
                if logic is None:
                    raise CheckError(f"net {net} comes from {master} {instance} pin {pin}, which is not "
                                     "combinational logic")
                inputs, outputs = logic
                if pin not in outputs:
                    raise CheckError(f"net {net} leaves {instance} on pin {pin}")
                values = {}
                for name in inputs:
                    source = self.input_net(instance, name)
                    if source is None:
                        raise CheckError(f"input {name} of {instance} is open")
                    values[name] = self.column(source, path + (net,))
                value = evaluate(outputs[pin], values, self.mask)
                self.cells[instance] = master
        self.known[net] = value
        return value


# DEF
def statements(handle, first_line, path):
    """Statements of one DEF section, as token lists cut at the first '+', until END."""
    fields = first_line.split()
    expected = int(fields[1])
    current = None
    skipping = False
    count = 0
    for line in handle:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("END "):
            if current is not None:
                raise CheckError(f"{path}: section {fields[0]} ends inside a statement")
            if count != expected:
                raise CheckError(f"{path}: section {fields[0]} announces {expected} entries and holds {count}")
            return
        tokens = stripped.split()
        if current is None:
            if tokens[0] != "-":
                raise CheckError(f"{path}: cannot parse '{stripped[:80]}' in {fields[0]}")
            current = {"head": [], "rest": []}
            tokens = tokens[1:]
            skipping = False
        for token in tokens:
            if token == ";":
                yield current
                count += 1
                current = None
                break
            if token == "+":
                skipping = True
            (current["rest"] if skipping else current["head"]).append(token)
        if current is not None and stripped.endswith(";") and tokens[-1] != ";":
            raise CheckError(f"{path}: cannot parse '{stripped[:80]}'")
    raise CheckError(f"{path}: file ends inside section {fields[0]}")


def connections(tokens, path, name):
    """(instance, pin) pairs of a net statement; instance is 'PIN' for a port and '*' for a wildcard."""
    pairs = []
    position = 0
    while position < len(tokens):
        if tokens[position] != "(" or position + 3 >= len(tokens) or tokens[position + 3] != ")":
            raise CheckError(f"{path}: cannot parse the connections of net {name}")
        pairs.append((plain(tokens[position + 1]), plain(tokens[position + 2])))
        position += 4
    return pairs


def special_wires(tokens, path, name):
    """Rectangles of the routed wires of a special net as (layer, x0, y0, x1, y1). Vias are skipped."""
    rects = []
    position = 0
    while position < len(tokens):
        if tokens[position] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            position += 1
            continue
        layer, width = tokens[position + 1], int(tokens[position + 2])
        position += 3
        points = []
        while position < len(tokens) and tokens[position] not in ("NEW", ";"):
            token = tokens[position]
            if token == "+":
                if tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                    continue
                break
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                if len(values) not in (2, 3):
                    raise CheckError(f"{path}: cannot parse a point of special net {name}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                position = close + 1
            elif token in ("RECT", "POLYGON", "VIRTUAL"):
                raise CheckError(f"{path}: special net {name} has a {token} route, which is not read")
            else:
                if not points:
                    raise CheckError(f"{path}: via {token} of special net {name} has no point")
                position += 1
                if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    position += 1
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise CheckError(f"{path}: special net {name} has a diagonal wire on {layer}")
            rects.append((layer, min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                          max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0)))
    return rects


def option(tokens, key):
    for position, token in enumerate(tokens[:-1]):
        if token == key:
            return tokens[position + 1]
    return None


def read_def(path):
    design = {"name": None, "units": None, "components": {}, "pins": {}, "nets": {}, "specialnets": {},
              "ended": False}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "DESIGN":
                design["name"] = fields[1]
            elif key == "UNITS":
                design["units"] = int(fields[3])
            elif key == "COMPONENTS":
                for entry in statements(handle, line, path):
                    name = plain(entry["head"][0])
                    rest = entry["rest"]
                    status = None
                    location = None
                    for status_key in ("PLACED", "FIXED", "COVER"):
                        if status_key in rest:
                            at = rest.index(status_key)
                            if rest[at + 1] != "(" or rest[at + 4] != ")":
                                raise CheckError(f"{path}: cannot parse the placement of {name}")
                            status = status_key
                            location = (int(rest[at + 2]), int(rest[at + 3]), rest[at + 5])
                    design["components"][name] = {"master": entry["head"][1], "status": status,
                                                  "location": location}
            elif key == "PINS":
                for entry in statements(handle, line, path):
                    rest = entry["rest"]
                    design["pins"][plain(entry["head"][0])] = {"net": plain(option(rest, "NET") or ""),
                                                               "direction": option(rest, "DIRECTION"),
                                                               "use": option(rest, "USE") or "SIGNAL"}
            elif key in ("NETS", "SPECIALNETS"):
                section = design["nets" if key == "NETS" else "specialnets"]
                for entry in statements(handle, line, path):
                    name = plain(entry["head"][0])
                    if name in section:
                        raise CheckError(f"{path}: net {name} is listed twice in {key}")
                    section[name] = {"pairs": connections(entry["head"][1:], path, name),
                                     "use": option(entry["rest"], "USE") or "SIGNAL"}
                    if key == "SPECIALNETS":
                        section[name]["rects"] = special_wires(entry["rest"], path, name)
            elif key == "END" and len(fields) > 1 and fields[1] == "DESIGN":
                design["ended"] = True
    for needed in ("name", "units"):
        if design[needed] is None:
            raise CheckError(f"{path}: no {needed.upper()} line")
    if not design["ended"]:
        raise CheckError(f"{path}: no END DESIGN, the file is cut short")
    for section in ("components", "nets", "specialnets"):
        if not design[section]:
            raise CheckError(f"{path}: no {section.upper()} section")
    return design


# SUPPLY PINS
def supply_pins(macro):
    return {name: pin["use"] for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}


def supply_map(design, macros, path):
    """Net of every supply pin of every component. An explicit connection, in SPECIALNETS or NETS, overrides a
    wildcard. A pin on two nets explicitly, or wildcarded onto two nets, cannot be classified."""
    explicit = defaultdict(set)
    wildcard = defaultdict(set)
    for section in ("specialnets", "nets"):
        for net, entry in design[section].items():
            for instance, pin in entry["pairs"]:
                if instance == "PIN":
                    continue
                if instance == "*":
                    wildcard[pin].add(net)
                    continue
                component = design["components"].get(instance)
                if component is None:
                    raise CheckError(f"{path}: net {net} names {instance}, which is not a component")
                if pin in supply_pins(macros[component["master"]]):
                    explicit[(instance, pin)].add(net)
    nets = {}
    errors = []
    for instance, component in design["components"].items():
        for pin in supply_pins(macros[component["master"]]):
            found = explicit.get((instance, pin)) or wildcard.get(pin) or set()
            if len(found) > 1:
                errors.append(f"{instance} ({component['master']}) pin {pin} is on nets {sorted(found)}, "
                              "which cannot be classified")
            nets[(instance, pin)] = next(iter(found)) if len(found) == 1 else None
    return nets, errors


def pin_shapes(component, macro, pin, units):
    """Rectangles of one pin of a placed macro in DEF units, as (layer, x0, y0, x1, y1)."""
    x, y, orientation = component["location"]
    width, height = (round(size * units) for size in macro["size"])
    origin_x, origin_y = (round(value * units) for value in macro["origin"])

    def turn(px, py):
        px, py = px + origin_x, py + origin_y
        return {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
                "E": (py, width - px), "W": (height - py, px), "FE": (py, px), "FW": (height - py, width - px)
                }[orientation]

    shapes = []
    for layer, x0, y0, x1, y1 in macro["pins"][pin]["rects"]:
        a0, b0 = turn(round(x0 * units), round(y0 * units))
        a1, b1 = turn(round(x1 * units), round(y1 * units))
        shapes.append((layer, x + min(a0, a1), y + min(b0, b1), x + max(a0, a1), y + max(b0, b1)))
    return shapes


class RailIndex:
    """Special-net wires of one layer, binned by y."""

    def __init__(self, design, layer):
        self.bins = defaultdict(list)
        self.count = 0
        for net, entry in design["specialnets"].items():
            for wire_layer, x0, y0, x1, y1 in entry["rects"]:
                if wire_layer != layer:
                    continue
                self.count += 1
                for index in range(y0 // RAIL_BIN, y1 // RAIL_BIN + 1):
                    self.bins[index].append((x0, y0, x1, y1, net))

    def nets_under(self, x0, y0, x1, y1):
        found = set()
        for index in range(y0 // RAIL_BIN, y1 // RAIL_BIN + 1):
            for a0, b0, a1, b1, net in self.bins.get(index, ()):
                if a0 < x1 and a1 > x0 and b0 < y1 and b1 > y0:
                    found.add(net)
        return found


def check_rails(design, macros, rails, path, label, rail_layer):
    """rails: function from (component name, macro) to {'POWER': net, 'GROUND': net}. Every supply pin must be
    connected to the wanted net, and every standard cell's supply pin must also lie on a special wire of that net
    on the rail layer and on no other net's."""
    nets, errors = supply_map(design, macros, path)
    index = RailIndex(design, rail_layer)
    if not index.count:
        raise CheckError(f"{path}: no special wires on {rail_layer}")
    tally = Counter()
    on_rails = Counter()
    units = design["units"]
    for instance, component in design["components"].items():
        macro = macros[component["master"]]
        pins = supply_pins(macro)
        uses = set(pins.values())
        if uses != {"POWER", "GROUND"}:
            errors.append(f"{instance} ({macro['name']}) has supply pins {sorted(pins)}, not both a power and a "
                          "ground pin, so its rails cannot be classified")
            continue
        wanted = rails(instance, macro)
        standard = macro["class"].startswith("CORE")
        good = True
        for pin, use in sorted(pins.items()):
            net = nets[(instance, pin)]
            if net is None:
                errors.append(f"{instance} ({macro['name']}) pin {pin} is on no net")
                good = False
            elif net != wanted[use]:
                errors.append(f"{instance} ({macro['name']}) pin {pin} is on {net}, not {wanted[use]}")
                good = False
            if not standard:
                continue
            if component["location"] is None:
                errors.append(f"{instance} ({macro['name']}) is not placed, so its rails cannot be classified")
                good = False
                break
            found = set()
            shapes = [shape for shape in pin_shapes(component, macro, pin, units) if shape[0] == rail_layer]
            if not shapes:
                errors.append(f"{instance} ({macro['name']}) pin {pin} has no shape on {rail_layer}")
                good = False
                continue
            for layer, x0, y0, x1, y1 in shapes:
                found |= index.nets_under(x0, y0, x1, y1)
            if found != {wanted[use]}:
                x, y, orientation = component["location"]
                where = f"at ({x / units:.3f}, {y / units:.3f}) {orientation}"
                rail = (f"sits on the {rail_layer} rails of {', '.join(sorted(found))}" if found
                        else f"sits on no {rail_layer} rail")
                errors.append(f"{instance} ({macro['name']}) {where} pin {pin} {rail}, not {wanted[use]}")
                good = False
        if good:
            tally[(wanted["POWER"], wanted["GROUND"], macro["class"] or "unknown")] += 1
            if standard:
                on_rails[(wanted["POWER"], wanted["GROUND"])] += 1
    total = sum(tally.values())
    print(f"{label}: {len(design['components'])} components, {total} with every supply pin on its nets, "
          f"{sum(on_rails.values())} standard cells on the {rail_layer} rails of those nets")
    for (power, ground, kind), count in sorted(tally.items()):
        print(f"  {power:7s} {ground:4s} {kind:22s} {count:8d}")
    return errors


# CLAMPS
def drivers_and_sinks(design, macros, path):
    """Driver and sinks of every signal net of the top. A net without exactly one driver cannot be classified."""
    pin_of = defaultdict(dict)
    nets = {}
    errors = []
    for net, entry in design["nets"].items():
        if entry["use"] in ("POWER", "GROUND") or net in design["specialnets"]:
            continue
        driver = []
        sinks = []
        for instance, pin in entry["pairs"]:
            if instance == "*":
                errors.append(f"net {net} has a wildcard connection ( * {pin} ), which cannot be classified")
                continue
            if instance == "PIN":
                port = design["pins"].get(pin)
                if port is None:
                    raise CheckError(f"{path}: net {net} names port {pin}, which is not in PINS")
                (driver if port["direction"] == "INPUT" else sinks).append(("PIN", pin))
                continue
            component = design["components"].get(instance)
            if component is None:
                raise CheckError(f"{path}: net {net} names {instance}, which is not a component")
            macro = macros[component["master"]]
            lef_pin = macro["pins"].get(pin)
            if lef_pin is None:
                raise CheckError(f"{path}: net {net} names pin {pin} of {instance}, which {macro['name']} lacks")
            if lef_pin["use"] in ("POWER", "GROUND"):
                continue
            pin_of[instance][pin] = net
            if lef_pin["direction"] == "OUTPUT":
                driver.append((instance, pin))
            elif lef_pin["direction"] == "INPUT":
                sinks.append((instance, pin))
            else:
                errors.append(f"net {net} reaches {instance} pin {pin}, direction '{lef_pin['direction']}', "
                              "which cannot be classified")
        if len(driver) != 1:
            errors.append(f"net {net} has {len(driver)} drivers {driver[:3]}, which cannot be classified")
        nets[net] = (driver[0] if len(driver) == 1 else None, sinks)
    return nets, pin_of, errors


# Rows of the clamp truth tables: (data, open_q, test_mode), data the most significant.
ROWS = list(itertools.product((0, 1), repeat=3))
MASK = (1 << len(ROWS)) - 1


def column(test):
    return sum(1 << row for row, values in enumerate(ROWS) if test(*values))


DATA = column(lambda data, open_q, test_mode: data)
OPEN_Q = column(lambda data, open_q, test_mode: open_q)
TEST_MODE = column(lambda data, open_q, test_mode: test_mode)
MODES = [(open_q, test_mode) for open_q in (0, 1) for test_mode in (0, 1)]
ENABLE_NAMES = {(0, 1, 1, 1): "open_q | test_mode", (0, 1, 0, 1): "test_mode", (0, 0, 1, 1): "open_q",
                (0, 0, 0, 1): "open_q & test_mode", (1, 1, 1, 1): "always", (0, 0, 0, 0): "never"}


def behaviour(table):
    """What a clamp output does with data in each mode: 'zero', 'one', 'pass' or 'invert'."""
    result = []
    for open_q, test_mode in MODES:
        low = (table >> ROWS.index((0, open_q, test_mode))) & 1
        high = (table >> ROWS.index((1, open_q, test_mode))) & 1
        result.append({(0, 0): "zero", (1, 1): "one", (0, 1): "pass", (1, 0): "invert"}[(low, high)])
    return result


def mode_list(modes):
    return " ".join(f"{open_q}{test_mode}" for open_q, test_mode in modes) or "none"


def check_clamps(design, macros, library, args, path):
    core = design["components"].get(args.core_instance)
    if core is None:
        raise CheckError(f"{path}: no component {args.core_instance}")
    if core["master"] != args.core_master:
        raise CheckError(f"{path}: {args.core_instance} is a {core['master']}, not {args.core_master}")
    core_macro = macros[core["master"]]
    nets, pin_of, errors = drivers_and_sinks(design, macros, path)
    outputs = sorted(name for name, pin in core_macro["pins"].items()
                     if pin["direction"] == "OUTPUT" and pin["use"] not in ("POWER", "GROUND"))
    odd = sorted(name for name, pin in core_macro["pins"].items()
                 if pin["direction"] not in ("OUTPUT", "INPUT") and pin["use"] not in ("POWER", "GROUND"))
    for name in odd:
        errors.append(f"{args.core_instance} pin {name} has direction '{core_macro['pins'][name]['direction']}', "
                      "which cannot be classified")

    # ENABLE CONE
    # The clamp enable may start only at the clamp-enable flop and the test_mode port.
    flop_name = re.compile(re.escape(args.enable_flop) + r"(\$.*)?$")

    def driver(net):
        found = nets.get(net, (None, []))[0]
        if found is None:
            return None
        instance, pin = found
        if instance == "PIN":
            return ("PORT", None, pin)
        return (instance, design["components"][instance]["master"], pin)

    def leaf(found):
        instance, master, pin = found
        if instance == "PORT":
            return TEST_MODE if pin == args.test_mode else None
        if flop_name.match(instance):
            state = state_output(library, master, pin)
            if state is None:
                raise CheckError(f"it reaches {master} {instance} pin {pin}, which is not a flop output")
            return OPEN_Q if state == "IQ" else MASK ^ OPEN_Q
        return None

    cone = Cone(library, driver, lambda instance, pin: pin_of[instance].get(pin), leaf, MASK)

    # CROSSINGS
    clamps = {}
    diodes = []
    enable_nets = set()
    for name in outputs:
        net = pin_of[args.core_instance].get(name)
        if net is None:
            errors.append(f"{args.core_instance} output {name} is on no net")
            continue
        test_only = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.test_mode_outputs)
        wanted = TEST_MODE if test_only else OPEN_Q | TEST_MODE
        wanted_modes = [mode for mode, open_now in zip(MODES, behaviour(DATA & wanted)) if open_now == "pass"]
        guarded = 0
        reported = len(errors)
        for instance, pin in nets[net][1]:
            if instance == "PIN":
                errors.append(f"{args.core_instance} output {name} (net {net}) reaches port {pin} unclamped")
                continue
            master = design["components"][instance]["master"]
            if macros[master]["class"] == "CORE ANTENNACELL":
                diodes.append((net, instance))
                continue
            logic = logic_of(library, master)
            if logic is None:
                errors.append(f"{args.core_instance} output {name} (net {net}) reaches {master} {instance} pin "
                              f"{pin}, which is not a gate, unclamped")
                continue
            inputs, functions = logic
            if len(functions) != 1:
                errors.append(f"{args.core_instance} output {name} (net {net}) reaches {master} {instance} pin "
                              f"{pin}, a gate with {len(functions)} outputs")
                continue
            values = {}
            enables = set()
            try:
                for other in inputs:
                    if other == pin:
                        values[other] = DATA
                        continue
                    source = pin_of[instance].get(other)
                    if source is None:
                        raise CheckError(f"input {other} is open")
                    values[other] = cone.column(source)
                    enables.add(source)
            except CheckError as error:
                errors.append(f"{args.core_instance} output {name} (net {net}) reaches {master} {instance} pin "
                              f"{pin}, whose enable is not from {args.enable_flop} and {args.test_mode}: {error}")
                continue
            table = evaluate(next(iter(functions.values())), values, MASK)
            modes = behaviour(table)
            leaks = [mode for mode, kind in zip(MODES, modes) if kind != "zero" and mode not in wanted_modes]
            opens = [mode for mode, kind in zip(MODES, modes) if kind == "pass"]
            if leaks:
                errors.append(f"{args.core_instance} output {name} (net {net}) reaches {master} {instance} pin "
                              f"{pin} unclamped: not held at 0 at (open_q, test_mode) = {mode_list(leaks)}")
                continue
            if opens != wanted_modes:
                enable = ENABLE_NAMES.get(tuple(int(mode in opens) for mode in MODES), mode_list(opens))
                errors.append(f"clamp {instance} ({master}) of {args.core_instance} output {name} opens on {enable}, "
                              f"not on {'test_mode' if test_only else 'open_q | test_mode'}")
                continue
            guarded += 1
            clamps.setdefault(instance, []).append(name)
            enable_nets |= enables
        if not guarded and len(errors) == reported:
            errors.append(f"{args.core_instance} output {name} (net {net}) reaches no clamp")
    for instance, names in sorted(clamps.items()):
        if len(names) > 1:
            errors.append(f"clamp {instance} guards {len(names)} {args.core_instance} outputs {names[:3]}")

    masters = Counter(design["components"][instance]["master"] for instance in clamps)
    kinds = Counter(cone.cells.values())
    print(f"clamps: {len(outputs)} {args.core_instance} outputs, {sum(len(names) for names in clamps.values())} "
          f"clamped crossings through {len(clamps)} gates (" +
          ", ".join(f"{master} {count}" for master, count in sorted(masters.items())) +
          f"), {len(diodes)} antenna diodes on them")
    for net, instance in diodes:
        print(f"  antenna diode {instance} on {net}")
    print(f"clamp enable: {len(enable_nets)} nets, {len(cone.cells)} cells from {args.enable_flop} and "
          f"{args.test_mode}: " + ", ".join(f"{master} {count}" for master, count in sorted(kinds.items())))
    return errors


# OVERLAP
def outline(component, macro, units):
    x, y, orientation = component["location"]
    width, height = (round(size * units) for size in macro["size"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_overlap(design, macros, args):
    errors = []
    units = design["units"]
    core = design["components"][args.core_instance]
    if core["location"] is None:
        return [f"{args.core_instance} is not placed"]
    x0, y0, x1, y1 = outline(core, macros[core["master"]], units)
    clear = 0
    for instance, component in design["components"].items():
        if instance == args.core_instance:
            continue
        if component["location"] is None:
            errors.append(f"{instance} ({component['master']}) is not placed, so its overlap cannot be classified")
            continue
        a0, b0, a1, b1 = outline(component, macros[component["master"]], units)
        if a0 < x1 and a1 > x0 and b0 < y1 and b1 > y0:
            errors.append(f"{instance} ({component['master']}) at ({a0 / units:.3f}, {b0 / units:.3f}) overlaps "
                          f"the outline of {args.core_instance}")
        else:
            clear += 1
    print(f"overlap: {args.core_instance} at ({x0 / units:.3f}, {y0 / units:.3f}) to ({x1 / units:.3f}, "
          f"{y1 / units:.3f}) um, {clear} cells outside it")
    return errors


def masters_known(design, macros, path):
    missing = sorted({component["master"] for component in design["components"].values()
                      if component["master"] not in macros})
    if missing:
        raise CheckError(f"{path}: no LEF for {', '.join(missing[:5])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--core-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell functions of the kit")
    parser.add_argument("--top", default="zfeq")
    parser.add_argument("--core-master", default="zfeq_core")
    parser.add_argument("--core-instance", default="u_core")
    parser.add_argument("--strip-power", default="VDD")
    parser.add_argument("--domain-power", default="VDD_EQ")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--rail-layer", default="Metal1")
    parser.add_argument("--enable-flop", default="u_domain_stage.open_q")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--test-mode-outputs", nargs="*", default=["scan_out*"],
                        help="zfeq_core outputs whose clamps open in test mode alone")
    args = parser.parse_args()

    macros = {}
    for path in args.lef:
        read_lef(path, macros)
    library = {}
    for path in args.liberty:
        read_liberty(path, library)
    if not library:
        raise CheckError("the Liberty files hold no cells")
    breaches = []

    # ZFEQ_CORE
    core = read_def(args.core_def)
    if core["name"] != args.core_master:
        raise CheckError(f"{args.core_def} holds {core['name']}, not {args.core_master}")
    masters_known(core, macros, args.core_def)
    domain = {"POWER": args.domain_power, "GROUND": args.ground}
    breaches.append((f"rails of {core['name']}",
                     check_rails(core, macros, lambda instance, macro: domain, args.core_def,
                                 f"rails of {core['name']}", args.rail_layer)))
    del core

    # TOP
    top = read_def(args.top_def)
    if top["name"] != args.top:
        raise CheckError(f"{args.top_def} holds {top['name']}, not {args.top}")
    masters_known(top, macros, args.top_def)
    strip = {"POWER": args.strip_power, "GROUND": args.ground}
    breaches.append((f"rails of {top['name']}",
                     check_rails(top, macros,
                                 lambda instance, macro: domain if instance == args.core_instance else strip,
                                 args.top_def, f"rails of {top['name']}", args.rail_layer)))
    breaches.append(("clamps", check_clamps(top, macros, library, args, args.top_def)))
    breaches.append(("overlap", check_overlap(top, macros, args)))

    # VERDICT
    for label, errors in breaches:
        for error in errors[:200]:
            print(f"FAIL {label}: {error}")
        if len(errors) > 200:
            print(f"FAIL {label}: {len(errors) - 200} more")
    for label, errors in breaches:
        print(f"{label}: " + (f"FAIL, {len(errors)} breaches" if errors else "PASS"))
    failed = any(errors for label, errors in breaches)
    print("domain layout: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError, CheckError) as error:
        print(f"FAIL {error}")
        print("domain layout: FAIL")
        sys.exit(1)
