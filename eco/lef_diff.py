#!/usr/bin/env python3
"""Compare two abstract LEFs below their first line, and tell in which sections they differ.

Each differing line is counted under the PIN it stands in, under OBS and its layer, or under the macro's own
statements. Exit 0 only if the files are equal below the first line, or with --except-obs, if every line outside the
OBS blocks is equal and in the same order.
"""
import argparse
import difflib
import re
import sys

MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


def sections(lines):
    names = []
    current = "header"
    layer = None
    for line in lines:
        stripped = line.strip()
        pin = re.match(r"PIN\s+(\S+)", stripped)
        if pin:
            current = f"PIN {pin.group(1)}"
            layer = None
        elif stripped == "OBS":
            current = "OBS"
            layer = None
        elif current == "OBS" and stripped.startswith("LAYER"):
            layer = stripped.split()[1]
        elif current == "OBS" and stripped == "END":
            names.append("OBS")
            current = "macro end"
            continue
        elif current.startswith("PIN") and stripped == f"END {current[4:]}":
            names.append(current)
            current = "macro"
            continue
        elif current == "header" and stripped.startswith("MACRO"):
            current = "macro"
        names.append(f"OBS {layer}" if current == "OBS" and layer else current)
    if current == "OBS":
        sys.exit("lef_diff: an OBS block without its END")
    return names


def macro_statements(lines, names):
    found = {}
    for line, name in zip(lines, names):
        words = line.split()
        if name == "macro" and words and words[0] in MACRO_STATEMENTS:
            found.setdefault(words[0], []).append(" ".join(words).rstrip(" ;"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--except-obs", action="store_true", help="let the OBS blocks differ")
    args = parser.parse_args()
    with open(args.release) as handle:
        release = handle.read().split("\n")[1:]
    with open(args.eco) as handle:
        eco = handle.read().split("\n")[1:]
    if not release or not eco:
        sys.exit("lef_diff: an empty LEF")
    release_sections = sections(release)
    eco_sections = sections(eco)
    print(f"release {args.release}")
    print(f"eco     {args.eco}")

    # MACRO STATEMENTS
    release_macro = macro_statements(release, release_sections)
    eco_macro = macro_statements(eco, eco_sections)
    for keyword in MACRO_STATEMENTS:
        values = release_macro.get(keyword, ["(none)"])
        same = "same" if values == eco_macro.get(keyword, ["(none)"]) else "DIFFERENT"
        print(f"{keyword:<9} {'; '.join(values):<40} {same}")
    pins = sorted({name for name in release_sections if name.startswith("PIN ")})
    eco_pins = sorted({name for name in eco_sections if name.startswith("PIN ")})
    print(f"pins      {len(pins)} in the release, {len(eco_pins)} in the ECO")
    if not pins:
        sys.exit("lef_diff: the release LEF has no PIN")

    # LINES THAT DIFFER
    counts = {}
    matcher = difflib.SequenceMatcher(None, release, eco, autojunk=False)
    for tag, i1, i2, j1, j2 in matcher.get_opcodes():
        if tag == "equal":
            continue
        for index in range(i1, i2):
            counts.setdefault(release_sections[index], [0, 0])[0] += 1
        for index in range(j1, j2):
            counts.setdefault(eco_sections[index], [0, 0])[1] += 1
    if counts:
        print(f"{'section':<28} {'release':>8} {'eco':>8}   lines that differ")
        for name in sorted(counts):
            print(f"{name:<28} {counts[name][0]:>8} {counts[name][1]:>8}")

    # VERDICT
    # The verdict compares the lines outside OBS as two sequences, so that no alignment chosen by difflib can hide a
    # line that moved into or out of an OBS block.
    if not counts:
        print("equal below the first line")
        return 0
    if not args.except_obs:
        print("DIFFERENT below the first line")
        return 1
    release_kept = [line for line, name in zip(release, release_sections) if not name.startswith("OBS")]
    eco_kept = [line for line, name in zip(eco, eco_sections) if not name.startswith("OBS")]
    obs_blocks = (release_sections.count("OBS"), eco_sections.count("OBS"))
    if obs_blocks != (2, 2) and obs_blocks != (0, 0):
        print(f"OBS blocks: {obs_blocks[0] // 2} in the release, {obs_blocks[1] // 2} in the ECO")
        print("DIFFERENT outside OBS")
        return 1
    if release_kept != eco_kept:
        print("DIFFERENT outside OBS")
        return 1
    print(f"equal outside OBS ({len(release_kept)} lines), OBS differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
