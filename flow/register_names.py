#!/usr/bin/env python3
"""Renames the flops of a synthesized netlist after the register bits that a Yosys reading of the RTL names."""
import argparse
import collections
import re
import sys


def split_name(name):
    match = re.match(r"^(.*?)((?:\[-?\d+\])*)$", name)
    return match.group(1), [int(index) for index in re.findall(r"\[(-?\d+)\]", match.group(2))]


def rename_text(text, renames, used):
    def rename(match):
        name = match.group(1)
        base, dollar, tag = name.partition("$_")
        if base in renames:
            used[base] += 1
            return "\\" + renames[base] + dollar + tag
        return match.group(0)
    return re.sub(r"\\(\S+)", rename, text)


# The equivalence proof's hints name the flops as synthesis did, so its copy of a netlist takes the map backwards.
def apply_map(map_path, files, backwards):
    renames = {}
    with open(map_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise SystemExit(f"{map_path} line {number}: unread line {line.strip()!r}")
            old, new = fields
            if backwards:
                old, new = new, old
            renames[old] = new
    used = collections.Counter()
    for path in files:
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(rename_text(text, renames, used))
    print(f"register names: {sum(used.values())} names in {len(files)} files taken from {map_path}")
    if renames and not used:
        raise SystemExit(f"register names: no name of {map_path} found in {' '.join(files)}")


def main():
    if len(sys.argv) > 2 and sys.argv[1] in ("--apply", "--apply-backwards"):
        apply_map(sys.argv[2], sys.argv[3:], sys.argv[1] == "--apply-backwards")
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="register record with declared bit names")
    parser.add_argument("--rtl-registers", required=True, help="register bit names of the RTL reading")
    parser.add_argument("--scalar-arrays", required=True,
                        help="variables of single-bit elements in unpacked dimensions that the reading flattens")
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", required=True, help="old and new name of each renamed flop, for other files")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.rtl_registers) as handle:
        reference = set(line.strip() for line in handle if line.strip())
    with open(args.scalar_arrays) as handle:
        scalar = set(line.strip() for line in handle if line.strip())

    # Declared bits of each variable, kept or not, give its index ranges.
    bits = []
    with open(args.record) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"{args.record} line {number}: unread line {line.strip()!r}")
            source, fate, instance = fields[0], fields[1], fields[2]
            bits.append((source, fate, instance))
    ranges = collections.defaultdict(list)
    for source, _, _ in bits:
        base, indexes = split_name(source)
        ranges[(base, len(indexes))].append(indexes)
    shape = {}
    for key, rows in ranges.items():
        shape[key] = [(min(column), max(column)) for column in zip(*rows)]

    # Each unpacked dimension counts down from its first element, as a packed vector of the elements does; the bit of
    # the element counts up. Where the elements are single bits, the last index is an unpacked dimension too, and the
    # name as synthesis gives it belongs to another element. A memory keeps its first index and counts the rest alike.
    def flat(indexes, limits, unpacked_last):
        value = 0
        for position, (index, (low, high)) in enumerate(zip(indexes, limits)):
            last = position == len(indexes) - 1 and not unpacked_last
            value = value * (high - low + 1) + (index - low if last else high - index)
        return value

    def candidates(source):
        base, indexes = split_name(source)
        unpacked_last = base in scalar and len(indexes) >= 1
        names = [] if unpacked_last else [source]
        if len(indexes) >= 2 or unpacked_last:
            limits = shape[(base, len(indexes))]
            names.append(f"{base}[{flat(indexes, limits, unpacked_last)}]")
            if len(indexes) >= 2:
                names.append(f"{base}[{indexes[0]}][{flat(indexes[1:], limits[1:], unpacked_last)}]")
        return names

    renames = {}
    unmatched = []
    kept = 0
    for source, fate, instance in bits:
        if fate != "kept":
            continue
        kept += 1
        base = instance.split("$_")[0]
        found = next((name for name in candidates(source) if name in reference), None)
        if found is None:
            unmatched.append(source)
        elif found != base:
            renames[base] = found

    with open(args.netlist) as handle:
        text = handle.read()
    used = collections.Counter()
    text = rename_text(text, renames, used)
    targets = collections.Counter(renames.values())
    clashes = [name for name, count in targets.items() if count > 1]
    with open(args.out, "w") as handle:
        handle.write(text)
    with open(args.map, "w") as handle:
        handle.writelines(f"{old}\t{new}\n" for old, new in sorted(renames.items()))
    with open(args.report, "w") as handle:
        handle.write(f"kept register bits {kept}\n")
        handle.write(f"named as in the RTL reading {kept - len(unmatched)}\n")
        handle.write(f"renamed {len(renames)}\n")
        handle.write(f"not found in the RTL reading {len(unmatched)}\n")
        for name in unmatched:
            handle.write(f"  {name}\n")
    print(f"register names: {kept} kept bits, {len(renames)} renamed, {len(unmatched)} not found in the RTL reading")
    missing = [base for base in renames if used[base] == 0]
    if clashes or missing:
        raise SystemExit(f"register names: {len(clashes)} names given twice, {len(missing)} flops not in the netlist")


if __name__ == "__main__":
    main()
