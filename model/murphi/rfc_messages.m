-- SIZES
-- One set of one tag bank with both ways, three tiles that all map to that
-- set, two references, so that requests collide on ways and on references.
const
  TILES         : 3;
  REFS          : 2;
  WAYS          : 2;
  ROB_SIZE      : 2;
  MISS_SIZE     : 2;
  WINDOW_SLOTS  : 1;
  EXPECT_SIZE   : 5;              -- request slot, lookup slot, reorder buffer, window slot
  RESETS        : true;           -- false for the liveness run, because a reset empties every queue

-- FIXES
-- Turned off, each gives the counterexample recorded in the model notes.
  DRAIN_ON_COUNT : true;          -- drain ends on accepted minus returned, not on empty queues
  ACK_LOW_FIRST  : true;          -- a new command waits for the last acknowledge to fall

type
  tile_t        : 0..TILES-1;
  ref_t         : 0..REFS-1;
  way_t         : 0..WAYS-1;
  version_t     : 0..1;           -- toggles at every applied register write
  count_t       : 0..2*ROB_SIZE;  -- queued entries and retires in flight

  data_t : record
    tile        : tile_t;
    version     : version_t;
  end;

  line_t : record
    valid       : boolean;
    pending     : boolean;
    count       : count_t;
    tile        : tile_t;         -- tag key
    data        : data_t;         -- what the pixel banks hold
  end;

  rob_entry_t : record
    way         : way_t;
    tile        : tile_t;
  end;

  miss_t : record
    way         : way_t;
    tile        : tile_t;
    issued      : boolean;
    address     : version_t;      -- register contents used for the AR address
  end;

  retire_t : record
    way         : way_t;
  end;

  fill_t : record
    way         : way_t;
    data        : data_t;
  end;

  operation_t   : enum { OP_WRITE, OP_INVALIDATE };
  lite_state_t  : enum { LITE_IDLE, LITE_WAIT_ACK };
  drain_state_t : enum { DRAIN_IDLE, DRAIN_WAIT, DRAIN_ACKED };

var
  -- RESETS
  clk_reset      : boolean;
  lite_reset     : boolean;

  -- REFERENCE REGISTERS, NO RESET
  version        : array [ref_t] of version_t;

  -- REQUESTER
  expected_count : 0..EXPECT_SIZE;
  expected       : array [0..EXPECT_SIZE-1] of data_t;

  -- CLAMP AND TAG LOOKUP
  request_full   : boolean;
  request        : data_t;
  lookup_full    : boolean;
  lookup         : data_t;
  lines          : array [way_t] of line_t;
  lru            : way_t;         -- next victim when both ways are free

  -- REORDER BUFFER
  rob_count      : 0..ROB_SIZE;
  rob            : array [0..ROB_SIZE-1] of rob_entry_t;
  retire_count   : 0..ROB_SIZE;
  retires        : array [0..ROB_SIZE-1] of retire_t;
  window_count   : 0..WINDOW_SLOTS;
  windows        : array [0..WINDOW_SLOTS-1] of data_t;

  -- MISS QUEUE, AXI4 READ AND FILL
  miss_count     : 0..MISS_SIZE;
  misses         : array [0..MISS_SIZE-1] of miss_t;
  fill_count     : 0..MISS_SIZE;
  fills          : array [0..MISS_SIZE-1] of fill_t;

  -- CONFIGURATION
  cpu_waiting    : boolean;       -- write issued, response not yet seen
  write_full     : boolean;       -- AW and W in flight to the slave
  write_op       : operation_t;
  write_ref      : ref_t;
  response_full  : boolean;       -- B in flight
  lite_state     : lite_state_t;
  lite_op        : operation_t;
  lite_ref       : ref_t;
  drain_request  : boolean;       -- level, lite_clk to clk
  drain_ack      : boolean;       -- level, clk to lite_clk
  drain_state    : drain_state_t;
  accept_stall   : boolean;
  outstanding    : 0..EXPECT_SIZE; -- accepted minus returned windows
  inval_full     : boolean;
  inval_ref      : ref_t;

-- HELPERS
function reference(tile : tile_t) : ref_t;
begin
  if tile = 2 then
    return 1;
  endif;
  return 0;
end;

function other(way : way_t) : way_t;
begin
  return 1 - way;
end;

function references(way : way_t) : count_t;
var
  total : count_t;
begin
  total := 0;
  for i : 0..ROB_SIZE-1 do
    if i < rob_count then
      if rob[i].way = way then
        total := total + 1;
      endif;
    endif;
    if i < retire_count then
      if retires[i].way = way then
        total := total + 1;
      endif;
    endif;
  end;
  return total;
end;

procedure clear_clk_domain();
begin
  request_full := false;
  undefine request;
  lookup_full := false;
  undefine lookup;
  for w : way_t do
    lines[w].valid := false;
    lines[w].pending := false;
    lines[w].count := 0;
    undefine lines[w].data;
  end;
  rob_count := 0;
  undefine rob;
  retire_count := 0;
  undefine retires;
  window_count := 0;
  undefine windows;
  miss_count := 0;
  undefine misses;
  fill_count := 0;
  undefine fills;
  drain_ack := false;
  drain_state := DRAIN_IDLE;
  accept_stall := false;
  outstanding := 0;
  inval_full := false;
  undefine inval_ref;

  -- The requester shares rst_n, so accepted requests are dropped with it.
  expected_count := 0;
  undefine expected;
end;

procedure clear_lite_domain();
begin
  cpu_waiting := false;
  write_full := false;
  undefine write_op;
  undefine write_ref;
  response_full := false;
  lite_state := LITE_IDLE;
  undefine lite_op;
  undefine lite_ref;
  drain_request := false;
end;

procedure apply_write(op : operation_t; ref : ref_t);
begin
  if op = OP_WRITE then
    version[ref] := 1 - version[ref];
  endif;
end;

-- START
ruleset k0 : tile_t; k1 : tile_t do
startstate "power up"
  clk_reset := false;
  lite_reset := false;
  version[0] := 0;
  version[1] := 0;
  clear_clk_domain();
  clear_lite_domain();
  lines[0].tile := k0;            -- tag banks are not reset
  lines[1].tile := k1;
  lru := 0;
end;
end;

-- REQUEST
ruleset tile : tile_t do
rule "request"
  !clk_reset & !accept_stall & !request_full
==>
begin
  request_full := true;
  request.tile := tile;
  request.version := version[reference(tile)];
  expected[expected_count].tile := tile;
  expected[expected_count].version := version[reference(tile)];
  expected_count := expected_count + 1;
  outstanding := outstanding + 1;
end;
end;

-- CLAMP TO LOOKUP
-- Credits are taken here, before the tag read, for one reorder buffer entry
-- and one miss queue entry.
rule "lookup issue"
  !clk_reset & request_full & !lookup_full
  & rob_count < ROB_SIZE & miss_count < MISS_SIZE
==>
begin
  lookup_full := true;
  lookup := request;
  request_full := false;
  undefine request;
end;

-- LOOKUP AND ALLOCATION
rule "lookup"
  !clk_reset & lookup_full
==>
var
  hit : boolean;
  free : boolean;
  way : way_t;
begin
  if rob_count = ROB_SIZE | miss_count = MISS_SIZE then
    error "lookup without a reorder buffer or miss queue credit";
  endif;

  hit := false;
  for w : way_t do
    if lines[w].valid & lines[w].tile = lookup.tile then
      hit := true;
      way := w;
    endif;
  end;

  free := false;
  if !hit then
    for w : way_t do
      if !free & !lines[w].valid then
        free := true;
        way := w;
      endif;
    end;
    if !free & lines[lru].count = 0 & !lines[lru].pending then
      free := true;
      way := lru;
    endif;
    if !free & lines[other(lru)].count = 0 & !lines[other(lru)].pending then
      free := true;
      way := other(lru);
    endif;
  endif;

  -- A lookup with no free way waits here until a retire or fill frees one.
  if hit | free then
    if !hit then
      lines[way].valid := true;
      lines[way].pending := true;
      lines[way].tile := lookup.tile;
      undefine lines[way].data;
      misses[miss_count].way := way;
      misses[miss_count].tile := lookup.tile;
      misses[miss_count].issued := false;
      undefine misses[miss_count].address;
      miss_count := miss_count + 1;
    endif;
    lines[way].count := lines[way].count + 1;
    lru := other(way);
    rob[rob_count].way := way;
    rob[rob_count].tile := lookup.tile;
    rob_count := rob_count + 1;
    lookup_full := false;
    undefine lookup;
  endif;
end;

-- AXI4 READ
-- AR and the four beats are one event, because one ID returns them in order.
rule "address issue"
  !clk_reset & exists i : 0..MISS_SIZE-1 do i < miss_count & !misses[i].issued end
==>
var
  done : boolean;
begin
  done := false;
  for i : 0..MISS_SIZE-1 do
    if !done & i < miss_count & !misses[i].issued then
      misses[i].issued := true;
      misses[i].address := version[reference(misses[i].tile)];
      done := true;
    endif;
  end;
end;

rule "burst return"
  !clk_reset & miss_count > 0 & misses[0].issued & fill_count < MISS_SIZE
==>
begin
  fills[fill_count].way := misses[0].way;
  fills[fill_count].data.tile := misses[0].tile;
  fills[fill_count].data.version := misses[0].address;
  fill_count := fill_count + 1;
  for i : 0..MISS_SIZE-2 do
    misses[i] := misses[i + 1];
  end;
  undefine misses[MISS_SIZE-1];
  miss_count := miss_count - 1;
end;

-- FILL COMPLETE
rule "fill complete"
  !clk_reset & fill_count > 0
==>
begin
  alias fill : fills[0] do
  alias line : lines[fill.way] do
    if !line.valid | !line.pending | line.tile != fill.data.tile then
      error "fill for a line that does not wait for it";
    endif;
    line.pending := false;
    line.data := fill.data;
  end;
  end;
  for i : 0..MISS_SIZE-2 do
    fills[i] := fills[i + 1];
  end;
  undefine fills[MISS_SIZE-1];
  fill_count := fill_count - 1;
end;

-- REORDER BUFFER HEAD
rule "head read"
  !clk_reset & rob_count > 0 & window_count < WINDOW_SLOTS
  & !lines[rob[0].way].pending & retire_count < ROB_SIZE
==>
begin
  alias line : lines[rob[0].way] do
    if !line.valid | line.tile != rob[0].tile then
      error "head reads a line that holds another tile";
    endif;
    windows[window_count] := line.data;
    window_count := window_count + 1;
  end;
  retires[retire_count].way := rob[0].way;
  retire_count := retire_count + 1;
  for i : 0..ROB_SIZE-2 do
    rob[i] := rob[i + 1];
  end;
  undefine rob[ROB_SIZE-1];
  rob_count := rob_count - 1;
end;

rule "retire"
  !clk_reset & retire_count > 0
==>
begin
  alias line : lines[retires[0].way] do
    if line.count = 0 then
      error "retire of a line that nothing references";
    endif;
    line.count := line.count - 1;
  end;
  for i : 0..ROB_SIZE-2 do
    retires[i] := retires[i + 1];
  end;
  undefine retires[ROB_SIZE-1];
  retire_count := retire_count - 1;
end;

-- WINDOW
-- The count falls at the read issue, at least two edges before the window
-- can leave. Without that order a drain could finish on the window and
-- invalidate a line whose count is still up.
rule "window"
  !clk_reset & window_count > 0 & retire_count = 0
==>
var
  slot : 0..WINDOW_SLOTS;
begin
  if expected_count = 0 then
    error "window without a request";
  endif;
  if windows[0].tile != expected[0].tile then
    error "window holds another tile or arrives out of order";
  endif;
  if windows[0].version != expected[0].version then
    error "window holds samples of another picture";
  endif;
  for i : 0..EXPECT_SIZE-2 do
    expected[i] := expected[i + 1];
  end;
  undefine expected[EXPECT_SIZE-1];
  expected_count := expected_count - 1;
  slot := 0;
  while slot + 1 < WINDOW_SLOTS do
    windows[slot] := windows[slot + 1];
    slot := slot + 1;
  end;
  undefine windows[WINDOW_SLOTS-1];
  window_count := window_count - 1;
  if outstanding = 0 then
    error "window counted without an accepted request";
  endif;
  outstanding := outstanding - 1;
end;

-- CONFIGURATION WRITE
ruleset op : operation_t; ref : ref_t do
rule "cpu write"
  !lite_reset & !cpu_waiting
==>
begin
  cpu_waiting := true;
  write_full := true;
  write_op := op;
  write_ref := ref;
end;
end;

-- A new command waits for the acknowledge of the previous one to fall,
-- so that a lite_rst_n in mid-command cannot leave an acknowledge behind
-- that answers the next request.
rule "slave accept"
  !lite_reset & write_full & lite_state = LITE_IDLE & (!drain_ack | !ACK_LOW_FIRST)
==>
begin
  if clk_reset then
    apply_write(write_op, write_ref);
    response_full := true;
  else
    lite_state := LITE_WAIT_ACK;
    lite_op := write_op;
    lite_ref := write_ref;
    drain_request := true;
  endif;
  write_full := false;
  undefine write_op;
  undefine write_ref;
end;

-- The clk domain in reset holds no lines and no misses, so the write
-- applies at once.
rule "apply during clk reset"
  !lite_reset & lite_state = LITE_WAIT_ACK & clk_reset
==>
begin
  apply_write(lite_op, lite_ref);
  response_full := true;
  drain_request := false;
  lite_state := LITE_IDLE;
  undefine lite_op;
  undefine lite_ref;
end;

-- The invalidate and the fall of the request leave on one lite_clk edge and
-- are seen on one clk edge.
rule "apply after drain"
  !lite_reset & lite_state = LITE_WAIT_ACK & drain_ack & !clk_reset
==>
begin
  if !accept_stall | outstanding != 0 then
    error "configuration applied under traffic";
  endif;
  if inval_full then
    error "invalidate sent before the last one was taken";
  endif;
  apply_write(lite_op, lite_ref);
  inval_full := true;
  inval_ref := lite_ref;
  response_full := true;
  drain_request := false;
  lite_state := LITE_IDLE;
  undefine lite_op;
  undefine lite_ref;
end;

rule "write response"
  !lite_reset & response_full
==>
begin
  if !cpu_waiting then
    error "write response without a write";
  endif;
  cpu_waiting := false;
  response_full := false;
end;

-- DRAIN, CLK SIDE
rule "drain start"
  !clk_reset & drain_state = DRAIN_IDLE & drain_request
==>
begin
  drain_state := DRAIN_WAIT;
  accept_stall := true;
end;

rule "drain abandon"
  !clk_reset & drain_state = DRAIN_WAIT & !drain_request
==>
begin
  drain_state := DRAIN_IDLE;
  accept_stall := false;
end;

rule "drain done"
  !clk_reset & drain_state = DRAIN_WAIT & drain_request
  & (DRAIN_ON_COUNT -> outstanding = 0)
  & (!DRAIN_ON_COUNT -> (rob_count = 0 & miss_count = 0 & fill_count = 0 & window_count = 0))
==>
begin
  drain_state := DRAIN_ACKED;
  drain_ack := true;
end;

rule "drain release"
  !clk_reset & drain_state = DRAIN_ACKED & !drain_request & !inval_full
==>
begin
  drain_state := DRAIN_IDLE;
  drain_ack := false;
  accept_stall := false;
end;

rule "invalidate"
  !clk_reset & inval_full
==>
begin
  if drain_state != DRAIN_ACKED | outstanding != 0 then
    error "invalidate outside a drain";
  endif;
  for w : way_t do
    if lines[w].valid & reference(lines[w].tile) = inval_ref then
      if lines[w].pending | lines[w].count != 0 then
        error "invalidate of a line in use";
      endif;
      lines[w].valid := false;
      undefine lines[w].data;
    endif;
  end;
  inval_full := false;
  undefine inval_ref;
end;

-- RESETS
rule "rst_n asserts"
  RESETS & !clk_reset
==>
begin
  clk_reset := true;
  clear_clk_domain();
end;

rule "rst_n releases"
  clk_reset
==>
begin
  clk_reset := false;
end;

rule "lite_rst_n asserts"
  RESETS & !lite_reset
==>
begin
  lite_reset := true;
  clear_lite_domain();
end;

rule "lite_rst_n releases"
  lite_reset
==>
begin
  lite_reset := false;
end;

rule "both resets assert"
  RESETS & !clk_reset & !lite_reset
==>
begin
  clk_reset := true;
  lite_reset := true;
  clear_clk_domain();
  clear_lite_domain();
end;

-- OWNERSHIP
invariant "every queued request names its own line"
  forall i : 0..ROB_SIZE-1 do
    i < rob_count -> (lines[rob[i].way].valid & lines[rob[i].way].tile = rob[i].tile)
  end;

invariant "line counts match the reorder buffer"
  forall w : way_t do
    lines[w].count = references(w)
  end;

invariant "one line per tile"
  !(lines[0].valid & lines[1].valid & lines[0].tile = lines[1].tile);

-- DATA
invariant "no stale line open to requests"
  (!clk_reset & !accept_stall) ->
    forall w : way_t do
      (lines[w].valid & !lines[w].pending) -> lines[w].data.version = version[reference(lines[w].tile)]
    end;

invariant "no fill outstanding while a change applies"
  drain_state = DRAIN_ACKED -> (miss_count = 0 & fill_count = 0 & rob_count = 0);

-- ORDER
invariant "requests and windows agree"
  !clk_reset -> expected_count = outstanding;

-- PROGRESS
liveness "everything returns and the block goes idle"
  expected_count = 0 & !cpu_waiting & drain_state = DRAIN_IDLE & lite_state = LITE_IDLE;
