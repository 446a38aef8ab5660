// Tag lookup of the 2x2 tile footprint: read, compare on the merged view, allocate.
module rfc_tag_lookup
  import rfc_pkg::*;
#(
  parameter int ROB_ENTRIES = 32
) (
  input  logic                                clk,
  input  logic                                reset,

  // LOOKUP FROM THE CLAMP
  input  logic                                lookup_valid,
  output logic                                lookup_ready,
  input  logic [TAG_BANKS-1:0]                lookup_need,
  input  tile_t [TAG_BANKS-1:0]               lookup_tile,
  input  window_t                             lookup_window,

  // REORDER BUFFER
  output logic                                rob_push,
  output rob_entry_t                          rob_push_entry,
  input  logic [$clog2(ROB_ENTRIES+1)-1:0]    rob_free,

  // MISS QUEUE
  output logic [TAG_BANKS-1:0]                miss_valid,
  output tile_t [TAG_BANKS-1:0]               miss_tile,
  output slot_t [TAG_BANKS-1:0]               miss_slot,
  input  logic [4:0]                          miss_free,

  // RETIRE
  input  logic                                retire_valid,
  input  logic [TAG_BANKS-1:0]                retire_need,
  input  slot_t [TAG_BANKS-1:0]               retire_slot,

  // FILL
  input  logic                                fill_done,
  input  logic [7:0]                          fill_slot,
  output logic [LINES-1:0]                    line_pending,

  // INVALIDATE
  input  logic                                inval_valid,
  input  logic [REFS-1:0]                     inval_mask,

  // MBIST
  input  bist_t                               bist,
  output logic [TAG_BANKS-1:0]                bist_fail
);

  localparam int KEY_BITS   = 19;
  localparam int HALF_BITS  = 23;
  localparam int WORD_BITS  = 46;
  localparam int COUNT_BITS = $clog2(ROB_ENTRIES + 3);   // ROB entries plus the lookups in flight
  localparam int FREE_BITS  = $clog2(ROB_ENTRIES + 1);

  typedef struct packed {
    logic [TAG_BANKS-1:0]  need;
    tile_t [TAG_BANKS-1:0] tile;
    window_t               window;
  } lookup_t;

  function automatic logic [4:0] set_of(tile_t tile);
    return {tile.tile_y[2:1], tile.tile_x[3:1]};
  endfunction

  function automatic logic [KEY_BITS-1:0] key_of(tile_t tile);
    return {tile.ref_index, tile.tile_x[9:4], tile.tile_y[11:3]};
  endfunction

  // Pipeline registers. The compare stage holds the lookup whose tag words were
  // read at the last edge, the update stage the lookup whose results land at the
  // next edge, and the replay register a lookup that must read its tags again.
  logic                                  compare_valid;
  logic                                  compare_killed;
  lookup_t                               compare;
  logic                                  update_valid;
  lookup_t                               update;
  slot_t [TAG_BANKS-1:0]                 update_slot;
  logic [TAG_BANKS-1:0]                  update_allocate;
  logic [TAG_BANKS-1:0][WAYS-1:0][KEY_BITS-1:0] update_kept;
  logic                                  replay_valid;
  lookup_t                               replay;
  logic                                  inval_busy;

  // CREDITS
  // Every lookup that has passed stage 1 pushes exactly one ROB entry and up to
  // four misses, so both are reserved before the tag read and nothing waits later.
  logic [1:0]           in_flight;
  logic [FREE_BITS:0]   rob_needed;
  logic [5:0]           miss_needed;
  logic                 rob_credit;
  logic                 miss_credit;
  logic [TAG_BANKS-1:0] tag_write;
  logic                 bank_busy;

  assign in_flight   = 2'(compare_valid) + 2'(update_valid);
  assign rob_needed  = (FREE_BITS + 1)'(in_flight) + 1'b1;
  assign miss_needed = {2'b00, in_flight, 2'b00} + 6'd4;
  assign rob_credit  = {1'b0, rob_free} >= rob_needed;
  assign miss_credit = {1'b0, miss_free} >= miss_needed;
  assign tag_write   = update_valid ? update_allocate : '0;
  assign bank_busy   = |(tag_write & lookup_need);

  assign lookup_ready = ~reset & ~replay_valid & ~inval_valid & ~inval_busy & rob_credit & miss_credit & ~bank_busy;

  // STAGE 1: TAG READ
  // A replay takes the port ahead of the clamp. Its banks are never busy with a
  // tag write, because the cycle that loads the replay register has no update.
  lookup_t              incoming;
  lookup_t              issue;
  logic                 issue_valid;
  logic [TAG_BANKS-1:0] tag_enable;
  logic [TAG_BANKS-1:0][4:0]           tag_address;
  logic [TAG_BANKS-1:0][WORD_BITS-1:0] tag_rdata;
  logic [TAG_BANKS-1:0][WORD_BITS-1:0] tag_wdata;

  assign incoming.need   = lookup_need;
  assign incoming.tile   = lookup_tile;
  assign incoming.window = lookup_window;

  assign issue       = replay_valid ? replay : incoming;
  assign issue_valid = replay_valid | (lookup_valid & lookup_ready);

  for (genvar bank = 0; bank < TAG_BANKS; bank++) begin : g_bank
    assign tag_enable[bank]  = tag_write[bank] | replay_valid | lookup_valid;
    assign tag_address[bank] = tag_write[bank] ? update_slot[bank].set : set_of(issue.tile[bank]);

    rfc_sram_32x46 u_tag_bank (
      .clk       (clk),
      .ce        (tag_enable[bank]),
      .we        (tag_write[bank]),
      .addr      (tag_address[bank]),
      .wdata     (tag_wdata[bank]),
      .rdata     (tag_rdata[bank]),
      .bist      (bist),
      .bist_fail (bist_fail[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare <= issue;
  end

  // STAGE 2: COMPARE ON THE MERGED VIEW
  logic [TAG_BANKS-1:0][WAYS-1:0] state_valid;
  logic [TAG_BANKS-1:0][WAYS-1:0] state_pending;
  logic [TAG_BANKS-1:0][WAYS-1:0] state_idle;
  logic [TAG_BANKS-1:0]           state_lru;
  logic [TAG_BANKS-1:0][4:0]      compare_set;
  logic [TAG_BANKS-1:0]           hit;
  logic [TAG_BANKS-1:0]           way;
  logic [TAG_BANKS-1:0]           allocate;
  logic [TAG_BANKS-1:0]           blocked;
  logic [TAG_BANKS-1:0][WAYS-1:0][KEY_BITS-1:0] merged_key;
  logic                           compare_active;
  logic                           fail;

  for (genvar bank = 0; bank < TAG_BANKS; bank++) begin : g_compare
    logic [KEY_BITS-1:0]            key;
    logic [KEY_BITS-1:0]            update_key;
    logic                           forward_set;
    logic                           forward_key_hit;
    logic [WAYS-1:0]                forward_reference;
    logic [WAYS-1:0]                forward_allocate;
    logic [WAYS-1:0][KEY_BITS-1:0]  stored_key;
    logic [WAYS-1:0]                merged_valid;
    logic [WAYS-1:0]                way_hit;
    logic [WAYS-1:0]                invalid;
    logic [WAYS-1:0]                usable;
    logic                           victim_found;
    logic                           victim_way;

    assign compare_set[bank] = set_of(compare.tile[bank]);
    assign key               = key_of(compare.tile[bank]);
    assign update_key        = key_of(update.tile[bank]);

    // The lookup one ahead has not landed in the tag bank or the line state yet.
    // Lookups further ahead have, because a tag read waits out a tag write in its bank.
    assign forward_set     = update_valid & update.need[bank] & (update_slot[bank].set == compare_set[bank]);
    assign forward_key_hit = (update_key == key);

    for (genvar index = 0; index < WAYS; index++) begin : g_way
      assign forward_reference[index] = forward_set & (update_slot[bank].way == index[0]);
      assign forward_allocate[index]  = forward_reference[index] & update_allocate[bank];
      assign stored_key[index]        = tag_rdata[bank][HALF_BITS*index +: KEY_BITS];
      assign merged_key[bank][index]  = forward_allocate[index] ? update_key : stored_key[index];
      assign merged_valid[index]      = state_valid[bank][index] | forward_allocate[index];
      assign way_hit[index]           = merged_valid[index] & (forward_allocate[index] ? forward_key_hit : (stored_key[index] == key));
      assign invalid[index]           = ~merged_valid[index];
      assign usable[index]            = state_idle[bank][index] & ~state_pending[bank][index] & ~forward_reference[index];
    end

    // VICTIM
    // Invalid ways first, then the LRU way among unreferenced, filled ways. A way
    // referenced by the lookup one ahead is its most recently used, so the LRU
    // bit only decides when neither way is referenced.
    assign victim_found = |invalid | |usable;

    always_comb begin
      if (invalid[0]) begin
        victim_way = 1'b0;
      end else if (invalid[1]) begin
        victim_way = 1'b1;
      end else if (&usable) begin
        victim_way = state_lru[bank];
      end else begin
        victim_way = usable[1];
      end
    end

    assign hit[bank]      = |way_hit;
    assign way[bank]      = hit[bank] ? way_hit[1] : victim_way;
    assign allocate[bank] = compare.need[bank] & ~hit[bank];
    assign blocked[bank]  = allocate[bank] & ~victim_found;
  end

  assign compare_active = compare_valid & ~compare_killed;
  assign fail           = compare_active & |blocked;

  // LINE STATE
  logic [TAG_BANKS-1:0][3:0] update_owner;

  for (genvar bank = 0; bank < TAG_BANKS; bank++) begin : g_owner
    assign update_owner[bank] = update.tile[bank].ref_index;
  end

  rfc_line_state #(
    .COUNT_BITS (COUNT_BITS)
  ) u_line_state (
    .clk             (clk),
    .reset           (reset),
    .read_set        (compare_set),
    .read_valid      (state_valid),
    .read_pending    (state_pending),
    .read_idle       (state_idle),
    .read_lru        (state_lru),
    .update_valid    (update_valid),
    .update_need     (update.need),
    .update_slot     (update_slot),
    .update_allocate (update_allocate),
    .update_owner    (update_owner),
    .retire_valid    (retire_valid),
    .retire_need     (retire_need),
    .retire_slot     (retire_slot),
    .fill_done       (fill_done),
    .fill_slot       (fill_slot),
    .inval_valid     (inval_valid),
    .inval_mask      (inval_mask),
    .inval_busy      (inval_busy),
    .line_pending    (line_pending)
  );

  // REPLAY
  // A lookup with no free way in a needed bank, and every lookup behind it, goes
  // back to its tag read instead of holding a word that later writes make stale.
  // A failed lookup kills the one that entered the compare stage behind it; a
  // killed lookup lets the older replayed lookup through first.
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_killed <= 1'b0;
      replay_valid   <= 1'b0;
    end else begin
      compare_killed <= fail;
      replay_valid   <= compare_valid & (compare_killed | fail);
    end
  end

  always_ff @(posedge clk) begin
    replay <= compare;
  end

  // STAGE 3: UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= compare_active & ~fail;
    end
  end

  always_ff @(posedge clk) begin
    update          <= compare;
    update_allocate <= allocate;
    update_kept     <= merged_key;
    for (int bank = 0; bank < TAG_BANKS; bank++) begin
      update_slot[bank].set <= compare_set[bank];
      update_slot[bank].way <= way[bank];
    end
  end

  // TAG WRITE
  // The macro has no write mask, so the word written back carries the merged
  // key of the other way too, never the key as read.
  for (genvar bank = 0; bank < TAG_BANKS; bank++) begin : g_write
    logic [KEY_BITS-1:0] new_key;

    assign new_key = key_of(update.tile[bank]);

    always_comb begin
      if (update_slot[bank].way) begin
        tag_wdata[bank] = {4'b0000, new_key, 4'b0000, update_kept[bank][0]};
      end else begin
        tag_wdata[bank] = {4'b0000, update_kept[bank][1], 4'b0000, new_key};
      end
    end
  end

  assign rob_push              = update_valid;
  assign rob_push_entry.need   = update.need;
  assign rob_push_entry.slot   = update_slot;
  assign rob_push_entry.window = update.window;

  assign miss_valid = tag_write;
  assign miss_tile  = update.tile;
  assign miss_slot  = update_slot;

endmodule
