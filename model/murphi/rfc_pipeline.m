-- SIZES
-- One tag bank with one set of two ways, three tiles in that set (two of
-- reference 0, one of reference 1). Every rule firing is one clk cycle.
const
  TILES         : 3;
  REFS          : 2;
  WAYS          : 2;
  ROB_SIZE      : 4;
  MISS_SIZE     : 2;
  MISS_CREDIT   : 1;              -- miss queue entries reserved per lookup, one per tag bank
  WINDOW_SLOTS  : 1;              -- crossbar credits
  WALK_REFS     : 4;              -- references that the invalidate walk visits
  WALK_FIRST    : WALK_REFS - REFS; -- walk index of reference 0, so a restart can pass over a mask
  EXPECT_SIZE   : 4 + ROB_SIZE + WINDOW_SLOTS; -- every stage, replay register, reorder buffer, window slot

-- FIXES
-- Each constant turns one fix on. Turned off, the property named
-- after the same fault fails.
  MERGED_VIEW            : true;  -- compare sees the hit or allocation of stage 3
  WHOLE_WORD_FROM_MERGED : true;  -- tag write takes the other way from the merged view
  REPLAY                 : true;  -- a lookup with no free way goes back to its tag read
  CREDITS                : true;  -- reorder buffer and miss queue credits taken before the tag read
  READY_LOW_BEFORE_APPLY : true;  -- a change applies only once the registered req_ready is low

type
  tile_t        : 0..TILES-1;
  request_in_t  : 0..TILES;       -- TILES: no request this cycle
  ref_t         : 0..REFS-1;
  cpu_in_t      : 0..REFS;        -- REFS: no register write this cycle
  walk_t        : 0..WALK_REFS-1;
  way_t         : 0..WAYS-1;
  version_t     : 0..1;           -- toggles at every applied register write
  count_t       : 0..ROB_SIZE;

  data_t : record
    tile        : tile_t;
    version     : version_t;
  end;

  word_t        : array [way_t] of tile_t;

  line_t : record
    valid       : boolean;
    pending     : boolean;
    count       : count_t;
    tile        : tile_t;         -- tile that the line holds or waits for
    data        : data_t;         -- what the pixel banks hold
  end;

  compare_t : record
    request     : data_t;
    word        : word_t;         -- tag bank output
  end;

  write_t : record
    request     : data_t;
    hit         : boolean;
    way         : way_t;
    word        : word_t;         -- whole word for the tag bank, misses only
  end;

  rob_entry_t : record
    request     : data_t;
    way         : way_t;
  end;

  miss_t : record
    way         : way_t;
    tile        : tile_t;
    issued      : boolean;
    address     : version_t;      -- register contents used for the AR address
  end;

var
  -- CONFIGURATION
  version        : array [ref_t] of version_t;
  stall          : boolean;       -- accept_stall
  ready          : boolean;       -- req_ready, registered from accept_stall
  stall_ref      : ref_t;
  inval_valid    : boolean;       -- pulse on the edge that lowers accept_stall
  inval_ref      : ref_t;

  -- INVALIDATE WALK
  walk_busy      : boolean;
  walk_index     : walk_t;
  walk_mask      : array [walk_t] of boolean;
  drop_valid     : boolean;       -- clears the lines of drop_owner at the next edge
  drop_owner     : walk_t;

  -- REQUESTER
  expected_count : 0..EXPECT_SIZE;
  expected       : array [0..EXPECT_SIZE-1] of data_t;

  -- TABLES
  tag_word       : word_t;
  lines          : array [way_t] of line_t;
  lru            : way_t;

  -- PIPELINE
  input_valid    : boolean;       -- clamp input register, stage 1
  input          : data_t;
  compare_valid  : boolean;       -- stage 2
  compare_killed : boolean;
  compare        : compare_t;
  replay_valid   : boolean;       -- reads its tag word ahead of stage 1
  replay         : data_t;
  write_valid    : boolean;       -- stage 3
  write          : write_t;

  -- QUEUES
  rob_count      : 0..ROB_SIZE;
  rob            : array [0..ROB_SIZE-1] of rob_entry_t;
  miss_count     : 0..MISS_SIZE;
  misses         : array [0..MISS_SIZE-1] of miss_t;
  window_count   : 0..WINDOW_SLOTS;
  windows        : array [0..WINDOW_SLOTS-1] of data_t;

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

function b2i(value : boolean) : 0..1;
begin
  if value then
    return 1;
  endif;
  return 0;
end;

function rob_references(way : way_t) : count_t;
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
  end;
  return total;
end;

-- START
-- Tag banks are not reset, so each way starts with any key.
ruleset key0 : tile_t; key1 : tile_t do
startstate "reset"
  version[0] := 0;
  version[1] := 0;
  stall := false;
  ready := true;
  undefine stall_ref;
  inval_valid := false;
  undefine inval_ref;
  walk_busy := false;
  undefine walk_index;
  undefine walk_mask;
  drop_valid := false;
  undefine drop_owner;
  expected_count := 0;
  undefine expected;
  tag_word[0] := key0;
  tag_word[1] := key1;
  for w : way_t do
    lines[w].valid := false;
    lines[w].pending := false;
    lines[w].count := 0;
    undefine lines[w].tile;
    undefine lines[w].data;
  end;
  lru := 0;
  input_valid := false;
  undefine input;
  compare_valid := false;
  compare_killed := false;
  undefine compare;
  replay_valid := false;
  undefine replay;
  write_valid := false;
  undefine write;
  rob_count := 0;
  undefine rob;
  miss_count := 0;
  undefine misses;
  window_count := 0;
  undefine windows;
end;
end;

-- CYCLE
ruleset request_in : request_in_t; win_ready : boolean; ar_ready : boolean;
        r_valid : boolean; cpu_in : cpu_in_t do
rule "cycle"
  (request_in = TILES | ready)
  & (!win_ready | window_count > 0)
  & (!ar_ready | exists i : 0..MISS_SIZE-1 do i < miss_count & !misses[i].issued end)
  & (!r_valid | (miss_count > 0 & misses[0].issued))
  & (cpu_in = REFS | !stall)
==>
var
  -- this cycle
  fill_now      : boolean;
  issue_now     : boolean;
  pop_now       : boolean;
  land_now      : boolean;
  port_busy     : boolean;
  compare_now   : boolean;
  advance       : boolean;
  no_way        : boolean;
  fail          : boolean;
  walk_hold     : boolean;
  lookup_ready  : boolean;
  enter         : boolean;
  requeue       : boolean;
  requeued      : data_t;
  accept        : boolean;
  apply         : boolean;
  credit        : boolean;
  issued_done   : boolean;
  -- merged view
  view_word     : word_t;
  view_valid    : array [way_t] of boolean;
  view_free     : array [way_t] of boolean;
  view_lru      : way_t;
  hit           : boolean;
  way           : way_t;
  next_write    : write_t;
  -- data
  head_data     : data_t;
  fill          : miss_t;
  retire_way    : way_t;
  land_way      : way_t;
  slot          : 0..WINDOW_SLOTS;
begin
  -- MEMORY AND REORDER BUFFER HEAD
  fill_now := r_valid;
  if fill_now then
    fill := misses[0];
  endif;

  -- Fills take the pixel banks before reads.
  issue_now := rob_count > 0 & !fill_now & window_count < WINDOW_SLOTS;
  if issue_now then
    issue_now := !lines[rob[0].way].pending;
  endif;
  if issue_now then
    retire_way := rob[0].way;
    alias line : lines[rob[0].way] do
      if !line.valid | line.tile != rob[0].request.tile then
        error "head reads a line that holds another tile";
      endif;
      head_data := line.data;
    end;
  endif;

  pop_now := win_ready;

  -- STAGE 3
  land_now := write_valid;
  port_busy := write_valid & !write.hit;
  if land_now then
    land_way := write.way;
    if rob_count = ROB_SIZE & !issue_now then
      error "stage 3 finds the reorder buffer full";
    endif;
    if !write.hit & miss_count = MISS_SIZE & !fill_now then
      error "stage 3 finds the miss queue full";
    endif;
  endif;

  -- STAGE 2
  -- A killed lookup only waits for the replay register.
  compare_now := compare_valid & !compare_killed;
  advance := false;
  no_way := false;
  if compare_now then
    for w : way_t do
      view_word[w] := compare.word[w];
      view_valid[w] := lines[w].valid;
      view_free[w] := lines[w].count = 0 & !lines[w].pending;
    end;
    view_lru := lru;
    if MERGED_VIEW & write_valid then
      view_free[write.way] := false;
      view_valid[write.way] := true;
      view_lru := other(write.way);
      if !write.hit then
        view_word[write.way] := write.request.tile;
      endif;
    endif;

    hit := false;
    for w : way_t do
      if !hit & view_valid[w] & view_word[w] = compare.request.tile then
        hit := true;
        way := w;
      endif;
    end;

    -- Victim: an invalid way first, else the least recently used free way.
    if !hit then
      no_way := true;
      for w : way_t do
        if no_way & !view_valid[w] then
          no_way := false;
          way := w;
        endif;
      end;
      if no_way & view_free[view_lru] then
        no_way := false;
        way := view_lru;
      endif;
      if no_way & view_free[other(view_lru)] then
        no_way := false;
        way := other(view_lru);
      endif;
    endif;

    if !no_way then
      advance := true;
      next_write.request := compare.request;
      next_write.hit := hit;
      next_write.way := way;
      if hit then
        undefine next_write.word;
      else
        if WHOLE_WORD_FROM_MERGED then
          next_write.word := view_word;
        else
          next_write.word := compare.word;
        endif;
        next_write.word[way] := compare.request.tile;
      endif;
    endif;
  endif;
  fail := compare_now & no_way;

  -- TAG PORT
  -- A tag write owns the bank for its cycle. The replay register reads ahead of
  -- stage 1 and takes no credits, because lookups wait while it is full.
  walk_hold := inval_valid | walk_busy | drop_valid;

  if CREDITS then
    credit := rob_count + b2i(compare_valid) + b2i(write_valid) + 1 <= ROB_SIZE
              & miss_count + MISS_CREDIT * (b2i(compare_valid) + b2i(write_valid) + 1) <= MISS_SIZE;
  else
    credit := true;
  endif;
  lookup_ready := !replay_valid & !walk_hold & credit & !port_busy;
  enter := input_valid & lookup_ready;
  if !REPLAY then
    enter := enter & (!compare_valid | advance);
  endif;

  accept := request_in != TILES & (!input_valid | enter);

  -- CONFIGURATION DRAIN
  -- req_ready follows accept_stall one cycle late, so a request can still be
  -- accepted in the first stalled cycle. The change waits for ready to fall.
  apply := stall & expected_count = 0 & (!ready | !READY_LOW_BEFORE_APPLY);
  if apply & accept then
    error "request accepted at the edge that applies a change";
  endif;
  if apply then
    if input_valid | compare_valid | replay_valid | write_valid | rob_count > 0 | miss_count > 0 | window_count > 0 then
      error "configuration applied under traffic";
    endif;
  endif;

  -- EDGE: LINE STATE AND TAG BANK
  if fill_now then
    alias line : lines[fill.way] do
      if !line.valid | !line.pending | line.tile != fill.tile then
        error "fill for a line that does not wait for it";
      endif;
      line.pending := false;
      line.data.tile := fill.tile;
      line.data.version := fill.address;
    end;
  endif;

  if issue_now then
    lines[retire_way].count := lines[retire_way].count - 1;
  endif;

  -- An allocation on the same edge wins over the drop, as in the line state.
  if drop_valid then
    for w : way_t do
      if lines[w].valid & reference(lines[w].tile) + WALK_FIRST = drop_owner then
        if lines[w].pending | lines[w].count != 0 then
          error "invalidate of a line in use";
        endif;
        lines[w].valid := false;
        undefine lines[w].tile;
        undefine lines[w].data;
      endif;
    end;
  endif;

  if land_now then
    alias line : lines[land_way] do
      if !write.hit then
        if line.valid & (line.pending | line.count != 0) then
          error "allocation over a line in use";
        endif;
        line.valid := true;
        line.pending := true;
        line.tile := write.request.tile;
        undefine line.data;
        tag_word := write.word;
      endif;
      line.count := line.count + 1;
    end;
    lru := other(land_way);
  endif;

  -- EDGE: INVALIDATE WALK
  -- One reference per cycle from the cycle after the pulse. A pulse during a
  -- walk restarts it with both masks.
  if walk_busy then
    drop_valid := walk_mask[walk_index];
  else
    drop_valid := false;
  endif;
  if drop_valid then
    drop_owner := walk_index;
  else
    undefine drop_owner;
  endif;

  if inval_valid then
    if !walk_busy then
      for i : walk_t do
        walk_mask[i] := false;
      end;
    endif;
    walk_mask[inval_ref + WALK_FIRST] := true;
    walk_busy := true;
    walk_index := 0;
  elsif walk_busy then
    if walk_index = WALK_REFS-1 then
      walk_busy := false;
      undefine walk_index;
      undefine walk_mask;
    else
      walk_index := walk_index + 1;
    endif;
  endif;

  -- EDGE: CONFIGURATION
  ready := !stall;
  if apply then
    version[stall_ref] := 1 - version[stall_ref];
    inval_valid := true;
    inval_ref := stall_ref;
    stall := false;
    undefine stall_ref;
  else
    inval_valid := false;
    undefine inval_ref;
    if cpu_in != REFS then
      stall := true;
      stall_ref := cpu_in;
    endif;
  endif;

  -- EDGE: WINDOW
  if pop_now then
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
  endif;
  if issue_now then
    windows[window_count] := head_data;
    window_count := window_count + 1;
  endif;

  -- EDGE: REORDER BUFFER
  if issue_now then
    for i : 0..ROB_SIZE-2 do
      rob[i] := rob[i + 1];
    end;
    undefine rob[ROB_SIZE-1];
    rob_count := rob_count - 1;
  endif;
  if land_now then
    if rob_count = ROB_SIZE then
      error "reorder buffer overflow";
    endif;
    rob[rob_count].request := write.request;
    rob[rob_count].way := write.way;
    rob_count := rob_count + 1;
  endif;

  -- EDGE: MISS QUEUE
  if ar_ready then
    issued_done := false;
    for i : 0..MISS_SIZE-1 do
      if !issued_done & i < miss_count & !misses[i].issued then
        misses[i].issued := true;
        misses[i].address := version[reference(misses[i].tile)];
        issued_done := true;
      endif;
    end;
  endif;
  if fill_now then
    for i : 0..MISS_SIZE-1 do
      if i + 1 < MISS_SIZE then
        misses[i] := misses[i + 1];
      endif;
    end;
    undefine misses[MISS_SIZE-1];
    miss_count := miss_count - 1;
  endif;
  if land_now & !write.hit then
    if miss_count = MISS_SIZE then
      error "miss queue overflow";
    endif;
    misses[miss_count].way := write.way;
    misses[miss_count].tile := write.request.tile;
    misses[miss_count].issued := false;
    undefine misses[miss_count].address;
    miss_count := miss_count + 1;
  endif;

  -- EDGE: PIPELINE REGISTERS
  if advance then
    write_valid := true;
    write := next_write;
  else
    write_valid := false;
    undefine write;
  endif;

  -- A failed lookup and the one killed behind it swap with the replay
  -- register, so the two alternate until the older one advances.
  requeue := REPLAY & compare_valid & (compare_killed | fail);
  if requeue then
    requeued := compare.request;
  endif;

  if replay_valid then
    compare_valid := true;
    compare_killed := fail;
    compare.request := replay;
    compare.word := tag_word;
  elsif enter then
    compare_valid := true;
    compare_killed := fail;
    compare.request := input;
    compare.word := tag_word;
  elsif !REPLAY & fail then
    compare_valid := true;
  else
    compare_valid := false;
    compare_killed := false;
    undefine compare;
  endif;

  if requeue then
    replay_valid := true;
    replay := requeued;
  else
    replay_valid := false;
    undefine replay;
  endif;

  if accept then
    input_valid := true;
    input.tile := request_in;
    input.version := version[reference(request_in)];
    expected[expected_count] := input;
    expected_count := expected_count + 1;
  elsif enter then
    input_valid := false;
    undefine input;
  endif;
end;
end;

-- DESIGN REVIEW FAULTS
invariant "R1 no victim is still referenced"
  (write_valid & !write.hit) ->
    forall i : 0..ROB_SIZE-1 do
      i < rob_count -> rob[i].way != write.way
    end;

invariant "R2 tag word matches the line state"
  forall w : way_t do
    lines[w].valid -> tag_word[w] = lines[w].tile
  end;

invariant "R6 every hit names its own line"
  (write_valid & write.hit) ->
    (lines[write.way].valid & lines[write.way].tile = write.request.tile);

-- REPLAY
invariant "replay reads in a cycle without a tag write"
  replay_valid -> !write_valid;

invariant "accepted minus returned matches the requests held"
  expected_count = b2i(input_valid) + b2i(compare_valid) + b2i(replay_valid)
                   + b2i(write_valid) + rob_count + window_count;

-- OWNERSHIP
invariant "every queued request names its own line"
  forall i : 0..ROB_SIZE-1 do
    i < rob_count -> (lines[rob[i].way].valid & lines[rob[i].way].tile = rob[i].request.tile)
  end;

invariant "line counts match the reorder buffer"
  forall w : way_t do
    lines[w].count = rob_references(w)
  end;

invariant "one line per tile"
  !(lines[0].valid & lines[1].valid & lines[0].tile = lines[1].tile);

-- DATA
invariant "no stale line open to requests"
  (!stall & !inval_valid & !walk_busy & !drop_valid) ->
    forall w : way_t do
      (lines[w].valid & !lines[w].pending) -> lines[w].data.version = version[reference(lines[w].tile)]
    end;

invariant "no compare sees a line that the walk has yet to clear"
  (compare_valid & !compare_killed) ->
    forall w : way_t do
      (lines[w].valid & !lines[w].pending) -> lines[w].data.version = version[reference(lines[w].tile)]
    end;

-- ORDER AND PROGRESS
-- Order and the samples of each window are checked as the window leaves.
liveness "every accepted request returns its window"
  expected_count = 0 & !stall;
