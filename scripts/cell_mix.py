#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys

SLVT_LIMIT = 0.25
HOLD_AREA_LIMIT = 0.08
SLVT = re.compile(r"_ASAP7_75t_SL$")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
# repair_timing -hold names each buffer that it inserts hold1, hold2 and so on.
HOLD_BUFFER = re.compile(r"^hold\d+$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def rerun_in_openroad():
    """The odb module lives inside OpenROAD, so run this file there."""
    tool = shutil.which("openroad")
    if tool is None:
        print("FAIL openroad not found, nothing was checked")
        sys.exit(1)
    result = subprocess.run([tool, "-python", "-exit", "-threads", "1", os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(result.returncode)


try:
    import odb
except ImportError:
    rerun_in_openroad()


def main():
    parser = argparse.ArgumentParser(description="SLVT share and hold-buffer area of a placed or final database.")
    parser.add_argument("database", help="placed or final .odb, read only")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        print(f"FAIL {arguments.database} not found, nothing was checked")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        print(f"FAIL {arguments.database} holds no block")
        return 1
    area_unit = block.getDbUnitsPerMicron() ** 2

    # SORT INSTANCES
    excluded = {"macros": 0, "taps, fill and decaps": 0}
    flavours = {"SL": 0, "L": 0, "R": 0, "other": 0}
    cell_area = 0
    hold_area = 0
    hold_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            excluded["macros"] += 1
            continue
        if PHYSICAL_ONLY.match(name) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            excluded["taps, fill and decaps"] += 1
            continue
        match = FLAVOUR.search(name)
        flavours[match.group(1) if match else "other"] += 1
        area = master.getWidth() * master.getHeight() / area_unit
        cell_area += area
        if HOLD_BUFFER.match(inst.getName()):
            hold_count += 1
            hold_area += area

    counted = sum(flavours.values())
    if counted == 0:
        print(f"FAIL {arguments.database} has no standard cells")
        return 1

    # REPORT
    print(f"database {arguments.database}")
    print(f"counted {counted} standard cells (logic, flops, latches, clock gates, clock and hold buffers, ties); "
          f"left out {excluded['macros']} macros and {excluded['taps, fill and decaps']} taps, fill and decaps")
    print(f"flavours: {flavours['SL']} SLVT, {flavours['L']} LVT, {flavours['R']} RVT, {flavours['other']} other")
    failures = 0

    slvt_share = flavours["SL"] / counted
    verdict = "PASS" if slvt_share <= SLVT_LIMIT else "FAIL"
    print(f"{verdict} SLVT share {100 * slvt_share:.2f}% of cells, limit {100 * SLVT_LIMIT:.0f}%")
    failures += verdict == "FAIL"

    hold_share = hold_area / cell_area
    verdict = "PASS" if hold_share < HOLD_AREA_LIMIT else "FAIL"
    print(f"{verdict} hold buffers {hold_count} cells, {hold_area:.2f} um2, {100 * hold_share:.2f}% of "
          f"{cell_area:.2f} um2 cell area, limit under {100 * HOLD_AREA_LIMIT:.0f}%")
    failures += verdict == "FAIL"
    return 1 if failures else 0


if __name__ == "__main__":
    # openroad -python reports a SystemExit as an error and exits 1, so leave directly.
    status = main()
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
