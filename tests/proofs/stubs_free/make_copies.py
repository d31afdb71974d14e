#!/usr/bin/env python3
import argparse
import os

# The bad case ties one lane output to 0 in a copy of the stubs, so its cover must stay unreached.
HERE = os.path.dirname(os.path.abspath(__file__))
STUBS = os.path.join(os.path.dirname(HERE), "stubs", "givens_units_free.sv")


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise SystemExit(f"{where}: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if not args.bad:
        return

    with open(STUBS) as handle:
        stubs = handle.read()
    with open(os.path.join(args.out, "givens_units_tied.sv"), "w") as handle:
        handle.write(replace_once(stubs, "  assign out_valid    = free_out_valid;\n",
                                  "  assign out_valid    = 1'b0;\n", STUBS))
    with open(os.path.join(HERE, "prove.sby")) as handle:
        script = handle.read()
    with open(os.path.join(args.out, "prove_bad.sby"), "w") as handle:
        handle.write(script.replace("givens_units_free.sv", "givens_units_tied.sv"))


if __name__ == "__main__":
    main()
