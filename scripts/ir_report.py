#!/usr/bin/env python3

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMITS = os.path.join(ROOT, "signoff", "rfc_top.limits.toml")
BUMPS = os.path.join(ROOT, "signoff", "rfc_top.bumps.toml")
NETS = ("VDD", "VSS")
MACROS = {"fakeram_256x64": "pixel bank SRAM", "fakeram_32x46": "tag bank SRAM"}

# Source points closer than this belong to one 20 um pad. Pads of one net lie
# at least 70 um apart in the checkerboard.
PAD_REACH_UM = 25.0
MAP_BIN_UM = 1.0
MAP_MAX_BYTES = 300_000

IR_LOG = re.compile(r"^(Net|Supply voltage|Worstcase IR drop)\s*:\s*(\S+)", re.M)


class Failure(Exception):
    pass


def need(path, what):
    if not os.path.isfile(path):
        raise Failure(f"{what} {path} not found")
    return path


def project_path(path):
    path = os.path.abspath(os.path.join(ROOT, path))
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


# INPUTS
def read_limits():
    with open(need(LIMITS, "limits file"), "rb") as handle:
        limits = tomllib.load(handle)
    try:
        return float(limits["limits"]["ir_drop_pct"]), {name: float(mw) for name, mw in limits["power"]["macro_mw"].items()}
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"{LIMITS} lacks limits.ir_drop_pct or power.macro_mw ({error!r})")


def read_toml_sources(path):
    with open(need(path, "bump sources"), "rb") as handle:
        try:
            sources = tomllib.load(handle)["power"]["sources"]
            return {net: [(float(x), float(y)) for _, x, y in sources[net]] for net in NETS}
        except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
            raise Failure(f"{path}: no readable power.sources for {', '.join(NETS)} ({error!r})")


def read_vsrc_sources(folder):
    sources = {}
    for net in NETS:
        path = need(os.path.join(folder, f"{net}.vsrc"), f"{net} source file")
        with open(path) as handle:
            try:
                sources[net] = [(float(x), float(y)) for x, y, *_ in csv.reader(handle) if x.strip()]
            except ValueError as error:
                raise Failure(f"{path}: unreadable source line ({error})")
        if not sources[net]:
            raise Failure(f"{path} lists no source")
    return sources


def read_ir_log(path, net):
    with open(need(path, f"{net} IR log")) as handle:
        text = handle.read()
    for block in text.split("########## IR report #################")[1:]:
        fields = dict(IR_LOG.findall(block))
        if fields.get("Net") == net:
            try:
                return float(fields["Supply voltage"]), float(fields["Worstcase IR drop"])
            except (KeyError, ValueError):
                raise Failure(f"{path}: unreadable IR report of {net}")
    raise Failure(f"{path} holds no IR report of {net}")


def read_voltages(path, net, supply):
    """Every instance pin of the net with its static drop in volts."""
    points = []
    with open(need(path, f"{net} voltage file")) as handle:
        for row in csv.DictReader(handle):
            try:
                voltage = float(row["Voltage"])
                drop = supply - voltage if net == "VDD" else voltage
                points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"],
                               row["Terminal"], row["Layer"]))
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{path}: unreadable row {row}")
    if not points:
        raise Failure(f"{path} lists no instance pin")
    return points


def read_instances(path):
    cells = {}
    power = {}
    with open(need(path, "instance power list")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                cells[row["instance"]] = row["cell"]
                power[row["instance"]] = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{path}: unreadable row {row}")
    if not cells:
        raise Failure(f"{path} lists no instance")
    return cells, power


def read_signoff(folder):
    path = need(os.path.join(folder, "report.json"), "sign-off report")
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        checks = report["checks"]
        total_text = next(item["text"] for item in checks["power"]["items"] if item["name"] == "total")
        # The database that sign-off exported: an ECO's configuration also
        # reads its start database, so the first .odb of the inputs can be
        # the wrong one.
        export = need(os.path.join(folder, "layout", "export.tcl"), "sign-off layout export")
        with open(export) as handle:
            odb = re.search(r'^set ::so::odb "([^"]+)"', handle.read(), re.M).group(1)
        summary = {"verdict": report["verdict"], "power_mw": float(figures["power_mw"]), "odb": odb,
                   "total_text": total_text, "power_status": checks["power"]["status"],
                   "ir_status": checks["ir"]["status"],
                   "window": (figures.get("bench_power_window_start_ns"), figures.get("bench_power_window_end_ns"))}
    except (OSError, ValueError, KeyError, TypeError, StopIteration, AttributeError) as error:
        raise Failure(f"{path}: no power figure, power and ir checks or database input ({error!r})")
    if summary["power_status"] != "pass" or summary["ir_status"] != "pass":
        raise Failure(f"{path}: the power or ir check did not pass, so its outputs are not the run's")
    return summary


def read_shift(folder):
    report = need(os.path.join(folder, "shift_ir.rpt"), "shift IR report")
    with open(report) as handle:
        text = handle.read()
    database = re.search(r"^database\s+(\S+)", text, re.M)
    verdict = re.search(r"^(PASS|FAIL) shift IR", text, re.M)
    activity = re.search(r"^\s+(\d+ groups, test_clk [0-9.]+ ns)", text, re.M)
    corner = re.search(r"^corner\s+(\w+), ([0-9.]+ V)", text, re.M)
    if not database or not verdict or not activity or not corner:
        raise Failure(f"{report}: no database, corner, activity or verdict line")
    if verdict.group(1) != "PASS":
        raise Failure(f"{report}: the shift IR check failed, so its outputs are not the run's")
    figures = {}
    path = need(os.path.join(folder, "power.txt"), "shift power summary")
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                try:
                    figures[parts[0]] = float(parts[1])
                except ValueError:
                    raise Failure(f"{path}: unreadable line {line.strip()}")
    for key in ("cells_mw", "macros_added_mw", "total_mw"):
        if key not in figures:
            raise Failure(f"{path} lacks {key}")
    edges = re.search(r"^(energy per test_clk edge:.*?)\n\n", text, re.M | re.S)
    if not edges:
        raise Failure(f"{report}: no energy per edge section")
    return {"odb": database.group(1), "activity": activity.group(1), "corner": corner.group(1),
            "edges": edges.group(1).splitlines(), **figures}


# GEOMETRY
def bumps_of(points):
    """Groups the source points of one net into pads, by single linkage."""
    groups = []
    for point in points:
        near = [group for group in groups if any(math.dist(point, other) <= PAD_REACH_UM for other in group)]
        merged = [point]
        for group in near:
            merged.extend(group)
            groups.remove(group)
        groups.append(merged)
    return [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group)) for group in groups]


def describe(instance, cells):
    instance = instance.replace("\\", "")
    cell = cells.get(instance)
    if cell in MACROS:
        return f"{instance} ({cell}, {MACROS[cell]})"
    if instance.startswith("clkbuf_") or instance.startswith("clkload"):
        return f"{instance} ({cell}, clock tree buffer)" if cell else f"{instance} (clock tree buffer)"
    return f"{instance} ({cell})" if cell else instance


# MAPS
def draw_map(path, title, net, points, bumps, sources, worst, limit_mv):
    try:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as pyplot
        import numpy
    except ImportError as error:
        raise Failure(f"no matplotlib or numpy for the maps ({error}); the system python3 has them from "
                      "python3-matplotlib")
    x = numpy.array([point[0] for point in points])
    y = numpy.array([point[1] for point in points])
    drop_mv = 1e3 * numpy.array([point[2] for point in points])
    width = math.ceil(x.max() / MAP_BIN_UM) + 1
    height = math.ceil(y.max() / MAP_BIN_UM) + 1
    grid = numpy.full((height, width), numpy.nan)
    columns = (x / MAP_BIN_UM).astype(int)
    rows = (y / MAP_BIN_UM).astype(int)
    order = numpy.argsort(drop_mv)
    grid[rows[order], columns[order]] = drop_mv[order]

    figure, axes = pyplot.subplots(figsize=(4.6, 6.0), dpi=100)
    image = axes.imshow(numpy.ma.masked_invalid(grid), origin="lower", cmap="inferno",
                        extent=(0, width * MAP_BIN_UM, 0, height * MAP_BIN_UM), interpolation="nearest")
    for bump_x, bump_y in bumps:
        axes.add_patch(pyplot.Rectangle((bump_x - 10, bump_y - 10), 20, 20, fill=False, edgecolor="cyan", linewidth=1))
    axes.scatter([s[0] for s in sources], [s[1] for s in sources], s=3, color="cyan", marker="s", linewidths=0)
    axes.plot([worst[0]], [worst[1]], marker="x", color="lime", markersize=9, markeredgewidth=2)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=9)
    bar = figure.colorbar(image, ax=axes, shrink=0.8)
    bar.set_label(f"{net} static drop (mV), limit {limit_mv:.1f} mV")
    figure.tight_layout()
    figure.savefig(path)
    pyplot.close(figure)
    if os.path.getsize(path) > MAP_MAX_BYTES:
        raise Failure(f"{path} is {os.path.getsize(path)} bytes, over {MAP_MAX_BYTES}")


# REPORT
def rail_lines(run, workload, label, rails, sources, cells, limit_pct, out):
    supply = rails["VDD"][0]
    lines = [f"static drop per rail, in % of the {supply:.3f} V supply, limit {limit_pct}% at this power", "",
             "rail  bumps  points  worst drop         where"]
    pictures = []
    for net in NETS:
        _, tool_drop, points = rails[net]
        worst = max(points, key=lambda point: point[2])
        drop_v = max(worst[2], tool_drop)
        bumps = bumps_of(sources[net])
        nearest = min(math.dist(worst[:2], bump) for bump in bumps)
        lines.append(f"{net:5} {len(bumps):5} {len(sources[net]):7}  {1e3 * drop_v:5.2f} mV {100 * drop_v / supply:5.2f}%  "
                     f"({worst[0]:.2f}, {worst[1]:.2f}) um, {describe(worst[3], cells)},")
        lines.append(f"{'':38}pin {worst[4]} on {worst[5]}, {nearest:.0f} um from the nearest {net} bump centre")
        picture = f"{run}-ir-{workload}-{net}.png"
        draw_map(os.path.join(out, picture), f"{run}, {label}: {net}", net, points, bumps, sources[net], worst,
                 10 * limit_pct * supply)
        pictures.append(picture)
    lines.append("")
    lines.append("Bumps are the 20 um pads at 50 um pitch, and points their feed points on the M9 straps.")
    lines.append(f"maps: {', '.join(pictures)}")
    lines.append("(pin drop on a 1 um grid, worst pin marked x, pads and feed points in cyan)")
    return lines


def functional(run, folder, limit_pct, macro_mw, out):
    summary = read_signoff(folder)
    cells, power_w = read_instances(os.path.join(folder, "power", "instances.tsv"))
    sources = read_toml_sources(BUMPS)
    rails = {}
    for net in NETS:
        supply, tool_drop = read_ir_log(os.path.join(folder, "ir", f"{net}.log"), net)
        if net == "VDD":
            rail_supply = supply
        rails[net] = (supply, tool_drop,
                      read_voltages(os.path.join(folder, "ir", f"{net}.voltage.csv"), net, rail_supply))

    macro_count = {name: sum(1 for cell in cells.values() if cell == name) for name in macro_mw}
    added_mw = sum(macro_mw[name] * count for name, count in macro_count.items())
    macro_liberty_mw = 1e3 * sum(power_w[name] for name, cell in cells.items() if cell in macro_mw)
    cells_mw = 1e3 * sum(power_w[name] for name, cell in cells.items() if cell not in macro_mw)
    total_mw = cells_mw + macro_liberty_mw + added_mw
    if abs(total_mw - summary["power_mw"]) > 0.005 * summary["power_mw"]:
        raise Failure(f"instances.tsv and the specification's macro figures give {total_mw:.2f} mW, "
                      f"the sign-off report {summary['power_mw']:.2f} mW")

    start, end = summary["window"]
    lines = [f"Static IR drop under the functional peak workload, run {run}", "",
             f"sign-off run   {project_path(folder)}, verdict {summary['verdict']}",
             f"database       {project_path(summary['odb'])}",
             f"workload       {summary['total_text']}" + (f", {start:.0f} to {end:.0f} ns" if start and end else ""),
             "", "power                    mW",
             f"  total              {summary['power_mw']:7.2f}   (estimate, it includes the SRAM figures below)",
             f"  standard cells     {cells_mw:7.2f}",
             f"  SRAM macros        {macro_liberty_mw + added_mw:7.2f}   estimate: "
             + " + ".join(f"{macro_count[name]} x {macro_mw[name]:.1f} mW ({name})" for name in macro_mw)
             + f" from the specification,", f"{'':38}and {macro_liberty_mw:.2f} mW of pin switching from Liberty",
             ""]
    lines += rail_lines(run, "func", "functional peak", rails, sources, cells, limit_pct, out)
    return lines, summary["odb"], cells


def shift(run, folder, limit_pct, signoff_odb, cells, out):
    figures = read_shift(folder)
    if os.path.realpath(os.path.join(ROOT, figures["odb"])) != os.path.realpath(os.path.join(ROOT, signoff_odb)):
        raise Failure(f"shift IR ran on {figures['odb']}, the sign-off run on {signoff_odb}")
    sources = read_vsrc_sources(folder)
    log = need(os.path.join(folder, "shift_ir.log"), "shift IR log")
    rails = {}
    for net in NETS:
        supply, tool_drop = read_ir_log(log, net)
        if net == "VDD":
            rail_supply = supply
        rails[net] = (supply, tool_drop, read_voltages(os.path.join(folder, f"{net}.voltage.csv"), net, rail_supply))

    lines = [f"Static IR drop under the scan shift workload, run {run}", "",
             f"shift IR run   {project_path(folder)} (make own-checks), PASS",
             f"database       {project_path(figures['odb'])}",
             f"workload       all four scan groups shifting random data, {figures['activity']}, "
             f"corner {figures['corner']}",
             "", "power                    mW",
             f"  total              {figures['total_mw']:7.3f}   (estimate, it includes the SRAM figure below)",
             f"  standard cells     {figures['cells_mw']:7.3f}",
             f"  SRAM macros        {figures['macros_added_mw']:7.3f}   estimate: the specification's full-rate "
             "figure per access,", f"{'':38}an access at each clock pulse unless ce_in is held low in shift", ""]
    lines += figures["edges"] + [""]
    lines += rail_lines(run, "shift", "scan shift", rails, sources, cells, limit_pct, out)
    return lines


def main():
    parser = argparse.ArgumentParser(description="IR drop reports of the functional and the shift workload.")
    parser.add_argument("--run", required=True, help="run name for the reports, as in runs/ (fourth-pass)")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run (build/signoff/full)")
    parser.add_argument("--shift", required=True, help="work folder of the shift IR check (build/checks/shift_ir)")
    parser.add_argument("--out", default=os.path.join(ROOT, "runs"), help="folder for reports and maps")
    arguments = parser.parse_args()

    try:
        if not re.fullmatch(r"[a-z0-9][a-z0-9-]*", arguments.run):
            raise Failure(f"run name {arguments.run!r} is not lower case words joined by hyphens")
        os.makedirs(arguments.out, exist_ok=True)
        limit_pct, macro_mw = read_limits()
        func_lines, odb, cells = functional(arguments.run, arguments.signoff, limit_pct, macro_mw, arguments.out)
        shift_lines = shift(arguments.run, arguments.shift, limit_pct, odb, cells, arguments.out)
    except Failure as error:
        print(f"ir_report: {error}", file=sys.stderr)
        return 1

    for workload, lines in (("func", func_lines), ("shift", shift_lines)):
        path = os.path.join(arguments.out, f"{arguments.run}-ir-{workload}.txt")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
