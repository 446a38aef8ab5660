#!/usr/bin/env python3
"""Writes run-time copies of the macro Liberty files without power tables.

Power analysis adds the specification's figure to each macro, so the copies
drop every internal_power group and the cell leakage, and keep timing as it is.
"""

import argparse
import os
import re
import sys


def strip_groups(text, name):
    """Removes every group 'name(...) { ... }' with its nested braces."""
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    pieces = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        depth = 1
        cursor = match.end()
        while depth and cursor < len(text):
            if text[cursor] == "{":
                depth += 1
            elif text[cursor] == "}":
                depth -= 1
            cursor += 1
        if depth:
            raise ValueError(f"unbalanced braces after {name} at offset {match.start()}")
        pieces.append(text[position:match.start()])
        position = cursor
        removed += 1
    pieces.append(text[position:])
    return "".join(pieces), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("libs", nargs="+", help="macro Liberty files")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for path in arguments.libs:
        with open(path) as source:
            text = source.read()
        text, internal = strip_groups(text, "internal_power")
        text, leakage = strip_groups(text, "leakage_power")
        text, cell_leakage = re.subn(r"^\s*cell_leakage_power\s*:[^;]*;\s*$\n?", "", text, flags=re.M)
        if internal == 0:
            print(f"FAIL {path}: no internal_power group found, so the copy would equal the original")
            return 1
        if "internal_power" in text:
            print(f"FAIL {path}: internal_power left after stripping")
            return 1
        target = os.path.join(arguments.out, os.path.basename(path))
        with open(target, "w") as copy:
            copy.write(text)
        print(f"{target}: removed {internal} internal_power, {leakage} leakage_power, {cell_leakage} cell_leakage_power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
