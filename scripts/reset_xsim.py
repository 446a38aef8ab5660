#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
STDCELL = os.path.join(PLATFORM, "verilog", "stdcell")
COMBINATIONAL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SEQUENTIAL_MODEL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACROS = ["fakeram_256x64", "fakeram_32x46"]
FLAVOURS = ["L", "SL"]

DEFAULT_NETLIST = "build/flow/results/asap7/rfc_top/base/1_2_yosys.v"

# CLOCKS AND RESETS
CLK_PERIOD_NS = 0.938
LITE_PERIOD_NS = 1.876
TEST_PERIOD_NS = 10.0
RESET_CYCLES = 8
CYCLES_AFTER_RELEASE = 64

CONTROL_OUTPUTS = [
    "req_ready",
    "win_valid",
    "m_axi_arvalid",
    "m_axi_rready",
    "s_axil_awready",
    "s_axil_wready",
    "s_axil_arready",
    "s_axil_bvalid",
    "s_axil_rvalid",
    "mbist_done",
    "mbist_fail",
]

# Handshake inputs stay unknown through their reset and idle from its release.
HANDSHAKE_INPUTS = {
    "rst_n": ["req_valid", "win_ready", "m_axi_arready", "m_axi_rvalid"],
    "lite_rst_n": ["s_axil_awvalid", "s_axil_wvalid", "s_axil_bready", "s_axil_arvalid", "s_axil_rready"],
}
MODE_INPUTS = {"scan_mode": 0, "scan_en": 0, "mbist_mode": 0}
CLOCKS = {"clk": CLK_PERIOD_NS, "lite_clk": LITE_PERIOD_NS, "test_clk": TEST_PERIOD_NS}


# CELL AND MACRO MODELS
def module_ports(text):
    """Yields (name, [(direction, port)]) for every module of a kit model file."""
    for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
        name, header, body = match.groups()
        header = header or ""
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for port in declaration.group(2).split(","):
                directions[port.strip()] = declaration.group(1)
        ports = [port.strip() for port in header.split(",") if port.strip()]
        yield name, [(directions[port], port) for port in ports]


def flavour_wrappers(model_files, path):
    """The kit ships RVT models only, so LVT and SLVT cells wrap their RVT twin."""
    lines = []
    for model in model_files:
        with open(model) as handle:
            text = handle.read()
        for name, ports in module_ports(text):
            if not name.endswith("_ASAP7_75t_R"):
                continue
            base = name[:-1]
            for flavour in FLAVOURS:
                header = f" ({', '.join(port for _, port in ports)})" if ports else ""
                lines.append(f"module {base}{flavour}{header};")
                lines += [f"  {direction} {port};" for direction, port in ports]
                connections = ", ".join(f".{port}({port})" for _, port in ports)
                lines.append(f"  {name} twin ({connections});")
                lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def macro_model(name, work):
    """Icarus cannot parse the edge path in the macro's specify block, so a
    run-time copy drops it. The copy also writes words plainly, because the
    kit's model ORs new data into the old word."""
    with open(os.path.join(PLATFORM, "verilog", f"{name}.v")) as handle:
        text = handle.read()
    text, specify_blocks = re.subn(r"^\s*specify\b.*?^\s*endspecify\s*$", "", text, flags=re.M | re.S)
    or_write = r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);"
    text, or_writes = re.subn(or_write, "mem[addr_in] <= wd_in;", text)
    if specify_blocks != 1 or or_writes != 1:
        sys.exit(f"FAIL the kit's {name} model has changed, read it before adapting this script")
    path = os.path.join(work, f"{name}.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def delayed_sequential_model(work, delay_ns):
    """Copy of the kit's sequential models whose outputs follow the clock
    after delay_ns. A zero-delay clock tree of uneven depth otherwise lets a
    flop take its neighbour's new value."""
    with open(os.path.join(STDCELL, SEQUENTIAL_MODEL)) as handle:
        text = handle.read()
    text, count = re.subn(r"\bbuf\s*\((QN?),", rf"buf #({delay_ns}) (\1,", text)
    if count == 0:
        sys.exit("FAIL the kit's sequential models have no output buffer to delay")
    path = os.path.join(work, "sequential_delayed.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def kit_models(work, sequential_delay_ns=0.0):
    combinational = [os.path.join(STDCELL, name) for name in COMBINATIONAL_MODELS]
    sequential = os.path.join(STDCELL, SEQUENTIAL_MODEL)
    wrappers = flavour_wrappers(combinational + [sequential], os.path.join(work, "flavours.v"))
    if sequential_delay_ns > 0:
        sequential = delayed_sequential_model(work, sequential_delay_ns)
    macros = [macro_model(name, work) for name in MACROS]
    return combinational + [sequential, wrappers] + macros


# NETLIST PORTS
def top_ports(netlist, top):
    """Returns [(direction, width, name)] of the top module, in declaration order."""
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+\\?{re.escape(top)}\s*\(", line) is not None
                continue
            if re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*(input|output)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w$]+)\s*;", line)
            if match:
                width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                ports.append((match.group(1), width, match.group(5)))
    if not ports:
        sys.exit(f"FAIL module {top} not found in {netlist}")
    return ports


def declarations(ports):
    lines = []
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {vector}{name};")
    return lines


def instance(top, ports):
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    return [f"  {top} dut (", connections, "  );"]


def compile_and_run(sources, top, work, log_name):
    executable = os.path.join(work, f"{log_name}.vvp")
    log = os.path.join(work, f"{log_name}.log")
    compile_command = ["iverilog", "-g2012", "-o", executable, "-s", top] + sources
    with open(log, "w") as handle:
        handle.write(" ".join(compile_command) + "\n")
        handle.flush()
        built = subprocess.run(compile_command, stdout=handle, stderr=subprocess.STDOUT)
        if built.returncode != 0:
            return None, log
        handle.write(f"vvp -n {executable}\n")
        handle.flush()
        result = subprocess.run(["vvp", "-n", executable], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        handle.write(result.stdout)
    if result.returncode != 0:
        return None, log
    return result.stdout, log


# TESTBENCH
def testbench(top, ports):
    names = {name for _, _, name in ports}
    handshakes = [name for inputs in HANDSHAKE_INPUTS.values() for name in inputs]
    wanted = CONTROL_OUTPUTS + list(CLOCKS) + list(HANDSHAKE_INPUTS) + handshakes + list(MODE_INPUTS)
    missing = [name for name in wanted if name not in names]
    if missing:
        sys.exit(f"FAIL {top} lacks the ports {', '.join(missing)}")

    # Both resets fall just after a common rising edge of clk and lite_clk,
    # the worst phase for the synchronizers, and each rises after its own minimum.
    assert_ns = CLK_PERIOD_NS / 2 + 2 * LITE_PERIOD_NS + 0.010
    release_ns = {
        "rst_n": assert_ns + RESET_CYCLES * CLK_PERIOD_NS,
        "lite_rst_n": assert_ns + RESET_CYCLES * LITE_PERIOD_NS,
    }
    end_ns = max(release_ns.values()) + CYCLES_AFTER_RELEASE * CLK_PERIOD_NS
    check_from_ns = min(release_ns.values())

    lines = ["`timescale 1ns/1ps", "module reset_xsim_tb;"]
    lines += declarations(ports)
    lines += instance(top, ports)
    lines += [f"  real first_unknown_{name} = -1.0;" for name in CONTROL_OUTPUTS]

    lines += ["", "  // CLOCKS"]
    for clock, period in CLOCKS.items():
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #({period / 2:.4f}) {clock} = ~{clock};")

    lines += ["", "  // STIMULUS", "  initial begin"]
    for direction, width, name in ports:
        if direction == "input" and name not in CLOCKS:
            lines.append(f"    {name} = 'x;")
    lines.append(f"    #({assert_ns:.4f});")
    formats = " ".join(f"{name}=%b" for name in CONTROL_OUTPUTS)
    lines.append(f'    $display("BEFORE {formats}", {", ".join(CONTROL_OUTPUTS)});')
    for reset in HANDSHAKE_INPUTS:
        lines.append(f"    {reset} = 1'b0;")
    for mode, value in MODE_INPUTS.items():
        lines.append(f"    {mode} = 1'b{value};")
    now = assert_ns
    for reset in sorted(release_ns, key=release_ns.get):
        lines.append(f"    #({release_ns[reset] - now:.4f});")
        lines.append(f"    {reset} = 1'b1;")
        lines += [f"    {name} = 1'b0;" for name in HANDSHAKE_INPUTS[reset]]
        now = release_ns[reset]
    lines += [f"    #({end_ns - now:.4f});"]
    for name in CONTROL_OUTPUTS:
        lines.append(f'    $display("OUTPUT {name} %b first_unknown_ns %0.3f", {name}, first_unknown_{name});')
    lines += ['    $display("END %0.3f", $realtime);', "    $finish;", "  end"]

    lines += ["", "  // CHECKS", "  always @(negedge clk) begin", f"    if ($realtime > {check_from_ns:.4f}) begin"]
    for name in CONTROL_OUTPUTS:
        lines.append(f"      if ($isunknown({name}) && first_unknown_{name} < 0.0)")
        lines.append(f"        first_unknown_{name} = $realtime;")
    lines += ["    end", "  end", "endmodule"]
    timeline = {"assert_ns": assert_ns, "release_ns": release_ns, "end_ns": end_ns, "check_from_ns": check_from_ns}
    return "\n".join(lines) + "\n", timeline


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a gate-level netlist in Icarus.")
    parser.add_argument("netlist", nargs="?", default=DEFAULT_NETLIST)
    parser.add_argument("--top", default="rfc_top")
    parser.add_argument("--work", default="build/sim/reset_xsim")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    if not os.path.isfile(arguments.netlist):
        print(f"FAIL netlist {arguments.netlist} not found, nothing was simulated")
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    started = time.time()

    ports = top_ports(arguments.netlist, arguments.top)
    text, timeline = testbench(arguments.top, ports)
    bench = os.path.join(arguments.work, "reset_xsim_tb.v")
    with open(bench, "w") as handle:
        handle.write(text)
    sources = [bench, arguments.netlist] + kit_models(arguments.work)
    output, log = compile_and_run(sources, "reset_xsim_tb", arguments.work, "reset_xsim")
    if output is None or not re.search(r"^END ", output, re.M):
        print(f"FAIL simulation did not finish, see {log}")
        return 1

    print(f"netlist {arguments.netlist}")
    release = timeline["release_ns"]
    print(f"resets low from {timeline['assert_ns']:.3f} ns, rst_n released at {release['rst_n']:.3f} ns "
          f"({RESET_CYCLES} clk cycles), lite_rst_n at {release['lite_rst_n']:.3f} ns ({RESET_CYCLES} lite_clk cycles)")
    print(f"outputs sampled on every falling clk edge from {timeline['check_from_ns']:.3f} "
          f"to {timeline['end_ns']:.3f} ns")
    before = re.search(r"^BEFORE (.*)$", output, re.M)
    print(f"before reset: {before.group(1) if before else 'not printed'}")
    lines = re.findall(r"^OUTPUT (\w+) (\S+) first_unknown_ns (\S+)$", output, re.M)
    results = {name: (value, float(first)) for name, value, first in lines}
    failures = 0
    for name in CONTROL_OUTPUTS:
        if name not in results:
            print(f"FAIL {name}: no result in {log}")
            failures += 1
        elif results[name][1] >= 0.0:
            print(f"FAIL {name}: unknown at {results[name][1]:.3f} ns, {results[name][0]} at the end")
            failures += 1
        else:
            print(f"PASS {name}: known throughout, {results[name][0]} at the end")
    print(f"reset_xsim: {len(CONTROL_OUTPUTS) - failures} of {len(CONTROL_OUTPUTS)} control outputs known after reset "
          f"({time.time() - started:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
