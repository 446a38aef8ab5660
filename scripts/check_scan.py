#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

CHAINS = 16
CHAINS_PER_GROUP = 4
GROUPS = 4
SEQUENCER_FLOPS = 4
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
INVERTER = re.compile(r"^INV")
LATCH = re.compile(r"^D[HL]L")
SOURCES = {}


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


def spread(values):
    return max(values) - min(values) if values else 0


def few(names, count=4):
    return " ".join(sorted(names)[:count])


def is_pass_through(inst):
    return bool(PASS_THROUGH.match(inst.getMaster().getName()))


def is_clock_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def is_latch(inst):
    return bool(LATCH.match(inst.getMaster().getName()))


def output_net(inst):
    pin = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
    return pin.getNet() if pin else None


def sinks(net):
    """Input pins and ports fed by a net, through buffers and inverters, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append((bterm, inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_pass_through(inst):
                step = 1 if INVERTER.match(inst.getMaster().getName()) else 0
                pending.append((output_net(inst), inversions + step))
            else:
                found.append((iterm, inversions))
    return found


def source(net):
    """The port or pin that drives a net, looking back through buffers and inverters."""
    if net is None:
        return None
    if net.getId() not in SOURCES:
        SOURCES[net.getId()] = find_source(net)
    return SOURCES[net.getId()]


def find_source(net):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if not is_pass_through(inst):
            return driver
        net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()), None)
    return None


def from_port(net, name):
    origin = source(net)
    return isinstance(origin, odb.dbBTerm) and origin.getName() == name


def reaches_port(inst, name):
    return any(isinstance(pin, odb.dbBTerm) and pin.getName() == name for pin, _ in sinks(output_net(inst)))


def check_description(report, description):
    chains = description.get("chains", [])
    groups = description.get("groups", [])
    if not report.check(len(chains) == CHAINS and len(groups) == GROUPS, "chains and groups described",
                        f"{len(chains)} chains, {len(groups)} groups"):
        return False
    latches = {latch["instance"] for chain in chains for latch in chain["lockup_latches"]}
    lengths = [len([cell for cell in chain["cells"] if cell not in latches]) for chain in chains]
    stated = [chain["length"] for chain in chains]
    report.check(lengths == stated and spread(lengths) <= 1, "chains equal within one flop",
                 f"lengths {min(lengths)} to {max(lengths)}, stated {'as counted' if lengths == stated else stated}")
    sizes = [len(group["flops"]) for group in groups]
    report.check(spread(sizes) <= 1 and sum(sizes) == description["flop_count"], "groups equal within one flop",
                 " ".join(str(size) for size in sizes) + f" of {description['flop_count']}")
    member = {}
    for group in groups:
        for flop in group["flops"]:
            member.setdefault(flop, []).append(group["index"])
    report.check(all(len(indices) == 1 for indices in member.values()), "each flop in one group")
    crossing = []
    for chain in chains:
        expected = chain["index"] // CHAINS_PER_GROUP
        outside = [cell for cell in chain["cells"] if cell not in latches and member.get(cell) != [expected]]
        if chain["group"] != expected or outside:
            crossing.append(f"chain {chain['index']} ({len(outside)} outside group {expected})")
    report.check(not crossing, "no chain crosses a group", "; ".join(crossing))
    chained = [cell for chain in chains for cell in chain["cells"] if cell not in latches]
    report.check(len(chained) == len(set(chained)) and set(chained) == set(member), "chains hold exactly the grouped flops",
                 f"{len(set(member) - set(chained))} grouped flops on no chain, {len(chained) - len(set(chained))} repeated")
    report.check(all(chain["inversion_parity"] == chain["length"] % 2 for chain in chains), "inversion parity follows length")
    order = [edge["group"] for edge in description["shift_sequence"]["edges"]]
    report.check(order == list(range(GROUPS)), "shift edges clock groups 0 to 3 in turn", str(order))
    report.check(len(description["sequencer"]["instances"]) == SEQUENCER_FLOPS, "four sequencer flops named",
                 few(description["sequencer"]["instances"]))
    return True


def trace_chain(block, chain):
    """Cells from scan_in to scan_out as wired, or an error."""
    index = chain["index"]
    port_in = block.findBTerm(f"scan_in[{index}]")
    port_out = block.findBTerm(f"scan_out[{index}]")
    if port_in is None or port_out is None:
        return None, "scan ports missing"
    loads = sinks(port_in.getNet())
    if len(loads) != 1 or not isinstance(loads[0][0], odb.dbITerm):
        return None, f"scan_in feeds {len(loads)} pins"
    gate = loads[0][0].getInst()
    others = [iterm for iterm in gate.getITerms() if iterm.isInputSignal() and iterm.getNet() != loads[0][0].getNet()]
    inversions = loads[0][1]
    if len(others) != 1 or not from_port(others[0].getNet(), "scan_mode"):
        return None, f"input gate {gate.getName()} not enabled by scan_mode"
    cells = []
    net = output_net(gate)
    while True:
        following = []
        for pin, step in sinks(net):
            if isinstance(pin, odb.dbBTerm):
                continue
            inst = pin.getInst()
            name = pin.getMTerm().getName()
            if name == "SI" or (name == "D" and is_latch(inst)):
                following.append((inst, step, pin))
            elif not inst.getMaster().isSequential() and reaches_port(inst, port_out.getName()):
                following.append((inst, step, pin))
        if len(following) != 1:
            where = cells[-1] if cells else "the input gate"
            return None, f"{len(following)} successors after {where}"
        inst, step, entry = following[0]
        inversions += step
        if not inst.getMaster().isSequential():
            ends = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet() != entry.getNet()]
            if len(ends) != 1 or not from_port(ends[0].getNet(), "scan_mode"):
                return None, f"output gate {inst.getName()} not enabled by scan_mode"
            return (cells, inversions), ""
        if inst.getName() in cells:
            return None, f"loop at {inst.getName()}"
        cells.append(inst.getName())
        if is_latch(inst):
            net = inst.findITerm("Q").getNet()
        else:
            inversions += 1
            net = inst.findITerm("QN").getNet()


def clocking(inst, enables, roots):
    """Group and root of a flop from the gate that clocks it."""
    driver = source(inst.findITerm("CLK").getNet())
    if not isinstance(driver, odb.dbITerm) or not is_clock_gate(driver.getInst()):
        return None, None
    gate = driver.getInst()
    enable = source(gate.findITerm("SE").getNet())
    root = source(gate.findITerm("CLK").getNet())
    group = enables.get(enable.getInst().getName() if isinstance(enable, odb.dbITerm) else None)
    return group, roots.get(root.getInst().getName() if isinstance(root, odb.dbITerm) else None)


def check_netlist(report, block, description):
    groups = description["groups"]
    enables = {}
    roots = {}
    for group in groups:
        for root, name in group["group_gates"].items():
            gate = block.findInst(name)
            if gate is None or not is_clock_gate(gate):
                report.check(False, "group gates present", name)
                return
            enable = source(gate.findITerm("SE").getNet())
            origin = source(gate.findITerm("CLK").getNet())
            if isinstance(enable, odb.dbITerm):
                enables[enable.getInst().getName()] = group["index"]
            if isinstance(origin, odb.dbITerm):
                roots[origin.getInst().getName()] = root
    report.check(len(enables) == GROUPS and len(roots) == 2, "four test enables and two clock roots",
                 f"{len(enables)} enables, {len(roots)} roots")

    gate_group = {}
    for group in groups:
        for name in group["gates"] + list(group["group_gates"].values()):
            gate_group.setdefault(name, []).append(group["index"])
    strays = []
    for inst in block.getInsts():
        if not is_clock_gate(inst):
            continue
        listed = gate_group.get(inst.getName(), [])
        enable = source(inst.findITerm("SE").getNet())
        wired = enables.get(enable.getInst().getName() if isinstance(enable, odb.dbITerm) else None)
        if len(listed) != 1 or wired != listed[0]:
            strays.append(f"{inst.getName()} listed {listed} wired {wired}")
    report.check(not strays, "every clock gate in one group, on its shift phase", f"{len(strays)} wrong " + "; ".join(strays[:3]))

    traced = {}
    wrong = []
    for chain in description["chains"]:
        result, error = trace_chain(block, chain)
        if result is None:
            wrong.append(f"chain {chain['index']}: {error}")
            continue
        cells, inversions = result
        if cells != chain["cells"]:
            wrong.append(f"chain {chain['index']}: wired order differs from the description")
        if inversions % 2 != chain["inversion_parity"]:
            wrong.append(f"chain {chain['index']}: {inversions} inversions against parity {chain['inversion_parity']}")
        traced[chain["index"]] = cells
    report.check(not wrong, "chains wired as described, scan_in and scan_out behind scan_mode", "; ".join(wrong[:4]))

    latches = {}
    lengths = []
    sizes = [0] * GROUPS
    crossing = []
    unlatched = []
    loose_enable = []
    for index, cells in sorted(traced.items()):
        flops = []
        for name in cells:
            inst = block.findInst(name)
            if is_latch(inst):
                latches[name] = index
                continue
            group, root = clocking(inst, enables, roots)
            flops.append((name, group, root))
            if not from_port(inst.findITerm("SE").getNet(), "scan_en"):
                loose_enable.append(name)
        lengths.append(len(flops))
        for name, group, _ in flops:
            if group is None or group != index // CHAINS_PER_GROUP:
                crossing.append(f"{name} on chain {index} clocked by group {group}")
            elif group is not None:
                sizes[group] += 1
        for position in range(1, len(cells)):
            before = block.findInst(cells[position - 1])
            after = block.findInst(cells[position])
            if is_latch(before) or is_latch(after):
                continue
            if clocking(before, enables, roots)[1] != clocking(after, enables, roots)[1]:
                unlatched.append(f"chain {index} between {cells[position - 1]} and {cells[position]}")
    report.check(len(lengths) == CHAINS and spread(lengths) <= 1, "wired chains equal within one flop",
                 f"{len(lengths)} chains traced, {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    report.check(spread(sizes) <= 1 and sum(sizes) == description["flop_count"], "wired groups equal within one flop",
                 " ".join(str(size) for size in sizes))
    report.check(not crossing, "no wired chain crosses a group", f"{len(crossing)} flops " + "; ".join(crossing[:3]))
    report.check(not unlatched, "lockup latch at every change of clock tree",
                 f"{len(latches)} latches, {len(unlatched)} unlatched crossings " + "; ".join(unlatched[:3]))
    report.check(not loose_enable, "scan enable of every chained flop from scan_en", few(loose_enable))

    sequencer = set(description["sequencer"]["instances"])
    chained = {name for cells in traced.values() for name in cells}
    flops = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not is_clock_gate(inst) and not is_latch(inst)]
    off = [name for name in flops if name not in chained and name not in sequencer]
    kept = [name for name in flops if name in sequencer]
    report.check(not off, "every flop on a chain", f"{len(off)} off the chains " + few(off))
    report.check(len(kept) == SEQUENCER_FLOPS and sequencer.isdisjoint(chained), "only the four sequencer flops kept off",
                 f"{len(kept)} found " + few(kept))
    return lengths, sizes, len(latches)


def main():
    parser = argparse.ArgumentParser(description="Scan chains and groups against the chain description and the placed database.")
    parser.add_argument("--chains", required=True, help="scan_chains.json written by scan_stitch.tcl")
    parser.add_argument("--placed", required=True, help="3_place.odb")
    arguments = parser.parse_args()

    report = Report()
    missing = [path for path in (arguments.chains, arguments.placed) if not os.path.isfile(path)]
    if missing:
        report.check(False, "inputs present", " ".join(missing))
        sys.exit(1)

    with open(arguments.chains) as handle:
        description = json.load(handle)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.placed)
    block = database.getChip().getBlock()

    if check_description(report, description):
        figures = check_netlist(report, block, description)
        if figures:
            lengths, sizes, latches = figures
            print(f"NOTE chains {min(lengths, default=0)} to {max(lengths, default=0)} flops, groups {' '.join(map(str, sizes))}, {latches} lockup latches")

    print(f"{'FAIL' if report.failures else 'PASS'} scan check, {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
