// Reference pixel fetch cache: 8x4 windows from tiled reference pictures.
module rfc_top
  import rfc_pkg::*;
#(
  parameter int ROB_ENTRIES = 16
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // REQUEST
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [3:0]   req_ref,
  input  logic [15:0]  req_x,
  input  logic [15:0]  req_y,

  // WINDOW
  output logic         win_valid,
  input  logic         win_ready,
  output logic [255:0] win_data,

  // AXI4 READ MASTER
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AXI4-LITE SLAVE
  input  logic         lite_clk,
  input  logic         lite_rst_n,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // TEST
  input  logic         test_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_mode,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // CLOCKS
  // Every flop and macro hangs on one gate below a root mux. The flow moves free
  // flops between the four group gates and sets each functional gate's test enable.
  logic       clk_root;
  logic       lite_root;
  logic [3:0] clk_group;
  logic [3:0] lite_group;
  logic [3:0] test_enable;

  rfc_scan_ctrl u_scan_ctrl (
    .clk         (clk),
    .lite_clk    (lite_clk),
    .test_clk    (test_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .clk_root    (clk_root),
    .lite_root   (lite_root),
    .clk_group   (clk_group),
    .lite_group  (lite_group),
    .test_enable (test_enable)
  );

  // Chains are stitched by the flow behind scan_mode gates.
  assign scan_out = '0;

  // RESETS
  logic reset;
  logic lite_reset;

  rfc_reset_sync u_reset_sync (
    .clk       (clk_group[0]),
    .rst_n     (rst_n),
    .reset     (reset)
  );

  rfc_reset_sync u_lite_reset_sync (
    .clk       (lite_group[0]),
    .rst_n     (lite_rst_n),
    .reset     (lite_reset)
  );

  // CONFIGURATION
  picture_t [REFS-1:0] picture;
  logic                 accept_stall;
  logic                 inval_valid;
  logic [REFS-1:0]      inval_mask;
  logic                 fill_error;
  logic                 req_fire;
  logic                 win_fire;
  logic                 mbist_mode_clk;
  logic                 bist_done;
  logic [11:0]          bist_fail;
  logic                 s_axil_awready_q;
  logic                 s_axil_wready_q;
  logic                 s_axil_bvalid_q;
  logic                 s_axil_arready_q;
  logic                 s_axil_rvalid_q;

  rfc_config u_config (
    .clk            (clk_group[0]),
    .reset          (reset),
    .lite_clk       (lite_group[0]),
    .lite_root      (lite_root),
    .lite_reset     (lite_reset),
    .scan_mode      (scan_mode),
    .test_enable    (test_enable[0]),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready_q),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready_q),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid_q),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready_q),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid_q),
    .s_axil_rready  (s_axil_rready),
    .picture        (picture),
    .accept_stall   (accept_stall),
    .req_fire       (req_fire),
    .win_fire       (win_fire),
    .inval_valid    (inval_valid),
    .inval_mask     (inval_mask),
    .fill_error     (fill_error),
    .mbist_mode     (mbist_mode),
    .mbist_mode_clk (mbist_mode_clk),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // Handshake outputs also follow the raw reset pins, because the synchronized
  // resets arrive two to three cycles late.
  assign s_axil_awready = s_axil_awready_q & lite_rst_n;
  assign s_axil_wready  = s_axil_wready_q & lite_rst_n;
  assign s_axil_bvalid  = s_axil_bvalid_q & lite_rst_n;
  assign s_axil_arready = s_axil_arready_q & lite_rst_n;
  assign s_axil_rvalid  = s_axil_rvalid_q & lite_rst_n;

  // MBIST
  bist_t       bist_pixel;
  bist_t       bist_tag;
  logic [7:0]  pixel_bist_fail;
  logic [3:0]  tag_bist_fail;

  rfc_mbist u_mbist (
    .clk        (clk_group[0]),
    .reset      (reset),
    .mbist_mode (mbist_mode_clk),
    .bist_pixel (bist_pixel),
    .bist_tag   (bist_tag),
    .pixel_fail (pixel_bist_fail),
    .tag_fail   (tag_bist_fail),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  // CLAMP
  logic                       req_ready_q;
  logic                       lookup_valid;
  logic                       lookup_ready;
  logic [TAG_BANKS-1:0]       lookup_need;
  tile_t [TAG_BANKS-1:0]      lookup_tile;
  window_t                    lookup_window;

  rfc_clamp u_clamp (
    .clk           (clk_group[0]),
    .reset         (reset),
    .req_valid     (req_valid),
    .req_ready     (req_ready_q),
    .req_ref       (req_ref),
    .req_x         (req_x),
    .req_y         (req_y),
    .accept_stall  (accept_stall | mbist_mode_clk),
    .picture       (picture),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_need   (lookup_need),
    .lookup_tile   (lookup_tile),
    .lookup_window (lookup_window)
  );

  assign req_ready = req_ready_q & rst_n;
  assign req_fire  = req_valid & req_ready_q;

  // TAG LOOKUP AND LINE STATE
  logic                                rob_push;
  rob_entry_t                          rob_push_entry;
  logic [$clog2(ROB_ENTRIES+1)-1:0]    rob_free;
  logic [TAG_BANKS-1:0]                miss_valid;
  tile_t [TAG_BANKS-1:0]               miss_tile;
  slot_t [TAG_BANKS-1:0]               miss_slot;
  logic [4:0]                          miss_free;
  logic                                retire_valid;
  logic [TAG_BANKS-1:0]                retire_need;
  slot_t [TAG_BANKS-1:0]               retire_slot;
  logic                                fill_done;
  logic [7:0]                          fill_slot;
  logic [LINES-1:0]                    line_pending;

  rfc_tag_lookup #(
    .ROB_ENTRIES (ROB_ENTRIES)
  ) u_tag_lookup (
    .clk            (clk_group[0]),
    .reset          (reset),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_need    (lookup_need),
    .lookup_tile    (lookup_tile),
    .lookup_window  (lookup_window),
    .rob_push       (rob_push),
    .rob_push_entry (rob_push_entry),
    .rob_free       (rob_free),
    .miss_valid     (miss_valid),
    .miss_tile      (miss_tile),
    .miss_slot      (miss_slot),
    .miss_free      (miss_free),
    .retire_valid   (retire_valid),
    .retire_need    (retire_need),
    .retire_slot    (retire_slot),
    .fill_done      (fill_done),
    .fill_slot      (fill_slot),
    .line_pending   (line_pending),
    .inval_valid    (inval_valid),
    .inval_mask     (inval_mask),
    .bist           (bist_tag),
    .bist_fail      (tag_bist_fail)
  );

  // REORDER BUFFER
  logic                 read_issue;
  logic [PIX_BANKS-1:0][7:0] read_addr;
  window_t              read_window;
  logic                 fill_write;
  logic                 win_credit;

  rfc_rob #(
    .ENTRIES (ROB_ENTRIES)
  ) u_rob (
    .clk            (clk_group[0]),
    .reset          (reset),
    .push           (rob_push),
    .push_entry     (rob_push_entry),
    .free_count     (rob_free),
    .line_pending   (line_pending),
    .fill_done      (fill_done),
    .fill_slot      (fill_slot),
    .fill_write     (fill_write),
    .win_credit     (win_credit),
    .read_issue     (read_issue),
    .read_addr      (read_addr),
    .read_window    (read_window),
    .retire_valid   (retire_valid),
    .retire_need    (retire_need),
    .retire_slot    (retire_slot)
  );

  // MISS QUEUE
  logic         return_valid;
  logic [7:0]   return_slot;
  logic         return_pop;
  logic         m_axi_arvalid_q;
  logic         m_axi_rready_q;

  rfc_miss_queue u_miss_queue (
    .clk           (clk_group[0]),
    .reset         (reset),
    .miss_valid    (miss_valid),
    .miss_tile     (miss_tile),
    .miss_slot     (miss_slot),
    .free_count    (miss_free),
    .picture       (picture),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid_q),
    .m_axi_arready (m_axi_arready),
    .return_valid  (return_valid),
    .return_slot   (return_slot),
    .return_pop    (return_pop)
  );

  assign m_axi_arvalid = m_axi_arvalid_q & rst_n;

  // FILL
  logic [511:0] fill_data;

  rfc_fill u_fill (
    .clk           (clk_group[0]),
    .clk_root      (clk_root),
    .scan_mode     (scan_mode),
    .test_enable   (test_enable[0]),
    .reset         (reset),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready_q),
    .return_valid  (return_valid),
    .return_slot   (return_slot),
    .return_pop    (return_pop),
    .fill_write    (fill_write),
    .fill_slot     (fill_slot),
    .fill_data     (fill_data),
    .fill_done     (fill_done),
    .fill_error    (fill_error)
  );

  assign m_axi_rready = m_axi_rready_q & rst_n;

  // PIXEL STORE
  logic [511:0] read_data;
  logic         read_data_valid;
  window_t      read_data_window;

  rfc_pixel_store u_pixel_store (
    .clk              (clk_group[0]),
    .reset            (reset),
    .read_issue       (read_issue),
    .read_addr        (read_addr),
    .read_window      (read_window),
    .fill_write       (fill_write),
    .fill_slot        (fill_slot),
    .fill_data        (fill_data),
    .read_data        (read_data),
    .read_data_valid  (read_data_valid),
    .read_data_window (read_data_window),
    .bist             (bist_pixel),
    .bist_fail        (pixel_bist_fail)
  );

  // WINDOW CROSSBAR AND OUTPUT
  logic win_valid_q;

  rfc_window_xbar u_window_xbar (
    .clk              (clk_group[0]),
    .clk_root         (clk_root),
    .scan_mode        (scan_mode),
    .test_enable      (test_enable[0]),
    .reset            (reset),
    .read_data        (read_data),
    .read_data_valid  (read_data_valid),
    .read_data_window (read_data_window),
    .win_valid        (win_valid_q),
    .win_ready        (win_ready),
    .win_data         (win_data),
    .win_credit       (win_credit)
  );

  assign win_valid = win_valid_q & rst_n;
  assign win_fire  = win_valid_q & win_ready;

endmodule
