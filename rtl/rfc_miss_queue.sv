// Miss queue that turns tile misses into AXI4 read bursts and keeps their return order.
module rfc_miss_queue
  import rfc_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  reset,

  // MISSES FROM THE LOOKUP
  input  logic [TAG_BANKS-1:0]  miss_valid,
  input  tile_t [TAG_BANKS-1:0] miss_tile,
  input  slot_t [TAG_BANKS-1:0] miss_slot,
  output logic [4:0]            free_count,

  // PICTURES
  input  picture_t [REFS-1:0]   picture,

  // AXI4 READ ADDRESS
  output logic [39:0]           m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,

  // RETURN ORDER
  output logic                  return_valid,
  output logic [7:0]            return_slot,
  input  logic                  return_pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int LINE_BITS    = ADDR_BITS - 6;

  function automatic logic [POINTER_BITS-1:0] wrap(input logic [POINTER_BITS:0] index);
    if (index >= (POINTER_BITS+1)'(DEPTH)) begin
      wrap = POINTER_BITS'(index - (POINTER_BITS+1)'(DEPTH));
    end else begin
      wrap = POINTER_BITS'(index);
    end
  endfunction

  // ENTRIES
  // An entry is held from its miss until its line is written.
  tile_t                              entry_tile [DEPTH];
  logic [7:0]                         entry_line [DEPTH];
  logic [POINTER_BITS-1:0]            write_pointer;
  logic [POINTER_BITS-1:0]            fetch_pointer;
  logic [POINTER_BITS-1:0]            return_pointer;
  logic [TAG_BANKS-1:0][POINTER_BITS-1:0] write_index;
  logic [2:0]                         miss_count;
  logic [COUNT_BITS-1:0]              waiting_count;
  logic [COUNT_BITS-1:0]              sent_count;
  logic                               address_sent;

  // Misses of one lookup take consecutive entries in bank order. The depth
  // is a multiple of four, so entry i always takes its data from lane i mod
  // 4, and each lane picks the one miss that lands on it.
  logic [3:0]                         lane_hit [TAG_BANKS];
  tile_t [3:0]                        lane_tile;
  logic [3:0][7:0]                    lane_line;
  logic [DEPTH-1:0]                   entry_write;

  always_comb begin
    logic [2:0] offset;
    offset = '0;
    for (int bank = 0; bank < TAG_BANKS; bank++) begin
      write_index[bank] = wrap({1'b0, write_pointer} + (POINTER_BITS+1)'(offset));
      offset            = offset + 3'(miss_valid[bank]);
    end
    miss_count = offset;
  end

  always_comb begin
    lane_tile   = '0;
    lane_line   = '0;
    entry_write = '0;
    for (int bank = 0; bank < TAG_BANKS; bank++) begin
      lane_hit[bank] = '0;
      if (miss_valid[bank]) begin
        lane_hit[bank][write_index[bank][1:0]] = 1'b1;
        entry_write[write_index[bank]]         = 1'b1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_tile[lane] = lane_tile[lane] | (miss_tile[bank] & {$bits(tile_t){lane_hit[bank][lane]}});
        lane_line[lane] = lane_line[lane] | ({2'(bank), miss_slot[bank]} & {8{lane_hit[bank][lane]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_write[entry]) begin
        entry_tile[entry] <= lane_tile[entry % 4];
        entry_line[entry] <= lane_line[entry % 4];
      end
    end
  end

  // ADDRESS PIPELINE
  // line = base + tile_y * pitch + tile_x, in 64-byte units, over six stages:
  // entry select, pitch select, four 3-bit partial products, two pair sums,
  // offset and base select, final sum. The pictures stay fixed while any
  // miss is outstanding, so the base is read late. The whole pipeline holds
  // while its last stage waits for the skid register.
  localparam int STAGES     = 6;
  localparam int PITCH_UNIT = PITCH_BITS - 6;
  localparam int PART_BITS  = 3 + PITCH_UNIT;
  localparam int PAIR_BITS  = PART_BITS + 3;
  localparam int SPAN_BITS  = TILE_Y_BITS + PITCH_UNIT;

  logic                            pipe_advance;
  logic                            fetch;
  logic [STAGES-1:0]               stage_valid;
  tile_t                           select_tile;
  tile_t                           pitch_tile;
  logic [PITCH_UNIT-1:0]           pitch_value;
  logic [3:0]                      part_ref;
  logic [TILE_X_BITS-1:0]          part_tile_x;
  logic [3:0][PART_BITS-1:0]       part;
  logic [3:0]                      pair_ref;
  logic [TILE_X_BITS-1:0]          pair_tile_x;
  logic [1:0][PAIR_BITS-1:0]       pair;
  logic [LINE_BITS-1:0]            offset_base;
  logic [SPAN_BITS-1:0]            offset;
  logic [LINE_BITS-1:0]            sum_line;
  logic                            sum_valid;
  logic                            skid_valid;
  logic [LINE_BITS-1:0]            skid_line;
  logic                            address_load;
  logic [LINE_BITS-1:0]            address_line;

  assign sum_valid    = stage_valid[STAGES-1];
  assign pipe_advance = ~sum_valid | ~skid_valid;
  assign fetch        = pipe_advance & (waiting_count != '0);

  always_ff @(posedge clk) begin
    if (pipe_advance) begin
      select_tile <= entry_tile[fetch_pointer];

      pitch_tile  <= select_tile;
      pitch_value <= picture[select_tile.ref_index].pitch;

      part_ref    <= pitch_tile.ref_index;
      part_tile_x <= pitch_tile.tile_x;
      for (int slice = 0; slice < 4; slice++) begin
        part[slice] <= pitch_tile.tile_y[3*slice +: 3] * pitch_value;
      end

      pair_ref    <= part_ref;
      pair_tile_x <= part_tile_x;
      pair[0]     <= PAIR_BITS'(part[0]) + (PAIR_BITS'(part[1]) << 3);
      pair[1]     <= PAIR_BITS'(part[2]) + (PAIR_BITS'(part[3]) << 3);

      offset_base <= picture[pair_ref].base;
      offset      <= SPAN_BITS'(pair[0]) + (SPAN_BITS'(pair[1]) << 6) + SPAN_BITS'(pair_tile_x);

      sum_line    <= offset_base + LINE_BITS'(offset);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else if (pipe_advance) begin
      stage_valid <= {stage_valid[STAGES-2:0], fetch};
    end
  end

  // READ ADDRESS CHANNEL
  // arready acts on the address register directly; the skid register keeps
  // it away from the pipeline, which sees only the skid register's state.
  assign address_load = ~m_axi_arvalid | m_axi_arready;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axi_arvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (address_load) begin
      m_axi_arvalid <= skid_valid | sum_valid;
      skid_valid    <= 1'b0;
    end else if (sum_valid) begin
      skid_valid    <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      address_line <= skid_valid ? skid_line : sum_line;
    end
    if (~skid_valid) begin
      skid_line <= sum_line;
    end
  end

  assign m_axi_araddr  = {address_line, 6'b0};
  assign m_axi_arlen   = 8'd3;
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'd1;

  // POINTERS AND COUNTS
  // Both neighbours of the sent count are ready before arready arrives, so
  // arready only selects among them.
  logic [COUNT_BITS-1:0] sent_up;
  logic [COUNT_BITS-1:0] sent_down;
  logic [COUNT_BITS-1:0] sent_next;
  logic                  return_next;

  assign address_sent = m_axi_arvalid & m_axi_arready;
  assign sent_up      = sent_count + 1'b1;
  assign sent_down    = sent_count - 1'b1;

  always_comb begin
    if (return_pop) begin
      sent_next   = address_sent ? sent_count : sent_down;
      return_next = address_sent | (sent_count != COUNT_BITS'(1));
    end else begin
      sent_next   = address_sent ? sent_up : sent_count;
      return_next = address_sent | return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer  <= '0;
      fetch_pointer  <= '0;
      return_pointer <= '0;
      waiting_count  <= '0;
      sent_count     <= '0;
      return_valid   <= 1'b0;
      free_count     <= 5'(DEPTH);
    end else begin
      write_pointer <= wrap({1'b0, write_pointer} + (POINTER_BITS+1)'(miss_count));
      if (fetch) begin
        fetch_pointer <= wrap({1'b0, fetch_pointer} + 1'b1);
      end
      if (return_pop) begin
        return_pointer <= wrap({1'b0, return_pointer} + 1'b1);
      end
      waiting_count <= waiting_count + COUNT_BITS'(miss_count) - COUNT_BITS'(fetch);
      sent_count    <= sent_next;
      return_valid  <= return_next;
      free_count    <= free_count - 5'(miss_count) + 5'(return_pop);
    end
  end

  assign return_slot = entry_line[return_pointer];

endmodule
