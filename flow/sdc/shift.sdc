# CLOCKS
create_clock -name test_clk -period 10000 [get_ports test_clk]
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
# scan_mode stays free although the tester holds it at 1. Held by case
# analysis, it holds every functional gate's enable at 0, and OpenSTA then
# passes no clock through the gate, so every chain flop would go untimed.
# Free, it adds only paths from the pin itself, which are timed too.
set_case_analysis 1 [get_ports scan_en]     ;# chains shift, one group a test_clk edge
set_case_analysis 0 [get_ports mbist_mode]  ;# memory BIST stays idle

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# EVERY PORT AGAINST test_clk
# The tester drives and samples every pin in test modes: the resets as plain
# inputs, and the functional clock pins, which the root muxes shut off.
set test_inputs [get_ports {clk lite_clk rst_n lite_rst_n req_valid req_ref[*] req_x[*] req_y[*] win_ready
  m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid
  s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready scan_mode scan_en scan_in[*] mbist_mode}]
set test_outputs [all_outputs]
set outside [at_mean_arrival test_clk]
set_input_delay {*}$outside -max 940 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 940 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
