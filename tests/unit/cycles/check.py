#!/usr/bin/env python3
"""Runs the engine schedule model on the ring takes of a next_slot_tb trace and compares it with the RTL's run."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import engine_schedule as schedule  # noqa: E402


def read_trace(path):
    trace = {"TAKE": [], "REFUSE": [], "ELEMENT": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            values = [int(value) for value in fields[1:]]
            if fields[0] in trace:
                trace[fields[0]].append(tuple(values))
            else:
                trace[fields[0]] = values[0]
    for key in ("K", "ENGINE", "END"):
        if key not in trace:
            raise SystemExit(f"FAIL {path}: no {key} line, the bench did not finish")
    return trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("traces", nargs="+")
    parser.add_argument("--detail", action="store_true", help="list refusals and the first element that differs")
    args = parser.parse_args()

    status = 0
    for path in args.traces:
        trace = read_trace(path)
        start = trace["ENGINE"]
        # ring entries counted from slot A's data chip 0, which is entry 0 after the reset
        takes = [(cycle - start, entry) for cycle, entry in trace["TAKE"]]
        during = sum(1 for cycle, _ in takes if cycle > 0)
        model, events = schedule.engine_cycles(trace["K"], takes, trace=True)
        rtl = trace["END"]
        idle, _ = schedule.engine_cycles(trace["K"], schedule.burst_takes())
        verdict = "same" if model == rtl else "DIFFERENT"
        print(f"{os.path.basename(path)}: K {trace['K']} x_delay {trace['X_DELAY']}: {during} takes during the run, "
              f"RTL ENGINE_CYCLES {rtl}, model on these takes {model}, {verdict} "
              f"(model, burst from idle as in engine_cycles.hex: {idle})")
        if model != rtl:
            status = 1
        if args.detail:
            stream = schedule.row_stream(schedule.slot_rows(trace["K"]))
            model_refused = [(cycle, stream[index][2]) for cycle, kind, *rest in events if kind == "refused"
                             for index in rest]
            rtl_refused = [(cycle, entry) for cycle, entry in trace["REFUSE"]]
            print(f"  refusals, RTL (cycle, ring entry mod 1024): {rtl_refused}")
            print(f"  refusals, model (cycle, ring entry):        {model_refused}")
            model_elements = [cycle for cycle, kind, *_ in events if kind == "element"]
            rtl_elements = [cycle for (cycle,) in trace["ELEMENT"]]
            for index, (ours, theirs) in enumerate(zip(rtl_elements, model_elements)):
                if ours != theirs:
                    row, position, entry = stream[index]
                    print(f"  first element taken in another cycle: stream element {index} (row {row}, position "
                          f"{position}, ring entry {entry}), RTL cycle {ours}, model cycle {theirs}")
                    break
            else:
                print(f"  all {min(len(rtl_elements), len(model_elements))} elements taken in the same cycles")
    return status


if __name__ == "__main__":
    sys.exit(main())
