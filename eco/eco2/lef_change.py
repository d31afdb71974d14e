#!/usr/bin/env python3
"""Compare the abstract LEF written from ECO 2's layout with the hand-off LEF of its start, outside OBS.

Every line outside the OBS blocks must be equal and in the same order, except the antenna statements (ANTENNA*) of
the pins named in the expectation file, which must be exactly the lines that it gives for each. Exit 0 only then.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from lef_diff import sections  # noqa: E402


def read_expectation(path):
    expected = {}
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                expected[pin] = []
            elif pin is not None and words[0].startswith("ANTENNA"):
                expected[pin].append(" ".join(words))
            else:
                sys.exit(f"lef_change: {path}:{number}: unread line: {line.rstrip()}")
    if not expected or not all(expected.values()):
        sys.exit(f"lef_change: {path} names no pin with antenna statements")
    return expected


def read_lef(path):
    with open(path) as handle:
        lines = handle.read().split("\n")[1:]
    if not any(line.strip().startswith("PIN ") for line in lines):
        sys.exit(f"lef_change: {path} has no PIN")
    return lines, sections(lines)


def antenna_line(line, name, pins):
    words = line.split()
    return bool(words) and words[0].startswith("ANTENNA") and name.startswith("PIN ") and name[4:] in pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the hand-off LEF of the start layout")
    parser.add_argument("--eco", required=True, help="the LEF written from the changed layout")
    parser.add_argument("--expect", required=True, help="pins whose antenna statements change, with the new lines")
    args = parser.parse_args()
    expected = read_expectation(args.expect)
    start, start_sections = read_lef(args.start)
    eco, eco_sections = read_lef(args.eco)
    print(f"start   {args.start}")
    print(f"eco     {args.eco}")
    print(f"expect  {args.expect}: antenna statements of {', '.join(sorted(expected))}")
    failures = []

    # OBS BLOCKS
    blocks = (start_sections.count("OBS") // 2, eco_sections.count("OBS") // 2)
    if blocks != (1, 1):
        failures.append(f"OBS blocks: {blocks[0]} in the start, {blocks[1]} in the ECO, one each expected")

    # ANTENNA STATEMENTS OF THE CHANGED PINS
    for pin in sorted(expected):
        found = {}
        for label, lines, names in (("start", start, start_sections), ("eco", eco, eco_sections)):
            found[label] = [" ".join(line.split()) for line, name in zip(lines, names)
                            if name == f"PIN {pin}" and antenna_line(line, name, expected)]
            if not found[label]:
                failures.append(f"{pin} antenna statements: none in the {label} LEF")
        print(f"PIN {pin}")
        width = max([len(line) for line in found["start"] + found["eco"]] + [10])
        for index in range(max(len(found["start"]), len(found["eco"]))):
            old = found["start"][index] if index < len(found["start"]) else "(none)"
            new = found["eco"][index] if index < len(found["eco"]) else "(none)"
            mark = "same" if old == new else "changed"
            print(f"  {old:<{width}}  {new:<{width}}  {mark}")
        if found["eco"] != expected[pin]:
            wrong = [line for line in found["eco"] if line not in expected[pin]]
            missing = [line for line in expected[pin] if line not in found["eco"]]
            failures.append(f"{pin} antenna statements are not the expected ones: "
                            f"{'; '.join(wrong) or 'none'} found, {'; '.join(missing) or 'none'} expected")

    # EVERY OTHER LINE OUTSIDE OBS
    # The two sequences are compared as wholes, so that no line can move into or out of an OBS block unseen.
    start_kept = [(line, name) for line, name in zip(start, start_sections)
                  if not name.startswith("OBS") and not antenna_line(line, name, expected)]
    eco_kept = [(line, name) for line, name in zip(eco, eco_sections)
                if not name.startswith("OBS") and not antenna_line(line, name, expected)]
    differing = []
    for index in range(max(len(start_kept), len(eco_kept))):
        old = start_kept[index] if index < len(start_kept) else ("(end)", "end")
        new = eco_kept[index] if index < len(eco_kept) else ("(end)", "end")
        if old[0] != new[0]:
            differing.append((old, new))
    if differing:
        (old, old_name), (new, new_name) = differing[0]
        failures.append(f"outside OBS, {len(differing)} differing lines, the first in {old_name}: "
                        f"'{old.strip()}' became '{new.strip()}' ({new_name})")
    print(f"outside OBS: {len(start_kept)} lines in the start, {len(eco_kept)} in the ECO besides the expected "
          f"antenna statements, {len(differing)} differ")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("pass: outside OBS only the expected antenna statements changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
