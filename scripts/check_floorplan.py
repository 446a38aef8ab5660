#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys

TARGET_UTILIZATION = 0.52
ASPECT = 1.6
WEST_PORTS = ["req_*", "win_*", "clk", "rst_n"]
NORTH_PORTS = ["m_axi_*"]
SOUTH_PORTS = ["s_axil_*", "lite_clk", "lite_rst_n", "test_clk", "scan_*", "mbist_*"]
SEQUENCER_FLOPS = 4
TOLERANCE = 0.01


def rerun_in_openroad():
    """The odb module lives inside OpenROAD, so run this file there."""
    tool = shutil.which("openroad")
    if tool is None:
        print("FAIL openroad not found, nothing was checked")
        sys.exit(1)
    result = subprocess.run([tool, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    sys.exit(result.returncode)


try:
    import odb
except ImportError:
    rerun_in_openroad()


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail=""):
        print(f"{'PASS' if passed else 'FAIL'} {label}" + (f": {detail}" if detail else ""))
        if not passed:
            self.failures += 1
        return passed


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def macros(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())])


def area_um2(block, insts):
    return sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight()) for inst in insts)


def check_outline(report, synthesized, block):
    core = box_um(block, block.getCoreArea())
    die = box_um(block, block.getDieArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    report.check(abs(height / width - ASPECT) <= 0.02, "outline 1.6:1 portrait",
                 f"core {width:.2f} x {height:.2f} um, ratio {height / width:.3f}")
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    report.check(min(margins) > 0, "die is the core plus a margin", "margins " + " ".join(f"{value:.2f}" for value in margins))
    start = area_um2(synthesized, synthesized.getInsts()) / (width * height)
    report.check(abs(start - TARGET_UTILIZATION) <= TOLERANCE, "utilization at floorplan",
                 f"{100 * start:.1f}% of synthesized cells and macros, target 52%")
    return core, die


def check_macros(report, block, settings, core):
    pixel = macros(block, "fakeram_256x64")
    tag = macros(block, "fakeram_32x46")
    if not report.check(len(pixel) == 8 and len(tag) == 4, "macros found by master",
                        f"{len(pixel)} fakeram_256x64, {len(tag)} fakeram_32x46"):
        return
    everything = pixel + tag
    boxes = [box_um(block, inst.getBBox()) for inst in everything]
    fixed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in everything)
    report.check(fixed, "macros fixed")
    inside = all(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6 for box in boxes)
    report.check(inside, "macros inside the core")
    clash = any(overlaps(boxes[i], boxes[j]) for i in range(len(boxes)) for j in range(i + 1, len(boxes)))
    report.check(not clash, "macros do not overlap")

    column_a = pixel[:4]
    column_b = pixel[4:]
    a_boxes = [box_um(block, inst.getBBox()) for inst in column_a]
    b_boxes = [box_um(block, inst.getBBox()) for inst in column_b]
    report.check(all(inst.getOrient() == "MY" for inst in column_a) and len({round(box[0], 3) for box in a_boxes}) == 1,
                 "column A: banks 0 to 3 MY, pins east, one column",
                 " ".join(inst.getOrient() for inst in column_a))
    report.check(all(inst.getOrient() == "R0" for inst in column_b) and all(abs(box[2] - core[2]) <= TOLERANCE for box in b_boxes),
                 "column B: banks 4 to 7 R0, pins west, flush with the east core edge",
                 " ".join(f"{inst.getOrient()} {core[2] - box[2]:.3f}" for inst, box in zip(column_b, b_boxes)))
    spine = min(box[0] for box in b_boxes) - max(box[2] for box in a_boxes)
    report.check(spine > 0, "central spine between the columns", f"{spine:.2f} um")

    tag_boxes = [box_um(block, inst.getBBox()) for inst in tag]
    middle = (core[1] + core[3]) / 2
    tag_middle = (min(box[1] for box in tag_boxes) + max(box[3] for box in tag_boxes)) / 2
    west = all(box[2] < min(box[0] for box in a_boxes) for box in tag_boxes)
    report.check(all(inst.getOrient() == "MY" for inst in tag) and west and abs(tag_middle - middle) <= 0.05 * (core[3] - core[1]),
                 "tag banks in the west strip at mid-height, pins east",
                 f"centre {tag_middle:.1f} um against {middle:.1f}")

    keep_out = float(settings.get("RFC_KEEP_OUT", "nan"))
    # Shrink by the tolerance, so that a row ending exactly on the keep-out edge is not caught by rounding.
    clear = keep_out - TOLERANCE
    halos = [[box[0] - clear, box[1] - clear, box[2] + clear, box[3] + clear] for box in boxes]
    rows_clear = all(not overlaps(box_um(block, row.getBBox()), halo) for row in block.getRows() for halo in halos)
    report.check(rows_clear, "no row within the macro keep-out", f"{keep_out} um")

    hold_buffers = int(settings.get("RFC_HOLD_BUFFERS", "0"))
    report.check(hold_buffers >= 5, "room for five hold buffers an input", f"RFC_HOLD_BUFFERS = {hold_buffers}")
    soft = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    flavour = settings.get("ASAP7_USE_VT", "RVT").split()[0].replace("VT", "")
    buffer_name = f"BUFx2_ASAP7_75t_{flavour}"
    buffer = block.getDataBase().findMaster(buffer_name)
    if not report.check(buffer is not None, "hold buffer master", buffer_name):
        return
    buffer_area = microns(block, buffer.getWidth()) * microns(block, buffer.getHeight())
    cells = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.isPlaced() and not inst.getMaster().isBlock()]
    short = []
    for inst, box in zip(everything, boxes):
        inputs = sum(1 for mterm in inst.getMaster().getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT")
        needed = inputs * hold_buffers * buffer_area
        east = inst.getOrient() == "MY"
        edge = box[2] + keep_out if east else box[0] - keep_out
        room = 0.0
        for channel in soft:
            touches = abs((channel[0] if east else channel[2]) - edge) <= TOLERANCE
            if touches and channel[1] <= box[1] + TOLERANCE and channel[3] >= box[3] - TOLERANCE:
                room += (channel[2] - channel[0]) * (box[3] - box[1])
                for cell in cells:
                    width = min(cell[2], channel[2]) - max(cell[0], channel[0])
                    height = min(cell[3], channel[3]) - max(cell[1], channel[1])
                    if width > 0 and height > 0:
                        room -= width * height
        if room < needed:
            short.append(f"{inst.getName()} {room:.1f} of {needed:.1f} um2")
    report.check(not short, "free room for the hold buffers on every macro's pin edge", "; ".join(short))


def check_placed_halos(report, block, settings):
    keep_out = float(settings.get("RFC_KEEP_OUT", "nan"))
    halos = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = box_um(block, inst.getBBox())
            halos.append([box[0] - keep_out + TOLERANCE, box[1] - keep_out + TOLERANCE, box[2] + keep_out - TOLERANCE, box[3] + keep_out - TOLERANCE])
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        if any(overlaps(box, halo) for halo in halos):
            intruders.append(inst.getName())
    report.check(not intruders, "no placed cell inside a macro keep-out", f"{len(intruders)} inside " + " ".join(intruders[:5]))
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report.check(not unplaced, "every instance placed", f"{len(unplaced)} unplaced")


def check_pins(report, block, die):
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                box = box_um(block, shape)
                layer = shape.getTechLayer().getName()
                if box[0] <= die[0] + TOLERANCE:
                    side = "west"
                elif box[2] >= die[2] - TOLERANCE:
                    side = "east"
                elif box[3] >= die[3] - TOLERANCE:
                    side = "north"
                elif box[1] <= die[1] + TOLERANCE:
                    side = "south"
                else:
                    side = "inside"
                if matches(name, WEST_PORTS):
                    expected = ("west", ("M4", "M6"))
                elif matches(name, NORTH_PORTS):
                    expected = ("north", ("M5",))
                elif matches(name, SOUTH_PORTS):
                    expected = ("south", ("M5",))
                else:
                    expected = ("none", ())
                if side != expected[0] or layer not in expected[1]:
                    wrong.append(f"{name} {side} {layer}")
    report.check(not wrong, "pin sides and layers", f"{len(wrong)} wrong " + " ".join(wrong[:6]))


def check_layers(report, block, settings, die):
    report.check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
                 "signal routing M1 to M7", f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
    report.check(settings.get("IO_PLACER_H") == "M4 M6" and settings.get("IO_PLACER_V") == "M5",
                 "pin layer settings", f"IO_PLACER_H {settings.get('IO_PLACER_H')}, IO_PLACER_V {settings.get('IO_PLACER_V')}")

    bands = sorted(box_um(block, obstruction.getBBox()) for obstruction in block.getObstructions()
                   if obstruction.getBBox().getTechLayer().getName() == "M7")
    count = int(settings.get("RFC_M7_BANDS", "0"))
    width = die[2] - die[0]
    if not report.check(count > 0 and len(bands) == count, "M7 reservation bands", f"{len(bands)} found, {count} set"):
        return
    blocked = sum(band[2] - band[0] for band in bands)
    report.check(abs(blocked / width - 1 / 3) <= 0.01, "a third of the M7 tracks reserved", f"{100 * blocked / width:.1f}% of {width:.1f} um")
    full_height = all(band[1] <= die[1] + TOLERANCE and band[3] >= die[3] - TOLERANCE for band in bands)
    spread = all(abs((band[0] + band[2]) / 2 - (die[0] + (index + 0.5) * width / count)) <= 0.064 for index, band in enumerate(bands))
    report.check(full_height and spread, "bands span the die height, evenly spread")

    power_in_band = []
    top_layers = {"M8": 0, "M9": 0}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                if layer in top_layers:
                    top_layers[layer] += 1
                if layer == "M7" and any(overlaps(box_um(block, shape), band) for band in bands):
                    power_in_band.append(net.getName())
    report.check(not power_in_band, "no M7 power strap inside a band", f"{len(power_in_band)} straps")
    report.check(top_layers["M8"] > 0 and top_layers["M9"] > 0, "power grid reaches M9", f"{top_layers['M8']} M8, {top_layers['M9']} M9 straps")
    signal_top = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getSWires()]
    report.check(not signal_top, "no special signal wiring", " ".join(signal_top[:5]))


def driven_from_port(net, port_name, depth=0):
    if net is None or depth > 12:
        return False
    if any(bterm.getName() == port_name for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst()
            if not re.match(r"(BUF|HB)", driver.getMaster().getName()):
                return False
            source = next((pin for pin in driver.getITerms() if pin.isInputSignal()), None)
            return source is not None and driven_from_port(source.getNet(), port_name, depth + 1)
    return False


def check_scan(report, block, settings):
    keep_off = settings.get("RFC_SCAN_KEEP_OFF", "")
    report.check("DFFHQx4" in settings.get("RFC_DONT_USE", ""), "DFFHQx4 kept out of synthesis", settings.get("RFC_DONT_USE", "unset"))
    flops = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    off_chain = [name for name in plain if fnmatch.fnmatchcase(name, keep_off)]
    stray = [name for name in plain if name not in off_chain]
    report.check(bool(flops) and not stray, "every flop scan-capable", f"{len(flops) - len(plain)} SDFH of {len(flops)}, {len(stray)} stray " + " ".join(stray[:4]))
    report.check(len(off_chain) == SEQUENCER_FLOPS, "only the stagger sequencer off the chains", f"{len(off_chain)} kept off by {keep_off}")
    loose = []
    for inst in flops:
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        enable = inst.findITerm("SE")
        scan_in = inst.findITerm("SI")
        if scan_in.getNet() is None or not driven_from_port(enable.getNet(), "scan_en"):
            loose.append(inst.getName())
    report.check(not loose, "scan enable from scan_en, scan input connected", f"{len(loose)} loose " + " ".join(loose[:4]))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets against the flow's databases and settings.")
    parser.add_argument("--synthesized", required=True, help="1_synth.odb")
    parser.add_argument("--floorplan", required=True, help="2_floorplan.odb")
    parser.add_argument("--placed", required=True, help="3_place.odb")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    arguments = parser.parse_args()

    report = Report()
    paths = [arguments.synthesized, arguments.floorplan, arguments.placed, arguments.config]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        report.check(False, "inputs present", " ".join(missing))
        sys.exit(1)

    settings = read_settings(arguments.config)
    synthesized = load(arguments.synthesized)
    floorplan = load(arguments.floorplan)
    placed = load(arguments.placed)

    core, die = check_outline(report, synthesized, floorplan)
    check_macros(report, placed, settings, core)
    check_placed_halos(report, placed, settings)
    check_pins(report, placed, die)
    check_layers(report, placed, settings, die)
    check_scan(report, placed, settings)

    placed_core = box_um(placed, placed.getCoreArea())
    cells = [inst for inst in placed.getInsts() if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL")]
    used = area_um2(placed, cells) + area_um2(placed, [inst for inst in placed.getInsts() if inst.getMaster().isBlock()])
    print(f"NOTE placed utilization {100 * used / ((placed_core[2] - placed_core[0]) * (placed_core[3] - placed_core[1])):.1f}%, {len(cells)} cells")

    print(f"{'FAIL' if report.failures else 'PASS'} floorplan check, {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
