#!/usr/bin/env python3

import argparse
import os
import re
import sys

MODES = ["func", "mbist", "shift", "capture"]
CORNERS = ["SS", "TT", "FF"]
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.M)


def worst_path(report):
    """The path with the least slack in one of sign-off's setup or hold reports."""
    with open(report) as handle:
        text = handle.read()
    paths = [block for block in re.split(r"(?m)^(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not paths:
        raise ValueError(f"{report} holds no path")
    ranked = []
    for path in paths:
        match = SLACK.search(path)
        if not match:
            raise ValueError(f"{report}: a path without a slack line")
        ranked.append((float(match.group(1)), path.rstrip()))
    return min(ranked, key=lambda item: item[0])


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold path of each mode and corner of a sign-off run.")
    parser.add_argument("timing", help="the timing folder of a signoff run's output")
    parser.add_argument("--run", required=True, help="run name for the header")
    arguments = parser.parse_args()

    print(f"Worst paths of run {arguments.run}, taken by scripts/worst_paths.py from sign-off's timing reports.")
    print("Times in ns.")
    missing = 0
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                report = os.path.join(arguments.timing, mode, corner, f"{check}.rpt")
                if not os.path.isfile(report):
                    print(f"\n=== {mode} {corner} {check}: report missing")
                    missing += 1
                    continue
                slack, path = worst_path(report)
                print(f"\n=== {mode} {corner} {check}: worst slack {slack:+.4f} ns\n")
                print(path)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
