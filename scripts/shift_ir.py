#!/usr/bin/env python3

import argparse
import csv
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CONFIG = os.path.join(ROOT, "signoff", "rfc_top.toml")
LIMITS = os.path.join(ROOT, "signoff", "rfc_top.limits.toml")
BUMPS = os.path.join(ROOT, "signoff", "rfc_top.bumps.toml")
SDC = os.path.join(ROOT, "flow", "sdc", "shift.sdc")
FLOW_SCRIPTS = os.path.join(ROOT, "flow", "scripts")
MACRO_LIBS = ["fakeram_256x64.lib", "fakeram_32x46.lib"]
THREADS = 4
TIME_LIMIT_S = 1800

# Shift power is taken at the sign-off power check's corner, the typical one
# unless the configuration names another.
CORNERS = {"SS": "SS", "TT": "TT", "FF": "FF", "WC": "SS", "TC": "TT", "BC": "FF"}
FLAVOURS = re.compile(r"_(L|R|SL)VT_")

# A feed point stands for the M9 strap under it, one strap width square.
SOURCE_SIZE_UM = 1.6

NETS = {"VDD": "supply", "VSS": "ground"}
IR_REPORT = re.compile(r"^(Net|Corner|Total power|Supply voltage|Worstcase voltage|Average IR drop|Worstcase IR drop|"
                       r"Percentage drop)\s*:\s*(\S+)", re.M)


class Failure(Exception):
    pass


def need(path, what):
    if not path or not os.path.isfile(path):
        raise Failure(f"{what} {path} not found")
    return path


# INPUTS
def read_limits(path):
    with open(need(path, "limits file"), "rb") as handle:
        limits = tomllib.load(handle)
    try:
        drop_pct = float(limits["limits"]["ir_drop_pct"])
        macro_mw = {name: float(value) for name, value in limits["power"]["macro_mw"].items()}
        clocks = [clock for clock in limits["timing"]["clock"] if clock.get("name") == ["clk"]]
        full_rate_ns = float(clocks[0]["period_ns"])
    except (KeyError, IndexError, TypeError, ValueError) as error:
        raise Failure(f"{path} lacks ir_drop_pct, macro_mw or the clk period ({error!r})")
    return drop_pct, macro_mw, full_rate_ns


def read_sources(path):
    with open(need(path, "bump sources"), "rb") as handle:
        bumps = tomllib.load(handle)
    sources = {}
    for net in NETS:
        try:
            points = bumps["power"]["sources"][net]
        except (KeyError, TypeError):
            raise Failure(f"{path} has no power.sources.{net}")
        if not points:
            raise Failure(f"{path} gives {net} no source")
        for point in points:
            if len(point) != 3 or point[0] != "M9":
                raise Failure(f"{path}: {net} source {point} is not [\"M9\", x, y]")
        sources[net] = [(float(x), float(y)) for _, x, y in points]
    return sources


def power_corner(path):
    with open(need(path, "sign-off configuration"), "rb") as handle:
        name = tomllib.load(handle).get("power", {}).get("corner", "TT")
    if name not in CORNERS:
        raise Failure(f"{path} names power corner {name}, which is no ASAP7 corner")
    return CORNERS[name]


def corner_libs(corner):
    libs = sorted(path for path in glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"*_{corner}_nldm*.lib*"))
                  if FLAVOURS.search(path))
    if not libs:
        raise Failure(f"no {corner} Liberty files under {PLATFORM}")
    return libs


def supply_voltage(libs):
    voltages = set()
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            match = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", handle.read(20000), re.M)
        if not match:
            raise Failure(f"{path} gives no nom_voltage")
        voltages.add(float(match.group(1)))
    if len(voltages) != 1:
        raise Failure(f"the corner's libraries disagree on the supply: {sorted(voltages)}")
    return voltages.pop()


def macro_libs(work):
    originals = [need(os.path.join(PLATFORM, "lib", "NLDM", name), "macro Liberty") for name in MACRO_LIBS]
    folder = os.path.join(work, "macro_libs")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "macro_power_libs.py"), "--out", folder]
                            + originals, capture_output=True, text=True)
    if result.returncode:
        raise Failure(f"macro Liberty copies: {result.stdout.strip()} {result.stderr.strip()}")
    return [os.path.join(folder, name) for name in MACRO_LIBS]


# OPENROAD RUN
def run_openroad(work, odb, spef, libs, supply, macro_mw, full_rate_ns, scale):
    tool = shutil.which("openroad")
    if tool is None:
        raise Failure("openroad not found")
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, FLOW_SCRIPTS=FLOW_SCRIPTS, RFC_WORK=work, RFC_ODB=odb,
                       RFC_SDC=need(SDC, "shift SDC"), RFC_LIBS=" ".join(libs), RFC_SUPPLY=f"{supply}",
                       RFC_MACRO_MW=" ".join(f"{name} {value}" for name, value in macro_mw.items()),
                       RFC_FULL_RATE_NS=f"{full_rate_ns}", RFC_POWER_SCALE=f"{scale}")
    if spef:
        environment["RFC_SPEF"] = spef
    script = need(os.path.join(FLOW_SCRIPTS, "shift_ir.tcl"), "OpenROAD script")
    log = os.path.join(work, "shift_ir.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run([tool, "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", script],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            raise Failure(f"openroad ran past {TIME_LIMIT_S} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    errors = re.findall(r"^\[ERROR [^\]]+\].*$|^Error: .*$", text, re.M)
    if result.returncode or errors:
        raise Failure(f"openroad exit {result.returncode}: {errors[0] if errors else 'no error line'}, see {log}")
    return text


# RESULTS
def read_power(work):
    figures = {}
    with open(need(os.path.join(work, "power.txt"), "power summary")) as handle:
        for line in handle:
            key, value = line.split()
            figures[key] = float(value)
    for key in ("cells_mw", "macros_added_mw", "total_mw", "grid_report_mw"):
        if key not in figures:
            raise Failure(f"power summary lacks {key}")
    return figures


def read_edges(work, macros_added_mw):
    """Energy of each group's shift edge: the cells at their mean over all edges, and the accesses of the SRAMs
    that the group's gates clock."""
    path = need(os.path.join(work, "shift_edges.txt"), "shift edge energy file")
    figures = {}
    macros = []
    edges = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            try:
                if len(fields) == 2 and fields[0] in ("test_clk_ns", "cells_pj"):
                    figures[fields[0]] = float(fields[1])
                elif len(fields) == 11 and fields[0] == "macro":
                    macros.append({"name": fields[1], "master": fields[2], "group": int(fields[4]),
                                   "rate": float(fields[6]), "duty": float(fields[8]), "pj": float(fields[10])})
                elif len(fields) == 8 and fields[0] == "edge":
                    edges[int(fields[1])] = {"sram_pj": float(fields[3]), "macros": int(fields[5]),
                                             "accessed": int(fields[7])}
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}: unreadable line {line.strip()}")
    if set(figures) != {"test_clk_ns", "cells_pj"} or sorted(edges) != list(range(len(edges))) or len(edges) < 2:
        raise Failure(f"{path} lacks the test_clk period, the cells' energy or an edge of groups 0 to {len(edges) - 1}")
    if sum(edge["macros"] for edge in edges.values()) != len(macros):
        raise Failure(f"{path}: the edges hold {sum(edge['macros'] for edge in edges.values())} SRAMs, "
                      f"the list {len(macros)}")

    # The mean SRAM energy per edge times the test_clk rate is the SRAM power.
    mean_sram_pj = sum(edge["sram_pj"] for edge in edges.values()) / len(edges)
    if abs(mean_sram_pj - macros_added_mw * figures["test_clk_ns"]) > 0.01 * mean_sram_pj + 1e-3:
        raise Failure(f"{path}: {mean_sram_pj:.3f} pJ of SRAM accesses per edge disagree with "
                      f"{macros_added_mw:.4f} mW at {figures['test_clk_ns']} ns")
    return figures, macros, edges


def edge_lines(figures, macros, edges, macro_mw, full_rate_ns):
    cells_pj = figures["cells_pj"]
    totals = {group: cells_pj + edge["sram_pj"] for group, edge in edges.items()}
    mean_pj = sum(totals.values()) / len(totals)
    heaviest = max(totals, key=totals.get)
    lines = [f"energy per test_clk edge: cells at their mean (cell power x {figures['test_clk_ns']:.1f} ns), SRAMs by "
             "the accesses of the macros on each group's gates",
             "  edge      cells pJ   SRAM pJ  total pJ  SRAMs clocked, accessed"]
    for group, edge in sorted(edges.items()):
        lines.append(f"  group {group}  {cells_pj:9.3f} {edge['sram_pj']:9.3f} {totals[group]:9.3f}  "
                     f"{edge['macros']}, {edge['accessed']}")
    mean_sram_pj = sum(edge["sram_pj"] for edge in edges.values()) / len(edges)
    lines.append(f"  mean     {cells_pj:9.3f} {mean_sram_pj:9.3f} {mean_pj:9.3f}")
    lines.append(f"  heaviest edge: group {heaviest}, {totals[heaviest] / mean_pj:.2f} times the mean edge")
    held = [macro for macro in macros if macro["rate"] == 0 and macro["duty"] == 0]
    lines.append(f"  ce_in held low in shift on {len(held)} of {len(macros)} SRAMs, taken as idle; an access takes "
                 + ", ".join(f"{mw * full_rate_ns:.3f} pJ ({name})" for name, mw in macro_mw.items()))
    return lines


def check_annotation(work):
    """A SPEF of another database, or a partial one, leaves loaded drivers without parasitics."""
    with open(need(os.path.join(work, "parasitics.txt"), "parasitic annotation report")) as handle:
        text = handle.read()
    unannotated = re.search(r"^Found (\d+) unannotated loaded drivers", text, re.M)
    nets = re.search(r"^Nets (\d+)", text, re.M)
    if not unannotated or not nets:
        raise Failure("unreadable parasitic annotation report")
    count, total = int(unannotated.group(1)), int(nets.group(1))
    if count:
        raise Failure(f"the SPEF leaves {count} of {total} nets' loaded drivers without parasitics")
    return count


def read_drops(log, work, supply, scale, grid_mw):
    """Worst drop of each net from the tool's IR report, with the instance pin where it is worst. The report
    gives three digits, so the worse of it and the worst pin counts. The grid is solved at the supply divided
    by the power scale."""
    solved_supply = supply / scale
    reports = {}
    for block in log.split("########## IR report #################")[1:]:
        fields = dict(IR_REPORT.findall(block))
        if "Net" in fields:
            reports[fields["Net"]] = fields
    drops = {}
    for net, kind in NETS.items():
        fields = reports.get(net)
        if not fields or "Worstcase IR drop" not in fields:
            raise Failure(f"no IR report for {net} in the log")
        try:
            drop_v = float(fields["Worstcase IR drop"])
            reported_supply = float(fields["Supply voltage"])
            reported_mw = 1e3 * float(fields["Total power"])
        except (KeyError, ValueError):
            raise Failure(f"unreadable IR report for {net}: {fields}")
        if kind == "supply" and abs(reported_supply - solved_supply) > 0.01 * solved_supply:
            raise Failure(f"{net} was solved at {reported_supply} V, not {solved_supply:.4f} V")
        if abs(reported_mw - grid_mw) > 0.01 * grid_mw:
            raise Failure(f"{net} was solved for {reported_mw:.3f} mW, not {grid_mw:.3f} mW")

        worst = None
        with open(need(os.path.join(work, f"{net}.voltage.csv"), f"{net} voltage file")) as handle:
            for row in csv.DictReader(handle):
                try:
                    voltage = float(row["Voltage"])
                    pin_drop = solved_supply - voltage if kind == "supply" else voltage
                    place = (row["Instance"], row["Terminal"], row["Layer"], float(row["X location"]),
                             float(row["Y location"]))
                except (KeyError, TypeError, ValueError):
                    raise Failure(f"unreadable row in {net}.voltage.csv: {row}")
                if worst is None or pin_drop > worst[0]:
                    worst = (pin_drop, place)
        if worst is None:
            raise Failure(f"{net}.voltage.csv lists no instance pin")
        drop_v = max(drop_v, worst[0])
        drops[net] = {"drop_v": drop_v, "pct": 100.0 * drop_v / supply, "pin_drop_v": worst[0], "at": worst[1]}
    return drops


def write_sources(work, sources, supply):
    for net, points in sources.items():
        voltage = supply if NETS[net] == "supply" else 0.0
        with open(os.path.join(work, f"{net}.vsrc"), "w") as handle:
            for x, y in points:
                handle.write(f"{x:.3f},{y:.3f},{SOURCE_SIZE_UM},{voltage}\n")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of VDD and VSS under the scan shift workload.")
    parser.add_argument("odb", help="placed or final database")
    parser.add_argument("--work", required=True, help="folder for the sources, logs and report")
    parser.add_argument("--spef", help="extracted parasitics of the database (default: estimated from placement)")
    parser.add_argument("--sources", default=BUMPS,
                        help="TOML with power.sources.VDD and VSS on M9, in place of the committed bumps")
    parser.add_argument("--power-scale", type=float, default=1.0,
                        help="solve the grid at this multiple (at least 1) of the shift power, to check the verdict")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    report_path = os.path.join(work, "shift_ir.rpt")
    lines = []
    started = time.time()
    try:
        if arguments.power_scale < 1:
            raise Failure(f"power scale {arguments.power_scale} is below 1")
        odb = os.path.abspath(need(arguments.odb, "database"))
        spef = os.path.abspath(need(arguments.spef, "SPEF")) if arguments.spef else None
        drop_limit, macro_mw, full_rate_ns = read_limits(LIMITS)
        sources = read_sources(os.path.abspath(arguments.sources))
        corner = power_corner(CONFIG)
        libs = corner_libs(corner)
        supply = supply_voltage(libs)
        write_sources(work, sources, supply / arguments.power_scale)
        log = run_openroad(work, odb, spef, libs + macro_libs(work), supply, macro_mw, full_rate_ns,
                           arguments.power_scale)
        unannotated = check_annotation(work) if spef else None
        power = read_power(work)
        solved_mw = arguments.power_scale * power["total_mw"]
        drops = read_drops(log, work, supply, arguments.power_scale, power["grid_report_mw"])

        lines.append(f"database   {odb}")
        lines.append(f"parasitics {spef}, {unannotated} drivers unannotated" if spef else
                     "parasitics estimated from placement")
        lines.append(f"sources    {os.path.abspath(arguments.sources)}: "
                     + ", ".join(f"{len(points)} {net}" for net, points in sources.items()) + " points on M9")
        lines.append(f"corner     {corner}, {supply:.3f} V; limit {drop_limit}% of the supply per net at 1x power")
        if arguments.power_scale != 1:
            lines.append(f"scale      grid solved at {arguments.power_scale}x the shift power, {solved_mw:.3f} mW")
        lines.append("")
        lines.append(f"shift power {power['total_mw']:.3f} mW: cells {power['cells_mw']:.3f} mW, "
                     f"SRAM accesses {power['macros_added_mw']:.3f} mW")
        if power.get("supply_pins_joined"):
            lines.append(f"  {power['supply_pins_joined']:.0f} cell supply pins had no net and were joined by "
                         "global_connect for this analysis")
        with open(os.path.join(work, "activity.txt")) as handle:
            lines.extend("  " + line.rstrip() for line in handle)
        lines.extend(edge_lines(*read_edges(work, power["macros_added_mw"]), macro_mw, full_rate_ns))
        lines.append("")
        lines.append("net  worst drop        worst instance pin")
        failed = []
        for net, drop in drops.items():
            instance, terminal, layer, x, y = drop["at"]
            lines.append(f"{net:4} {1e3 * drop['drop_v']:6.2f} mV {drop['pct']:5.2f}%  "
                         f"{instance}/{terminal} on {layer} at ({x:.2f}, {y:.2f}) um, {1e3 * drop['pin_drop_v']:.2f} mV")
            if drop["pct"] > drop_limit:
                failed.append(f"{net} {drop['pct']:.2f}%")
        summary = ", ".join(f"{net} {drop['pct']:.2f}%" for net, drop in drops.items())
        if failed:
            verdict = f"FAIL shift IR: {', '.join(failed)} over {drop_limit}% at {solved_mw:.2f} mW"
        else:
            verdict = f"PASS shift IR: {summary} within {drop_limit}% at {solved_mw:.2f} mW"
    except Failure as error:
        verdict = f"FAIL shift IR: {error}"
    except Exception as error:
        verdict = f"FAIL shift IR: {type(error).__name__}: {error}"
    lines.append(f"({time.time() - started:.0f} s)")
    lines.append(verdict)
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
