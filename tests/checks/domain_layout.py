#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

CLAMP_CELL = re.compile(r"sg13g2_and2_\d+$")
CLAMP_NAME = re.compile(r"(^|\.)u_clamp_\w+\.u_and$")
ENABLE_FLOP_CELL = re.compile(r"sg13g2_s?dfrbpq?_\d+$")

# Cells allowed in the cone of a clamp-enable net, with their inputs, output and function. Synthesis maps the
# open_q | test_mode gate as it likes (a nor2 and an inverter so far), and the flow may buffer, invert or delay the
# tree, so the cone is judged by its truth table.
ENABLE_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), ("A",), "X", lambda a: a),
    (re.compile(r"sg13g2_dlygate4sd\d_\d+$"), ("A",), "X", lambda a: a),
    (re.compile(r"sg13g2_inv_\d+$"), ("A",), "Y", lambda a: not a),
    (re.compile(r"sg13g2_or2_\d+$"), ("A", "B"), "X", lambda a, b: a or b),
    (re.compile(r"sg13g2_nor2_\d+$"), ("A", "B"), "Y", lambda a, b: not (a or b)),
    (re.compile(r"sg13g2_and2_\d+$"), ("A", "B"), "X", lambda a, b: a and b),
    (re.compile(r"sg13g2_nand2_\d+$"), ("A", "B"), "Y", lambda a, b: not (a and b)),
]
ENABLE_CONE_LIMIT = 256


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lef(path, macros):
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "MACRO" and len(fields) >= 2:
                macro = {"name": fields[1], "class": "", "size": None, "pins": {}}
                macros[fields[1]] = macro
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif key == "PIN" and len(fields) >= 2:
                pin = {"direction": "", "use": "SIGNAL"}
                macro["pins"][fields[1]] = pin
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = fields[1]
            elif pin is not None and key == "USE":
                pin["use"] = fields[1]
            elif key == "END" and len(fields) >= 2:
                if pin is not None and fields[1] in macro["pins"]:
                    pin = None
                elif fields[1] == macro["name"]:
                    if macro["size"] is None:
                        raise CheckError(f"{path}: macro {macro['name']} has no SIZE")
                    macro = None
                    pin = None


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


def check_rails(design, macros, rails, path, label):
    """rails: function from (component name, macro) to {'POWER': net, 'GROUND': net}."""
    nets, errors = supply_map(design, macros, path)
    tally = Counter()
    for instance, component in design["components"].items():
        macro = macros[component["master"]]
        pins = supply_pins(macro)
        uses = set(pins.values())
        if uses != {"POWER", "GROUND"}:
            errors.append(f"{instance} ({macro['name']}) has supply pins {sorted(pins)}, not both a power and a "
                          "ground pin, so its rails cannot be classified")
            continue
        wanted = rails(instance, macro)
        good = True
        for pin, use in sorted(pins.items()):
            net = nets[(instance, pin)]
            if net is None:
                errors.append(f"{instance} ({macro['name']}) pin {pin} is on no net")
                good = False
            elif net != wanted[use]:
                errors.append(f"{instance} ({macro['name']}) pin {pin} is on {net}, not {wanted[use]}")
                good = False
        if good:
            tally[(wanted["POWER"], wanted["GROUND"], macro["class"] or "unknown")] += 1
    total = sum(tally.values())
    print(f"{label}: {len(design['components'])} components, {total} with every supply pin on its rails")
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


def enable_function(net, nets, design, pin_of, args, cone, cells, depth=0):
    """Truth table of a clamp-enable net over (open_q, test_mode) as four values, in the order (0, 0), (0, 1),
    (1, 0), (1, 1)."""
    if net in cone:
        return cone[net]
    if depth > ENABLE_CONE_LIMIT or len(cells) > ENABLE_CONE_LIMIT:
        raise CheckError(f"the cone of clamp-enable net {net} passes {ENABLE_CONE_LIMIT} cells")
    assignments = [(o, t) for o in (False, True) for t in (False, True)]
    driver = nets.get(net, (None, []))[0]
    if driver is None:
        raise CheckError(f"clamp-enable net {net} has no single driver")
    instance, pin = driver
    if instance == "PIN":
        if pin != args.test_mode:
            raise CheckError(f"clamp-enable net {net} reaches port {pin}, not {args.test_mode}")
        cone[net] = tuple(t for o, t in assignments)
        return cone[net]
    master = design["components"][instance]["master"]
    if re.fullmatch(re.escape(args.enable_flop) + r"(\$.*)?", instance) and ENABLE_FLOP_CELL.match(master):
        if pin not in ("Q", "Q_N"):
            raise CheckError(f"clamp-enable net {net} leaves {instance} on pin {pin}")
        cone[net] = tuple(o if pin == "Q" else not o for o, t in assignments)
        return cone[net]
    for pattern, input_pins, output, function in ENABLE_CELLS:
        if pattern.match(master):
            break
    else:
        raise CheckError(f"clamp-enable net {net} is driven by {master} {instance}, which is not on the list")
    if pin != output:
        raise CheckError(f"clamp-enable net {net} leaves {instance} on pin {pin}")
    inputs = []
    for input_pin in input_pins:
        input_net = pin_of[instance].get(input_pin)
        if input_net is None:
            raise CheckError(f"input {input_pin} of {instance} on the clamp-enable cone is open")
        inputs.append(enable_function(input_net, nets, design, pin_of, args, cone, cells, depth + 1))
    cells.add((instance, master))
    cone[net] = tuple(function(*values) for values in zip(*inputs))
    return cone[net]


def check_clamps(design, macros, args, path):
    errors = []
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

    clamps = {}
    diodes = []
    for name in outputs:
        net = pin_of[args.core_instance].get(name)
        if net is None:
            errors.append(f"{args.core_instance} output {name} is on no net")
            continue
        clamp = []
        for instance, pin in nets[net][1]:
            master = "port" if instance == "PIN" else design["components"][instance]["master"]
            if instance != "PIN" and macros[master]["class"] == "CORE ANTENNACELL":
                diodes.append((net, instance))
            elif (instance != "PIN" and CLAMP_CELL.match(master) and CLAMP_NAME.search(instance)
                  and pin == "A"):
                clamp.append(instance)
            else:
                errors.append(f"{args.core_instance} output {name} (net {net}) reaches {master} {instance} pin "
                              f"{pin}, not a clamp")
        if len(clamp) != 1:
            errors.append(f"{args.core_instance} output {name} (net {net}) reaches {len(clamp)} clamps")
        else:
            clamps[clamp[0]] = name

    # Every clamp of the strip guards one core output.
    for instance, component in design["components"].items():
        if CLAMP_NAME.search(instance) and instance not in clamps:
            errors.append(f"clamp {instance} ({component['master']}) guards no {args.core_instance} output")

    # CLAMP ENABLE
    # The scan outputs' clamps open in test mode alone, which holds the domain on; the rest open with open_q too.
    cone = {}
    cells = set()
    enable_nets = set()
    for instance in sorted(clamps):
        test_only = any(fnmatch.fnmatchcase(clamps[instance], pattern) for pattern in args.test_mode_outputs)
        wanted = (False, True, False, True) if test_only else (False, True, True, True)
        wanted_text = args.test_mode if test_only else "open_q | test_mode"
        net = pin_of[instance].get("B")
        if net is None:
            errors.append(f"clamp {instance} has its enable input open")
            continue
        enable_nets.add(net)
        try:
            table = enable_function(net, nets, design, pin_of, args, cone, cells)
        except CheckError as error:
            errors.append(f"clamp {instance}: {error}")
            continue
        if table != wanted:
            errors.append(f"clamp {instance}: enable net {net} gives {table} over (open_q, test_mode), not "
                          f"{wanted_text}")

    kinds = Counter(master for instance, master in cells)
    print(f"clamps: {len(outputs)} {args.core_instance} outputs, {len(clamps)} clamped crossings, "
          f"{len(diodes)} antenna diodes on them")
    for net, instance in diodes:
        print(f"  antenna diode {instance} on {net}")
    print(f"clamp enable: {len(enable_nets)} nets, {len(cells)} cells from {args.enable_flop} and "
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
    parser.add_argument("--top", default="zfeq")
    parser.add_argument("--core-master", default="zfeq_core")
    parser.add_argument("--core-instance", default="u_core")
    parser.add_argument("--strip-power", default="VDD")
    parser.add_argument("--domain-power", default="VDD_EQ")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--enable-flop", default="u_domain_stage.open_q")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--test-mode-outputs", nargs="*", default=["scan_out*"],
                        help="zfeq_core outputs whose clamps open in test mode alone")
    args = parser.parse_args()

    macros = {}
    for path in args.lef:
        read_lef(path, macros)
    breaches = []

    # ZFEQ_CORE
    core = read_def(args.core_def)
    if core["name"] != args.core_master:
        raise CheckError(f"{args.core_def} holds {core['name']}, not {args.core_master}")
    masters_known(core, macros, args.core_def)
    domain = {"POWER": args.domain_power, "GROUND": args.ground}
    breaches.append((f"rails of {core['name']}",
                     check_rails(core, macros, lambda instance, macro: domain, args.core_def,
                                 f"rails of {core['name']}")))

    # TOP
    top = read_def(args.top_def)
    if top["name"] != args.top:
        raise CheckError(f"{args.top_def} holds {top['name']}, not {args.top}")
    masters_known(top, macros, args.top_def)
    strip = {"POWER": args.strip_power, "GROUND": args.ground}
    breaches.append((f"rails of {top['name']}",
                     check_rails(top, macros,
                                 lambda instance, macro: domain if instance == args.core_instance else strip,
                                 args.top_def, f"rails of {top['name']}")))
    breaches.append(("clamps", check_clamps(top, macros, args, args.top_def)))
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
