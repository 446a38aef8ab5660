# CLOCKS
create_clock -name clk -period 938 [get_ports clk]
# lite_clk is clk divided by two outside the block, so its rising edges meet every other clk edge.
create_clock -name lite_clk -period 1876 -waveform {0 938} [get_ports lite_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]
# The root muxes pass either the functional clocks or test_clk, never both.
set_clock_groups -physically_exclusive -group {clk lite_clk} -group {test_clk}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they carry twice the variation.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# MODE
# No case analysis: scan_mode and scan_en stay free, so that the flow repairs
# functional and shift paths together. Held at 0, scan_mode would also hold
# every group gate's enable at 1, and OpenSTA passes no edge through such a gate.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# WEST: REQUEST AND WINDOW
set west_inputs [get_ports {req_valid req_ref[*] req_x[*] req_y[*] win_ready}]
set west_outputs [get_ports {req_ready win_valid win_data[*]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 375 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 375 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# NORTH: AXI4 READ MASTER
set north_inputs [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set north_outputs [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arvalid m_axi_rready}]
set_input_delay {*}$outside -max 515 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 515 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# SOUTH: AXI4-LITE AND MBIST
set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready mbist_mode}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid mbist_done mbist_fail}]
set lite_outside [at_mean_arrival lite_clk]
set_input_delay {*}$lite_outside -max 940 $lite_inputs
set_input_delay {*}$lite_outside -min 0 $lite_inputs
set_output_delay {*}$lite_outside -max 940 $lite_outputs
set_output_delay {*}$lite_outside -min 0 $lite_outputs

# SOUTH: SCAN
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set test_outside [at_mean_arrival test_clk]
set_input_delay {*}$test_outside -max 940 $scan_inputs
set_input_delay {*}$test_outside -min 0 $scan_inputs
set_output_delay {*}$test_outside -max 940 $scan_outputs
set_output_delay {*}$test_outside -min 0 $scan_outputs

# TEST MODES: FUNCTIONAL PORTS AGAINST test_clk
# In shift and capture the tester drives and samples every functional pin
# against test_clk. The budgets are added to the functional ones, so that
# hold is repaired in both.
set test_inputs [concat $west_inputs $north_inputs $lite_inputs]
set test_outputs [concat $west_outputs $north_outputs $lite_outputs]
set_input_delay {*}$test_outside -max 940 -add_delay $test_inputs
set_input_delay {*}$test_outside -min 0 -add_delay $test_inputs
set_output_delay {*}$test_outside -max 940 -add_delay $test_outputs
set_output_delay {*}$test_outside -min 0 -add_delay $test_outputs
# The tester drives the reset pins too. They get only the hold budget: with a
# maximum one, the maximum delays below would also bind the test paths and
# ask 938 ps of a 940 ps budget. The flow then no longer times the reset pins'
# functional maximum delays, which sign-off's func.sdc does (198 ps spare on
# the first full pass).
set_input_delay {*}$test_outside -min 0 [get_ports {rst_n lite_rst_n}]

# RESETS
# rst_n is asynchronous at the pin. Its synchronizer and the handshake gates must see it within one clk period.
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous at the pin, so it has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks {clk lite_clk}]
# lite_rst_n is asynchronous at the pin. Its synchronizer and the handshake gates must see it within one lite_clk period.
set_max_delay 1876 -ignore_clock_latency -from [get_ports lite_rst_n]
# lite_rst_n is asynchronous at the pin, so it has no hold relation to lite_clk.
set_false_path -hold -from [get_ports lite_rst_n] -to [get_clocks {clk lite_clk}]

# LATCHES
# The scan lockups are the only latches. With all clocks in one session a lockup
# may borrow up to its capture edge, which shows as a false setup miss of about
# 50 ps, so no latch borrows here.
set_max_time_borrow 0 [all_clocks]
