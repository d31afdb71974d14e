#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

SECTIONS = {
    "inputs": ["mode", "corner", "top_netlist", "core_netlist", "top_spef", "core_spef", "sdc", "extra_sdc", "cells",
               "reference_clk", "reference_reg_clk"],
    "annotation": ["unannotated_loaded", "partial_loaded"],
    "constraints": ["setup_gaps"],
    "slack": ["setup_wns", "setup_tns", "hold_wns", "hold_tns"],
    "boundary": ["boundary_pins", "boundary_setup_wns", "boundary_hold_wns"],
    "end": [],
}
LISTS = ("unannotated_pin", "partial_pin", "no_input_delay", "setup_gap")
# Every mode file bounds the resets by a max delay from the port and gives them no input delay.
ASYNCHRONOUS_INPUTS = {"rst_n", "reg_rst_n"}
SLACKS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns", "boundary_setup_wns", "boundary_hold_wns"]
COUNTS = ["unannotated_loaded", "partial_loaded", "boundary_pins", "setup_gaps"]


def parse_report(path):
    values, section = {}, None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            heading = re.fullmatch(r"== (\w+)", line)
            if heading:
                section = heading.group(1)
                if section not in SECTIONS:
                    raise ValueError(f"line {number}: unknown section {section}")
                values.setdefault("sections", []).append(section)
                continue
            match = re.fullmatch(r"(\w+) (.+)", line)
            if section is None or not match:
                raise ValueError(f"line {number}: unparsed: {line!r}")
            key, value = match.groups()
            if key in LISTS:
                values.setdefault(key, []).append(value)
            elif key in SECTIONS[section]:
                values[key] = value.strip("{}")
            else:
                raise ValueError(f"line {number}: unknown key {key} in section {section}")
    if values.get("sections", [])[-1:] != ["end"]:
        raise ValueError("the session did not reach its end")
    for section, keys in SECTIONS.items():
        if section not in values.get("sections", []):
            raise ValueError(f"section {section} missing")
        for key in keys:
            if key not in values:
                raise ValueError(f"{key} missing from section {section}")
    return values


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# An input that is missing, or that the flow rewrote after the sessions began, fails.
def check_inputs(pairs, digests_path, failures):
    before = {}
    if os.path.isfile(digests_path):
        with open(digests_path) as handle:
            for line in handle:
                value, path = line.split(maxsplit=1)
                before[path.strip()] = value
    lines = []
    for name, path in pairs:
        if not path:
            failures.append(f"input {name} not given")
        elif not os.path.isfile(path):
            failures.append(f"missing input {name}: {path}")
        else:
            value = digest(path)
            lines.append(f"input {name} {path} sha256 {value[:12]}")
            if path not in before:
                failures.append(f"input {name}: {path} has no digest from the start of the sessions")
            elif before[path] != value:
                failures.append(f"input {name}: {path} was rewritten while the sessions ran")
    return lines


def number(values, key):
    value = values[key]
    if value == "none":
        return None
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--input", nargs=2, action="append", default=[], metavar=("NAME", "PATH"))
    parser.add_argument("--fail-log", action="append", default=[], help="pattern of a log line that fails the run")
    parser.add_argument("--expected-log", action="append", default=[], help="pattern of a failing line that is expected")
    parser.add_argument("--digests", required=True, help="sha256sum of the inputs, taken before the sessions")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    failures = []
    if not args.fail_log:
        failures.append("no log patterns given, so the sessions' warnings cannot be judged")
    fail_log = [re.compile(pattern) for pattern in args.fail_log]
    expected_log = [re.compile(pattern) for pattern in args.expected_log]
    inputs = check_inputs(args.input, args.digests, failures)

    rows, references = [], []
    for mode in args.modes:
        for corner in args.corners:
            stem = os.path.join(args.reports, f"{mode}_{corner}")
            where = f"{mode} {corner}"
            row = [mode, corner] + ["-"] * 7
            rows.append(row)
            if not os.path.isfile(stem + ".log"):
                failures.append(f"{where}: not run (no log)")
                continue
            with open(stem + ".log") as log:
                for line in log:
                    line = line.rstrip()
                    if line.startswith("[ERROR") or line.startswith("Error"):
                        failures.append(f"{where}: {line}")
                    elif any(pattern.search(line) for pattern in fail_log) and \
                            not any(pattern.search(line) for pattern in expected_log):
                        failures.append(f"{where}: {line}")
            if not os.path.isfile(stem + ".txt"):
                failures.append(f"{where}: no report")
                continue
            try:
                values = parse_report(stem + ".txt")
                slacks = {key: number(values, key) for key in SLACKS}
                counts = {key: int(values[key]) for key in COUNTS}
            except ValueError as error:
                failures.append(f"{where}: report {stem}.txt: {error}")
                continue
            if (values["mode"], values["corner"]) != (mode, corner):
                failures.append(f"{where}: report is of {values['mode']} {values['corner']}")
            references.append(f"reference {where}: clk {values['reference_clk']}, reg_clk {values['reference_reg_clk']}")
            if not values["top_spef"]:
                failures.append(f"{where}: the top level's SPEF was not read")
            for key, state in (("unannotated_loaded", "without parasitics"), ("partial_loaded", "only partly annotated")):
                if counts[key]:
                    names = ", ".join(values.get(key.replace("loaded", "pin"), [])[:3])
                    failures.append(f"{where}: {counts[key]} loaded drivers {state} ({names})")
            for port in sorted(set(values.get("no_input_delay", [])) - ASYNCHRONOUS_INPUTS):
                failures.append(f"{where}: input {port} has no input delay")
            if counts["setup_gaps"]:
                failures.append(f"{where}: {counts['setup_gaps']} constraint gaps ({values.get('setup_gap', [''])[0]})")
            if not counts["boundary_pins"]:
                failures.append(f"{where}: no pins of u_core found")
            for key, value in slacks.items():
                if value is None:
                    failures.append(f"{where}: {key} has no path")
                elif value < 0:
                    failures.append(f"{where}: {key} {value:.3f} ns")
            row[2:] = ["-" if slacks[key] is None else f"{slacks[key]:.3f}" for key in
                       ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "boundary_setup_wns", "boundary_hold_wns")]
            row.append(str(counts["unannotated_loaded"] + counts["partial_loaded"]))

    heading = ["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "boundary setup", "boundary hold",
               "unannotated"]
    lines = ["flat timing of zfeq (ns)"] + inputs
    lines.append("  ".join(f"{title:>14}" for title in heading))
    lines += ["  ".join(f"{cell:>14}" for cell in row) for row in rows]
    lines += references
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("flat timing: " + ("passed" if not failures else f"{len(failures)} failures"))
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
