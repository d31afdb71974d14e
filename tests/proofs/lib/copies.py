import difflib
import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))


# PROOF_RTL names another copy of rtl/, such as ECO 1's patched copy under build/eco1/rtl.
RTL = os.environ.get("PROOF_RTL")


def read_rtl(path):
    if RTL and path.startswith("rtl/"):
        path = os.path.join(RTL, path[len("rtl/"):])
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read()


def replace_once(text, old, new, where="RTL"):
    if text.count(old) != 1:
        raise SystemExit(f"{where}: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


def replace_all(text, old, new, count, where="RTL"):
    if text.count(old) != count:
        raise SystemExit(f"{where}: expected {count} of '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


def strip_checks(text, marker, where="RTL"):
    """Cut everything from the section marker to the last endmodule, so properties can be appended."""
    body, tail = text.rsplit("endmodule", 1)
    if tail.strip():
        raise SystemExit(f"{where}: text after the last endmodule")
    if body.count(marker) != 1:
        raise SystemExit(f"{where}: expected one '{marker.strip()}' section")
    return body.split(marker)[0]


def drop_section(text, marker, where="RTL"):
    """Cut one section, from its marker to the next blank line, where the copy has it."""
    if marker not in text:
        return text
    if text.count(marker) != 1:
        raise SystemExit(f"{where}: expected one '{marker.strip()}' section")
    head, rest = text.split(marker)
    if "\n\n" not in rest:
        raise SystemExit(f"{where}: no blank line after '{marker.strip()}'")
    return head + rest.split("\n\n", 1)[1]


def pin_line(like, name, net):
    """An instance pin line in the columns of the pin line like."""
    indent = len(like) - len(like.lstrip(" "))
    return " " * indent + ("." + name).ljust(like.index("(") - indent) + f"({net}),\n"


# SLOT LIMIT
# From ECO 4 the ring refuses a last chip while the slot control's slots_full is high, and tells the slot control with
# slot_refused instead of last_chip. Where a harness drives last_chip freely, slot_refused is free as well, but never
# high with it, since the ring gives one or the other. slots_full goes to the ring where the harness has one, and is
# left open elsewhere. The slot control's SVA section (refused_not_response) is cut from the copies, because the front
# end reads no SVA.
SLOT_REFUSED_INPUT = "  input  logic        slot_refused,\n"
LAST_CHIP_INPUT = "  input  logic        last_chip,\n"
REFUSAL_ASSUMPTION = "    assume (!(slot_refused && last_chip));\n"
STARTED = "    if (!started)\n"


def slot_limit(slot_control_text):
    return "slot_refused" in slot_control_text


def slot_limit_pins(top, slots_full_net="", where="proof_top"):
    last_chip = re.findall(r"^ +\.last_chip +\(last_chip\),\n", top, re.M)
    sample_first = re.findall(r"^ +\.sample_first +\(sample_first\),\n", top, re.M)
    if len(last_chip) != 1 or len(sample_first) != 1:
        raise SystemExit(f"{where}: expected one slot control fed by last_chip and sample_first")
    top = replace_once(top, LAST_CHIP_INPUT, LAST_CHIP_INPUT + SLOT_REFUSED_INPUT, where)
    top = replace_once(top, sample_first[0],
                       pin_line(sample_first[0], "slots_full", slots_full_net) + sample_first[0], where)
    top = replace_once(top, last_chip[0], last_chip[0] + pin_line(last_chip[0], "slot_refused", "slot_refused"),
                       where)
    return replace_once(top, STARTED, REFUSAL_ASSUMPTION + STARTED, where)


def add_ports(text, last_port, ports, where="RTL"):
    """Append output ports after the last port of the module header."""
    extra = "".join(f",\n  {port}" for port in ports)
    return replace_once(text, last_port + "\n);", last_port + extra + "\n);", where)


def write(out, name, text):
    with open(os.path.join(out, name), "w") as handle:
        handle.write(text)


def write_diff(out, rtl_path, mutant_text, name="mutant.diff"):
    original = read_rtl(rtl_path).splitlines(keepends=True)
    mutant = mutant_text.splitlines(keepends=True)
    diff = difflib.unified_diff(original, mutant, fromfile=rtl_path, tofile="mutant")
    write(out, name, "".join(diff))
