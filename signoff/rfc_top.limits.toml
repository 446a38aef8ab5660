kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned 50,000 instances: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.4                  # 3% per rail at 1.25 times peak power; static drop scales with current

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0      # estimate, full rate
macro_mw.fakeram_32x46 = 0.8       # estimate, full rate

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.938                  # 1.066 GHz

[[timing.clock]]
name = ["lite_clk"]
modes = ["func", "mbist"]
period_ns = 1.876                  # 533 MHz, clk divided by two

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 10.0                   # 100 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]    # every mode

# PORTS, FUNCTIONAL MODES
[[timing.port]]
name = ["req_*", "win_*"]          # west edge, MC unit adjacent
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["m_axi_*"]                 # north edge, fabric distant
modes = ["func", "mbist"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]                       # south edge: AXI4-Lite and test pins
modes = ["func", "mbist"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# PORTS, TEST MODES
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_hit_windows_per_kcycle"   # workload run, sustained hits: one window per cycle
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"       # request to window, no contention
max = 9

[[goal]]
figure = "die_area_um2"                   # outline at RTL freeze: 1.6:1, core at 52% of synthesized cells and macros
min = 27700
max = 27800
