// Behavioural models of the three kit cells that the RTL instantiates, for the hazard build.
`timescale 1ns/1ps

module AO22x2_ASAP7_75t_R (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx2_ASAP7_75t_R (
  output wire Y,
  input  wire A
);
  assign Y = ~A;
endmodule

// The enable latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;
endmodule
