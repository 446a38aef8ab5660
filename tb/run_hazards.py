#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from reset_xsim import MACROS, macro_model  # noqa: E402

PROBE = "tb/rfc_hazard_probe.sv"
CELLS = "tb/rfc_kit_cells.sv"
RUN_MINUTES = 5

# The bench's main process is one very long coroutine, so the C++ is built
# without optimisation. That takes under a minute instead of over ten, and the
# runs still take seconds.
VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "--cc", "--main", "--exe", "--prefix", "Vbench",
    "--x-initial", "unique", "--x-assign", "unique", "-o", "bench",
]


def build(work, design, jobs):
    bench = design["bench"]
    models = [macro_model(name, work) for name in MACROS]
    sources = models + [CELLS] + design["files"] + bench["files"] + [PROBE]
    includes = [f"-I{folder}" for folder in ["tb", "rtl"] + design["inc"] + bench["inc"]]
    command = ["verilator", *VERILATOR_FLAGS, "--top-module", bench["top"], "--Mdir", os.path.join(work, "obj"),
               *includes, *sources]
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        if subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"FAIL verilator did not build the hazard bench, see {log}")
        compile_command = ["make", "-s", "-C", os.path.join(work, "obj"), "-f", "Vbench.mk", f"-j{jobs}",
                           "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0", "OBJCACHE="]
        if subprocess.run(compile_command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                          env={**os.environ, "MAKEFLAGS": ""}).returncode != 0:
            sys.exit(f"FAIL the hazard bench did not compile, see {log}")
    return os.path.join(work, "obj", "bench")


def run(program, work, plusargs, period, extra):
    name = ",".join(argument.lstrip("+") for argument in plusargs.split())
    log = os.path.join(work, f"run.{name}.log")
    command = [program, "+verilator+seed+1", *plusargs.split(), *extra, f"+period_ns={period}"]
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60 * RUN_MINUTES)
        output = done.stdout + done.stderr
        status = done.returncode
    except subprocess.TimeoutExpired:
        output = f"no verdict after {RUN_MINUTES} minutes\n"
        status = -1
    with open(log, "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")]
    passed = status == 0 and not failures and bool(lines) and lines[-1] == "BENCH PASS"
    counts = {}
    for case, hazard, count in re.findall(r"^HAZARD (?:(\S+) )?(\S+) (\d+)$", output, re.M):
        counts[(case or "all", hazard)] = int(count)
    return name, passed, failures[:3] or ([] if passed else [f"no BENCH PASS, exit {status}"]), counts, log


def main():
    parser = argparse.ArgumentParser(description="Bench runs with the hazard probe bound into the design")
    parser.add_argument("--work", default="build/hazards")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs to make, default all of design.json")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run, e.g. +hazard_hold=NAME")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    program = build(work, design, arguments.jobs)

    runs = arguments.runs or design["bench"]["plusargs"]
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda plusargs: run(program, work, plusargs, period, arguments.plusarg), runs))

    # COUNTS TABLE
    hazards = []
    for _, _, _, counts, _ in results:
        hazards += [hazard for case, hazard in counts if case == "all" and hazard not in hazards]
    table = [" ".join(["run".ljust(26)] + [hazard.rjust(18) for hazard in hazards])]
    for name, _, _, counts, _ in results:
        table.append(" ".join([name.ljust(26)] + [str(counts.get(("all", hazard), "-")).rjust(18) for hazard in hazards]))
    table.append("")
    for name, _, _, counts, _ in results:
        table += [f"{name} {case} {hazard} {count}" for (case, hazard), count in counts.items() if case != "all"]
    with open(os.path.join(work, "counts.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    if hazards:
        print("\n".join(table))

    failed = 0
    for name, passed, failures, _, log in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}" + ("" if passed else f": {failures[0]} (see {log})"))
        failed += not passed
    print(f"hazard runs: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
