// Counts the replay, walk, credit and drain hazards from inside the design.
`timescale 1ns/1ps

// TAG LOOKUP
// A kill is a valid lookup in the compare stage behind a failed one. A replay
// is a cycle in which the replay register takes the tag port. A credit stall is
// a cycle in which a lookup waits in the clamp's result register without a ROB
// entry or without four miss-queue entries, whatever else holds it as well.
module rfc_hazard_lookup_probe
  import rfc_tb_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic compare_valid,
  input logic compare_killed,
  input logic replay_valid,
  input logic lookup_valid,
  input logic rob_credit,
  input logic miss_credit
);

  initial begin
    hazard_probe_on = 1'b1;
  end

  always @(posedge clk) begin
    if (!reset) begin
      if (compare_valid && compare_killed) begin
        count_hazard(REPLAY_KILL);
      end
      if (replay_valid) begin
        count_hazard(LOOKUP_REPLAY);
      end
      if (lookup_valid && !rob_credit) begin
        count_hazard(ROB_CREDIT_STALL);
      end
      if (lookup_valid && !miss_credit) begin
        count_hazard(MISS_CREDIT_STALL);
      end
    end
  end

endmodule

// LINE STATE
// A restart is an invalidate pulse that arrives while a walk is still running.
module rfc_hazard_walk_probe
  import rfc_tb_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic inval_valid,
  input logic walk_busy
);

  always @(posedge clk) begin
    if (!reset && inval_valid && walk_busy) begin
      count_hazard(WALK_RESTART);
    end
  end

endmodule

// DRAIN
// A drain wait is a cycle in which the settled drain holds back its
// acknowledge because accepted requests have not yet returned their windows.
module rfc_hazard_drain_probe
  import rfc_tb_pkg::*;
(
  input logic       clk,
  input logic       reset,
  input logic       waiting,
  input logic       command_request,
  input logic [1:0] settle,
  input logic [6:0] outstanding
);

  always @(posedge clk) begin
    if (!reset && waiting && command_request && settle == 2'd3 && outstanding != '0) begin
      count_hazard(DRAIN_WAIT);
    end
  end

endmodule

bind rfc_tag_lookup rfc_hazard_lookup_probe u_hazard_probe (
  .clk            (clk),
  .reset          (reset),
  .compare_valid  (compare_valid),
  .compare_killed (compare_killed),
  .replay_valid   (replay_valid),
  .lookup_valid   (lookup_valid),
  .rob_credit     (rob_credit),
  .miss_credit    (miss_credit)
);

bind rfc_line_state rfc_hazard_walk_probe u_hazard_probe (
  .clk         (clk),
  .reset       (reset),
  .inval_valid (inval_valid),
  .walk_busy   (walk_busy)
);

bind rfc_config rfc_hazard_drain_probe u_hazard_probe (
  .clk             (clk),
  .reset           (reset),
  .waiting         (drain_state == DRAIN_WAIT),
  .command_request (command_request),
  .settle          (settle),
  .outstanding     (outstanding)
);
