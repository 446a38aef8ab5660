#!/usr/bin/env python3

import argparse
import json
import os
import random
import re
import sys
import time

from reset_xsim import ROOT, compile_and_run, declarations, instance, kit_models, top_ports

TEST_PERIOD_NS = 10.0
CAPTURE_EDGES = 2
MINIMUM_SHIFTS = 32
SEQUENCER_FLOPS = 4
SEQUENTIAL_DELAY_NS = 0.01
FLOP = re.compile(r"^S?DFF?(H|L)")
MACRO = re.compile(r"^fakeram_")
MACRO_CLOCK = "clk"
MACRO_ENABLE = "ce_in"
MACRO_WRITE = "we_in"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def plain(name):
    return name.replace("\\", "").strip()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# NETLIST
def top_module(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+\\?{re.escape(top)}\s*\(", text, re.M)
    end = text.find("endmodule", start.end()) if start else -1
    if end < 0:
        sys.exit(f"FAIL module {top} not found in {netlist}")
    return text[start.end():end]


def flops(text):
    """Returns {instance: (master, clock pin edge)} for every edge-triggered cell of the top module."""
    found = {}
    for master, name, pins in INSTANCE.findall(text):
        match = FLOP.match(master)
        if match:
            if "CLK" not in dict(PIN.findall(pins)):
                sys.exit(f"FAIL flop {plain(name)} ({master}) has no CLK connection")
            found[plain(name)] = (master, "posedge" if match.group(1) == "H" else "negedge")
    return found


def macros(text):
    """Returns {instance: master} for every SRAM macro of the top module, in netlist order."""
    found = {}
    for master, name, pins in INSTANCE.findall(text):
        if MACRO.match(master):
            if not dict(PIN.findall(pins)).get(MACRO_CLOCK, "").strip():
                sys.exit(f"FAIL macro {plain(name)} ({master}) has no {MACRO_CLOCK} connection")
            found[plain(name)] = master
    return found


# CHAIN DESCRIPTION
def names(entries):
    """A list of instance names, given either as strings or as objects with an instance key."""
    return [plain(entry["instance"] if isinstance(entry, dict) else entry) for entry in entries]


def read_chains(path):
    """Reads the chain description by key. The stitcher nests some lists in
    objects (sequencer instances, shift sequence edges, lockup latches) and
    lists the lockup latches among a chain's cells, so both forms are read."""
    with open(path) as handle:
        description = json.load(handle)

    chains = []
    for entry in sorted(description["chains"], key=lambda chain: chain["index"]):
        lockups = set(names(entry.get("lockup", entry.get("lockup_latches", []))))
        chains.append({
            "index": entry["index"],
            "group": entry["group"],
            "scan_in": entry["scan_in"],
            "scan_out": entry["scan_out"],
            "length": entry["length"],
            "inversion": entry.get("inversion", entry.get("inversion_parity")),
            "flops": [name for name in names(entry["cells"]) if name not in lockups],
            "lockups": len(lockups),
        })

    sequence = description["shift_sequence"]
    if isinstance(sequence, dict):
        sequence = [edge["group"] for edge in sorted(sequence["edges"], key=lambda edge: edge["edge"])]
    sequencer = description.get("sequencer", [])
    if isinstance(sequencer, dict):
        sequencer = sequencer["instances"]
    group_flops = {}
    for group in description.get("groups", []):
        count = group.get("flop_count", group.get("flops"))
        group_flops[group.get("group", group.get("index"))] = len(count) if isinstance(count, list) else count
    return chains, sequence, names(sequencer), group_flops


def schedule(chains, sequence, shifts, seed):
    """Random scan_in bits for every chain, and the scan_in vector to present before each edge."""
    generator = random.Random(seed)
    data = {chain["index"]: [generator.randint(0, 1) for _ in range(shifts)] for chain in chains}
    edges = shifts * len(sequence)
    vectors = []
    current = [0] * len(chains)
    done = {group: 0 for group in sequence}
    for edge in range(edges):
        group = sequence[edge % len(sequence)]
        for position, chain in enumerate(chains):
            if chain["group"] == group:
                current[position] = data[chain["index"]][done[group]]
        done[group] += 1
        vectors.append("".join(str(bit) for bit in reversed(current)))
    return data, vectors


# TESTBENCH
def testbench(top, ports, chains, flop_pins, macro_names, edges, stimulus_file):
    names = {name for _, _, name in ports}
    for name in ("test_clk", "scan_mode", "scan_en"):
        if name not in names:
            sys.exit(f"FAIL {top} has no port {name}")

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines += declarations(ports)
    lines += instance(top, ports)
    lines += [
        f"  reg [{len(chains) - 1}:0] stimulus [0:{edges - 1}];",
        "  integer edge_index = -1;",
        "  integer clocked = 0;",
        "  integer sequencer_clocked = 0;",
        "  reg shifting = 1'b0;",
        "  integer sram_pulses = 0;",
        "  integer sram_accesses = 0;",
        "  reg access_shown = 1'b0;",
    ]
    lines += [f"  integer macro_pulses_{index} = 0;" for index in range(len(macro_names))]
    lines += [f"  integer macro_accesses_{index} = 0;" for index in range(len(macro_names))]
    lines += [f"  integer macro_enabled_{index} = 0;" for index in range(len(macro_names))]

    # Functional clocks stop and both resets stay low, as in a scan session.
    lines += ["", "  // STIMULUS", "  initial begin"]
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"    {name} = '0;")
    lines += [
        f'    $readmemb("{stimulus_file}", stimulus);',
        "    scan_mode = 1'b1;",
        f"    repeat ({CAPTURE_EDGES}) begin",
        f"      #({TEST_PERIOD_NS / 2});",
        "      test_clk = 1'b1;",
        f"      #({TEST_PERIOD_NS / 2});",
        "      test_clk = 1'b0;",
        "    end",
        "    scan_en = 1'b1;",
        "    shifting = 1'b1;",
        f"    repeat ({edges}) begin",
        "      edge_index = edge_index + 1;",
    ]
    for position, chain in enumerate(chains):
        lines.append(f"      {chain['scan_in']} = stimulus[edge_index][{position}];")
    outputs = ", ".join(chain["scan_out"] for chain in chains)
    strobe = '$display("EDGE %0d %0d %0d %b", {}, clocked, sequencer_clocked, {{' + outputs + '}});'
    sram_strobe = '$display("SRAM %0d %0d %0d", {}, sram_pulses, sram_accesses);'

    # Outputs are strobed at the end of the low phase, where a lockup latch at
    # the end of a chain has passed its data.
    lines += [
        f"      #({TEST_PERIOD_NS / 2});",
        "      if (edge_index > 0) begin",
        "        " + strobe.format("edge_index - 1"),
        "        " + sram_strobe.format("edge_index - 1"),
        "      end",
        "      clocked = 0;",
        "      sequencer_clocked = 0;",
        "      sram_pulses = 0;",
        "      sram_accesses = 0;",
        "      test_clk = 1'b1;",
        f"      #({TEST_PERIOD_NS / 2});",
        "      test_clk = 1'b0;",
        "    end",
        f"    #({TEST_PERIOD_NS / 2});",
        "    " + strobe.format("edge_index"),
        "    " + sram_strobe.format("edge_index"),
    ]
    lines += [f'    $display("MACRO {index} %0d %0d %0d", macro_pulses_{index}, macro_accesses_{index}, '
              f'macro_enabled_{index});' for index in range(len(macro_names))]
    lines += [
        '    $display("END");',
        "    $finish;",
        "  end",
    ]

    # Every flop's clock pin is watched, so a glitch or a wrong group shows in the count.
    lines += ["", "  // CLOCKED FLOPS"]
    for name, (edge, counter) in flop_pins.items():
        lines.append(f"  always @({edge} dut.{escaped(name)}.CLK) if (shifting) {counter} = {counter} + 1;")

    # An SRAM clock pulse with the enable anything but a clean 0 is an access.
    lines += ["", "  // SRAM ACCESSES"]
    for index, name in enumerate(macro_names):
        pin = f"dut.{escaped(name)}."
        lines += [
            f"  always @(posedge {pin}{MACRO_CLOCK}) if (shifting) begin",
            "    sram_pulses = sram_pulses + 1;",
            f"    macro_pulses_{index} = macro_pulses_{index} + 1;",
            f"    if ({pin}{MACRO_ENABLE} !== 1'b0) begin",
            "      sram_accesses = sram_accesses + 1;",
            f"      macro_accesses_{index} = macro_accesses_{index} + 1;",
            f"      if ({pin}{MACRO_ENABLE} === 1'b1)",
            f"        macro_enabled_{index} = macro_enabled_{index} + 1;",
            "      if (!access_shown) begin",
            f'        $display("ACCESS %0d {index} %b %b", edge_index, {pin}{MACRO_ENABLE}, {pin}{MACRO_WRITE});',
            "        access_shown = 1'b1;",
            "      end",
            "    end",
            "  end",
        ]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# JUDGEMENT
def judge(output, chains, sequence, sequencer, group_flops, data, scan_flops):
    samples = [line.split() for line in output.splitlines() if line.startswith("EDGE ")]
    expected_edges = len(data[chains[0]["index"]]) * len(sequence)
    failures = 0
    if len(samples) != expected_edges:
        print(f"FAIL simulation printed {len(samples)} of {expected_edges} edges")
        return 1

    # Clocked flops per edge
    # The sequencer flops clock on every edge and are counted apart, so the
    # limit is a quarter of the chain flops alone, rounded up.
    limit = (scan_flops + 3) // 4
    by_group = {}
    for _, edge, clocked, _, _ in samples:
        group = sequence[int(edge) % len(sequence)]
        by_group.setdefault(group, set()).add(int(clocked))
    worst = max(int(sample[2]) for sample in samples)
    over = [sample for sample in samples if int(sample[2]) > limit]
    for group in sorted(by_group):
        counts = sorted(by_group[group])
        stated = group_flops.get(group)
        detail = f"group {group}: {counts[0]}" + (f" to {counts[-1]}" if len(counts) > 1 else "") + " flops per edge"
        if stated is not None and counts != [stated]:
            print(f"FAIL {detail}, the description gives {stated}")
            failures += 1
        else:
            print(f"PASS {detail}" + (f", as described" if stated is not None else ""))
    sequencer_counts = sorted({int(sample[3]) for sample in samples})
    print(f"     sequencer ({len(sequencer)} flops, counted apart): {', '.join(map(str, sequencer_counts))} per edge")
    rule = f"a quarter of {scan_flops} chain flops rounded up, the {len(sequencer)} sequencer flops counted apart"
    if over:
        print(f"FAIL {len(over)} edges clock more than {limit} flops ({rule}), "
              f"first at edge {over[0][1]}, worst {worst}")
        failures += 1
    else:
        print(f"PASS at most {worst} flops on one edge, limit {limit} ({rule})")

    # Data through each chain
    for position, chain in enumerate(chains):
        group = chain["group"]
        length = chain["length"]
        inversion = chain["inversion"]
        outputs = [sample[4][position] for sample in samples if sequence[int(sample[1]) % len(sequence)] == group]
        sent = data[chain["index"]]
        wrong = []
        for shift in range(length, len(outputs) + 1):
            expected = str(sent[shift - length] ^ inversion)
            if outputs[shift - 1] != expected:
                wrong.append(shift)
        checked = len(outputs) - length + 1
        label = f"chain {chain['index']} (group {group}, {length} flops, {chain['lockups']} lockup, " \
                f"inversion {inversion})"
        if wrong:
            print(f"FAIL {label}: {len(wrong)} of {checked} bits wrong, first after shift {wrong[0]}")
            failures += 1
        else:
            print(f"PASS {label}: {checked} bits out as shifted in")
    return failures


def span(values):
    return f"{values[0]}" + (f" to {values[-1]}" if len(values) > 1 else "")


def judge_srams(output, sequence, macro_names, expected_edges):
    samples = [line.split() for line in output.splitlines() if line.startswith("SRAM ")]
    totals = {int(fields[1]): (int(fields[2]), int(fields[3]), int(fields[4]))
              for fields in (line.split() for line in output.splitlines() if line.startswith("MACRO "))}
    first = re.search(r"^ACCESS (\d+) (\d+) (\S+) (\S+)$", output, re.M)
    if not macro_names:
        print("FAIL no fakeram_* instance in the netlist, so no SRAM was checked")
        return 1
    masters = sorted(set(macro_names.values()))
    print(f"     SRAM macros watched: {len(macro_names)} ("
          + ", ".join(f"{sum(1 for master in macro_names.values() if master == name)} {name}" for name in masters)
          + f"), an access is a rising {MACRO_CLOCK} with {MACRO_ENABLE} not 0")
    if len(samples) != expected_edges or sorted(totals) != list(range(len(macro_names))):
        print(f"FAIL simulation printed SRAM counts of {len(samples)} of {expected_edges} edges and "
              f"{len(totals)} of {len(macro_names)} macros")
        return 1

    # Pulses and accesses per edge
    failures = 0
    by_group = {}
    for _, edge, pulses, accesses in samples:
        group = sequence[int(edge) % len(sequence)]
        counts = by_group.setdefault(group, (set(), set()))
        counts[0].add(int(pulses))
        counts[1].add(int(accesses))
    for group in sorted(by_group):
        pulses, accesses = (sorted(counts) for counts in by_group[group])
        detail = f"group {group}: {span(pulses)} SRAM clock pulses, {span(accesses)} accesses per edge"
        if accesses[-1]:
            print(f"FAIL {detail}")
            failures += 1
        else:
            print(f"PASS {detail}")

    names = list(macro_names)
    total_pulses = sum(pulses for pulses, _, _ in totals.values())
    total_accesses = sum(accesses for _, accesses, _ in totals.values())
    total_enabled = sum(enabled for _, _, enabled in totals.values())
    accessed = sum(1 for _, accesses, _ in totals.values() if accesses)
    if total_accesses:
        where = f"{names[int(first.group(2))]}, {MACRO_ENABLE} {first.group(3)}, {MACRO_WRITE} {first.group(4)}" \
            if first else "not printed"
        print(f"FAIL {total_accesses} SRAM accesses in shift ({total_enabled} with {MACRO_ENABLE} 1, "
              f"{total_accesses - total_enabled} with X or Z), first at edge {first.group(1) if first else '?'} "
              f"({where}), {accessed} of {len(names)} macros accessed")
        failures += 1
    else:
        print(f"PASS no SRAM access in shift: {len(names)} macros, {total_pulses} clock pulses, "
              f"{MACRO_ENABLE} 0 at every one")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Staggered scan shift simulation of a stitched netlist in Icarus.")
    parser.add_argument("chains", help="chain description (scan_chains.json)")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rfc_top")
    parser.add_argument("--work", default="build/sim/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shifts", type=int, help="shifts per group (default: twice the longest chain, at least 32)")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    for path in (arguments.chains, arguments.netlist):
        if not os.path.isfile(path):
            print(f"FAIL {path} not found, nothing was simulated")
            return 1
    os.makedirs(arguments.work, exist_ok=True)
    started = time.time()

    chains, sequence, sequencer, group_flops = read_chains(arguments.chains)
    unshifted = sorted({chain["group"] for chain in chains} - set(sequence))
    if len(set(sequence)) != len(sequence) or unshifted:
        print(f"FAIL shift sequence {sequence} must name each group of the chains once")
        return 1
    failures = 0
    for chain in chains:
        if len(chain["flops"]) != chain["length"] or chain["inversion"] not in (0, 1):
            print(f"FAIL chain {chain['index']}: length {chain['length']} with {len(chain['flops'])} flops, "
                  f"inversion {chain['inversion']}")
            failures += 1
    chain_cells = {name for chain in chains for name in chain["flops"]}
    on_chains = sorted(chain_cells & set(sequencer))
    if len(set(sequencer)) != SEQUENCER_FLOPS or on_chains:
        print(f"FAIL sequencer: {len(set(sequencer))} flops named, {SEQUENCER_FLOPS} expected, "
              f"{len(on_chains)} of them on a chain")
        failures += 1
    chain_cells -= set(sequencer)
    scan_flops = len(chain_cells)

    text = top_module(arguments.netlist, arguments.top)
    netlist_flops = flops(text)
    netlist_macros = macros(text)
    absent = sorted((chain_cells | set(sequencer)) - set(netlist_flops))
    if absent:
        print(f"FAIL {len(absent)} flops of the description are not in the netlist, first {absent[0]}")
        return 1
    flop_pins = {name: (edge, "sequencer_clocked" if name in sequencer else "clocked")
                 for name, (_, edge) in netlist_flops.items()}

    shifts = arguments.shifts or max(2 * max(chain["length"] for chain in chains), MINIMUM_SHIFTS)
    data, vectors = schedule(chains, sequence, shifts, arguments.seed)
    stimulus = os.path.join(arguments.work, "scan_in.mem")
    with open(stimulus, "w") as handle:
        handle.write("\n".join(vectors) + "\n")
    bench = os.path.join(arguments.work, "scan_shift_tb.v")
    ports = top_ports(arguments.netlist, arguments.top)
    with open(bench, "w") as handle:
        handle.write(testbench(arguments.top, ports, chains, flop_pins, list(netlist_macros), len(vectors),
                               os.path.abspath(stimulus)))

    sources = [bench, arguments.netlist] + kit_models(arguments.work, SEQUENTIAL_DELAY_NS)
    output, log = compile_and_run(sources, "scan_shift_tb", arguments.work, "scan_shift")
    if output is None or "\nEND" not in output:
        print(f"FAIL simulation did not finish, see {log}")
        return 1

    off_chain = len(set(netlist_flops) - chain_cells - set(sequencer))
    print(f"netlist {arguments.netlist}, {len(chains)} chains, {scan_flops} chain flops, {len(sequencer)} in the "
          f"sequencer, {off_chain} others, sequence {sequence}, {shifts} shifts per group, seed {arguments.seed}")
    failures += judge(output, chains, sequence, sequencer, group_flops, data, scan_flops)
    failures += judge_srams(output, sequence, netlist_macros, len(vectors))
    print(f"scan_shift_sim: {'FAIL' if failures else 'PASS'}, {failures} failures ({time.time() - started:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
