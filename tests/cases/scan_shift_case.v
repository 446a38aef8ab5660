module scan_case (clk, lite_clk, test_clk, scan_mode, scan_en, load, data_in, scan_in, scan_out);
  input clk;
  input lite_clk;
  input test_clk;
  input scan_mode;
  input scan_en;
  input load;
  input data_in;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire scan_mode_n;
  wire scan_en_n;
  wire scan_en_buffered;
  wire clk_root;
  wire lite_root;
  wire [3:0] phase;
  wire [3:0] phase_d;
  wire [3:0] test_enable;
  wire [3:0] clk_group;
  wire [3:0] lite_group;
  wire fill_enable;
  wire fill_clk;
  wire data_mixed;
  wire [7:0] scan_in_gated;
  wire [7:0] chain_end;
  wire q0_0, q0_1, q1_0, q2_0, q2_1, q3_0, q4_0, q4_1, q5_0, q6_0, q7_0, q7_1;
  wire lockup_q;

  // ROOT MUXES
  INVx2_ASAP7_75t_R \u_scan_ctrl.u_clk_mux.u_select_invert  (.A(scan_mode), .Y(scan_mode_n));
  AO22x2_ASAP7_75t_R \u_scan_ctrl.u_clk_mux.u_mux  (.A1(test_clk), .A2(scan_mode), .B1(clk), .B2(scan_mode_n), .Y(clk_root));
  AO22x2_ASAP7_75t_R \u_scan_ctrl.u_lite_mux.u_mux  (.A1(test_clk), .A2(scan_mode), .B1(lite_clk), .B2(scan_mode_n), .Y(lite_root));

  // STAGGER SEQUENCER
  INVx1_ASAP7_75t_R u_scan_en_invert (.A(scan_en), .Y(scan_en_n));
  NOR2x1_ASAP7_75t_R u_phase_d0 (.A(scan_en_n), .B(phase[3]), .Y(phase_d[0]));
  NAND2x1_ASAP7_75t_R u_phase_d1 (.A(scan_en), .B(phase[0]), .Y(phase_d[1]));
  NAND2x1_ASAP7_75t_R u_phase_d2 (.A(scan_en), .B(phase[1]), .Y(phase_d[2]));
  NAND2x1_ASAP7_75t_R u_phase_d3 (.A(scan_en), .B(phase[2]), .Y(phase_d[3]));
  DFFHQNx1_ASAP7_75t_R \u_scan_ctrl.phase[0]$_DFF_P_  (.CLK(test_clk), .D(phase_d[0]), .QN(phase[0]));
  DFFHQNx1_ASAP7_75t_R \u_scan_ctrl.phase[1]$_DFF_P_  (.CLK(test_clk), .D(phase_d[1]), .QN(phase[1]));
  DFFHQNx1_ASAP7_75t_R \u_scan_ctrl.phase[2]$_DFF_P_  (.CLK(test_clk), .D(phase_d[2]), .QN(phase[2]));
  DFFHQNx1_ASAP7_75t_R \u_scan_ctrl.phase[3]$_DFF_P_  (.CLK(test_clk), .D(phase_d[3]), .QN(phase[3]));
  OA21x2_ASAP7_75t_R u_test_enable0 (.A1(scan_en_n), .A2(phase[0]), .B(scan_mode), .Y(test_enable[0]));
  OA21x2_ASAP7_75t_R u_test_enable1 (.A1(scan_en_n), .A2(phase[1]), .B(scan_mode), .Y(test_enable[1]));
  OA21x2_ASAP7_75t_R u_test_enable2 (.A1(scan_en_n), .A2(phase[2]), .B(scan_mode), .Y(test_enable[2]));
  OA21x2_ASAP7_75t_R u_test_enable3 (.A1(scan_en_n), .A2(phase[3]), .B(scan_mode), .Y(test_enable[3]));

  // GROUP GATES
  ICGx1_ASAP7_75t_R \u_scan_ctrl.g_group[0].u_clk_gate.u_icg  (.CLK(clk_root), .ENA(scan_mode_n), .SE(test_enable[0]), .GCLK(clk_group[0]));
  ICGx1_ASAP7_75t_R \u_scan_ctrl.g_group[1].u_clk_gate.u_icg  (.CLK(clk_root), .ENA(scan_mode_n), .SE(test_enable[1]), .GCLK(clk_group[1]));
  ICGx1_ASAP7_75t_R \u_scan_ctrl.g_group[2].u_clk_gate.u_icg  (.CLK(clk_root), .ENA(scan_mode_n), .SE(test_enable[2]), .GCLK(clk_group[2]));
  ICGx1_ASAP7_75t_R \u_scan_ctrl.g_group[3].u_clk_gate.u_icg  (.CLK(clk_root), .ENA(scan_mode_n), .SE(test_enable[3]), .GCLK(clk_group[3]));
  ICGx1_ASAP7_75t_R \u_scan_ctrl.g_group[2].u_lite_gate.u_icg  (.CLK(lite_root), .ENA(scan_mode_n), .SE(test_enable[2]), .GCLK(lite_group[2]));
  ICGx1_ASAP7_75t_R \u_scan_ctrl.g_group[3].u_lite_gate.u_icg  (.CLK(lite_root), .ENA(scan_mode_n), .SE(test_enable[3]), .GCLK(lite_group[3]));

  // FUNCTIONAL GATE, GROUP 1
  AND2x2_ASAP7_75t_R u_fill_enable (.A(load), .B(scan_mode_n), .Y(fill_enable));
  ICGx1_ASAP7_75t_R \u_fill.u_line_gate.u_icg  (.CLK(clk_root), .ENA(fill_enable), .SE(test_enable[1]), .GCLK(fill_clk));

  // SCAN PORTS
  BUFx2_ASAP7_75t_L u_scan_en_buffer (.A(scan_en), .Y(scan_en_buffered));
  XOR2x2_ASAP7_75t_SL u_data_mix (.A(data_in), .B(load), .Y(data_mixed));
  AND2x2_ASAP7_75t_R scan_chain_0_in_gate (.A(scan_in[0]), .B(scan_mode), .Y(scan_in_gated[0]));
  AND2x2_ASAP7_75t_R scan_chain_1_in_gate (.A(scan_in[1]), .B(scan_mode), .Y(scan_in_gated[1]));
  AND2x2_ASAP7_75t_R scan_chain_2_in_gate (.A(scan_in[2]), .B(scan_mode), .Y(scan_in_gated[2]));
  AND2x2_ASAP7_75t_R scan_chain_3_in_gate (.A(scan_in[3]), .B(scan_mode), .Y(scan_in_gated[3]));
  AND2x2_ASAP7_75t_R scan_chain_4_in_gate (.A(scan_in[4]), .B(scan_mode), .Y(scan_in_gated[4]));
  AND2x2_ASAP7_75t_R scan_chain_5_in_gate (.A(scan_in[5]), .B(scan_mode), .Y(scan_in_gated[5]));
  AND2x2_ASAP7_75t_R scan_chain_6_in_gate (.A(scan_in[6]), .B(scan_mode), .Y(scan_in_gated[6]));
  AND2x2_ASAP7_75t_R scan_chain_7_in_gate (.A(scan_in[7]), .B(scan_mode), .Y(scan_in_gated[7]));
  AND2x2_ASAP7_75t_R scan_chain_0_out_gate (.A(chain_end[0]), .B(scan_mode), .Y(scan_out[0]));
  AND2x2_ASAP7_75t_R scan_chain_1_out_gate (.A(chain_end[1]), .B(scan_mode), .Y(scan_out[1]));
  AND2x2_ASAP7_75t_R scan_chain_2_out_gate (.A(chain_end[2]), .B(scan_mode), .Y(scan_out[2]));
  AND2x2_ASAP7_75t_R scan_chain_3_out_gate (.A(chain_end[3]), .B(scan_mode), .Y(scan_out[3]));
  AND2x2_ASAP7_75t_R scan_chain_4_out_gate (.A(chain_end[4]), .B(scan_mode), .Y(scan_out[4]));
  AND2x2_ASAP7_75t_R scan_chain_5_out_gate (.A(chain_end[5]), .B(scan_mode), .Y(scan_out[5]));
  AND2x2_ASAP7_75t_R scan_chain_6_out_gate (.A(chain_end[6]), .B(scan_mode), .Y(scan_out[6]));
  AND2x2_ASAP7_75t_R scan_chain_7_out_gate (.A(chain_end[7]), .B(scan_mode), .Y(scan_out[7]));

  // GROUP 0
  SDFHx1_ASAP7_75t_R \u_rob.head[0]$_DFF_P_  (.CLK(clk_group[0]), .D(data_in), .SE(scan_en_buffered), .SI(scan_in_gated[0]), .QN(q0_0));
  SDFHx1_ASAP7_75t_R \u_rob.head[1]$_DFF_P_  (.CLK(clk_group[0]), .D(data_in), .SE(scan_en_buffered), .SI(q0_0), .QN(q0_1));
  SDFHx1_ASAP7_75t_R \u_rob.head[2]$_DFF_P_  (.CLK(clk_group[0]), .D(data_in), .SE(scan_en_buffered), .SI(q0_1), .QN(chain_end[0]));
  SDFHx1_ASAP7_75t_L \u_rob.tail[0]$_DFF_P_  (.CLK(clk_group[0]), .D(data_in), .SE(scan_en_buffered), .SI(scan_in_gated[1]), .QN(q1_0));
  SDFHx1_ASAP7_75t_L \u_rob.tail[1]$_DFF_P_  (.CLK(clk_group[0]), .D(data_in), .SE(scan_en_buffered), .SI(q1_0), .QN(chain_end[1]));

  // GROUP 1, THREE BEHIND THE FUNCTIONAL GATE
  SDFHx1_ASAP7_75t_R \u_fill.line[0]$_DFFE_PP_  (.CLK(fill_clk), .D(data_in), .SE(scan_en_buffered), .SI(scan_in_gated[2]), .QN(q2_0));
  SDFHx1_ASAP7_75t_R \u_fill.line[1]$_DFFE_PP_  (.CLK(fill_clk), .D(data_in), .SE(scan_en_buffered), .SI(q2_0), .QN(q2_1));
  SDFHx1_ASAP7_75t_R \u_fill.line[2]$_DFFE_PP_  (.CLK(fill_clk), .D(data_in), .SE(scan_en_buffered), .SI(q2_1), .QN(chain_end[2]));
  SDFHx1_ASAP7_75t_R \u_fill.beat[0]$_DFF_P_  (.CLK(clk_group[1]), .D(data_in), .SE(scan_en_buffered), .SI(scan_in_gated[3]), .QN(q3_0));
  SDFHx1_ASAP7_75t_R \u_fill.beat[1]$_DFF_P_  (.CLK(clk_group[1]), .D(data_in), .SE(scan_en_buffered), .SI(q3_0), .QN(chain_end[3]));

  // GROUP 2, CHAIN 4 CROSSES FROM THE CLK TREE TO THE LITE_CLK TREE
  SDFHx1_ASAP7_75t_R \u_miss_queue.count[0]$_DFF_P_  (.CLK(clk_group[2]), .D(data_mixed), .SE(scan_en_buffered), .SI(scan_in_gated[4]), .QN(q4_0));
  DLLx1_ASAP7_75t_R scan_chain_4_lockup_0 (.CLK(clk_group[2]), .D(q4_0), .Q(lockup_q));
  SDFHx1_ASAP7_75t_SL \u_config.status[0]$_DFF_P_  (.CLK(lite_group[2]), .D(data_mixed), .SE(scan_en_buffered), .SI(lockup_q), .QN(q4_1));
  SDFHx1_ASAP7_75t_SL \u_config.status[1]$_DFF_P_  (.CLK(lite_group[2]), .D(data_mixed), .SE(scan_en_buffered), .SI(q4_1), .QN(chain_end[4]));
  SDFHx1_ASAP7_75t_R \u_miss_queue.count[1]$_DFF_P_  (.CLK(clk_group[2]), .D(data_mixed), .SE(scan_en_buffered), .SI(scan_in_gated[5]), .QN(q5_0));
  SDFHx1_ASAP7_75t_R \u_miss_queue.count[2]$_DFF_P_  (.CLK(clk_group[2]), .D(data_mixed), .SE(scan_en_buffered), .SI(q5_0), .QN(chain_end[5]));

  // GROUP 3
  SDFHx1_ASAP7_75t_R \u_config.base[0]$_DFFE_PP_  (.CLK(lite_group[3]), .D(data_mixed), .SE(scan_en_buffered), .SI(scan_in_gated[6]), .QN(q6_0));
  SDFHx1_ASAP7_75t_R \u_config.base[1]$_DFFE_PP_  (.CLK(lite_group[3]), .D(data_mixed), .SE(scan_en_buffered), .SI(q6_0), .QN(chain_end[6]));
  SDFHx2_ASAP7_75t_R \u_window_xbar.slot[0]$_DFF_P_  (.CLK(clk_group[3]), .D(data_mixed), .SE(scan_en_buffered), .SI(scan_in_gated[7]), .QN(q7_0));
  SDFHx2_ASAP7_75t_R \u_window_xbar.slot[1]$_DFF_P_  (.CLK(clk_group[3]), .D(data_mixed), .SE(scan_en_buffered), .SI(q7_0), .QN(q7_1));
  SDFHx2_ASAP7_75t_R \u_window_xbar.slot[2]$_DFF_P_  (.CLK(clk_group[3]), .D(data_mixed), .SE(scan_en_buffered), .SI(q7_1), .QN(chain_end[7]));
endmodule
