#!/usr/bin/env python3
"""Lists the register bits of the RTL as Yosys with slang names them, for naming the netlist's flops alike."""
import argparse
import json
import os
import re
import subprocess
import sys


# Empty modules for the kit's cells and memories that the RTL instantiates, from the port declarations of the kit's
# models.
def cell_stubs(models, sources):
    used = set()
    for path in sources:
        with open(path) as handle:
            used.update(re.findall(r"\b(sg13g2_\w+|RM_IHPSG13_\w+)\b", handle.read()))
    text = []
    found = set()
    for path in models:
        with open(path) as handle:
            source = handle.read()
        for module in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", source, re.S):
            name, ports, body = module.groups()
            if name not in used or name in found:
                continue
            found.add(name)
            text.append(f"(* blackbox *)\nmodule {name} ({ports});")
            for match in re.finditer(r"^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([\w\s,]+);", body, re.M):
                text.append(f"  {match.group(1)} {match.group(2) or ''} {match.group(3).strip()};")
            text.append("endmodule")
    missing = used - found
    if missing:
        raise SystemExit(f"no model for {' '.join(sorted(missing))}")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, help="file with one RTL source a line")
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--model", action="append", default=[], help="a Verilog model file of the kit's cells or memories")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scalar-arrays", required=True,
                        help="output: variables of single-bit elements in unpacked dimensions that the reading flattens")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    with open(args.files) as handle:
        files = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    stubs = os.path.join(args.work, "cells.v")
    with open(stubs, "w") as handle:
        handle.write(cell_stubs(args.model, files))
    design = os.path.join(args.work, "registers.json")
    includes = " ".join(f"-I{folder}" for folder in args.include)

    # The same elaboration steps that name registers in a Yosys reading: arrays that stay memories are named by word
    # and bit, others by one index over the whole array.
    script = os.path.join(args.work, "registers.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang --top {args.top} --single-unit --keep-hierarchy --compat=vcs --ignore-assertions --ignore-timing --unroll-limit 200000 {includes} "
                     f"{' '.join(files)} {stubs}\n")
        handle.write(f"hierarchy -top {args.top}\n")
        handle.write("proc -norom\nsetattr -mod -unset keep_hierarchy\nflatten -noscopeinfo\n")
        handle.write("opt_expr -keepdc\nopt_clean\nwreduce -keepdc\nopt_clean\nalumacc\nmemory_collect\nmemory_map\n")
        handle.write(f"write_json {design}\n")
    log = os.path.join(args.work, "registers.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.stderr.write(open(log).read()[-2000:])
        raise SystemExit(f"yosys stopped ({status}), see {log}")

    # Every name that a flop's output bit goes by.
    with open(design) as handle:
        module = json.load(handle)["modules"][args.top]
    names_of_bit = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for position, bit in enumerate(net["bits"]):
            index = offset + (width - 1 - position if net.get("upto") else position)
            names_of_bit.setdefault(bit, []).append(name if width == 1 and offset == 0 else f"{name}[{index}]")
    names = []
    for cell in module["cells"].values():
        if "dff" not in cell["type"].lower():
            continue
        for bit in cell["connections"].get("Q", []):
            names.extend(names_of_bit.get(bit, []))
    if not names:
        raise SystemExit(f"no register found in {design}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(sorted(set(names))) + "\n")
    print(f"rtl registers: {len(set(names))} names of flop output bits in {args.out}")

    # SCALAR ARRAYS
    # A variable like "logic v [13]" and a vector "logic [12:0] v" give synthesis the same bit names, but where the
    # reading flattens v into one vector it puts element 0 in the top bit. The elaborated declarations tell the two
    # apart; an array that the reading keeps as memory words is named by element and needs nothing.
    vectors = {name for name, net in module["netnames"].items() if not net.get("hide_name") and len(net["bits"]) > 1}
    ast_log = os.path.join(args.work, "declarations.log")
    with open(ast_log, "w") as errors:
        dump = subprocess.run(["yosys", "-q", "-p", f"read_slang --dump-ast --ast-compilation-only --top {args.top} "
                               f"--single-unit --compat=vcs --ignore-assertions --ignore-timing {includes} "
                               f"{' '.join(files)} {stubs}"], stdout=subprocess.PIPE, stderr=errors, text=True)
    if dump.returncode != 0:
        raise SystemExit(f"yosys stopped ({dump.returncode}) on the declarations, see {ast_log}")
    root = json.loads(dump.stdout)
    scalar = []

    def walk(node, path):
        if isinstance(node, list):
            for item in node:
                walk(item, path)
            return
        if not isinstance(node, dict):
            return
        kind = node.get("kind")
        if kind == "Variable" and re.match(r"^(logic|bit|reg)( signed)?\$\[", str(node.get("type"))):
            scalar.append(path + node["name"])
        elif kind == "Instance":
            walk(node.get("body", {}).get("members", []), path + node["name"] + ".")
        elif kind == "GenerateBlockArray":
            for block in node.get("members", []):
                if block.get("kind") == "GenerateBlock" and not block.get("isUninstantiated"):
                    walk(block.get("members", []), f"{path}{node['name']}[{block['constructIndex']}].")
        elif kind == "GenerateBlock":
            if not node.get("isUninstantiated"):
                walk(node.get("members", []), path + node["name"] + "." if node.get("name") else path)
        else:
            for key, value in node.items():
                if key != "body":
                    walk(value, path)

    tops = [member for member in root.get("members", []) if member.get("kind") == "Instance"
            and member.get("name") == args.top]
    if len(tops) != 1:
        raise SystemExit(f"no single instance {args.top} in the declarations, see {ast_log}")
    walk(tops[0]["body"]["members"], "")
    flattened = sorted(set(name for name in scalar if name in vectors))
    with open(args.scalar_arrays, "w") as handle:
        handle.write("".join(f"{name}\n" for name in flattened))
    print(f"rtl registers: {len(set(scalar))} variables of single-bit elements in unpacked dimensions, "
          f"{len(flattened)} of them flattened by the reading, in {args.scalar_arrays}")


if __name__ == "__main__":
    main()
