// Window crossbar from the pixel-bank read return, with the output FIFO.
module rfc_window_xbar
  import rfc_pkg::*;
(
  input  logic         clk,
  input  logic         clk_root,
  input  logic         scan_mode,
  input  logic         test_enable,
  input  logic         reset,

  // READ RETURN
  input  logic [511:0] read_data,
  input  logic         read_data_valid,
  input  window_t      read_data_window,

  // WINDOW
  output logic         win_valid,
  input  logic         win_ready,
  output logic [255:0] win_data,
  output logic         win_credit
);

  localparam int FIFO_ENTRIES = XBAR_SLOTS - 1;

  // CAPTURE
  // The bank outputs go straight into flops, because the macro's
  // clock-to-output leaves no room for logic in this cycle.
  logic [511:0]   capture_data;
  logic           capture_valid;
  logic [3:0][1:0] capture_row_sel;
  logic [7:0][3:0] capture_col_sel;

  always_ff @(posedge clk) begin
    capture_data    <= read_data;
    capture_row_sel <= read_data_window.row_sel;
    capture_col_sel <= read_data_window.col_sel;
  end

  always_ff @(posedge clk) begin
    if (reset)
      capture_valid <= 1'b0;
    else
      capture_valid <= read_data_valid;
  end

  // ROW ROTATION
  // Window row j is the 16-byte tile row held by pixel banks 2r and 2r+1.
  logic [3:0][127:0] window_row;

  always_comb begin
    for (int row = 0; row < 4; row++)
      window_row[row] = capture_data[128*capture_row_sel[row] +: 128];
  end

  // BYTE SELECT
  logic [255:0] window_data;

  always_comb begin
    for (int row = 0; row < 4; row++)
      for (int column = 0; column < 8; column++)
        window_data[8*(8*row+column) +: 8] = window_row[row][8*capture_col_sel[column] +: 8];
  end

  // FIFO CONTROL
  // win_ready reaches only the output load, the pop and the counters. Entry
  // clocks open on every window that arrives, whether or not it bypasses the
  // FIFO, so no gate enable waits for win_ready. The entry written is free
  // because the credits never let more than XBAR_SLOTS windows in.
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;
  logic       fifo_empty;
  logic       output_load;
  logic       pop;
  logic       push;

  assign fifo_empty  = (count == 3'd0);
  assign output_load = ~win_valid | win_ready;
  assign pop         = output_load & ~fifo_empty;
  assign push        = capture_valid & ~(output_load & fifo_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      if (push)
        write_pointer <= write_pointer + 2'd1;
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // FIFO ENTRIES
  logic [FIFO_ENTRIES-1:0][255:0] entry;

  for (genvar index = 0; index < FIFO_ENTRIES; index++) begin : g_entry
    logic         entry_clk;
    logic [255:0] entry_data;

    rfc_clock_gate u_gate (
      .clk         (clk_root),
      .enable      (capture_valid & (write_pointer == 2'(index))),
      .scan_mode   (scan_mode),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= window_data;
    end

    assign entry[index] = entry_data;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (output_load)
      win_data <= fifo_empty ? window_data : entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (reset)
      win_valid <= 1'b0;
    else if (output_load)
      win_valid <= ~fifo_empty | capture_valid;
  end

  // Credits are registered to keep win_ready out of the read issue logic.
  always_ff @(posedge clk) begin
    if (reset)
      win_credit <= 1'b0;
    else
      win_credit <= win_valid & win_ready;
  end

endmodule
