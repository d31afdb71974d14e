#!/usr/bin/env python3
import argparse
import re
import sys

# BAD LAYOUTS
# Each is written from a good DEF into the build folder, never committed.
# bypass: the cells behind the clamp of u_core's sym_valid are moved onto the unclamped net.
# rail: the VDD pin of that clamp is moved onto VDD_EQ in the top.
# overlap: the first cell behind that clamp is placed inside u_core's outline.
# core_rail: the VDD pin of one logic cell of zfeq_core is moved onto VSS.
# enable: the enable input of that clamp is moved onto the test_mode port's net, so open_q no longer closes it.
# wildcard: VDD_EQ of the top also takes ( * VDD ), so no strip cell's VDD pin can be classified.
# cut: the top DEF ends halfway through its NETS section.
# flip: that clamp is mirrored in its row, so its VDD pin lies on the VSS rail and its VSS pin on the VDD rail.
# strip_rail: the VDD rail segment under that clamp is moved onto VDD_EQ in the top.
# core_flip: one logic cell of zfeq_core is mirrored in its row.
# wrong_flop: the enable input of that clamp is moved onto the Q net of u_domain_stage's release_q flop.
# rebuilt: that clamp is renamed and swapped for the kit's stronger AND gate, which the check must still accept.

PAIR = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    end = re.search(rf"^END {name}$", text, re.M)
    if not start or not end:
        raise SystemExit(f"no {name} section")
    return start.end(), end.start()


def statements(text, name):
    """(start, head end, end) of every statement in a section; the head is the part before the first '+'."""
    first, last = section(text, name)
    for match in re.finditer(r"^\s+- .*?;$", text[first:last], re.M | re.S):
        start, end = first + match.start(), first + match.end()
        plus = re.search(r"\s\+\s", text[start:end])
        yield start, start + plus.start() if plus else end - 1, end


def find_net(text, instance, pin):
    for start, head, end in statements(text, "NETS"):
        pairs = PAIR.findall(text[start:head])
        if (instance, pin) in pairs:
            return start, head, pairs
    raise SystemExit(f"no net holds ( {instance} {pin} )")


def core_output_clamp(text, core, pin):
    start, head, pairs = find_net(text, core, pin)
    clamps = [instance for instance, name in pairs if re.search(r"u_clamp_\w+\.u_and$", instance) and name == "A"]
    if len(clamps) != 1:
        raise SystemExit(f"the net of {core} {pin} reaches {len(clamps)} clamps")
    return clamps[0]


def bypass(text, core, pin):
    clamp = core_output_clamp(text, core, pin)
    start, head, pairs = find_net(text, clamp, "X")
    moved = [pair for pair in pairs if pair != (clamp, "X")]
    if not moved:
        raise SystemExit(f"clamp {clamp} drives nothing")
    kept = "".join(f" ( {instance} {name} )" for instance, name in pairs if (instance, name) not in moved)
    name = text[start:head].split()[1]
    text = text[:start] + f"    - {name}{kept}" + text[head:]
    start, head, pairs = find_net(text, core, pin)
    added = "".join(f" ( {instance} {name} )" for instance, name in moved)
    return text[:head] + added + text[head:], f"{len(moved)} sinks of {clamp} moved onto the net of {core} {pin}"


def move_supply(text, instance, pin, net):
    removed = 0
    for name in ("SPECIALNETS", "NETS"):
        first, last = section(text, name)
        part, count = re.subn(rf"\(\s+{re.escape(instance)}\s+{re.escape(pin)}\s+\)\s?", "", text[first:last])
        text = text[:first] + part + text[last:]
        removed += count
    header = re.search(rf"^\s+- {re.escape(net)} ", text[slice(*section(text, "SPECIALNETS"))], re.M)
    if not header:
        raise SystemExit(f"no special net {net}")
    at = section(text, "SPECIALNETS")[0] + header.end()
    text = text[:at] + f"( {instance} {pin} ) " + text[at:]
    return text, f"{instance} {pin} put on {net} ({removed} explicit connections removed)"


def overlap(text, core, pin, core_lef):
    clamp = core_output_clamp(text, core, pin)
    start, head, pairs = find_net(text, clamp, "X")
    victim = next(instance for instance, name in pairs if instance != clamp)
    with open(core_lef) as handle:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    location = re.search(rf"^\s+- {re.escape(core)} \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    x = int(location.group(1)) + int(float(size.group(1)) * units / 2)
    y = int(location.group(2)) + int(float(size.group(2)) * units / 2)
    component = re.compile(rf"(^\s+- {re.escape(victim)} \S+ .*?\+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \)", re.M | re.S)
    text, count = component.subn(rf"\g<1>( {x} {y} )", text, count=1)
    if count != 1:
        raise SystemExit(f"no placement for {victim}")
    return text, f"{victim} placed at ({x / units}, {y / units}) um"


def core_rail(text):
    first, last = section(text, "COMPONENTS")
    match = re.search(r"^\s+- (\S+) sg13g2_(?:nand2|inv|buf)_\d+ ", text[first:last], re.M)
    if not match:
        raise SystemExit("no logic cell in the core")
    return move_supply(text, match.group(1), "VDD", "VSS")


def move_pin(text, instance, pin, anchor):
    """Moves (instance, pin) onto the net that holds the anchor pair."""
    start, head, pairs = find_net(text, instance, pin)
    kept = "".join(f" ( {a} {b} )" for a, b in pairs if (a, b) != (instance, pin))
    name = text[start:head].split()[1]
    text = text[:start] + f"    - {name}{kept}" + text[head:]
    start, head, pairs = find_net(text, *anchor)
    target = text[start:head].split()[1]
    return text[:head] + f" ( {instance} {pin} )" + text[head:], f"{instance} {pin} moved onto net {target}"


def wildcard(text):
    first, last = section(text, "SPECIALNETS")
    header = re.search(r"^\s+- VDD_EQ ", text[first:last], re.M)
    if not header:
        raise SystemExit("no special net VDD_EQ")
    at = first + header.end()
    return text[:at] + "( * VDD ) " + text[at:], "( * VDD ) added to VDD_EQ"


def component_span(text, instance):
    match = re.search(rf"^\s+- {re.escape(instance)} (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                      text, re.M)
    if not match:
        raise SystemExit(f"no placement for {instance}")
    return match


def flip(text, instance):
    match = component_span(text, instance)
    mirrored = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}.get(match.group(4))
    if mirrored is None:
        raise SystemExit(f"{instance} has orientation {match.group(4)}, which is not mirrored here")
    text = text[:match.start(4)] + mirrored + text[match.end(4):]
    return text, f"{instance} turned from {match.group(4)} to {mirrored}"


def core_flip(text):
    first, last = section(text, "COMPONENTS")
    match = re.search(r"^\s+- (\S+) sg13g2_(?:nand2|inv|buf)_\d+ ", text[first:last], re.M)
    if not match:
        raise SystemExit("no logic cell in the core")
    return flip(text, match.group(1))


def strip_rail(text, instance, height):
    """Moves the VDD followpin segment under the instance onto VDD_EQ."""
    match = component_span(text, instance)
    x, y = int(match.group(2)), int(match.group(3))
    first, last = section(text, "SPECIALNETS")
    rails = re.compile(r"^(\s+)NEW (Metal1 \d+ \+ SHAPE FOLLOWPIN \( (-?\d+) (-?\d+) \) \( (-?\d+) \S+ \))\n", re.M)
    vdd = re.search(r"^\s+- VDD .*?;$", text[first:last], re.M | re.S)
    start = first + vdd.start()
    chosen = None
    for rail in rails.finditer(text, start, first + vdd.end()):
        if int(rail.group(3)) <= x < int(rail.group(5)) and y <= int(rail.group(4)) <= y + height:
            chosen = rail
            break
    if chosen is None:
        raise SystemExit(f"no VDD followpin (written as NEW) under {instance}")
    text = text[:chosen.start()] + text[chosen.end():]
    header = re.search(r"^(\s+- VDD_EQ \( PIN VDD_EQ \)(?: \( \* \S+ \))*) ", text, re.M)
    if not header or "ROUTED" in text[header.end():text.index(";", header.end())]:
        raise SystemExit("VDD_EQ of the top is not an unrouted special net")
    text = text[:header.end()] + f"+ ROUTED {chosen.group(2)} " + text[header.end():]
    return text, f"VDD rail {chosen.group(2)} moved onto VDD_EQ"


def rebuilt(text, instance):
    match = component_span(text, instance)
    renamed = "eco_clamp_gate_1"
    master = "sg13g2_and2_2"
    text = text[:match.start(1)] + master + text[match.end(1):]
    text, count = re.subn(rf"(?<=[ (]){re.escape(instance)}(?= )", renamed, text)
    if count < 3:
        raise SystemExit(f"{instance} is named only {count} times")
    return text, f"{instance} renamed {renamed} and made a {master} ({count} names)"


def component_named(text, prefix):
    first, last = section(text, "COMPONENTS")
    match = re.search(rf"^\s+- ({re.escape(prefix)}\S*) ", text[first:last], re.M)
    if not match:
        raise SystemExit(f"no component {prefix}")
    return match.group(1)


def cut(text):
    first, last = section(text, "NETS")
    at = text.index("\n", (first + last) // 2) + 1
    return text[:at], f"cut after {text[:at].count(chr(10))} lines"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--mutation", required=True,
                        choices=["bypass", "rail", "overlap", "core_rail", "enable", "wildcard", "cut", "flip",
                                 "strip_rail", "core_flip", "wrong_flop", "rebuilt"])
    parser.add_argument("--core-lef", help="for overlap")
    parser.add_argument("--row-height", type=int, default=3780, help="for strip_rail, in DEF units")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    core, pin = "u_core", "sym_valid"
    if args.mutation == "bypass":
        mutated, note = bypass(text, core, pin)
    elif args.mutation == "rail":
        mutated, note = move_supply(text, core_output_clamp(text, core, pin), "VDD", "VDD_EQ")
    elif args.mutation == "overlap":
        mutated, note = overlap(text, core, pin, args.core_lef)
    elif args.mutation == "core_rail":
        mutated, note = core_rail(text)
    elif args.mutation == "enable":
        mutated, note = move_pin(text, core_output_clamp(text, core, pin), "B", ("PIN", "test_mode"))
    elif args.mutation == "wildcard":
        mutated, note = wildcard(text)
    elif args.mutation == "flip":
        mutated, note = flip(text, core_output_clamp(text, core, pin))
    elif args.mutation == "strip_rail":
        mutated, note = strip_rail(text, core_output_clamp(text, core, pin), args.row_height)
    elif args.mutation == "core_flip":
        mutated, note = core_flip(text)
    elif args.mutation == "wrong_flop":
        mutated, note = move_pin(text, core_output_clamp(text, core, pin), "B",
                                 (component_named(text, "u_domain_stage.release_q"), "Q"))
    elif args.mutation == "rebuilt":
        mutated, note = rebuilt(text, core_output_clamp(text, core, pin))
    else:
        mutated, note = cut(text)
    if mutated == text:
        raise SystemExit("the mutation changed nothing")
    with open(args.output, "w") as handle:
        handle.write(mutated)
    print(f"{args.mutation}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
