// AXI4 read slave that returns a hash of each byte address and checks the master's side.
`timescale 1ns/1ps
module rfc_axi_memory
  import rfc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,           // low in scan test: no checks, no responses
  input  int           latency,          // cycles from AR handshake to the first beat
  input  int           ready_mode,       // 0 random, 1 held high, 2 one-cycle pulses
  input  int           ready_percent,
  input  int           gap_percent,      // chance of a cycle without a beat
  input  int           error_percent,    // chance of SLVERR on a beat
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,
  output int           bursts,
  output int           outstanding,
  output int           error_beats
);

  typedef struct {
    logic [39:0] address;
    longint      due;
  } burst_t;

  burst_t      queue[$];
  int          address_count[logic [39:0]];
  longint      cycle;
  int          beat;
  logic        beat_taken;
  logic        waiting;
  logic [39:0] waiting_address;
  logic [13:0] waiting_control;
  logic        trace;                     // +trace prints every burst

  initial begin
    cycle = 0;
    trace = $test$plusargs("trace");
    beat = 0;
    beat_taken = 1'b0;
    waiting = 1'b0;
    bursts = 0;
    error_beats = 0;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = OKAY;
    rlast = 1'b0;
  end

  assign outstanding = queue.size();

  task automatic fail(input string text);
    $display("BENCH FAIL at %0.1f ns, memory: %s", $realtime, text);
    $error("%s", text);
  endtask

  function automatic int requests_of(logic [39:0] address);
    if (address_count.exists(address)) begin
      return address_count[address];
    end
    return 0;
  endfunction

  function automatic logic is_outstanding(logic [39:0] address);
    foreach (queue[index]) begin
      if (queue[index].address == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ADDRESS AND DATA HANDSHAKES
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n || !enable) begin
      if (enable && (arvalid || rready)) begin
        fail($sformatf("arvalid %b rready %b while rst_n is low", arvalid, rready));
      end
      queue.delete();
      beat = 0;
      beat_taken = 1'b0;
      waiting = 1'b0;
    end else begin
      // AR stability
      if (waiting && !arvalid) begin
        fail($sformatf("arvalid dropped before arready, araddr %h", waiting_address));
      end
      if (waiting && arvalid && (araddr != waiting_address || {arlen, arsize, arburst, 1'b0} != waiting_control)) begin
        fail($sformatf("AR payload changed while waiting: %h became %h", waiting_address, araddr));
      end

      // AR acceptance
      if (arvalid && arready) begin
        if (arlen != 8'd3 || arsize != 3'd4 || arburst != 2'b01) begin
          fail($sformatf("burst %h has arlen %0d arsize %0d arburst %0d", araddr, arlen, arsize, arburst));
        end
        if (araddr[5:0] != 6'b0) begin
          fail($sformatf("burst address %h is not 64-byte aligned", araddr));
        end
        if (is_outstanding(araddr)) begin
          fail($sformatf("duplicate burst for %h while the first is outstanding", araddr));
        end
        queue.push_back('{address: araddr, due: cycle + longint'(latency)});
        address_count[araddr] = requests_of(araddr) + 1;
        bursts = bursts + 1;
        if (trace) begin
          $display("%0d: burst %h", cycle, araddr);
        end
        waiting = 1'b0;
      end else begin
        waiting = arvalid;
        waiting_address = araddr;
        waiting_control = {arlen, arsize, arburst, 1'b0};
      end

      // R beats
      if (rvalid && rready) begin
        beat_taken = 1'b1;
        beat = beat + 1;
        if (beat == 4) begin
          void'(queue.pop_front());
          beat = 0;
        end
      end
    end
  end

  // DRIVE
  always @(negedge clk) begin
    if (!rst_n || !enable) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      case (ready_mode)
        1:       arready <= 1'b1;
        2:       arready <= (cycle % 8) == 3;
        default: arready <= $urandom_range(99) < ready_percent;
      endcase

      if (!rvalid || beat_taken) begin
        beat_taken = 1'b0;
        if (queue.size() > 0 && cycle >= queue[0].due && $urandom_range(99) >= gap_percent) begin
          rvalid <= 1'b1;
          rdata <= memory_beat(queue[0].address + 40'(16 * beat));
          rlast <= beat == 3;
          if ($urandom_range(99) < error_percent) begin
            rresp <= SLVERR;
            error_beats = error_beats + 1;
          end else begin
            rresp <= OKAY;
          end
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end
    end
  end

endmodule
