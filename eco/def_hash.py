#!/usr/bin/env python3
"""Content hash of a DEF file without its header statements and comments.

Left out are the lines that begin with VERSION, DIVIDERCHAR, BUSBITCHARS, DESIGN or UNITS, and every comment line
(first non-blank character '#'), where a writer would put its name or a date. Every other line counts, as written.
"""
import argparse
import hashlib
import re
import sys

HEADER = re.compile(rb"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS)\s")
COMMENT = re.compile(rb"^\s*#")


def def_hash(path):
    digest = hashlib.sha256()
    lines = 0
    with open(path, "rb") as handle:
        for line in handle:
            if HEADER.match(line) or COMMENT.match(line):
                continue
            digest.update(line)
            lines += 1
    if lines == 0:
        raise SystemExit(f"def_hash: {path} has no content lines")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--expect", help="stop with exit 1 unless the hash equals this value")
    args = parser.parse_args()
    value = def_hash(args.def_file)
    print(value)
    if args.expect is not None and value != args.expect.strip():
        sys.exit(1)


if __name__ == "__main__":
    main()
