// March C- memory test of the pixel banks and the tag banks at clock speed.
module rfc_mbist
  import rfc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        mbist_mode,
  output bist_t       bist_pixel,
  output bist_t       bist_tag,
  input  logic [7:0]  pixel_fail,
  input  logic [3:0]  tag_fail,
  output logic        done,
  output logic [11:0] fail
);

  // CONTROL
  // The mode is sampled a few cycles after reset, so that a change made just
  // before rst_n rises has passed its lite_clk and clk registers.
  typedef enum logic [2:0] {
    TEST_WAIT,
    TEST_OFF,
    TEST_RUN,
    TEST_TAIL,
    TEST_DONE
  } test_state_t;

  test_state_t test_state;
  logic [1:0]  delay;
  logic [1:0]  group_finished;
  logic        running;
  logic        clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      test_state <= TEST_WAIT;
      delay      <= '0;
    end else begin
      case (test_state)
        TEST_WAIT: begin
          delay <= delay + 2'd1;
          if (delay == 2'd3 && mbist_mode)
            test_state <= TEST_RUN;
          else if (delay == 2'd3)
            test_state <= TEST_OFF;
        end
        TEST_RUN: begin
          delay <= '0;
          if (&group_finished)
            test_state <= TEST_TAIL;
        end
        TEST_TAIL: begin
          delay <= delay + 2'd1;
          if (delay == 2'd3)
            test_state <= TEST_DONE;
        end
        default: test_state <= test_state;
      endcase
    end
  end

  assign running = test_state == TEST_RUN;
  assign clear   = (test_state == TEST_WAIT) | (test_state == TEST_OFF);

  // RESULT
  // The wrappers keep sticky flags, so the result holds until the next reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      done <= test_state == TEST_DONE;
      fail <= {tag_fail, pixel_fail};
    end
  end

  // MARCH SEQUENCERS
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0.
  // Group 0 drives all pixel banks, group 1 all tag banks, in parallel.
  for (genvar group = 0; group < 2; group++) begin : g_group
    localparam logic [7:0] LAST = (group == 0) ? 8'd255 : 8'd31;

    logic [2:0] element;
    logic [7:0] address;
    logic       second;
    logic       finished;
    logic       two_ops;
    logic       descending;
    logic       op_write;
    logic       op_data;
    logic       at_end;
    logic       advance;
    bist_t      drive;

    assign two_ops    = (element != 3'd0) & (element != 3'd5);
    assign descending = element >= 3'd3;
    assign op_write   = (element == 3'd0) | (two_ops & second);
    assign advance    = ~two_ops | second;
    assign at_end     = descending ? (address == 8'd0) : (address == LAST);

    // Reads expect the background written by the element before; writes store its inverse.
    always_comb begin
      if (element == 3'd0)
        op_data = 1'b0;
      else if (op_write)
        op_data = (element == 3'd1) | (element == 3'd3);
      else
        op_data = (element == 3'd2) | (element == 3'd4);
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        element  <= '0;
        address  <= '0;
        second   <= 1'b0;
        finished <= 1'b0;
      end else if (running & ~finished) begin
        if (!advance) begin
          second <= 1'b1;
        end else if (!at_end) begin
          second  <= 1'b0;
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == 3'd5) begin
          finished <= 1'b1;
        end else begin
          second  <= 1'b0;
          element <= element + 3'd1;
          address <= (element >= 3'd2) ? LAST : 8'd0;
        end
      end
    end

    // DRIVE
    // Check and expect follow the read by one cycle, when its data leaves the macro.
    always_ff @(posedge clk) begin
      if (reset) begin
        drive       <= '0;
        drive.clear <= 1'b1;
      end else begin
        drive.active     <= ~clear;
        drive.clear      <= clear;
        drive.ce         <= running & ~finished;
        drive.we         <= op_write;
        drive.addr       <= address;
        drive.data       <= op_data;
        drive.check      <= drive.ce & ~drive.we;
        drive.expect_bit <= drive.data;
      end
    end

    assign group_finished[group] = finished;

    if (group == 0) begin : g_pixel
      assign bist_pixel = drive;
    end else begin : g_tag
      assign bist_tag = drive;
    end
  end

endmodule
