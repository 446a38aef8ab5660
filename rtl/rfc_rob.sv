// Reorder buffer that issues the pixel bank reads of its requests in order.
module rfc_rob
  import rfc_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                          clk,
  input  logic                          reset,

  // PUSH FROM THE LOOKUP
  input  logic                          push,
  input  rob_entry_t                    push_entry,
  output logic [$clog2(ENTRIES+1)-1:0]  free_count,

  // LINE STATE AND FILL
  input  logic [LINES-1:0]              line_pending,
  input  logic                          fill_done,
  input  logic [7:0]                    fill_slot,
  input  logic                          fill_write,

  // CROSSBAR CREDIT
  input  logic                          win_credit,

  // READ ISSUE
  output logic                          read_issue,
  output logic [PIX_BANKS-1:0][7:0]     read_addr,
  output window_t                       read_window,

  // RETIRE
  output logic                          retire_valid,
  output logic [TAG_BANKS-1:0]          retire_need,
  output slot_t [TAG_BANKS-1:0]         retire_slot
);

  // The head lives in its own registers with its pixel bank addresses
  // resolved, and the next entry waits in a register in front of the queue,
  // so neither the queue read nor the address resolution sits in one cycle
  // with the issue decision.
  localparam int QUEUE_ENTRIES = ENTRIES - 2;
  localparam int COUNT_BITS    = $clog2(ENTRIES + 1);
  localparam int CREDIT_BITS   = $clog2(XBAR_SLOTS + 1);

  function automatic logic [PIX_BANKS-1:0][7:0] bank_address(
    input logic [PIX_BANKS-1:0][1:0] bank_sel,
    input slot_t [TAG_BANKS-1:0]     slot
  );
    for (int bank = 0; bank < PIX_BANKS; bank++) begin
      bank_address[bank] = {bank_sel[bank], slot[bank_sel[bank]]};
    end
  endfunction

  // QUEUE
  // Both pointers are one-hot, so each entry's read select drives only its
  // own bits.
  rob_entry_t                queue [QUEUE_ENTRIES];
  rob_entry_t                queue_head;
  logic [QUEUE_ENTRIES-1:0]  write_select;
  logic [QUEUE_ENTRIES-1:0]  read_select;
  logic [COUNT_BITS-1:0]     queue_count;
  logic                      queue_empty;
  logic                      queue_single;
  logic                      queue_push;
  logic                      queue_pop;

  // NEXT ENTRY
  logic                      next_valid;
  rob_entry_t                next_entry;
  logic                      next_load;

  // HEAD
  logic                      head_valid;
  logic [TAG_BANKS-1:0]      head_need;
  slot_t [TAG_BANKS-1:0]     head_slot;
  logic [PIX_BANKS-1:0][7:0] head_address;
  window_t                   head_window;
  logic                      head_open;
  logic                      head_blocked;
  rob_entry_t                head_source;

  // CREDITS
  logic [CREDIT_BITS-1:0]    credits;
  logic                      credit_ready;

  // ISSUE CONDITION
  // A fill that completes this cycle counts as done for the head's lines.
  always_comb begin
    head_blocked = 1'b0;
    for (int bank = 0; bank < TAG_BANKS; bank++) begin
      logic [7:0] line;
      logic       filled;
      line         = {2'(bank), head_slot[bank]};
      filled       = fill_done & (fill_slot == line);
      head_blocked = head_blocked | (head_need[bank] & line_pending[line] & ~filled);
    end
  end

  assign read_issue = head_valid & ~head_blocked & ~fill_write & credit_ready;

  // ADVANCE
  // A push goes to the first free place of head, next entry and queue. The
  // queue is empty whenever the next entry is, and the next entry is empty
  // whenever the head is.
  assign head_open   = read_issue | ~head_valid;
  assign head_source = next_valid ? next_entry : push_entry;
  assign next_load   = next_valid ? head_open : ~head_open;
  assign queue_pop   = next_valid & head_open & ~queue_empty;
  assign queue_push  = push & next_valid & ~(head_open & queue_empty);

  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      queue_head = queue_head | (queue[entry] & {$bits(rob_entry_t){read_select[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (head_open) begin
      head_need    <= head_source.need;
      head_slot    <= head_source.slot;
      head_address <= bank_address(head_source.window.bank_sel, head_source.slot);
      head_window  <= head_source.window;
    end
    if (next_load) begin
      next_entry <= queue_empty ? push_entry : queue_head;
    end
  end

  // The lookup pushes only with a credit in hand, so the write slot is free
  // on every push and takes the entry even when it goes elsewhere.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      if (push & write_select[entry]) begin
        queue[entry] <= push_entry;
      end
    end
  end

  // Every count below moves by at most one each way per cycle. The issue
  // decision comes late, so it only selects among values prepared from the
  // registers.
  assign queue_single = queue_count == COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid   <= 1'b0;
      next_valid   <= 1'b0;
      write_select <= QUEUE_ENTRIES'(1);
      read_select  <= QUEUE_ENTRIES'(1);
      queue_count  <= '0;
      queue_empty  <= 1'b1;
    end else begin
      if (head_open) begin
        head_valid <= next_valid | push;
      end
      if (next_load) begin
        next_valid <= ~queue_empty | push;
      end
      if (queue_push) begin
        write_select <= {write_select[QUEUE_ENTRIES-2:0], write_select[QUEUE_ENTRIES-1]};
      end
      if (queue_pop) begin
        read_select <= {read_select[QUEUE_ENTRIES-2:0], read_select[QUEUE_ENTRIES-1]};
      end
      if (queue_push & ~queue_pop) begin
        queue_count <= queue_count + 1'b1;
        queue_empty <= 1'b0;
      end else if (queue_pop & ~queue_push) begin
        queue_count <= queue_count - 1'b1;
        queue_empty <= queue_single;
      end
    end
  end

  // FREE ENTRIES
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= COUNT_BITS'(ENTRIES);
    end else if (read_issue & ~push) begin
      free_count <= free_count + 1'b1;
    end else if (push & ~read_issue) begin
      free_count <= free_count - 1'b1;
    end
  end

  // CROSSBAR CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credits      <= CREDIT_BITS'(XBAR_SLOTS);
      credit_ready <= 1'b1;
    end else if (read_issue & ~win_credit) begin
      credits      <= credits - 1'b1;
      credit_ready <= credits != CREDIT_BITS'(1);
    end else if (win_credit & ~read_issue) begin
      credits      <= credits + 1'b1;
      credit_ready <= 1'b1;
    end
  end

  // OUTPUTS
  assign read_addr    = head_address;
  assign read_window  = head_window;
  assign retire_valid = read_issue;
  assign retire_need  = head_need;
  assign retire_slot  = head_slot;

endmodule
