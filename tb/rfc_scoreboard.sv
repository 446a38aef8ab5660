// Expected windows in request order, register mirror and AXI4-Lite response checks.
`timescale 1ns/1ps
module rfc_scoreboard
  import rfc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,
  input  logic         enable,           // low in scan test
  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [3:0]   req_ref,
  input  logic [15:0]  req_x,
  input  logic [15:0]  req_y,
  input  logic         win_valid,
  input  logic         win_ready,
  input  logic [255:0] win_data,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  input  logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  input  logic         s_axil_wready,
  input  logic [1:0]   s_axil_bresp,
  input  logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic         s_axil_arvalid,
  input  logic         s_axil_arready,
  input  logic [31:0]  s_axil_rdata,
  input  logic [1:0]   s_axil_rresp,
  input  logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output int           accepted,
  output int           returned,
  output int           pending,
  output int           last_latency,
  output int           dropped
);

  typedef struct {
    logic [255:0] expected;
    logic [255:0] alternate;     // also right when accepted in the cycle of a write's response
    logic         either;
    request_t     request;
    longint       accepted_cycle;
    int           index;
    logic         seen;
  } entry_t;

  entry_t                 queue[$];
  logic [15:0][3:0][31:0] registers;
  logic [15:0][3:0]       known;
  longint                 cycle;
  logic                   trace;                  // +trace prints every transfer

  // Write seen on the AXI4-Lite port, applied to the mirror when its response appears
  logic        write_address_seen;
  logic        write_data_seen;
  logic        response_seen;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          address_handshakes;
  int          data_handshakes;
  int          response_handshakes;
  int          read_handshakes;
  int          read_responses;

  // Held outputs
  logic         window_held;
  logic [255:0] window_held_data;
  logic         response_held;
  logic [1:0]   response_held_code;
  logic         read_held;
  logic [33:0]  read_held_data;

  initial begin
    known = '0;
    cycle = 0;
    trace = $test$plusargs("trace");
    accepted = 0;
    returned = 0;
    last_latency = -1;
    dropped = 0;
    window_held = 1'b0;
    clear_lite();
  end

  assign pending = queue.size();

  task automatic fail(input string text);
    $display("BENCH FAIL at %0.1f ns, scoreboard: %s", $realtime, text);
    $error("%s", text);
  endtask

  function automatic void clear_lite();
    write_address_seen = 1'b0;
    write_data_seen = 1'b0;
    response_seen = 1'b0;
    address_handshakes = 0;
    data_handshakes = 0;
    response_handshakes = 0;
    read_handshakes = 0;
    read_responses = 0;
    response_held = 1'b0;
    read_held = 1'b0;
  endfunction

  // Register of a reference that a write may have changed
  function automatic void forget_write();
    int index;
    if ((write_address_seen || write_data_seen) && write_address[11:8] == 4'h1) begin
      index = int'(write_address[7:4]);
      known[index] = '0;
    end
    if (write_data_seen && !write_address_seen) begin
      known = '0;
    end
  endfunction

  function automatic void apply_write();
    int index;
    int field;
    logic [31:0] mask;
    if (write_address[11:8] != 4'h1) begin
      return;
    end
    index = int'(write_address[7:4]);
    field = int'(write_address[3:2]);
    for (int lane = 0; lane < 4; lane++) begin
      mask[8*lane +: 8] = {8{write_strobe[lane]}};
    end
    registers[index][field] = ((registers[index][field] & ~mask) | (write_data & mask)) & REF_FIELD_MASK[field];
    if (mask == 32'hFFFF_FFFF) begin
      known[index][field] = 1'b1;
    end
  endfunction

  function automatic logic is_known(int index);
    return &known[index];
  endfunction

  function automatic reference_t picture(int index);
    return picture_of(registers[index]);
  endfunction

  // Mirror update by the bench when the design's registers are undefined (power-up, scan)
  function automatic void forget_all();
    known = '0;
  endfunction

  function automatic logic idle();
    return queue.size() == 0;
  endfunction

  always @(posedge clk) begin
    logic [15:0][3:0][31:0] prior;
    logic                   lite_edge;
    entry_t                 entry;
    logic                   matched;

    cycle = cycle + 1;
    lite_edge = lite_clk;
    prior = registers;

    // A write's response takes effect in the clk cycle in which bvalid shows, so a
    // request accepted in that cycle may see either picture.
    if (enable && lite_rst_n && s_axil_bvalid && !response_seen) begin
      if (address_handshakes <= response_handshakes || data_handshakes <= response_handshakes) begin
        fail("write response without an outstanding write");
      end
      apply_write();
      response_seen = 1'b1;
      if (trace) begin
        $display("%0d: response %b to write %h = %h strobe %b", cycle, s_axil_bresp, write_address, write_data,
                 write_strobe);
      end
    end

    // AXI4-LITE, ON LITE_CLK EDGES
    if (lite_edge && enable) begin
      if (!lite_rst_n) begin
        if (trace && (address_handshakes + data_handshakes + read_handshakes) > 0) begin
          $display("%0d: lite_rst_n low", cycle);
        end
        forget_write();
        clear_lite();
      end else begin
        if (response_held && (!s_axil_bvalid || s_axil_bresp != response_held_code)) begin
          fail("bvalid or bresp changed before bready");
        end
        if (read_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != read_held_data)) begin
          fail("rvalid, rresp or rdata changed before rready");
        end
        response_held = s_axil_bvalid && !s_axil_bready;
        response_held_code = s_axil_bresp;
        read_held = s_axil_rvalid && !s_axil_rready;
        read_held_data = {s_axil_rresp, s_axil_rdata};

        if (s_axil_bvalid && s_axil_bready) begin
          response_handshakes = response_handshakes + 1;
          response_seen = 1'b0;
          write_address_seen = 1'b0;
          write_data_seen = 1'b0;
        end
        if (trace && s_axil_awvalid && s_axil_awready) begin
          $display("%0d: write address %h", cycle, s_axil_awaddr);
        end
        if (trace && s_axil_wvalid && s_axil_wready) begin
          $display("%0d: write data %h", cycle, s_axil_wdata);
        end
        if (s_axil_awvalid && s_axil_awready) begin
          address_handshakes = address_handshakes + 1;
          write_address_seen = 1'b1;
          write_address = s_axil_awaddr;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          data_handshakes = data_handshakes + 1;
          write_data_seen = 1'b1;
          write_data = s_axil_wdata;
          write_strobe = s_axil_wstrb;
        end
        if (trace && s_axil_rvalid && s_axil_rready) begin
          $display("%0d: read response %b data %h", cycle, s_axil_rresp, s_axil_rdata);
        end
        if (s_axil_arvalid && s_axil_arready) begin
          read_handshakes = read_handshakes + 1;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          if (read_responses >= read_handshakes) begin
            fail("read response without an outstanding read");
          end
          read_responses = read_responses + 1;
        end
      end
    end

    // WINDOWS AND REQUESTS
    if (!enable) begin
      queue.delete();
      window_held = 1'b0;
    end else if (!rst_n) begin
      dropped = dropped + queue.size();
      queue.delete();
      window_held = 1'b0;
    end else begin
      if (window_held && !win_valid) begin
        fail("win_valid dropped before win_ready");
      end
      if (window_held && win_valid && win_data != window_held_data) begin
        fail("win_data changed before win_ready");
      end
      window_held = win_valid && !win_ready;
      window_held_data = win_data;

      if (win_valid) begin
        if (queue.size() == 0) begin
          fail("win_valid with no request outstanding");
        end else begin
          if (!queue[0].seen) begin
            queue[0].seen = 1'b1;
            last_latency = int'(cycle - queue[0].accepted_cycle) - 1;
          end
          if (win_ready) begin
            entry = queue.pop_front();
            matched = win_data == entry.expected || (entry.either && win_data == entry.alternate);
            if (!matched) begin
              $display("window %0d: ref %0d x %0d y %0d accepted at cycle %0d", entry.index, entry.request.ref_index,
                       $signed(entry.request.x), $signed(entry.request.y), entry.accepted_cycle);
              $display("  expected %h", entry.expected);
              if (entry.either) begin
                $display("  or       %h", entry.alternate);
              end
              $display("  returned %h", win_data);
              if (win_data == window_of(picture(int'(entry.request.ref_index)), entry.request.x, entry.request.y)) begin
                $display("  which is the window of the reference's present picture");
              end
              fail($sformatf("window %0d differs from the model", entry.index));
            end
            returned = returned + 1;
            if (trace) begin
              $display("%0d: window %0d returned", cycle, entry.index);
            end
          end
        end
      end

      if (req_valid && req_ready) begin
        if (!is_known(int'(req_ref))) begin
          fail($sformatf("request for reference %0d, whose registers the bench has not written", req_ref));
        end
        entry.request = '{ref_index: req_ref, x: req_x, y: req_y};
        entry.expected = window_of(picture_of(prior[req_ref]), req_x, req_y);
        entry.either = prior[req_ref] != registers[req_ref];
        entry.alternate = window_of(picture(int'(req_ref)), req_x, req_y);
        entry.accepted_cycle = cycle;
        entry.index = accepted;
        entry.seen = 1'b0;
        queue.push_back(entry);
        if (trace) begin
          $display("%0d: window %0d accepted: ref %0d x %0d y %0d base %h%s", cycle, accepted, req_ref, $signed(req_x),
                   $signed(req_y), picture_of(prior[req_ref]).base, entry.either ? " (or the new picture)" : "");
        end
        accepted = accepted + 1;
      end
    end
  end

endmodule
