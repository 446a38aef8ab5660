# Release 1.2: the SRAM macros stay idle in scan shift, a functional ECO on
# release 1.1's final database. The limits are release 1.0's; design,
# netlists and views are the ECO's own.
include = ["signoff/rfc_top.limits.toml", "signoff/rfc_top.bumps.toml"]
design = "build/shiftgate/src/design.json"

related_clocks = [["clk", "lite_clk"]]

# RUN
# release is release 1.1's final database, synth the patched RTL's synthesis
# and shiftgate the results of this ECO.
[vars]
release = "build/flow/results/asap7/rfc_top/base_framing/6_final"
synth = "build/flow/results/asap7/rfc_top/base_shiftgate_synth"
shiftgate = "build/flow/results/asap7/rfc_top/base_shiftgate"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$shiftgate/6_final.odb"
gds = "$shiftgate/6_final.gds"

[frozen]
start = "$release.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 holds the SRAM macros' enables low in scan shift only"
except = []

# ECO TARGETS
# Set before the ECO ran on release 1.1's database. The patch is three gates
# a macro, 36 in all, and the run signal's path from scan_mode and scan_en
# gets hold buffers at the AND gates' run inputs. A trial of the same script
# on release 1.0's globally routed database (before its detailed routing)
# added 47 cells (36 gates, 10 hold buffers and one guard), removed and moved
# none, and routed 232 nets again, 80 of them the new cells' own and the
# rest their neighbours'. Its shift-mode hold list was a one-line stand-in,
# since that database had no extraction. Fill cells are not counted.
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# The ECO hands over no less hold than release 1.0 (+7.59 ps at FF), the
# bound release 1.1 was held to. New paths are repaired to 12.4 ps.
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
# make shiftgate-views writes them from this ECO's database and make
# shiftgate-views-commit copies them, with the chain description, to the
# release's own folder.
[[rebuilt]]
committed = "handoff/1.2/*.lib"
built = "build/views-shiftgate/*.lib"

[[rebuilt]]
committed = "handoff/1.2/*.lef"
built = "build/views-shiftgate/*.lef"

[[rebuilt]]
committed = "handoff/1.2/*.sdc"
built = "build/views-shiftgate/*.sdc"

[[rebuilt]]
committed = "handoff/1.2/rfc_top.scan.json"
built = "$shiftgate/scan_chains.json"

# FAULTS
# Memory faults planted at each macro's read port or address, in the patched
# copy of the RTL (the same faults as tests/faults).
# The bench's MBIST run must catch each: a stuck column in both macro kinds,
# and an address decoder fault that March C- is built to find.
[[fault]]
patch = "eco/shiftgate/faults/pixel_bit_stuck_at_0.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "eco/shiftgate/faults/tag_bit_stuck_at_1.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "eco/shiftgate/faults/pixel_address_alias.patch"
fails = "bench:run/test=mbist"

# Framing faults: each must fail test=axi_error, which checks the framing
# by count, the stretch of the pulse, bit 3's resets and its clear.
[[fault]]
patch = "eco/shiftgate/faults/framing_by_rlast.patch"
fails = "bench:run/test=axi_error"

[[fault]]
patch = "eco/shiftgate/faults/framing_no_stretch.patch"
fails = "bench:run/test=axi_error"

[[fault]]
patch = "eco/shiftgate/faults/framing_clk_reset.patch"
fails = "bench:run/test=axi_error"

[[fault]]
patch = "eco/shiftgate/faults/framing_clear_bit0.patch"
fails = "bench:run/test=axi_error"

[[fault]]
patch = "eco/shiftgate/faults/framing_no_missing_rlast.patch"
fails = "bench:run/test=axi_error"
