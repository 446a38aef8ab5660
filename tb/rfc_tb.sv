// Self-checking top-level testbench of the reference pixel fetch cache.
`timescale 1ns/1ps
module rfc_tb;
  import rfc_tb_pkg::*;

  localparam int LITE_TIMEOUT   = 3000;                // lite_clk cycles for one AXI4-Lite transfer
  localparam int IDLE_TIMEOUT   = 4000;                // clk cycles without a window while requests are due
  localparam int ROB_DEPTH      = 16;                  // reorder buffer entries
  localparam int MBIST_OVERHEAD = 32;                  // clk cycles of reset, mode and result registers
  localparam int OUTPUT_BITS    = 372;                 // all output ports together

  // CLOCKS
  real    period_ns;
  logic   clk;
  logic   lite_clk;
  logic   test_clk;
  logic   test_clock_on;
  longint cycle;
  longint watchdog_cycles;

  // Both clocks come from one process, so a lite_clk rising edge is the same event as
  // every other clk rising edge and neither domain samples the other early.
  initial begin
    clk = 1'b0;
    lite_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.938;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = !lite_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    test_clk = 1'b0;
    forever begin
      #5.0;
      test_clk = test_clock_on && !test_clk;
    end
  end

  // DESIGN
  logic         rst_n;
  logic         lite_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [3:0]   req_ref;
  logic [15:0]  req_x;
  logic [15:0]  req_y;
  logic         win_valid;
  logic         win_ready;
  logic [255:0] win_data;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mbist_mode;
  logic         mbist_done;
  logic         mbist_fail;

  rfc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_ref        (req_ref),
    .req_x          (req_x),
    .req_y          (req_y),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_data       (win_data),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .test_clk       (test_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // MEMORY
  logic memory_enable;
  int   memory_latency;
  int   memory_ready_mode;
  int   memory_ready_percent;
  int   memory_gap_percent;
  int   memory_error_percent;
  int   memory_bursts;
  int   memory_outstanding;
  int   memory_error_beats;

  rfc_axi_memory u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (memory_enable),
    .latency       (memory_latency),
    .ready_mode    (memory_ready_mode),
    .ready_percent (memory_ready_percent),
    .gap_percent   (memory_gap_percent),
    .error_percent (memory_error_percent),
    .araddr        (m_axi_araddr),
    .arlen         (m_axi_arlen),
    .arsize        (m_axi_arsize),
    .arburst       (m_axi_arburst),
    .arvalid       (m_axi_arvalid),
    .arready       (m_axi_arready),
    .rdata         (m_axi_rdata),
    .rresp         (m_axi_rresp),
    .rlast         (m_axi_rlast),
    .rvalid        (m_axi_rvalid),
    .rready        (m_axi_rready),
    .bursts        (memory_bursts),
    .outstanding   (memory_outstanding),
    .error_beats   (memory_error_beats)
  );

  // SCOREBOARD
  logic check_enable;
  int   windows_accepted;
  int   windows_returned;
  int   windows_pending;
  int   window_latency;
  int   windows_dropped;

  rfc_scoreboard u_scoreboard (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .enable         (check_enable),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_ref        (req_ref),
    .req_x          (req_x),
    .req_y          (req_y),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_data       (win_data),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .accepted       (windows_accepted),
    .returned       (windows_returned),
    .pending        (windows_pending),
    .last_latency   (window_latency),
    .dropped        (windows_dropped)
  );

  // FAILURE AND WATCHDOG
  string test_name;
  int    seed;

  task automatic fail(input string text);
    $display("BENCH FAIL at %0.1f ns, cycle %0d, test %s: %s", $realtime, cycle, test_name, text);
    $error("%s", text);
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles: %0d windows pending, %0d requests queued, %0d bursts outstanding",
                     watchdog_cycles, windows_pending, request_queue.size(), memory_outstanding));
      $finish;
    end
  end

  // Handshake outputs must be inactive from the moment a reset pin asserts
  task automatic check_reset_outputs();
    if (!rst_n && (req_ready || win_valid || m_axi_arvalid || m_axi_rready)) begin
      fail($sformatf("rst_n low with req_ready %b win_valid %b arvalid %b rready %b", req_ready, win_valid,
                     m_axi_arvalid, m_axi_rready));
    end
    if (!lite_rst_n && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)) begin
      fail("lite_rst_n low with an AXI4-Lite handshake output high");
    end
    if (!scan_mode && scan_out != 16'b0) begin
      fail("scan_out not low outside scan test");
    end
  endtask

  always @(posedge clk) begin
    if (check_enable) begin
      check_reset_outputs();
    end
  end

  always @(negedge clk) begin
    if (check_enable) begin
      check_reset_outputs();
    end
  end

  // REQUEST DRIVER
  request_t request_queue[$];
  logic     request_driver_on;
  int       request_gap_percent;
  logic     request_taken;
  int       win_ready_percent;

  always @(posedge clk) begin
    request_taken = req_valid && req_ready && rst_n;
  end

  // A request stays valid until taken; gaps only come between requests
  always @(negedge clk) begin
    logic taken;
    taken = request_taken;
    if (taken) begin
      void'(request_queue.pop_front());
      request_taken = 1'b0;
    end
    if (request_driver_on) begin
      if (!rst_n || !check_enable) begin
        req_valid <= 1'b0;
      end else if (!req_valid || taken) begin
        if (request_queue.size() > 0 && $urandom_range(99) >= request_gap_percent) begin
          req_valid <= 1'b1;
          req_ref <= request_queue[0].ref_index;
          req_x <= request_queue[0].x;
          req_y <= request_queue[0].y;
        end else begin
          req_valid <= 1'b0;
        end
      end
    end
    win_ready <= $urandom_range(99) < win_ready_percent;
  end

  task automatic request(input int index, input int x, input int y);
    request_queue.push_back('{ref_index: 4'(index), x: 16'(x), y: 16'(y)});
  endtask

  // One tile alone: window aligned to the tile's top-left sample
  task automatic request_tile(input int index, input int tile_x, input int tile_y);
    request(index, 16 * tile_x, 4 * tile_y);
  endtask

  // Fails when no window returns for IDLE_TIMEOUT cycles
  task automatic wait_idle();
    int waited;
    int last_returned;
    waited = 0;
    last_returned = windows_returned;
    while (request_queue.size() > 0 || req_valid || windows_pending > 0 || memory_outstanding > 0) begin
      @(posedge clk);
      waited++;
      if (windows_returned != last_returned) begin
        waited = 0;
        last_returned = windows_returned;
      end
      if (waited > IDLE_TIMEOUT) begin
        fail($sformatf("no window for %0d cycles: %0d requests queued, %0d windows pending, %0d bursts outstanding; req_valid %b req_ready %b win_valid %b win_ready %b arvalid %b rvalid %b rready %b",
                       waited, request_queue.size(), windows_pending, memory_outstanding, req_valid, req_ready,
                       win_valid, win_ready, m_axi_arvalid, m_axi_rvalid, m_axi_rready));
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // AXI4-LITE MASTER
  logic lite_busy;
  int   lite_ready_percent;        // chance per cycle of bready or rready while a response is due
  logic lite_ready_hold;           // bready and rready held high all the time
  logic lite_random_order;         // AW and W in random order and delay

  task automatic lite_lock();
    while (lite_busy) begin
      @(negedge clk);
    end
    lite_busy = 1'b1;
  endtask

  task automatic lite_release();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = lite_ready_hold;
    s_axil_rready = lite_ready_hold;
    lite_busy = 1'b0;
  endtask

  function automatic logic lite_ready();
    return lite_ready_hold || $urandom_range(99) < lite_ready_percent;
  endfunction

  // The bench drives and samples the AXI4-Lite port at the clk falling edge just ahead
  // of a lite_clk rising edge: outputs are steady there and show what that edge sees.
  task automatic lite_slot();
    @(negedge clk);
    while (lite_clk) begin
      @(negedge clk);
    end
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output logic completed);
    int   address_delay;
    int   data_delay;
    logic address_done;
    logic data_done;
    int   waited;

    lite_lock();
    completed = 1'b0;
    response = 2'bxx;
    address_delay = lite_random_order ? $urandom_range(2) : 0;
    data_delay = lite_random_order ? $urandom_range(2) : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      lite_slot();
      if (!lite_rst_n) begin
        lite_release();
        return;
      end
      s_axil_awaddr = address;
      s_axil_awvalid = !address_done && address_delay == 0;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_wvalid = !data_done && data_delay == 0;
      s_axil_bready = lite_ready_hold;
      address_delay = address_delay > 0 ? address_delay - 1 : 0;
      data_delay = data_delay > 0 ? data_delay - 1 : 0;
      address_done = address_done || (s_axil_awvalid && s_axil_awready);
      data_done = data_done || (s_axil_wvalid && s_axil_wready);
      waited++;
      if (waited > LITE_TIMEOUT) begin
        fail($sformatf("write to %h not accepted", address));
      end
    end
    forever begin
      lite_slot();
      if (!lite_rst_n) begin
        lite_release();
        return;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = lite_ready();
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        break;
      end
      waited++;
      if (waited > LITE_TIMEOUT) begin
        fail($sformatf("no write response for %h", address));
      end
    end
    lite_slot();
    lite_release();
    completed = 1'b1;
  endtask

  // Two writes to one address with no idle slot between them. The second
  // write waits on the port while the first is answered, and bready stays high.
  task automatic lite_write_pair(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second);
    logic address_done;
    logic data_done;
    int   sent;
    int   answered;
    int   waited;

    lite_lock();
    address_done = 1'b0;
    data_done = 1'b0;
    sent = 0;
    answered = 0;
    waited = 0;
    while (answered < 2) begin
      lite_slot();
      s_axil_bready = 1'b1;
      s_axil_awaddr = address;
      s_axil_awvalid = sent < 2 && !address_done;
      s_axil_wdata = sent == 0 ? first : second;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = sent < 2 && !data_done;
      address_done = address_done || (s_axil_awvalid && s_axil_awready);
      data_done = data_done || (s_axil_wvalid && s_axil_wready);
      if (address_done && data_done) begin
        sent++;
        address_done = 1'b0;
        data_done = 1'b0;
      end
      if (s_axil_bvalid) begin
        answered++;
        if (s_axil_bresp !== OKAY) begin
          fail($sformatf("write to %h answered %b", address, s_axil_bresp));
        end
      end
      waited++;
      if (waited > LITE_TIMEOUT) begin
        fail($sformatf("write pair to %h not answered", address));
        break;
      end
    end
    lite_slot();
    lite_release();
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output logic completed);
    int waited;

    lite_lock();
    completed = 1'b0;
    data = 'x;
    response = 2'bxx;
    waited = 0;
    forever begin
      lite_slot();
      if (!lite_rst_n) begin
        lite_release();
        return;
      end
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = lite_ready_hold;
      if (s_axil_arready) begin
        if (u_scoreboard.trace) begin
          $display("%0d: read address %h", cycle, address);
        end
        break;
      end
      waited++;
      if (waited > LITE_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
      end
    end
    forever begin
      lite_slot();
      if (!lite_rst_n) begin
        lite_release();
        return;
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready = lite_ready();
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        break;
      end
      waited++;
      if (waited > LITE_TIMEOUT) begin
        fail($sformatf("no read response for %h", address));
      end
    end
    lite_slot();
    lite_release();
    completed = 1'b1;
  endtask

  // Checked accesses; an access cut by lite_rst_n fails unless the test expects it
  logic lite_cut_allowed;

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic       completed;
    lite_write(address, data, strobe, response, completed);
    if (!completed) begin
      if (!lite_cut_allowed) begin
        fail($sformatf("write to %h cut by lite_rst_n", address));
      end
    end else if (response !== expected) begin
      fail($sformatf("write to %h answered %b, expected %b", address, response, expected));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY, output logic completed);
    logic [1:0] response;
    lite_read(address, data, response, completed);
    if (!completed) begin
      if (!lite_cut_allowed) begin
        fail($sformatf("read of %h cut by lite_rst_n", address));
      end
    end else if (response !== expected) begin
      fail($sformatf("read of %h answered %b, expected %b", address, response, expected));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected_data,
                                 input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] expected = OKAY);
    logic [31:0] data;
    logic        completed;
    read_register(address, data, expected, completed);
    if (completed && (data & mask) !== (expected_data & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected_data, mask));
    end
  endtask

  task automatic check_reference_readback(input int index);
    for (int field = 0; field < 4; field++) begin
      if (u_scoreboard.known[index][field]) begin
        expect_register(ref_register(index, field), u_scoreboard.registers[index][field]);
      end
    end
  endtask

  // REFERENCES
  reference_t bench_refs[16];

  task automatic write_reference(input int index, input reference_t picture);
    bench_refs[index] = picture;
    for (int field = 0; field < 4; field++) begin
      write_register(ref_register(index, field), register_value(picture, field));
    end
  endtask

  function automatic reference_t make_picture(input int index, input int region, input int width, input int height,
                                              input int spare_tiles = 0);
    reference_t picture;
    picture.base = (40'(index + 16 * region) << 29) + 40'(64 * (1 + $urandom_range(4000)));
    picture.pitch = 20'(64 * ((width + 15) / 16 + spare_tiles));
    picture.width_m1 = 14'(width - 1);
    picture.height_m1 = 14'(height - 1);
    return picture;
  endfunction

  function automatic reference_t random_picture(input int index, input int region);
    int width;
    int height;
    case ($urandom_range(9))
      0: width = 1 + $urandom_range(15);
      1: width = 16384;
      default: width = 17 + $urandom_range(500);
    endcase
    case ($urandom_range(9))
      0: height = 1 + $urandom_range(5);
      1: height = 16384;
      default: height = 8 + $urandom_range(200);
    endcase
    return make_picture(index, region, width, height, $urandom_range(2));
  endfunction

  // RANDOM TRAFFIC
  request_t hot[$];
  int       region_count;

  function automatic int random_between(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic request_t random_request(input logic pressure, input int references);
    request_t   next;
    reference_t picture;
    int         index;
    int         choice;
    int         x;
    int         y;
    int         width;
    int         height;

    choice = $urandom_range(99);
    if (hot.size() > 0 && choice < 45) begin
      next = hot[$urandom_range(hot.size() - 1)];
      if (choice < 15) begin
        next.x = next.x + 16'(random_between(-3, 3));
        next.y = next.y + 16'(random_between(-2, 2));
      end
      return next;
    end

    index = $urandom_range(references - 1);
    picture = bench_refs[index];
    width = int'(picture.width_m1) + 1;
    height = int'(picture.height_m1) + 1;
    if (pressure) begin
      // Tiles of two sets in every bank: all references compete for 16 lines
      x = 16 * placed_tile_x($urandom_range(3), $urandom_range(1), $urandom_range(3)) + random_between(-4, 12);
      y = 4 * placed_tile_y($urandom_range(3), $urandom_range(1), 4 * $urandom_range(1)) + random_between(-2, 2);
    end else if (choice < 80) begin
      x = $urandom_range(width - 1) - $urandom_range(7);
      y = $urandom_range(height - 1) - $urandom_range(3);
    end else if (choice < 92) begin
      x = $urandom_range(1) == 1 ? random_between(-10, 2) : random_between(width - 10, width + 2);
      y = $urandom_range(1) == 1 ? random_between(-6, 2) : random_between(height - 6, height + 2);
    end else begin
      x = random_between(-32768, 32767);
      y = random_between(-32768, 32767);
    end
    next = '{ref_index: 4'(index), x: 16'(x), y: 16'(y)};
    if (hot.size() < 24) begin
      hot.push_back(next);
    end else begin
      hot[$urandom_range(23)] = next;
    end
    return next;
  endfunction

  task automatic random_traffic(input int count, input logic pressure, input int references);
    for (int index = 0; index < count; index++) begin
      request_queue.push_back(random_request(pressure, references));
    end
  endtask

  // Register traffic beside window traffic: reads, invalidates and reference rewrites
  task automatic random_configuration(input int operations, input int first, input int count,
                                     input logic change_pictures);
    logic [31:0] data;
    logic        completed;
    int          index;
    for (int operation = 0; operation < operations; operation++) begin
      repeat (random_between(30, 250)) @(posedge clk);
      index = first + $urandom_range(count - 1);
      case ($urandom_range(5))
        0: expect_register(ID_ADDRESS, ID_VALUE);
        1: read_register(STATUS_ADDRESS, data, OKAY, completed);
        2: check_reference_readback(index);
        3: write_register(INVALIDATE_ADDRESS, 32'($urandom_range(65535)));
        4: write_register(ref_register(index, $urandom_range(3)), 32'hFFFF_FFFF, OKAY, 4'h0);
        default: begin
          if (change_pictures) begin
            region_count++;
            write_reference(index, random_picture(index, region_count));
          end else begin
            write_register(ref_register(index, REF_SIZE), register_value(bench_refs[index], REF_SIZE));
          end
        end
      endcase
    end
  endtask

  task automatic configure_random_references(input int references, input logic pressure);
    for (int index = 0; index < references; index++) begin
      if (pressure) begin
        write_reference(index, make_picture(index, 0, 1024, 128));
      end else begin
        write_reference(index, random_picture(index, 0));
      end
    end
  endtask

  // RESETS
  // Pins change a fifth of a period after a rising edge, away from every sampling edge.
  task automatic set_resets(input logic clk_domain, input logic lite_domain, input logic level);
    @(posedge clk);
    #(period_ns * 0.2);
    if (u_scoreboard.trace) begin
      $display("%0d: rst_n %s lite_rst_n %s set to %b", cycle, clk_domain ? "and" : "not", lite_domain ? "and" : "not",
               level);
    end
    if (clk_domain) begin
      rst_n = level;
      if (!level) begin
        req_valid = 1'b0;
      end
    end
    if (lite_domain) begin
      lite_rst_n = level;
      if (!level) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
      end
    end
  endtask

  // Minimum lengths of the specification: 8 cycles of the own clock. A request waits
  // for the first cycle after rst_n, unless none of the references is known yet.
  int first_access_ref;

  task automatic pulse_resets(input logic clk_domain, input logic lite_domain);
    set_resets(clk_domain, lite_domain, 1'b0);
    fork
      begin
        if (clk_domain) begin
          repeat (7) @(posedge clk);
          if (first_access_ref >= 0 && request_queue.size() == 0) begin
            request(first_access_ref, random_between(-8, 40), random_between(-4, 20));
          end
          @(posedge clk);
          #(period_ns * 0.2);
          rst_n = 1'b1;
        end
      end
      begin
        if (lite_domain) begin
          repeat (8) @(posedge lite_clk);
          #(period_ns * 0.2);
          lite_rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (24) @(posedge clk);
    set_resets(1'b1, 1'b1, 1'b1);
    repeat (8) @(posedge clk);
  endtask

  // FIGURES
  task automatic measure_latency(output int worst);
    worst = 0;
    for (int trial = 0; trial < 4; trial++) begin
      request(0, random_between(0, 120), random_between(0, 28));
      wait_idle();
      if (window_latency > worst) begin
        worst = window_latency;
      end
    end
  endtask

  // HAZARDS
  // A directed case fails when a hazard that it is built to reach was never
  // counted while it ran. Counts exist only in the hazard build.
  longint hazard_start[HAZARDS];
  string  hazard_lines[$];

  task automatic hazard_case_start();
    hazard_start = hazard_counts;
  endtask

  // needed holds bit (1 << hazard) for each hazard that the case must reach
  task automatic hazard_case_end(input string label, input logic [HAZARDS-1:0] needed = '0);
    longint reached;
    if (!hazard_probe_on) begin
      return;
    end
    for (int hazard = 0; hazard < HAZARDS; hazard++) begin
      reached = hazard_counts[hazard] - hazard_start[hazard];
      if (reached > 0 || needed[hazard]) begin
        hazard_lines.push_back($sformatf("HAZARD %s %s %0d", label, HAZARD_NAMES[hazard], reached));
      end
      if (needed[hazard] && reached == 0) begin
        fail($sformatf("%s never reached hazard %s", label, HAZARD_NAMES[hazard]));
      end
    end
  endtask

  task automatic report_hazards();
    logic known;
    if (!hazard_probe_on) begin
      $display("HAZARD counts not taken: the hazard probe is built only by make hazards");
      return;
    end
    known = hazard_hold == "";
    for (int hazard = 0; hazard < HAZARDS; hazard++) begin
      $display("HAZARD %s %0d", HAZARD_NAMES[hazard], hazard_counts[hazard]);
      known = known || hazard_hold == HAZARD_NAMES[hazard];
    end
    foreach (hazard_lines[index]) begin
      $display("%s", hazard_lines[index]);
    end
    if (!known) begin
      fail($sformatf("+hazard_hold=%s names no hazard", hazard_hold));
    end
  endtask

  // TESTS
  string clamp_files[2] = '{"tests/cases/clamp_refs.hex", "tests/cases/clamp_windows.hex"};

  task automatic test_workload();
    int          worst;
    int          start_count;
    int          windows;
    int          start_bursts;
    realtime     power_start;

    write_reference(0, make_picture(0, 0, 256, 128));
    write_reference(1, make_picture(1, 0, 1024, 1024));

    // Warm 8x8 tiles of reference 0: 64 tag bank and set pairs, one line each
    for (int tile_y = 0; tile_y < 8; tile_y++) begin
      for (int tile_x = 0; tile_x < 8; tile_x++) begin
        request_tile(0, tile_x, tile_y);
      end
    end
    wait_idle();
    start_bursts = memory_bursts;

    measure_latency(worst);
    $display("FIGURE hit_latency_cycles %0d", worst);

    // Sustained hits
    start_count = windows_returned;
    for (int index = 0; index < 1300; index++) begin
      request(0, random_between(0, 120), random_between(0, 28));
    end
    wait (windows_returned >= start_count + 100);
    @(posedge clk);
    start_count = windows_returned;
    repeat (1000) @(posedge clk);
    windows = windows_returned - start_count;
    $display("FIGURE hit_windows_per_kcycle %0d", windows);
    wait_idle();
    if (memory_bursts != start_bursts) begin
      fail($sformatf("%0d bursts during hits on warm tiles", memory_bursts - start_bursts));
    end

    // Hits with back-to-back fills: one new tile every fourth window.
    // A short memory latency keeps 16 reorder buffer entries enough to hold
    // the fills back to back, so the pixel banks are busy every cycle.
    memory_latency = 2;
    start_count = windows_returned;
    for (int index = 0; index < 1600; index++) begin
      if (index % 4 == 0) begin
        request_tile(1, (index / 4) % 64, 16 + (index / 4) / 64);
      end else begin
        request(0, random_between(0, 120), random_between(0, 28));
      end
    end
    wait (windows_returned >= start_count + 200);
    @(posedge clk);
    power_start = $realtime;
    start_count = windows_returned;
    start_bursts = memory_bursts;
    repeat (1000) @(posedge clk);
    $display("FIGURE power_window_start_ns %0d", int'(power_start));
    $display("FIGURE power_window_end_ns %0d", int'($realtime));
    $display("FIGURE fill_windows_per_kcycle %0d", windows_returned - start_count);
    $display("FIGURE fill_bursts_per_kcycle %0d", memory_bursts - start_bursts);
    wait_idle();
  endtask

  task automatic test_random(input logic pressure);
    int references;
    int count;
    references = 16;
    count = 1500;
    configure_random_references(references, pressure);
    if (pressure) begin
      memory_latency = 24;
      win_ready_percent = 70;
      request_gap_percent = 5;
      count = 500;
    end else begin
      memory_latency = 16;
      win_ready_percent = 90;
      request_gap_percent = 10;
    end
    memory_ready_percent = 70;
    memory_gap_percent = 20;
    fork
      random_traffic(count, pressure, references);
      random_configuration(8, 0, references, !pressure);
    join
    wait_idle();
  endtask

  task automatic test_clamp();
    logic [95:0]  clamp_refs[8];
    logic [295:0] clamp_windows[2048];
    reference_t   picture;
    request_t     next;
    int           vectors;
    int           file;

    // Unread entries keep the all-ones fill, whose spare bits are never set in a vector
    foreach (clamp_refs[index]) begin
      clamp_refs[index] = '1;
    end
    foreach (clamp_windows[index]) begin
      clamp_windows[index] = '1;
    end
    foreach (clamp_files[index]) begin
      file = $fopen(clamp_files[index], "r");
      if (file == 0) begin
        fail($sformatf("%s cannot be read", clamp_files[index]));
      end
      $fclose(file);
    end
    $readmemh(clamp_files[0], clamp_refs);
    $readmemh(clamp_files[1], clamp_windows);
    for (int index = 0; index < 8; index++) begin
      if (clamp_refs[index][95:88] != 8'h0) begin
        fail($sformatf("%s holds fewer than 8 references", clamp_files[0]));
      end
      picture.base = clamp_refs[index][87:48];
      picture.pitch = clamp_refs[index][47:28];
      picture.width_m1 = clamp_refs[index][27:14];
      picture.height_m1 = clamp_refs[index][13:0];
      write_reference(index, picture);
    end

    // The vectors hold the Python model's windows; the scoreboard computes its own
    vectors = 0;
    while (vectors < 2048 && clamp_windows[vectors][295:292] == 4'h0) begin
      next = clamp_windows[vectors][291:256];
      if (window_of(bench_refs[next.ref_index], next.x, next.y) !== clamp_windows[vectors][255:0]) begin
        fail($sformatf("vector %0d: bench model and Python model disagree", vectors));
      end
      request_queue.push_back(next);
      vectors++;
    end
    if (vectors < 100) begin
      fail($sformatf("%s holds only %0d windows", clamp_files[1], vectors));
    end
    wait_idle();

    // Again as hits, with window backpressure
    win_ready_percent = 60;
    for (int index = 0; index < vectors; index++) begin
      request_queue.push_back(clamp_windows[index][291:256]);
    end
    wait_idle();
    $display("clamp: %0d vectors checked against the Python model", vectors);
  endtask

  task automatic test_backpressure();
    configure_random_references(16, 1'b0);
    win_ready_percent = 40;
    request_gap_percent = 30;
    memory_ready_percent = 40;
    memory_gap_percent = 50;
    memory_latency = 6;
    lite_ready_percent = 40;
    lite_random_order = 1'b1;
    fork
      random_traffic(1000, 1'b0, 16);
      random_configuration(10, 0, 16, 1'b1);
    join
    wait_idle();
  endtask

  // Expect a tile to have been fetched exactly this often
  task automatic expect_bursts(input int index, input int tile_x, input int tile_y, input int count, input string label);
    logic [39:0] address;
    address = tile_address(bench_refs[index], tile_x, tile_y);
    if (u_memory.requests_of(address) != count) begin
      fail($sformatf("%s: tile (%0d, %0d) of reference %0d fetched %0d times, expected %0d", label, tile_x, tile_y,
                     index, u_memory.requests_of(address), count));
    end
  endtask

  task automatic test_hazards();
    int bank;
    int set;
    int tile_x[8];
    int tile_y[8];
    int order[$];

    write_reference(0, make_picture(0, 0, 1024, 1024));
    write_reference(1, make_picture(1, 0, 1024, 1024));
    write_reference(2, make_picture(2, 0, 1024, 1024));
    memory_latency = 10;

    // R1: B hits P, the LRU way; A, up to three cycles behind, misses in the same set
    for (int gap = 0; gap < 4; gap++) begin
      bank = gap;
      set = 5 + gap;
      for (int key = 0; key < 3; key++) begin
        tile_x[key] = placed_tile_x(bank, set, key);
        tile_y[key] = placed_tile_y(bank, set, key);
      end
      request_tile(0, tile_x[0], tile_y[0]);
      wait_idle();
      request_tile(0, tile_x[1], tile_y[1]);
      wait_idle();
      request_tile(0, tile_x[0], tile_y[0]);
      for (int filler = 0; filler < gap; filler++) begin
        request_tile(2, 0, 200 + filler);
      end
      request_tile(0, tile_x[2], tile_y[2]);
      wait_idle();
      request_tile(0, tile_x[0], tile_y[0]);
      wait_idle();
      expect_bursts(0, tile_x[0], tile_y[0], 1, "R1");
    end

    // R2: references 0 and 1 at one position miss in one set, one cycle apart
    for (int gap = 0; gap < 3; gap++) begin
      bank = 0;
      set = 16 + gap;
      tile_x[0] = placed_tile_x(bank, set, 0);
      tile_y[0] = placed_tile_y(bank, set, 0);
      request_tile(0, tile_x[0], tile_y[0]);
      for (int filler = 0; filler < gap; filler++) begin
        request_tile(2, 1, 200 + filler);
      end
      request_tile(1, tile_x[0], tile_y[0]);
      wait_idle();
      request_tile(1, tile_x[0], tile_y[0]);
      request_tile(0, tile_x[0], tile_y[0]);
      wait_idle();
      expect_bursts(0, tile_x[0], tile_y[0], 1, "R2");
      expect_bursts(1, tile_x[0], tile_y[0], 1, "R2");
    end

    // R2 again with both ways valid beforehand
    bank = 1;
    set = 20;
    for (int key = 0; key < 4; key++) begin
      tile_x[key] = placed_tile_x(bank, set, key);
      tile_y[key] = placed_tile_y(bank, set, key);
    end
    request_tile(2, tile_x[0], tile_y[0]);
    request_tile(2, tile_x[1], tile_y[1]);
    wait_idle();
    request_tile(0, tile_x[2], tile_y[2]);
    request_tile(1, tile_x[2], tile_y[2]);
    wait_idle();
    request_tile(1, tile_x[2], tile_y[2]);
    request_tile(0, tile_x[2], tile_y[2]);
    wait_idle();
    expect_bursts(0, tile_x[2], tile_y[2], 1, "R2 over valid ways");
    expect_bursts(1, tile_x[2], tile_y[2], 1, "R2 over valid ways");

    // R6: both ways referenced by pending misses, a third tile stalls and replays
    hazard_case_start();
    memory_latency = 40;
    for (int trial = 0; trial < 2; trial++) begin
      bank = 2 + trial;
      set = 9;
      for (int key = 0; key < 4; key++) begin
        tile_x[key] = placed_tile_x(bank, set, key + 4 * trial);
        tile_y[key] = placed_tile_y(bank, set, key + 4 * trial);
      end
      if (trial == 1) begin
        request_tile(0, tile_x[3], tile_y[3]);
        request_tile(1, tile_x[3], tile_y[3]);
        wait_idle();
      end
      request_tile(0, tile_x[0], tile_y[0]);
      request_tile(0, tile_x[1], tile_y[1]);
      request_tile(0, tile_x[2], tile_y[2]);
      request_tile(0, tile_x[0], tile_y[0]);
      request_tile(0, tile_x[1], tile_y[1]);
      request_tile(0, tile_x[2], tile_y[2]);
      request_tile(0, tile_x[1], tile_y[1]);
      request_tile(0, tile_x[3], tile_y[3]);
      wait_idle();
    end
    hazard_case_end("R6", 1 << REPLAY_KILL | 1 << LOOKUP_REPLAY);

    // Second review case 1: reorder buffer nearly full behind a miss; Y, one behind X,
    // wants the unreferenced tile U that X evicts
    hazard_case_start();
    memory_latency = 60;
    for (int fill = ROB_DEPTH - 6; fill <= ROB_DEPTH + 1; fill++) begin
      bank = 3;
      set = 12;
      tile_x[0] = placed_tile_x(bank, set, 0);                        // U
      tile_y[0] = placed_tile_y(bank, set, 0);
      tile_x[1] = placed_tile_x(bank, set, 1);                        // V
      tile_y[1] = placed_tile_y(bank, set, 1);
      tile_x[2] = placed_tile_x(bank, set, 8 + fill);                 // X
      tile_y[2] = placed_tile_y(bank, set, 8 + fill);
      tile_x[3] = placed_tile_x(0, 3, 0);                             // W
      tile_y[3] = placed_tile_y(0, 3, 0);
      tile_x[4] = placed_tile_x(1, 30, fill);                         // M
      tile_y[4] = placed_tile_y(1, 30, fill);
      memory_latency = 10;
      request_tile(1, tile_x[0], tile_y[0]);
      request_tile(1, tile_x[1], tile_y[1]);
      request_tile(1, tile_x[3], tile_y[3]);
      wait_idle();
      memory_latency = 60;
      request_tile(1, tile_x[4], tile_y[4]);
      for (int hit = 0; hit < fill; hit++) begin
        request_tile(1, tile_x[3], tile_y[3]);
      end
      request_tile(1, tile_x[2], tile_y[2]);
      request_tile(1, tile_x[0], tile_y[0]);
      wait_idle();
    end
    hazard_case_end("rob_full", 1 << ROB_CREDIT_STALL);

    // The same with the miss queue full: windows over four new tiles each take
    // four entries ahead of X, and the queue holds sixteen
    hazard_case_start();
    for (int windows = 3; windows <= 5; windows++) begin
      tile_x[2] = placed_tile_x(bank, set, 24 + windows);             // X
      tile_y[2] = placed_tile_y(bank, set, 24 + windows);
      memory_latency = 10;
      request_tile(1, tile_x[0], tile_y[0]);
      request_tile(1, tile_x[1], tile_y[1]);
      wait_idle();
      memory_latency = 60;
      for (int window = 0; window < windows; window++) begin
        request(2, 32 * window + 12, 8 * (10 + windows) + 2);
      end
      request_tile(1, tile_x[2], tile_y[2]);
      request_tile(1, tile_x[0], tile_y[0]);
      wait_idle();
      expect_bursts(1, tile_x[2], tile_y[2], 1, "miss queue full");
    end
    hazard_case_end("miss_queue_full", 1 << MISS_CREDIT_STALL);

    // Thrash of one set: eight tiles for two ways
    memory_latency = 8;
    request_gap_percent = 20;
    bank = 0;
    set = 31;
    for (int key = 0; key < 8; key++) begin
      tile_x[key] = placed_tile_x(bank, set, key);
      tile_y[key] = placed_tile_y(bank, set, key);
    end
    for (int index = 0; index < 200; index++) begin
      int key;
      key = $urandom_range(7);
      request(key % 3, 16 * tile_x[key] + random_between(-2, 8), 4 * tile_y[key] + random_between(-1, 0));
    end
    wait_idle();

    sweep_lines();
  endtask

  // LINE SWEEP
  // Tiles (0..15, 0..7) of a 256x32 picture fall on every set of every tag bank
  // once, so each step below acts on all 256 line slots.
  localparam int SWEEP_COLUMNS = 16;
  localparam int SWEEP_ROWS    = 8;

  task automatic sweep_request(input int index, input int repeats);
    for (int tile_y = 0; tile_y < SWEEP_ROWS; tile_y++) begin
      for (int tile_x = 0; tile_x < SWEEP_COLUMNS; tile_x++) begin
        for (int copy = 0; copy < repeats; copy++) begin
          request_tile(index, tile_x, tile_y);
        end
      end
    end
    wait_idle();
  endtask

  task automatic sweep_expect(input int index, input int count, input string label);
    for (int tile_y = 0; tile_y < SWEEP_ROWS; tile_y++) begin
      for (int tile_x = 0; tile_x < SWEEP_COLUMNS; tile_x++) begin
        expect_bursts(index, tile_x, tile_y, count, label);
      end
    end
  endtask

  // References 0 and 15 differ in every owner bit, and each is invalidated in
  // each way. Five requests per tile behind a miss lift a line's count past four.
  task automatic sweep_lines();
    localparam int FIRST  = 0;
    localparam int SECOND = 15;
    localparam int THIRD  = 6;

    memory_latency = 40;
    request_gap_percent = 0;
    write_register(INVALIDATE_ADDRESS, 32'hFFFF);
    region_count++;
    write_reference(FIRST, make_picture(FIRST, region_count, 256, 32));
    write_reference(SECOND, make_picture(SECOND, region_count, 256, 32));
    write_reference(THIRD, make_picture(THIRD, region_count, 256, 32));

    // Fill both ways with stacked requests
    sweep_request(FIRST, 5);
    sweep_request(SECOND, 5);
    sweep_expect(FIRST, 1, "sweep fill");
    sweep_expect(SECOND, 1, "sweep fill");

    // Invalidate each reference in its own way
    write_register(INVALIDATE_ADDRESS, 32'(1) << FIRST);
    sweep_request(SECOND, 1);
    sweep_request(FIRST, 1);
    sweep_expect(SECOND, 1, "hit after invalidating the other reference");
    sweep_expect(FIRST, 2, "miss after invalidate");
    write_register(INVALIDATE_ADDRESS, 32'(1) << SECOND);
    sweep_request(FIRST, 1);
    sweep_request(SECOND, 1);
    sweep_expect(FIRST, 2, "hit after invalidating the other reference");
    sweep_expect(SECOND, 2, "miss after invalidate");

    // Swap the ways and invalidate again
    write_register(INVALIDATE_ADDRESS, (32'(1) << FIRST) | (32'(1) << SECOND));
    sweep_request(SECOND, 1);
    sweep_request(FIRST, 1);
    write_register(INVALIDATE_ADDRESS, 32'(1) << FIRST);
    sweep_request(SECOND, 1);
    sweep_request(FIRST, 1);
    write_register(INVALIDATE_ADDRESS, 32'(1) << SECOND);
    sweep_request(FIRST, 1);
    sweep_request(SECOND, 1);
    sweep_expect(FIRST, 4, "swapped ways");
    sweep_expect(SECOND, 4, "swapped ways");

    // The least recently used tile goes, in one way and then the other
    sweep_request(SECOND, 1);
    sweep_request(THIRD, 1);
    sweep_request(SECOND, 1);
    sweep_expect(SECOND, 4, "recently used tile kept");
    sweep_expect(THIRD, 1, "eviction");
    sweep_request(THIRD, 1);
    sweep_request(FIRST, 1);
    sweep_request(THIRD, 1);
    sweep_expect(THIRD, 1, "recently used tile kept");
    sweep_expect(FIRST, 5, "least recently used tile evicted");
    sweep_request(SECOND, 1);
    sweep_expect(SECOND, 5, "least recently used tile evicted");
  endtask

  // Requests every cycle around one register write, so the write meets each offset
  task automatic write_under_traffic(input int index, input logic [11:0] address, input logic [31:0] data,
                                     input int delay, input int count);
    fork
      begin
        for (int request_index = 0; request_index < count; request_index++) begin
          request(index, random_between(-8, 300), random_between(-4, 70));
        end
      end
      begin
        repeat (delay) @(negedge clk);
        write_register(address, data);
      end
    join
    wait_idle();
  endtask

  // Every field of every reference with random data, size first, then again
  // under random strobes, so a write that reaches another field or lane shows
  task automatic walk_reference_registers();
    int order[4] = '{REF_SIZE, REF_BASE_LO, REF_BASE_HI, REF_PITCH};
    for (int index = 0; index < 16; index++) begin
      foreach (order[position]) begin
        write_register(ref_register(index, order[position]), $urandom);
      end
      check_reference_readback(index);
      foreach (order[position]) begin
        write_register(ref_register(index, order[position]), $urandom, OKAY, 4'($urandom_range(15)));
      end
      check_reference_readback(index);
    end
    for (int index = 0; index < 16; index++) begin
      write_reference(index, random_picture(index, 1));
    end
  endtask

  task automatic test_config();
    reference_t  picture;

    // R3: writes complete while rst_n is held
    set_resets(1'b1, 1'b0, 1'b0);
    repeat (8) @(posedge clk);
    expect_register(STATUS_ADDRESS, 32'h2, 32'h2);
    for (int index = 0; index < 16; index++) begin
      write_reference(index, random_picture(index, 0));
    end
    for (int index = 0; index < 16; index++) begin
      check_reference_readback(index);
    end
    set_resets(1'b1, 1'b0, 1'b1);
    repeat (8) @(posedge clk);
    expect_register(STATUS_ADDRESS, 32'h4, 32'h6);

    // Identification, unmapped addresses, write strobes
    expect_register(ID_ADDRESS, ID_VALUE);
    expect_register(INVALIDATE_ADDRESS, 32'h0);
    expect_register(12'h010, 32'h0, 32'hFFFF_FFFF, SLVERR);
    expect_register(12'h0FC, 32'h0, 32'hFFFF_FFFF, SLVERR);
    expect_register(12'h200, 32'h0, 32'hFFFF_FFFF, SLVERR);
    expect_register(12'hFFC, 32'h0, 32'hFFFF_FFFF, SLVERR);
    write_register(12'h200, 32'hFFFF_FFFF, SLVERR);
    write_register(12'h300, 32'hFFFF_FFFF, SLVERR);
    write_register(12'h014, 32'hFFFF_FFFF, SLVERR);
    check_reference_readback(0);
    write_register(ref_register(2, REF_SIZE), 32'h1234_0042, OKAY, 4'b0011);
    write_register(ref_register(2, REF_BASE_LO), 32'hABCD_EF80, OKAY, 4'b1000);
    write_register(ref_register(2, REF_PITCH), 32'h000F_FFC0, OKAY, 4'b0000);
    check_reference_readback(2);
    expect_register(ref_register(2, REF_SIZE), {2'b0, bench_refs[2].height_m1, 16'h0042});
    expect_register(ref_register(2, REF_BASE_LO), {8'hAB, bench_refs[2].base[23:6], 6'b0});
    write_reference(2, random_picture(2, 1));
    walk_reference_registers();

    // R7: reference writes and invalidates at every offset of a request stream
    hazard_case_start();
    picture = make_picture(3, 0, 300, 70);
    write_reference(3, picture);
    for (int delay = 0; delay < 12; delay++) begin
      region_count++;
      picture = make_picture(3, region_count, 300 - 8 * delay, 70 + delay);
      case (delay % 4)
        0: write_under_traffic(3, ref_register(3, REF_BASE_LO), register_value(picture, REF_BASE_LO), delay, 40);
        1: write_under_traffic(3, ref_register(3, REF_SIZE), register_value(picture, REF_SIZE), delay, 40);
        2: write_under_traffic(3, ref_register(3, REF_PITCH), register_value(picture, REF_PITCH) + 32'h40, delay, 40);
        default: write_under_traffic(3, INVALIDATE_ADDRESS, 32'h0008, delay, 40);
      endcase
      bench_refs[3] = u_scoreboard.picture(3);
    end
    hazard_case_end("R7", 1 << DRAIN_WAIT);

    // Invalidate clears the lines of the named references only
    picture = make_picture(5, 0, 64, 16);
    write_reference(5, picture);
    write_reference(6, make_picture(6, 0, 64, 16));
    request_tile(5, 1, 1);
    wait_idle();
    request_tile(5, 1, 1);
    wait_idle();
    expect_bursts(5, 1, 1, 1, "hit after fetch");
    write_register(INVALIDATE_ADDRESS, 32'h0040);
    request_tile(5, 1, 1);
    wait_idle();
    expect_bursts(5, 1, 1, 1, "hit after invalidating another reference");
    write_register(INVALIDATE_ADDRESS, 32'h0020);
    request_tile(5, 1, 1);
    wait_idle();
    expect_bursts(5, 1, 1, 2, "miss after invalidate");
    write_register(ref_register(5, REF_BASE_HI), register_value(picture, REF_BASE_HI));
    request_tile(5, 1, 1);
    wait_idle();
    expect_bursts(5, 1, 1, 3, "miss after a reference write");

    // Two invalidates back to back restart the walk with both masks. Through
    // write_register the second pulse comes in the first walk's last cycle. A
    // pair with no idle slot brings it at reference 13, so the lines of
    // reference 15 are cleared only if the restarted walk kept the first mask.
    write_reference(15, make_picture(15, 0, 64, 16));
    request_tile(5, 1, 1);
    request_tile(15, 1, 1);
    wait_idle();
    hazard_case_start();
    write_register(INVALIDATE_ADDRESS, 32'h8000);
    write_register(INVALIDATE_ADDRESS, 32'h0020);
    hazard_case_end("walk_restart", 1 << WALK_RESTART);
    request_tile(5, 1, 1);
    request_tile(15, 1, 1);
    wait_idle();
    expect_bursts(5, 1, 1, 4, "miss after a restarted walk");
    expect_bursts(15, 1, 1, 2, "miss after a restarted walk");
    hazard_case_start();
    lite_write_pair(INVALIDATE_ADDRESS, 32'h8000, 32'h0020);
    hazard_case_end("walk_restart_early", 1 << WALK_RESTART);
    request_tile(5, 1, 1);
    request_tile(15, 1, 1);
    wait_idle();
    expect_bursts(5, 1, 1, 5, "miss after an early walk restart");
    expect_bursts(15, 1, 1, 3, "miss after an early walk restart");
    expect_register(STATUS_ADDRESS, 32'h4, 32'h4);
  endtask

  task automatic test_axi_error();
    configure_random_references(4, 1'b0);
    write_register(STATUS_ADDRESS, 32'h1);
    expect_register(STATUS_ADDRESS, 32'h0, 32'h1);

    memory_error_percent = 25;
    memory_gap_percent = 20;
    random_traffic(400, 1'b0, 4);
    wait_idle();
    if (memory_error_beats == 0) begin
      fail("no SLVERR beat was sent");
    end
    expect_register(STATUS_ADDRESS, 32'h1, 32'h1);
    write_register(STATUS_ADDRESS, 32'h0);
    expect_register(STATUS_ADDRESS, 32'h1, 32'h1);
    write_register(STATUS_ADDRESS, 32'h1);
    expect_register(STATUS_ADDRESS, 32'h0, 32'h1);

    memory_error_percent = 0;
    write_register(INVALIDATE_ADDRESS, 32'hFFFF);
    random_traffic(300, 1'b0, 4);
    wait_idle();
    expect_register(STATUS_ADDRESS, 32'h0, 32'h1);
  endtask

  // Write to reference 15 that can meet a reset in any of its cycles
  task automatic write_cut_by_reset(input int offset, input logic clk_domain, input logic lite_domain);
    logic [1:0] response;
    logic       completed;
    reference_t picture;
    region_count++;
    picture = make_picture(15, region_count, 96, 40);
    fork
      begin
        lite_write(ref_register(15, REF_BASE_LO), register_value(picture, REF_BASE_LO), 4'hF, response, completed);
        if (completed && response !== OKAY) begin
          fail("write cut by reset answered with an error");
        end
        if (!completed && !lite_domain) begin
          fail("write cut by rst_n alone did not complete");
        end
      end
      begin
        wait (s_axil_wvalid && s_axil_awvalid);
        repeat (offset) @(posedge clk);
        pulse_resets(clk_domain, lite_domain);
      end
    join
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0]  response;
    logic        completed;

    configure_random_references(16, 1'b0);
    first_access_ref = 0;
    memory_latency = 20;
    memory_gap_percent = 20;
    win_ready_percent = 80;

    // rst_n alone in mid-traffic, with a request waiting for the first cycle after it
    for (int trial = 0; trial < 3; trial++) begin
      random_traffic(300, 1'b0, 15);
      repeat (random_between(100, 400)) @(posedge clk);
      pulse_resets(1'b1, 1'b0);
      wait_idle();
      check_reference_readback(trial);
    end

    // lite_rst_n alone in mid-traffic and mid-read; a read in its first cycle after
    for (int trial = 0; trial < 3; trial++) begin
      random_traffic(300, 1'b0, 15);
      fork
        begin
          for (int read = 0; read < 6; read++) begin
            lite_read(ID_ADDRESS, data, response, completed);
            if (completed && data !== ID_VALUE) begin
              fail("ID misread around lite_rst_n");
            end
          end
        end
        begin
          repeat (random_between(30, 200)) @(posedge clk);
          pulse_resets(1'b0, 1'b1);
        end
      join
      wait (lite_rst_n);
      expect_register(ID_ADDRESS, ID_VALUE);
      wait_idle();
    end
    for (int index = 0; index < 16; index++) begin
      check_reference_readback(index);
    end

    // Both together from a random state
    for (int trial = 0; trial < 3; trial++) begin
      random_traffic(300, 1'b0, 15);
      lite_cut_allowed = 1'b1;
      fork
        random_configuration(2, 15, 1, 1'b1);
        begin
          repeat (random_between(50, 300)) @(posedge clk);
          pulse_resets(1'b1, 1'b1);
        end
      join
      lite_cut_allowed = 1'b0;
      for (int index = 0; index < 16; index++) begin
        if (!u_scoreboard.is_known(index)) begin
          write_reference(index, bench_refs[index]);
        end
      end
      wait_idle();
    end

    // Each reset in each cycle of a write crossing between the clocks
    request_queue.delete();
    wait_idle();
    for (int offset = 0; offset < 14; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        random_traffic(4, 1'b0, 15);
        write_cut_by_reset(offset, kind != 1, kind != 0);
        expect_register(ID_ADDRESS, ID_VALUE);
        if (!u_scoreboard.is_known(15)) begin
          write_reference(15, bench_refs[15]);
        end
        check_reference_readback(15);
        request(15, random_between(-4, 100), random_between(-4, 40));
        wait_idle();
      end
    end
  endtask

  task automatic test_mbist();
    longint release_cycle;
    int     done_cycles;

    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    mbist_mode = 1'b1;
    repeat (16) @(posedge clk);
    set_resets(1'b1, 1'b1, 1'b1);
    release_cycle = cycle;
    repeat (8) @(posedge clk);
    if (mbist_done) begin
      fail("mbist_done high right after reset");
    end

    // No request is accepted during MBIST
    request_driver_on = 1'b0;
    req_ref = 4'd0;
    req_x = 16'd0;
    req_y = 16'd0;
    for (int waited = 0; !mbist_done; waited++) begin
      @(negedge clk);
      if (waited > 60000) begin
        fail("mbist_done never rose");
      end
      req_valid = 1'b1;
      if (req_ready) begin
        fail("request accepted in MBIST mode");
      end
    end
    done_cycles = int'(cycle - release_cycle);
    @(negedge clk);
    req_valid = 1'b0;

    // March C- makes 10 operations on each of 256 words at one per cycle, so an
    // earlier mbist_done means words were skipped.
    if (done_cycles < 10 * 256 || done_cycles > 10 * 256 + MBIST_OVERHEAD) begin
      fail($sformatf("mbist_done after %0d cycles, expected %0d to %0d", done_cycles, 10 * 256,
                     10 * 256 + MBIST_OVERHEAD));
    end
    repeat (8) @(posedge clk);
    if (mbist_fail) begin
      fail("mbist_fail high");
    end
    request_driver_on = 1'b1;
    expect_register(MBIST_FAIL_ADDRESS, 32'h0, 32'hFFF);
    expect_register(STATUS_ADDRESS, 32'h100, 32'h300);
    $display("FIGURE mbist_cycles %0d", done_cycles);

    // Leave MBIST through reset and run normal traffic
    set_resets(1'b1, 1'b0, 1'b0);
    mbist_mode = 1'b0;
    repeat (8) @(posedge clk);
    set_resets(1'b1, 1'b0, 1'b1);
    repeat (8) @(posedge clk);
    configure_random_references(4, 1'b0);
    random_traffic(200, 1'b0, 4);
    wait_idle();
  endtask

  // Every output port bit, in one vector for the stagger check
  function automatic logic [OUTPUT_BITS-1:0] port_outputs();
    return {req_ready, win_valid, win_data, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arvalid,
            m_axi_rready, s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata,
            s_axil_rresp, s_axil_rvalid, scan_out, mbist_done, mbist_fail};
  endfunction

  task automatic test_scan();
    logic [OUTPUT_BITS-1:0] outputs_before;
    logic [OUTPUT_BITS-1:0] outputs_after;
    int                     changed_edge[OUTPUT_BITS];

    configure_random_references(4, 1'b0);
    random_traffic(100, 1'b0, 4);
    wait_idle();

    // Enter test mode through both resets
    check_enable = 1'b0;
    memory_enable = 1'b0;
    set_resets(1'b1, 1'b1, 1'b0);
    repeat (16) @(posedge clk);

    // The sequencer only leaves an unknown state on test_clk edges with scan_en low
    test_clock_on = 1'b1;
    repeat (2) @(negedge test_clk);
    test_clock_on = 1'b0;
    scan_mode = 1'b1;

    // The AXI4-Lite slave leaves reset in shift and sees reads back to back, so
    // that port registers change during the shift on the RTL too.
    @(posedge clk);
    lite_rst_n = 1'b1;
    s_axil_araddr = ID_ADDRESS;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    scan_en = 1'b1;

    // Shift: each port register sits in one group, so it may only change on
    // every fourth edge. Outputs are sampled a quarter period ahead of each edge.
    foreach (changed_edge[index]) begin
      changed_edge[index] = 0;
    end
    #2.5;
    outputs_before = port_outputs();
    test_clock_on = 1'b1;
    for (int shift_edge = 1; shift_edge <= 40; shift_edge++) begin
      @(negedge test_clk);
      scan_in = 16'($urandom);
      #2.5;
      outputs_after = port_outputs();
      for (int index = 0; index < OUTPUT_BITS; index++) begin
        if (outputs_after[index] !== outputs_before[index]) begin
          if (changed_edge[index] > 0 && (shift_edge - changed_edge[index]) % 4 != 0) begin
            fail($sformatf("output bit %0d of port_outputs changed after shift edges %0d and %0d", index,
                           changed_edge[index], shift_edge));
          end
          changed_edge[index] = shift_edge;
        end
      end
      outputs_before = outputs_after;
    end

    // One capture pulse
    @(negedge test_clk);
    scan_en = 1'b0;
    @(posedge test_clk);
    @(negedge test_clk);
    test_clock_on = 1'b0;
    s_axil_rready = lite_ready_hold;

    // Leave test mode through both resets
    set_resets(1'b1, 1'b1, 1'b0);
    scan_mode = 1'b0;
    scan_in = 16'b0;
    repeat (16) @(posedge clk);
    check_enable = 1'b1;
    memory_enable = 1'b1;
    u_scoreboard.forget_all();
    repeat (4) @(posedge clk);
    set_resets(1'b1, 1'b1, 1'b1);
    repeat (8) @(posedge clk);
    configure_random_references(4, 1'b0);
    random_traffic(300, 1'b0, 4);
    wait_idle();
  endtask

  task automatic test_handshake();
    lite_ready_hold = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    memory_ready_mode = 1;
    memory_latency = 5;
    configure_random_references(8, 1'b0);
    fork
      random_traffic(500, 1'b0, 8);
      random_configuration(12, 0, 8, 1'b1);
    join
    wait_idle();

    memory_ready_mode = 2;
    fork
      random_traffic(300, 1'b0, 8);
      random_configuration(6, 0, 8, 1'b0);
    join
    wait_idle();
  endtask

  // MAIN
  initial begin
    cycle = 0;
    watchdog_cycles = 60000;
    test_clock_on = 1'b0;
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    req_valid = 1'b0;
    req_ref = 4'd0;
    req_x = 16'd0;
    req_y = 16'd0;
    win_ready = 1'b0;
    s_axil_awaddr = 12'h0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 12'h0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    mbist_mode = 1'b0;
    memory_enable = 1'b1;
    memory_latency = 10;
    memory_ready_mode = 0;
    memory_ready_percent = 100;
    memory_gap_percent = 0;
    memory_error_percent = 0;
    check_enable = 1'b1;
    request_gap_percent = 0;
    request_driver_on = 1'b1;
    lite_cut_allowed = 1'b0;
    request_taken = 1'b0;
    win_ready_percent = 100;
    lite_busy = 1'b0;
    lite_ready_percent = 100;
    lite_ready_hold = 1'b0;
    lite_random_order = 1'b0;
    region_count = 0;
    first_access_ref = -1;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("hazard_hold=%s", hazard_hold)) begin
      hazard_hold = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("test %s seed %0d clock %0.3f ns", test_name, seed, period_ns);

    if (test_name != "mbist") begin
      start_up();
    end
    case (test_name)
      "workload":     test_workload();
      "random":       test_random(seed == 4);     // seed 4 is the run under cache and reorder buffer pressure
      "clamp":        test_clamp();
      "backpressure": test_backpressure();
      "hazards":      test_hazards();
      "config":       test_config();
      "axi_error":    test_axi_error();
      "resets":       test_resets();
      "mbist":        test_mbist();
      "scan":         test_scan();
      "handshake":    test_handshake();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    if (windows_returned + windows_dropped != windows_accepted) begin
      fail($sformatf("%0d windows accepted, %0d returned, %0d dropped by reset", windows_accepted, windows_returned,
                     windows_dropped));
    end
    $display("windows %0d accepted, %0d returned, %0d dropped by reset; bursts %0d; cycles %0d", windows_accepted,
             windows_returned, windows_dropped, memory_bursts, cycle);
    $display("FIGURE cycles %0d", cycle);
    report_hazards();
    $display("BENCH PASS");
    $finish;
  end

endmodule
