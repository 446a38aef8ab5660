# The bump sources are generated from the power grid of the placed run and
# committed, so that every check can read them on a clean checkout.
include = ["signoff/rfc_top.limits.toml", "signoff/rfc_top.bumps.toml"]
design = "design.json"

# lite_clk is clk divided by two outside the block, so the two keep one phase.
related_clocks = [["clk", "lite_clk"]]

# RUN
# flow is the variant that was built from synthesis, final the database that
# its ECO wrote.
[vars]
flow = "build/flow/results/asap7/rfc_top/base"
final = "build/flow/results/asap7/rfc_top/base_eco/6_final"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$final.odb"
gds = "$final.gds"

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
# make views writes them from the final database and make views-commit copies
# them here.
[[rebuilt]]
committed = "handoff/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "handoff/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/views/*.sdc"

# FAULTS
# Memory faults planted at each macro's read port or address (tests/faults).
# The bench's MBIST run must catch each: a stuck column in both macro kinds,
# and an address decoder fault that March C- is built to find.
[[fault]]
patch = "tests/faults/pixel_bit_stuck_at_0.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/tag_bit_stuck_at_1.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/pixel_address_alias.patch"
fails = "bench:run/test=mbist"
