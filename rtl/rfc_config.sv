// AXI4-Lite configuration slave, reference registers and the drain handshake with the clk domain.
module rfc_config
  import rfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 lite_clk,
  input  logic                 lite_root,
  input  logic                 lite_reset,
  input  logic                 scan_mode,
  input  logic                 test_enable,

  input  logic [11:0]          s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [11:0]          s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  output picture_t [REFS-1:0]  picture,
  output logic                 accept_stall,
  input  logic                 req_fire,
  input  logic                 win_fire,
  output logic                 inval_valid,
  output logic [REFS-1:0]      inval_mask,
  input  logic                 fill_error,

  input  logic                 mbist_mode,
  output logic                 mbist_mode_clk,
  input  logic                 bist_done,
  input  logic [11:0]          bist_fail,
  output logic                 mbist_done,
  output logic                 mbist_fail
);

  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h5246_4301;

  // WRITE ADDRESS AND DATA SLOTS
  // Each slot loads from the pins while empty and holds until the response is taken.
  logic        aw_full;
  logic        aw_full_next;
  logic [11:0] aw_addr;
  logic        w_full;
  logic        w_full_next;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_release;

  assign aw_full_next = ~write_release & (aw_full | (s_axil_awvalid & s_axil_awready));
  assign w_full_next  = ~write_release & (w_full | (s_axil_wvalid & s_axil_wready));

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      aw_full        <= 1'b0;
      w_full         <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
    end else begin
      aw_full        <= aw_full_next;
      w_full         <= w_full_next;
      s_axil_awready <= ~aw_full_next;
      s_axil_wready  <= ~w_full_next;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (s_axil_awready)
      aw_addr <= s_axil_awaddr;
    if (s_axil_wready) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  // WRITE DECODE
  logic            write_ref;
  logic            write_status;
  logic            write_invalidate;
  logic            write_mapped;
  logic [3:0]      write_index;
  logic [REFS-1:0] command_mask;

  assign write_ref        = aw_addr[11:8] == 4'h1;
  assign write_status     = aw_addr[11:2] == 10'h001;
  assign write_invalidate = aw_addr[11:2] == 10'h002;
  assign write_mapped     = write_ref | (aw_addr[11:4] == 8'h00);
  assign write_index      = aw_addr[7:4];

  // A reference write clears the lines of its own reference only.
  assign command_mask = write_ref ? (REFS'(1) << write_index) : {w_data[15:8] & {8{w_strb[1]}}, w_data[7:0] & {8{w_strb[0]}}};

  // WRITE SEQUENCE
  // Reference writes and invalidates raise command_request and hold it until
  // the clk domain acknowledges a drained pipeline. The write is applied on the
  // edge that sees the acknowledge, the request falls, and the response waits
  // for the acknowledge to fall, by which time the invalidate has been issued.
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_REQUEST,
    WRITE_RELEASE,
    WRITE_RESPOND
  } write_state_t;

  write_state_t write_state;
  logic         command_request;
  logic         command_ack;
  logic         command_applied;
  logic         apply;
  logic         status_clear;

  assign apply         = (write_state == WRITE_REQUEST) & command_ack & ~lite_reset;
  assign write_release = (write_state == WRITE_RESPOND) & s_axil_bready;
  assign status_clear  = (write_state == WRITE_IDLE) & aw_full & w_full & write_status & w_strb[0] & w_data[0];

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      write_state     <= WRITE_IDLE;
      command_request <= 1'b0;
      s_axil_bvalid   <= 1'b0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (aw_full & w_full) begin
            if (!write_mapped) begin
              s_axil_bresp  <= SLVERR;
              s_axil_bvalid <= 1'b1;
              write_state   <= WRITE_RESPOND;
            end else if (!(write_ref | write_invalidate)) begin
              s_axil_bresp  <= OKAY;
              s_axil_bvalid <= 1'b1;
              write_state   <= WRITE_RESPOND;
            end else if (!command_ack & !command_applied) begin
              command_request <= 1'b1;
              write_state     <= WRITE_REQUEST;
            end
          end
        end
        WRITE_REQUEST: begin
          if (command_ack) begin
            command_request <= 1'b0;
            write_state     <= WRITE_RELEASE;
          end
        end
        WRITE_RELEASE: begin
          if (!command_ack) begin
            s_axil_bresp  <= OKAY;
            s_axil_bvalid <= 1'b1;
            write_state   <= WRITE_RESPOND;
          end
        end
        WRITE_RESPOND: begin
          if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            write_state   <= WRITE_IDLE;
          end
        end
        default: write_state <= WRITE_IDLE;
      endcase
    end
  end

  // This flag has no reset on purpose. A lite reset after the write was applied
  // must still let the clk domain issue the invalidate, and the flag clears
  // itself once the acknowledge has fallen.
  always_ff @(posedge lite_clk) begin
    command_applied <= apply | (command_applied & command_ack);
  end

  // REFERENCE REGISTERS
  logic       select_base_low;
  logic       select_base_high;
  logic       select_pitch;
  logic       select_size;

  assign select_base_low  = aw_addr[3:2] == 2'd0;
  assign select_base_high = aw_addr[3:2] == 2'd1;
  assign select_pitch     = aw_addr[3:2] == 2'd2;
  assign select_size      = aw_addr[3:2] == 2'd3;

  for (genvar index = 0; index < REFS; index++) begin : g_reference
    logic     reference_clk;
    picture_t reference;

    rfc_clock_gate u_gate (
      .clk         (lite_root),
      .enable      (apply & write_ref & (write_index == 4'(index))),
      .scan_mode   (scan_mode),
      .test_enable (test_enable),
      .gated_clk   (reference_clk)
    );

    always_ff @(posedge reference_clk) begin
      if (select_base_low & w_strb[0])
        reference.base[7:6] <= w_data[7:6];
      if (select_base_low & w_strb[1])
        reference.base[15:8] <= w_data[15:8];
      if (select_base_low & w_strb[2])
        reference.base[23:16] <= w_data[23:16];
      if (select_base_low & w_strb[3])
        reference.base[31:24] <= w_data[31:24];
      if (select_base_high & w_strb[0])
        reference.base[39:32] <= w_data[7:0];
      if (select_pitch & w_strb[0])
        reference.pitch[7:6] <= w_data[7:6];
      if (select_pitch & w_strb[1])
        reference.pitch[15:8] <= w_data[15:8];
      if (select_pitch & w_strb[2])
        reference.pitch[19:16] <= w_data[19:16];
      if (select_size & w_strb[0])
        reference.width_m1[7:0] <= w_data[7:0];
      if (select_size & w_strb[1])
        reference.width_m1[13:8] <= w_data[13:8];
      if (select_size & w_strb[2])
        reference.height_m1[7:0] <= w_data[23:16];
      if (select_size & w_strb[3])
        reference.height_m1[13:8] <= w_data[29:24];
    end

    assign picture[index] = reference;
  end

  // STATUS
  logic        error_level;
  logic        idle;
  logic        status_error;
  logic        status_clk_reset;
  logic        status_idle;
  logic [11:0] status_mbist_fail;

  always_ff @(posedge lite_clk) begin
    if (lite_reset)
      status_error <= 1'b0;
    else
      status_error <= error_level | (status_error & ~status_clear);
  end

  always_ff @(posedge lite_clk) begin
    status_clk_reset  <= reset;
    status_idle       <= idle;
    status_mbist_fail <= bist_fail;
    mbist_done        <= bist_done;
    mbist_fail        <= |bist_fail;
  end

  // READ
  logic        ar_full;
  logic        ar_full_next;
  logic [11:0] ar_addr;
  logic        read_load;
  picture_t    read_reference;
  logic [31:0] read_value;
  logic [1:0]  read_response;

  assign read_load    = ar_full & (~s_axil_rvalid | s_axil_rready);
  assign ar_full_next = (ar_full & ~read_load) | (s_axil_arvalid & s_axil_arready);

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      ar_full        <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      ar_full        <= ar_full_next;
      s_axil_arready <= ~ar_full_next;
      if (read_load)
        s_axil_rvalid <= 1'b1;
      else if (s_axil_rready)
        s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (s_axil_arready)
      ar_addr <= s_axil_araddr;
  end

  assign read_reference = picture[ar_addr[7:4]];

  always_comb begin
    read_value    = '0;
    read_response = OKAY;
    if (ar_addr[11:8] == 4'h1) begin
      case (ar_addr[3:2])
        2'd0:    read_value[31:6]  = read_reference.base[31:6];
        2'd1:    read_value[7:0]   = read_reference.base[39:32];
        2'd2:    read_value[19:6]  = read_reference.pitch;
        default: read_value        = {2'b00, read_reference.height_m1, 2'b00, read_reference.width_m1};
      endcase
    end else if (ar_addr[11:4] == 8'h00) begin
      case (ar_addr[3:2])
        2'd0:    read_value        = ID_VALUE;
        2'd1:    read_value[9:0]   = {mbist_fail, mbist_done, 5'b00000, status_idle, status_clk_reset, status_error};
        2'd2:    read_value        = '0;
        default: read_value[11:0]  = status_mbist_fail;
      endcase
    end else begin
      read_response = SLVERR;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (read_load) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_response;
    end
  end

  // CLK DOMAIN: OUTSTANDING REQUESTS
  logic       req_fire_q;
  logic       win_fire_q;
  logic [6:0] outstanding;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_fire_q  <= 1'b0;
      win_fire_q  <= 1'b0;
      outstanding <= '0;
    end else begin
      req_fire_q  <= req_fire;
      win_fire_q  <= win_fire;
      outstanding <= outstanding + 7'(req_fire_q) - 7'(win_fire_q);
    end
  end

  always_ff @(posedge clk) begin
    idle <= outstanding == '0;
  end

  // CLK DOMAIN: FILL ERROR
  // A one-cycle pulse is stretched over two clk cycles, so that a lite_clk edge sees it.
  logic error_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_delay <= 1'b0;
      error_level <= 1'b0;
    end else begin
      error_delay <= fill_error;
      error_level <= fill_error | error_delay;
    end
  end

  // CLK DOMAIN: DRAIN
  // The count is only trusted after the stall has held for three cycles, because
  // req_ready falls one cycle after accept_stall and the fire pulses are registered.
  // In reset the acknowledge follows the request at once, since no lines are held.
  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_WAIT,
    DRAIN_GRANT
  } drain_state_t;

  drain_state_t drain_state;
  logic [1:0]   settle;

  always_ff @(posedge clk) begin
    if (reset) begin
      if (command_request)
        drain_state <= DRAIN_GRANT;
      else
        drain_state <= DRAIN_IDLE;
      accept_stall <= command_request;
      command_ack  <= command_request;
      inval_valid  <= 1'b0;
      settle       <= '0;
    end else begin
      inval_valid <= 1'b0;
      case (drain_state)
        DRAIN_IDLE: begin
          settle <= '0;
          if (command_request) begin
            accept_stall <= 1'b1;
            drain_state  <= DRAIN_WAIT;
          end
        end
        DRAIN_WAIT: begin
          if (!command_request) begin
            accept_stall <= 1'b0;
            drain_state  <= DRAIN_IDLE;
          end else if (settle == 2'd3) begin
            if (outstanding == '0) begin
              command_ack <= 1'b1;
              drain_state <= DRAIN_GRANT;
            end
          end else begin
            settle <= settle + 2'd1;
          end
        end
        DRAIN_GRANT: begin
          if (!command_request) begin
            command_ack  <= 1'b0;
            accept_stall <= 1'b0;
            inval_valid  <= command_applied;
            drain_state  <= DRAIN_IDLE;
          end
        end
        default: drain_state <= DRAIN_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset | (drain_state == DRAIN_IDLE))
      inval_mask <= command_mask;
  end

  // MBIST MODE
  // The pin is timed against lite_clk, so it is registered there first.
  logic mbist_mode_lite;

  always_ff @(posedge lite_clk) begin
    mbist_mode_lite <= mbist_mode;
  end

  always_ff @(posedge clk) begin
    mbist_mode_clk <= mbist_mode_lite;
  end

endmodule
