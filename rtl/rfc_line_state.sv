// Valid, fill pending, reference count and owner of every line slot, and LRU of every set.
module rfc_line_state
  import rfc_pkg::*;
#(
  parameter int COUNT_BITS = 6
) (
  input  logic                              clk,
  input  logic                              reset,

  // COMPARE READ
  input  logic [TAG_BANKS-1:0][4:0]         read_set,
  output logic [TAG_BANKS-1:0][WAYS-1:0]    read_valid,
  output logic [TAG_BANKS-1:0][WAYS-1:0]    read_pending,
  output logic [TAG_BANKS-1:0][WAYS-1:0]    read_idle,      // reference count zero
  output logic [TAG_BANKS-1:0]              read_lru,       // least recently used way

  // LOOKUP RESULT
  input  logic                              update_valid,
  input  logic [TAG_BANKS-1:0]              update_need,
  input  slot_t [TAG_BANKS-1:0]             update_slot,
  input  logic [TAG_BANKS-1:0]              update_allocate,
  input  logic [TAG_BANKS-1:0][3:0]         update_owner,

  // RETIRE
  input  logic                              retire_valid,
  input  logic [TAG_BANKS-1:0]              retire_need,
  input  slot_t [TAG_BANKS-1:0]             retire_slot,

  // FILL
  input  logic                              fill_done,
  input  logic [7:0]                        fill_slot,

  // INVALIDATE
  input  logic                              inval_valid,
  input  logic [REFS-1:0]                   inval_mask,
  output logic                              inval_busy,

  output logic [LINES-1:0]                  line_pending
);

  localparam int BANK_LINES = SETS * WAYS;

  logic [LINES-1:0]           valid;
  logic [LINES-1:0]           pending;
  logic [LINES-1:0]           idle;
  logic [COUNT_BITS-1:0]      count [LINES];
  logic [3:0]                 owner [LINES];
  logic [TAG_BANKS*SETS-1:0]  lru;

  // INVALIDATE SEQUENCE
  // One reference per cycle over sixteen cycles, because a 16:1 mask select in
  // every line costs far more than a broadcast owner compare. Lookups wait
  // meanwhile. A second request restarts the walk with both masks.
  logic             walk_busy;
  logic [REFS-1:0]  walk_mask;
  logic [3:0]       walk_index;
  logic             drop_valid;
  logic [3:0]       drop_owner;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_busy  <= 1'b0;
      walk_index <= 4'd0;
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= walk_busy & walk_mask[walk_index];
      if (inval_valid) begin
        walk_busy  <= 1'b1;
        walk_index <= 4'd0;
      end else if (walk_busy) begin
        walk_busy  <= (walk_index != 4'd15);
        walk_index <= walk_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    drop_owner <= walk_index;
    if (inval_valid) begin
      walk_mask <= (walk_busy ? walk_mask : '0) | inval_mask;
    end
  end

  assign inval_busy = walk_busy | drop_valid;

  // LINES
  for (genvar line = 0; line < LINES; line++) begin : g_line
    localparam int BANK = line / BANK_LINES;
    localparam int SLOT = line % BANK_LINES;

    logic increment;
    logic decrement;
    logic allocate;
    logic filled;
    logic dropped;

    assign increment = update_valid & update_need[BANK] & (update_slot[BANK] == SLOT[5:0]);
    assign decrement = retire_valid & retire_need[BANK] & (retire_slot[BANK] == SLOT[5:0]);
    assign allocate  = increment & update_allocate[BANK];
    assign filled    = fill_done & (fill_slot == line[7:0]);
    assign dropped   = drop_valid & (owner[line] == drop_owner);

    always_ff @(posedge clk) begin
      if (reset) begin
        count[line]   <= '0;
        valid[line]   <= 1'b0;
        pending[line] <= 1'b0;
      end else begin
        count[line] <= count[line] + COUNT_BITS'(increment) - COUNT_BITS'(decrement);
        if (allocate) begin
          valid[line]   <= 1'b1;
          pending[line] <= 1'b1;
        end else begin
          if (dropped) begin
            valid[line] <= 1'b0;
          end
          if (filled) begin
            pending[line] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        owner[line] <= update_owner[BANK];
      end
    end

    assign idle[line] = (count[line] == '0);
  end

  // SETS
  for (genvar index = 0; index < TAG_BANKS * SETS; index++) begin : g_set
    localparam int BANK = index / SETS;
    localparam int SET  = index % SETS;

    logic touch;

    assign touch = update_valid & update_need[BANK] & (update_slot[BANK].set == SET[4:0]);

    always_ff @(posedge clk) begin
      if (reset) begin
        lru[index] <= 1'b0;
      end else if (touch) begin
        lru[index] <= ~update_slot[BANK].way;
      end
    end
  end

  // COMPARE READ
  for (genvar bank = 0; bank < TAG_BANKS; bank++) begin : g_read
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      logic [7:0] line;

      assign line                    = {bank[1:0], read_set[bank], way[0]};
      assign read_valid[bank][way]   = valid[line];
      assign read_pending[bank][way] = pending[line];
      assign read_idle[bank][way]    = idle[line];
    end

    assign read_lru[bank] = lru[{bank[1:0], read_set[bank]}];
  end

  assign line_pending = pending;

endmodule
