import difflib
import os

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
