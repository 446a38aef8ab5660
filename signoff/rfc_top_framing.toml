# Release 1.1: fill framing by beat count, a functional ECO on release 1.0's
# final database. The limits are release 1.0's; design, netlists and views
# are the ECO's own.
include = ["signoff/rfc_top.limits.toml", "signoff/rfc_top.bumps.toml"]
design = "build/framing/src/design.json"

related_clocks = [["clk", "lite_clk"]]

# RUN
# release is release 1.0's final database, synth the patched RTL's synthesis
# and framing the results of the framing ECO.
[vars]
release = "build/flow/results/asap7/rfc_top/base_eco/6_final"
synth = "build/flow/results/asap7/rfc_top/base_framing_synth"
framing = "build/flow/results/asap7/rfc_top/base_framing"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$framing/6_final.odb"
gds = "$framing/6_final.gds"

[frozen]
start = "$release.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 changes the fill framing and STATUS bit 3 only"
except = [
  # Flops and the lockup latch that the ECO adds: new sinks of the clock tree.
  "u_config.framing_delay$_SDFF_PP0_", "u_config.framing_level$_SDFF_PP0_",
  "u_config.status_framing$_SDFF_PP0_", "scan_chain_6_lockup_0",
  # Gates left dead by the new cones of the line framing register and of
  # STATUS read data bit 3, swept by the ECO (eco/framing.tcl, DEAD GATES).
  "_106850_", "_086776_", "_086775_", "_086774_",
  "_086773_", "_086749_", "_086772_", "_086737_",
  "_086748_", "_086760_", "_086771_", "_086731_",
  "_086736_", "_086742_", "_086747_", "_086754_",
  "_086759_", "_086765_", "_086770_", "_086728_",
  "_086730_", "_086733_", "_086735_", "_086739_",
  "_086741_", "_086744_", "_086746_", "_086751_",
  "_086753_", "_086756_", "_086758_", "_086762_",
  "_086764_", "_086767_", "_086769_", "_086727_",
  "_086729_", "_086732_", "_086734_", "_086738_",
  "_086740_", "_086743_", "_086745_", "_086750_",
  "_086752_", "_086755_", "_086757_", "_086761_",
  "_086763_", "_086766_", "_086768_",
  # A hold buffer on the old cone of STATUS read data bit 3, dead with it.
  "hold11623",
  # The second buffer behind m_axi_rlast fed only the old framing gate. The
  # new framing gates take the first, the hold buffer at the pin.
  "input168",
]

# ECO TARGETS
# Set before the ECO ran on release 1.0's database. The patched netlist's
# cones hold 105 gates and three new flops, and the lite_clk flop brings a
# lockup latch: 109 cells, so up to 21 repair buffers are allowed. Release
# 1.0's netlist leaves 51 gates dead, and the routed database carries repair
# buffers on them too. A trial of the same script on the routed database
# before its hold ECO measured 110 cells added, 54 removed, none resized or
# moved, and 1,500 nets rerouted, of which 243 are the new cells' own and the
# rest their neighbours' (the DRT-1231 rule). Fill cells are not counted.
[[goal]]
figure = "cells_added"
max = 130

[[goal]]
figure = "cells_removed"
max = 70

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000

# The ECO hands over no less hold than release 1.0, whose worst was +7.59 ps
# (FF, shift and capture). New paths are repaired to 12.4 ps.
[[goal]]
figure = "hold_slack_ns"
min = 0.0075

# MACROS
# Power analysis adds the specification's figure to each macro, so it reads
# copies of the macro Liberty files without power tables (make macro-libs).
[[macro]]
name = "fakeram_256x64"
lib = "build/macro_libs/fakeram_256x64.lib"

[[macro]]
name = "fakeram_32x46"
lib = "build/macro_libs/fakeram_32x46.lib"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

# POWER
# The workload run sustains hits and then hits with back-to-back fills, the
# peak load, between the two times that it prints.
[power]
workload = "test=workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

# SCAN
[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement; scan_in and scan_out stand in the RTL unconnected"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous pins, each brought into its own domain by a two-flop synchronizer and then used as a synchronous reset"

# The test modes time both reset pins against test_clk like any other input,
# and the synchronizer flops shift and capture on the chains.
[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift", "capture"]
reason = "the tester drives rst_n and lite_rst_n as plain inputs in the test modes, and their synchronizer flops are chain flops"

# FIXED AND IGNORED PORT BITS
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
  "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is one 64-byte aligned INCR burst of four 16-byte beats"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are word aligned and address bits 1:0 are ignored"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_chain_*_lockup_*"]
reason = "lockup latches where a chain crosses from the clk tree to the lite_clk tree"

# HAND-OFF VIEWS
# make framing-views writes them from the framing ECO's database and make
# framing-views-commit copies them, with the ECO's chain description, to the
# release's own folder.
[[rebuilt]]
committed = "handoff/1.1/*.lib"
built = "build/views-framing/*.lib"

[[rebuilt]]
committed = "handoff/1.1/*.lef"
built = "build/views-framing/*.lef"

[[rebuilt]]
committed = "handoff/1.1/*.sdc"
built = "build/views-framing/*.sdc"

[[rebuilt]]
committed = "handoff/1.1/rfc_top.scan.json"
built = "$framing/scan_chains.json"

# FAULTS
# Memory faults planted at each macro's read port or address, in the patched
# copy of the RTL (the same faults as tests/faults).
# The bench's MBIST run must catch each: a stuck column in both macro kinds,
# and an address decoder fault that March C- is built to find.
[[fault]]
patch = "eco/faults/pixel_bit_stuck_at_0.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "eco/faults/tag_bit_stuck_at_1.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "eco/faults/pixel_address_alias.patch"
fails = "bench:run/test=mbist"

# Framing faults: each must fail test=axi_error, which checks the framing
# by count, the stretch of the pulse, bit 3's resets and its clear.
[[fault]]
patch = "eco/faults/framing_by_rlast.patch"
fails = "bench:run/test=axi_error"

[[fault]]
patch = "eco/faults/framing_no_stretch.patch"
fails = "bench:run/test=axi_error"

[[fault]]
patch = "eco/faults/framing_clk_reset.patch"
fails = "bench:run/test=axi_error"

[[fault]]
patch = "eco/faults/framing_clear_bit0.patch"
fails = "bench:run/test=axi_error"

[[fault]]
patch = "eco/faults/framing_no_missing_rlast.patch"
fails = "bench:run/test=axi_error"
