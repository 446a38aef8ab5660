// Fill unit that assembles read bursts into tile lines and writes them to the pixel banks.
module rfc_fill (
  input  logic         clk,
  input  logic         clk_root,
  input  logic         scan_mode,
  input  logic         test_enable,
  input  logic         reset,

  // AXI4 READ DATA
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // RETURN ORDER
  input  logic         return_valid,
  input  logic [7:0]   return_slot,
  output logic         return_pop,

  // LINE WRITE
  output logic         fill_write,
  output logic [7:0]   fill_slot,
  output logic [511:0] fill_data,
  output logic         fill_done,
  output logic         fill_error
);

  // INPUT REGISTERS
  // A line write never waits, so ready stays high out of reset and every
  // accepted beat is absorbed by these registers in the next cycle.
  logic         beat_valid;
  logic         beat_last;
  logic [127:0] beat_data;
  logic [1:0]   beat_resp;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axi_rready <= 1'b0;
      beat_valid   <= 1'b0;
      beat_last    <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      beat_valid   <= m_axi_rvalid & m_axi_rready;
      beat_last    <= m_axi_rvalid & m_axi_rready & m_axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= m_axi_rdata;
    beat_resp <= m_axi_rresp;
  end

  // BEAT POSITION AND ERROR
  logic [1:0] beat_row;
  logic       line_error;
  logic       beat_error;
  logic       beat_early;

  assign beat_error = beat_resp != 2'b00;
  assign beat_early = beat_valid & ~beat_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_row   <= '0;
      line_error <= 1'b0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_row   <= '0;
        line_error <= 1'b0;
      end else begin
        beat_row   <= beat_row + 1'b1;
        line_error <= line_error | beat_error;
      end
    end
  end

  // LINE ASSEMBLY
  // Rows 0 to 2 wait in gated registers; the last row is written to the
  // banks straight from the input register, so a burst that follows at once
  // can reuse the rows in the cycle after the write.
  logic [2:0]          row_enable;
  logic [2:0]          row_clock;
  logic [2:0][127:0]   line_row;

  for (genvar row = 0; row < 3; row++) begin : rows
    assign row_enable[row] = beat_early & (beat_row == 2'(row));

    rfc_clock_gate u_row_gate (
      .clk         (clk_root),
      .enable      (row_enable[row]),
      .scan_mode   (scan_mode),
      .test_enable (test_enable),
      .gated_clk   (row_clock[row])
    );

    always_ff @(posedge row_clock[row]) begin
      line_row[row] <= beat_data;
    end
  end

  // LINE SLOT
  // The burst's address was sent before its first beat, so the oldest
  // return entry already names its slot while the early beats arrive.
  always_ff @(posedge clk) begin
    if (beat_early & return_valid) begin
      fill_slot <= return_slot;
    end
  end

  // LINE WRITE
  assign fill_write = beat_last;
  assign fill_done  = beat_last;
  assign return_pop = beat_last;
  assign fill_data  = {beat_data, line_row[2], line_row[1], line_row[0]};
  assign fill_error = beat_last & (line_error | beat_error);

endmodule
