const
  TILES: 2;
  TRIANGLES: 3;
  CONTEXTS: 2;
  PIECES: 2;
  REPLAY_DEPTH: 3;
  ORDER_DEPTH: 3;
  RECORD_CREDITS: 2;
  TILE_STAGES: 2;
  TILE_QUEUE: 4;
  HOLD_LEVEL: 2;
  STATUS_DEPTH: 3;
  SKID_DEPTH: 2;

  -- flush beat to the last old token in a status queue: spine stage, row
  -- tap, tile input register, the token register that the tile sends in
  -- the flush cycle, row register, status queue write
  DRAIN_CYCLES: 6;
  CROSSING: 2;
  DRAIN_LIMIT: 200;

  KEYS: TRIANGLES * (PIECES + 1) * TILES;

type
  tile_t: 0..TILES-1;
  tri_t: 0..TRIANGLES-1;
  tri_count_t: 0..TRIANGLES;
  piece_t: 0..PIECES;
  ctx_t: 0..CONTEXTS-1;
  bank_t: 0..1;
  bit_t: 0..1;
  gen_t: 0..TRIANGLES;
  credit_t: 0..RECORD_CREDITS;
  key_t: -1..KEYS-1;
  total_t: 0..KEYS;
  version_t: 0..1;
  kind_t: enum { TOKEN_DROP, TOKEN_RECORD, TOKEN_CLIP };
  mask_t: array [tile_t] of boolean;
  outcome_t: array [tile_t] of kind_t;
  versions_t: array [tile_t] of version_t;

  prim_choice_t: enum { PRIM_NONE, CTX0_BOTH, CTX1_BOTH, CTX0_CLIPS, CTX1_SOUTH };
  answer_choice_t: enum { EMPTY, ONE_PIECE, PIECE_OVERFLOWS_AGAIN };
  reissue_choice_t: enum { REISSUE_IDLE, REISSUE_NEXT, ANSWER_EMPTY, ANSWER_ONE_PIECE,
                           ANSWER_OVERFLOWS_AGAIN };
  ahb_choice_t: enum { AHB_NONE, WRITE_CTX0, WRITE_CTX1 };
  write_choice_t: 0..CONTEXTS * TILES;

  -- gen and the versions are check-only: gen is an epoch that never
  -- wraps, a version says which value of a state word was read
  item_t: record
    tri: tri_t;
    piece: piece_t;
    bank: bank_t;
    epoch: bit_t;
    gen: gen_t;
  end;

  beat_kind_t: enum { BEAT_NONE, BEAT_FIRST, BEAT_MIDDLE, BEAT_LAST, BEAT_FLUSH };
  beat_t: record
    kind: beat_kind_t;
    mask: mask_t;
    item: item_t;
  end;

  cfg_t: record
    valid: boolean;
    viewport: tile_t;
    bank: bank_t;
    ctx: ctx_t;
    version: version_t;
  end;

  token_t: record
    valid: boolean;
    kind: kind_t;
    item: item_t;
  end;

  tile_bank_t: record
    ctx: ctx_t;
    version: version_t;
  end;

  tile_state_t: record
    epoch: bit_t;
    gen: gen_t;
    input: beat_t;
    vertices: 0..2;
    assembly: item_t;
    stage: array [0..TILE_STAGES-1] of token_t;
    token: token_t;
    count: 0..TILE_QUEUE;
    records: array [0..TILE_QUEUE-1] of item_t;
    hold: boolean;
    hold_starts: 0..3;
    bank: array [bank_t] of tile_bank_t;
  end;

  status_queue_t: record
    count: 0..STATUS_DEPTH;
    entry: array [0..STATUS_DEPTH-1] of token_t;
  end;

  order_entry_t: record
    item: item_t;
    mask: mask_t;
  end;

  pop_t: enum { POP_NONE, POP_SEND, POP_DISCARD };

  bank_state_t: record
    valid: boolean;
    stale: boolean;
    ctx: ctx_t;
    count: 0..REPLAY_DEPTH + 2;
    version: versions_t;
  end;

  ahb_state_t: enum { AHB_IDLE, AHB_CROSSING, AHB_PENDING, AHB_LANDED, AHB_DONE };
  issue_mode_t: enum { ISSUE_NORMAL, ISSUE_FLUSH, ISSUE_PIECES };
  clip_state_t: enum { CLIP_IDLE, CLIP_REQUEST, CLIP_OUTSTANDING };

  answer_t: record
    pieces: piece_t;
    outcome: array [1..PIECES] of outcome_t;
  end;

var
  -- reference
  tri_mask: array [tri_t] of mask_t;
  tri_outcome: array [tri_t] of outcome_t;
  tri_ctx: array [tri_t] of ctx_t;
  tri_answer: array [tri_t] of answer_t;
  tri_version: array [tri_t] of versions_t;
  tri_sees_new: array [tri_t] of boolean;
  expected: total_t;
  sram_version: array [ctx_t] of versions_t;
  newest_seen: array [ctx_t] of version_t;

  -- input and replay buffer: triangles replay_head .. next_tri-1
  next_tri: tri_count_t;
  replay_head: tri_count_t;
  bound: array [tri_t] of boolean;
  tri_bank: array [tri_t] of bank_t;

  -- issue unit
  issue_mode: issue_mode_t;
  issue_next: tri_count_t;
  issue_epoch: bit_t;
  issue_gen: gen_t;
  issue_beat: beat_t;
  issue_pending: 0..2;
  issue_item: item_t;
  issue_mask: mask_t;
  window: 0..ORDER_DEPTH;
  last_bank: bank_t;
  hold_row: array [tile_t] of boolean;
  hold_spine: boolean;
  clip_signal: boolean;

  -- broadcast and state load buses
  tap: array [tile_t] of beat_t;
  spine: beat_t;
  cfg_out: cfg_t;
  cfg_tap: array [tile_t] of cfg_t;
  cfg_spine: cfg_t;

  tile: array [tile_t] of tile_state_t;

  -- arbiter
  token_row: array [tile_t] of token_t;
  status: array [tile_t] of status_queue_t;
  order_write: order_entry_t;
  order_write_valid: boolean;
  order_count: 0..ORDER_DEPTH;
  order: array [0..ORDER_DEPTH-1] of order_entry_t;
  arbiter_epoch: bit_t;
  arbiter_gen: gen_t;
  arbiter_busy: boolean;
  arbiter_item: item_t;
  arbiter_vector: mask_t;
  grant: array [tile_t] of pop_t;
  grant_item: array [tile_t] of item_t;
  grant_last: array [tile_t] of boolean;
  credits: credit_t;
  retire_valid: boolean;
  retire_bank: bank_t;
  clip_errors: 0..TRIANGLES;

  -- state unit
  bank: array [bank_t] of bank_state_t;
  load_active: boolean;
  load_bank: bank_t;
  load_ctx: ctx_t;
  load_word: tile_t;
  load_waited: boolean;
  ahb: ahb_state_t;
  ahb_ctx: ctx_t;
  ahb_viewport: tile_t;
  ahb_timer: 0..CROSSING;

  -- clip and reissue
  clip_state: clip_state_t;
  clip_tri: tri_t;
  clip_bank: bank_t;
  clip_valid: boolean;
  drain_timer: 0..DRAIN_CYCLES;
  flush_drained: boolean;
  answer_given: boolean;
  answer_next: piece_t;
  answer_taken: boolean;
  reissue_ready: boolean;
  skid_count: 0..SKID_DEPTH;
  skid: array [0..SKID_DEPTH-1] of piece_t;

  -- rasterizer and its scoreboard
  raster_held: credit_t;
  last_key: key_t;
  last_flag: boolean;
  emitted: total_t;

-- reference helpers

function prim_mask(c: prim_choice_t): mask_t;
var m: mask_t;
begin
  m[0] := c != CTX1_SOUTH;
  m[1] := true;
  return m;
end;

function prim_outcome(c: prim_choice_t): outcome_t;
var o: outcome_t;
begin
  o[0] := TOKEN_RECORD;
  o[1] := TOKEN_RECORD;
  if c = CTX0_CLIPS then o[1] := TOKEN_CLIP; endif;
  if c = CTX1_SOUTH then o[0] := TOKEN_DROP; endif;
  return o;
end;

function prim_ctx(c: prim_choice_t): ctx_t;
begin
  if c = CTX1_BOTH | c = CTX1_SOUTH then return 1; endif;
  return 0;
end;

function answer_of(a: answer_choice_t; mask: mask_t): answer_t;
var r: answer_t; first: boolean;
begin
  undefine r;
  switch a
  case EMPTY:
    r.pieces := 0;
  case ONE_PIECE:
    r.pieces := 1;
    for k: tile_t do r.outcome[1][k] := TOKEN_RECORD; endfor;
  case PIECE_OVERFLOWS_AGAIN:
    r.pieces := 2;
    first := true;
    for k: tile_t do
      r.outcome[1][k] := TOKEN_RECORD;
      if mask[k] & first then r.outcome[1][k] := TOKEN_CLIP; first := false; endif;
      r.outcome[2][k] := TOKEN_RECORD;
    endfor;
  endswitch;
  return r;
end;

function overflows(mask: mask_t; outcome: outcome_t): boolean;
begin
  return exists k: tile_t do mask[k] & outcome[k] = TOKEN_CLIP endexists;
end;

function record_count(mask: mask_t; outcome: outcome_t): 0..TILES;
var n: 0..TILES;
begin
  n := 0;
  for k: tile_t do
    if mask[k] & outcome[k] = TOKEN_RECORD then n := n + 1; endif;
  endfor;
  return n;
end;

function item_outcome(item: item_t; k: tile_t): kind_t;
begin
  if item.piece = 0 then return tri_outcome[item.tri][k]; endif;
  return tri_answer[item.tri].outcome[item.piece][k];
end;

function key(item: item_t; k: tile_t): key_t;
begin
  return (item.tri * (PIECES + 1) + item.piece) * TILES + k;
end;

-- data rule: the tile reads the bank that the item was bound to, with the
-- value that was checked at binding
procedure check_bank(k: tile_t; item: item_t);
begin
  assert tile[k].bank[item.bank].ctx = tri_ctx[item.tri] "tile bank holds another context";
  assert tile[k].bank[item.bank].version = tri_version[item.tri][k]
    "tile bank changed under a triangle in flight";
end;

procedure check_binding(t: tri_t; b: bank_t);
begin
  for k: tile_t do
    if ahb != AHB_IDLE & ahb_ctx = tri_ctx[t] & ahb_viewport = k then
      if ahb = AHB_LANDED | ahb = AHB_DONE then
        assert bank[b].version[k] = 1
          "triangle issued after the write landed sees the old value";
      else
        assert bank[b].version[k] = 0
          "triangle issued before the write landed sees the new value";
      endif;
      assert bank[b].version[k] = 1 | !tri_sees_new[t]
        "triangle accepted after the write's OKAY sees the old value";
      assert bank[b].version[k] >= newest_seen[tri_ctx[t]]
        "older value seen after a triangle of the context saw the new one";
      newest_seen[tri_ctx[t]] := bank[b].version[k];
    endif;
  endfor;
  tri_version[t] := bank[b].version;
end;

procedure deliver(item: item_t; k: tile_t; last: boolean);
var n: key_t;
begin
  n := key(item, k);
  assert n > last_key "record out of order or repeated";
  assert tri_mask[item.tri][k] & item_outcome(item, k) = TOKEN_RECORD "record where none was made";
  if item.piece = 0 then
    assert !overflows(tri_mask[item.tri], tri_outcome[item.tri]) "record of a clipped triangle";
  else
    assert !overflows(tri_mask[item.tri], tri_answer[item.tri].outcome[item.piece])
      "record of a piece that overflowed again";
  endif;
  if last_key >= 0 then
    if n / TILES = last_key / TILES then
      assert !last_flag "last flag before the end of a primitive";
    else
      assert last_flag "primitive ended without a last flag";
    endif;
  endif;
  last_key := n;
  last_flag := last;
  assert raster_held < RECORD_CREDITS "record sent without a credit";
  raster_held := raster_held + 1;
  emitted := emitted + 1;
end;

procedure clear_beat(var b: beat_t);
begin
  b.kind := BEAT_NONE;
  undefine b.mask;
  undefine b.item;
end;

procedure clear_token(var t: token_t);
begin
  t.valid := false;
  undefine t.kind;
  undefine t.item;
end;

procedure clear_cfg(var c: cfg_t);
begin
  c.valid := false;
  undefine c.viewport;
  undefine c.bank;
  undefine c.ctx;
  undefine c.version;
end;

procedure record_pop(k: tile_t);
begin
  assert tile[k].count > 0 "out_pop with an empty record queue";
  for i := 0 to TILE_QUEUE - 2 do
    if i + 1 < tile[k].count then tile[k].records[i] := tile[k].records[i + 1]; endif;
  endfor;
  tile[k].count := tile[k].count - 1;
  undefine tile[k].records[tile[k].count];
end;

procedure status_pop(k: tile_t);
begin
  for i := 0 to STATUS_DEPTH - 2 do
    if i + 1 < status[k].count then status[k].entry[i] := status[k].entry[i + 1]; endif;
  endfor;
  status[k].count := status[k].count - 1;
  undefine status[k].entry[status[k].count];
end;

procedure order_pop();
begin
  for i := 0 to ORDER_DEPTH - 2 do
    if i + 1 < order_count then order[i] := order[i + 1]; endif;
  endfor;
  order_count := order_count - 1;
  undefine order[order_count];
end;

function occupancy(k: tile_t): 0..TILE_STAGES + TILE_QUEUE + 3;
var n: 0..TILE_STAGES + TILE_QUEUE + 3;
begin
  n := tile[k].count;
  if tile[k].input.kind = BEAT_FIRST then n := n + 1; endif;
  if tile[k].vertices > 0 then n := n + 1; endif;
  for s := 0 to TILE_STAGES - 1 do
    if tile[k].stage[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function hold_seen(k: tile_t): boolean;
begin
  if k = 0 then return hold_row[0]; endif;
  return hold_spine;
end;

function free_bank(c: ctx_t): -1..1;
begin
  for b: bank_t do
    if bank[b].valid & !bank[b].stale & bank[b].ctx = c then return b; endif;
  endfor;
  return -1;
end;

-- oldest triangle in the replay buffer that was never issued
function first_unbound(): -1..TRIANGLES-1;
begin
  for t := 0 to TRIANGLES - 1 do
    if t >= replay_head & t < next_tri then
      if !bound[t] then return t; endif;
    endif;
  endfor;
  return -1;
end;

function idle(): boolean;
begin
  return next_tri = TRIANGLES & replay_head = TRIANGLES & order_count = 0 &
         !order_write_valid & !arbiter_busy & clip_state = CLIP_IDLE &
         issue_mode = ISSUE_NORMAL & issue_pending = 0 & issue_beat.kind = BEAT_NONE &
         spine.kind = BEAT_NONE & raster_held = 0 & !retire_valid &
         (ahb = AHB_IDLE | ahb = AHB_DONE) &
         forall k: tile_t do
           tap[k].kind = BEAT_NONE & tile[k].input.kind = BEAT_NONE &
           tile[k].vertices = 0 & tile[k].count = 0 & !tile[k].token.valid &
           !token_row[k].valid & status[k].count = 0 & grant[k] = POP_NONE &
           forall s: 0..TILE_STAGES-1 do !tile[k].stage[s].valid endforall
         endforall;
end;

-- one clock cycle

procedure tile_cycle(k: tile_t);
var b: beat_t; t: token_t; pins: beat_t;
begin
  -- out_pop acts on the queue at the pins
  if grant[k] != POP_NONE then
    assert tile[k].count > 0 "grant to an empty record queue";
    assert tile[k].records[0].tri = grant_item[k].tri & tile[k].records[0].piece = grant_item[k].piece &
           tile[k].records[0].gen = grant_item[k].gen
      "out_pop takes another item's record";
    if grant[k] = POP_SEND then deliver(grant_item[k], k, grant_last[k]); endif;
    record_pop(k);
  endif;

  -- token register towards the row
  token_row[k] := tile[k].token;
  clear_token(tile[k].token);

  -- end of the tile pipeline
  t := tile[k].stage[TILE_STAGES - 1];
  if t.valid then
    check_bank(k, t.item);
    t.kind := item_outcome(t.item, k);
    if t.kind = TOKEN_RECORD then
      assert tile[k].count < TILE_QUEUE "tile record queue overflow";
      tile[k].records[tile[k].count] := t.item;
      tile[k].count := tile[k].count + 1;
    endif;
    tile[k].token := t;
  endif;
  for s := TILE_STAGES - 1 to 1 by -1 do
    tile[k].stage[s] := tile[k].stage[s - 1];
  endfor;
  clear_token(tile[k].stage[0]);

  -- input register
  b := tile[k].input;
  switch b.kind
  case BEAT_FLUSH:
    assert b.item.epoch != tile[k].epoch "flush of the current epoch";
    tile[k].epoch := b.item.epoch;
    tile[k].gen := b.item.gen;
    tile[k].vertices := 0;
    undefine tile[k].assembly;
    for s := 0 to TILE_STAGES - 1 do clear_token(tile[k].stage[s]); endfor;
    clear_token(tile[k].token);
    tile[k].count := 0;
    undefine tile[k].records;
  case BEAT_FIRST:
    assert tile[k].vertices = 0 "first vertex inside a triangle";
    assert b.item.epoch = tile[k].epoch & b.item.gen = tile[k].gen
      "tile got a triangle of another epoch";
    check_bank(k, b.item);
    tile[k].assembly := b.item;
    tile[k].vertices := 1;
  case BEAT_MIDDLE:
    assert tile[k].vertices = 1 "second vertex out of place";
    tile[k].vertices := 2;
  case BEAT_LAST:
    assert tile[k].vertices = 2 "third vertex out of place";
    tile[k].stage[0].valid := true;
    tile[k].stage[0].item := tile[k].assembly;
    undefine tile[k].stage[0].kind;
    tile[k].vertices := 0;
    undefine tile[k].assembly;
  else
  endswitch;

  -- pins into the input register, with the starts counted after out_hold
  pins := tap[k];
  if pins.kind = BEAT_FIRST & tile[k].hold then
    assert tile[k].hold_starts < 2 "more than two triangles started after out_hold";
    tile[k].hold_starts := tile[k].hold_starts + 1;
  endif;
  if !tile[k].hold then tile[k].hold_starts := 0; endif;
  tile[k].input := pins;

  -- state load bus
  if cfg_tap[k].valid & cfg_tap[k].viewport = k then
    tile[k].bank[cfg_tap[k].bank].ctx := cfg_tap[k].ctx;
    tile[k].bank[cfg_tap[k].bank].version := cfg_tap[k].version;
  endif;

  tile[k].hold := occupancy(k) >= HOLD_LEVEL;
end;

-- items of an old epoch are dropped where they arrive
procedure status_write(k: tile_t; t: token_t);
begin
  if t.valid then
    if t.item.epoch = arbiter_epoch then
      assert t.item.gen = arbiter_gen "token of an old epoch taken as current";
      assert status[k].count < STATUS_DEPTH "status queue overflow";
      status[k].entry[status[k].count] := t;
      status[k].count := status[k].count + 1;
    else
      assert !flush_drained "old token arrives after the flush drained";
    endif;
  endif;
end;

procedure order_write_cycle(valid: boolean; e: order_entry_t);
begin
  if valid then
    if e.item.epoch = arbiter_epoch then
      assert e.item.gen = arbiter_gen "order entry of an old epoch taken as current";
      assert order_count < ORDER_DEPTH "order queue overflow";
      order[order_count] := e;
      order_count := order_count + 1;
    else
      assert !flush_drained "old order entry arrives after the flush drained";
    endif;
  endif;
end;

procedure retire(item: item_t);
begin
  if item.piece = 0 then
    assert replay_head = item.tri "triangle retired out of order";
    replay_head := replay_head + 1;
    undefine bound[item.tri];
    undefine tri_bank[item.tri];
  endif;
  retire_valid := true;
  retire_bank := item.bank;
  arbiter_busy := false;
  undefine arbiter_item;
  undefine arbiter_vector;
end;

procedure arbiter_cycle();
var granted: 0..2; item: item_t; mask: mask_t; found: boolean; outcome: outcome_t; last: boolean;
begin
  for k: tile_t do
    grant[k] := POP_NONE;
    undefine grant_item[k];
    grant_last[k] := false;
  endfor;
  retire_valid := false;
  retire_bank := 0;
  clip_signal := false;

  -- grant the two lowest requests against record credits
  granted := 0;
  if arbiter_busy then
    for k: tile_t do
      if arbiter_vector[k] & granted < 2 & credits > 0 then
        grant[k] := POP_SEND;
        grant_item[k] := arbiter_item;
        credits := credits - 1;
        arbiter_vector[k] := false;
        granted := granted + 1;
        grant_last[k] := forall j: tile_t do !arbiter_vector[j] endforall;
      elsif arbiter_vector[k] then
        granted := 2;
      endif;
    endfor;
    if forall j: tile_t do !arbiter_vector[j] endforall then
      retire(arbiter_item);
    endif;
  endif;

  -- the next vector loads in the same cycle once every token is in
  if !arbiter_busy & order_count > 0 then
    item := order[0].item;
    mask := order[0].mask;
    if forall k: tile_t do !mask[k] | status[k].count > 0 endforall then
      assert item.gen = arbiter_gen "order entry of an old epoch taken as current";
      found := false;
      for k: tile_t do
        if mask[k] then
          assert status[k].entry[0].item.tri = item.tri & status[k].entry[0].item.piece = item.piece
            "status token out of step with the order queue";
          outcome[k] := status[k].entry[0].kind;
          if outcome[k] = TOKEN_CLIP then found := true; endif;
        else
          outcome[k] := TOKEN_DROP;
        endif;
      endfor;
      if found & item.piece = 0 then
        -- clip: everything queued belongs to the old epoch now
        assert clip_state = CLIP_IDLE & issue_mode = ISSUE_NORMAL "second clip while one is open";
        arbiter_epoch := 1 - arbiter_epoch;
        arbiter_gen := arbiter_gen + 1;
        for k: tile_t do
          status[k].count := 0;
          undefine status[k].entry;
        endfor;
        order_count := 0;
        undefine order;
        clip_signal := true;
        flush_drained := false;
        clip_state := CLIP_REQUEST;
        clip_tri := item.tri;
        clip_bank := item.bank;
      else
        for k: tile_t do
          if mask[k] then status_pop(k); endif;
        endfor;
        order_pop();
        if found then
          -- a piece that overflowed again leaves its records unsent
          for k: tile_t do
            if mask[k] & outcome[k] = TOKEN_RECORD then
              grant[k] := POP_DISCARD;
              grant_item[k] := item;
            endif;
          endfor;
          clip_errors := clip_errors + 1;
          retire(item);
        else
          arbiter_busy := true;
          arbiter_item := item;
          for k: tile_t do
            arbiter_vector[k] := mask[k] & outcome[k] = TOKEN_RECORD;
          endfor;
          if forall j: tile_t do !arbiter_vector[j] endforall then
            retire(item);
          endif;
        endif;
      endif;
    endif;
  endif;
end;

procedure start_item(item: item_t; mask: mask_t);
begin
  issue_beat.kind := BEAT_FIRST;
  issue_beat.mask := mask;
  issue_beat.item := item;
  issue_pending := 2;
  issue_item := item;
  issue_mask := mask;
  order_write.item := item;
  order_write.mask := mask;
  order_write_valid := true;
  assert window < ORDER_DEPTH "order window overflow";
  window := window + 1;
  last_bank := item.bank;
end;

function tiles_open(mask: mask_t): boolean;
begin
  return forall k: tile_t do !mask[k] | !hold_seen(k) endforall;
end;

procedure issue_cycle(retired: boolean; clip_found: boolean);
var item: item_t; t: tri_t; b: -1..1;
begin
  clear_beat(issue_beat);
  order_write_valid := false;
  undefine order_write;
  if clip_found then issue_mode := ISSUE_FLUSH; endif;
  if retired then
    assert window > 0 "order window underflow";
    window := window - 1;
  endif;

  if issue_pending > 0 then
    -- the rest of a triangle goes out whatever out_hold says
    issue_beat.mask := issue_mask;
    issue_beat.item := issue_item;
    if issue_pending = 2 then
      issue_beat.kind := BEAT_MIDDLE;
    else
      issue_beat.kind := BEAT_LAST;
      undefine issue_item;
      undefine issue_mask;
    endif;
    issue_pending := issue_pending - 1;
  elsif issue_mode = ISSUE_FLUSH then
    issue_epoch := 1 - issue_epoch;
    issue_gen := issue_gen + 1;
    issue_beat.kind := BEAT_FLUSH;
    for k: tile_t do issue_beat.mask[k] := true; endfor;
    undefine issue_beat.item;
    issue_beat.item.epoch := issue_epoch;
    issue_beat.item.gen := issue_gen;
    issue_next := clip_tri + 1;
    window := 0;
    drain_timer := DRAIN_CYCLES;
    issue_mode := ISSUE_PIECES;
  elsif issue_mode = ISSUE_PIECES then
    if skid_count > 0 & window < ORDER_DEPTH & tiles_open(tri_mask[clip_tri]) then
      item.tri := clip_tri;
      item.piece := skid[0];
      item.bank := clip_bank;
      item.epoch := issue_epoch;
      item.gen := issue_gen;
      start_item(item, tri_mask[clip_tri]);
      for i := 0 to SKID_DEPTH - 2 do
        if i + 1 < skid_count then skid[i] := skid[i + 1]; endif;
      endfor;
      skid_count := skid_count - 1;
      undefine skid[skid_count];
    endif;
  elsif issue_next < next_tri & window < ORDER_DEPTH then
    t := issue_next;
    if tiles_open(tri_mask[t]) then
      if !bound[t] then
        b := free_bank(tri_ctx[t]);
        if b >= 0 then
          bound[t] := true;
          tri_bank[t] := b;
          bank[b].count := bank[b].count + 1;
          check_binding(t, b);
        endif;
      endif;
      if bound[t] then
        item.tri := t;
        item.piece := 0;
        item.bank := tri_bank[t];
        item.epoch := issue_epoch;
        item.gen := issue_gen;
        start_item(item, tri_mask[t]);
        issue_next := issue_next + 1;
      endif;
    endif;
  endif;
end;

procedure state_cycle(retired: boolean; retired_bank: bank_t);
var t: -1..TRIANGLES-1; target: bank_t; c: ctx_t; land: boolean;
begin
  clear_cfg(cfg_out);
  if retired then
    assert bank[retired_bank].count > 0 "bank count underflow";
    bank[retired_bank].count := bank[retired_bank].count - 1;
  endif;

  -- a load sends one tile's word a cycle
  land := false;
  if load_active then
    cfg_out.valid := true;
    cfg_out.viewport := load_word;
    cfg_out.bank := load_bank;
    cfg_out.ctx := load_ctx;
    cfg_out.version := sram_version[load_ctx][load_word];
    bank[load_bank].version[load_word] := sram_version[load_ctx][load_word];
    if load_word = TILES - 1 then
      load_active := false;
      bank[load_bank].valid := true;
      undefine load_word;
      undefine load_ctx;
      undefine load_bank;
    else
      load_word := load_word + 1;
    endif;
  else
    -- a write waits until every triangle accepted before it reached this
    -- domain has taken its bank, and loads for those triangles go first
    t := first_unbound();
    if t >= 0 then
      c := tri_ctx[t];
      target := 1 - last_bank;
      if free_bank(c) < 0 & bank[target].count = 0 then
        -- otherwise a load goes ahead of a waiting write unless that write
        -- has already waited for one load or is to the same context
        if ahb = AHB_PENDING & (load_waited | ahb_ctx = c) then
          land := true;
        else
          if ahb = AHB_PENDING then load_waited := true; endif;
          load_active := true;
          load_bank := target;
          load_ctx := c;
          load_word := 0;
          bank[target].valid := false;
          bank[target].stale := false;
          bank[target].ctx := c;
          undefine bank[target].version;
        endif;
      endif;
    endif;
    if ahb = AHB_PENDING & !load_active then land := true; endif;
  endif;

  -- the write lands in the sram and marks stale every bank with its context
  if land then
    sram_version[ahb_ctx][ahb_viewport] := 1;
    for b: bank_t do
      if (bank[b].valid | (load_active & load_bank = b)) & bank[b].ctx = ahb_ctx then
        bank[b].stale := true;
      endif;
    endfor;
    ahb := AHB_LANDED;
    load_waited := false;
  endif;
end;

procedure clip_cycle(clip_ready: boolean; answer: answer_choice_t; offer: boolean);
var space: boolean; last: boolean;
begin
  if drain_timer > 0 then
    drain_timer := drain_timer - 1;
    if drain_timer = 0 then flush_drained := true; endif;
  endif;

  -- request: one transfer stands for the three vertices
  if clip_valid & clip_ready then
    assert replay_head = clip_tri "clip of a triangle that is not the oldest";
    replay_head := replay_head + 1;
    undefine bound[clip_tri];
    undefine tri_bank[clip_tri];
    clip_valid := false;
    clip_state := CLIP_OUTSTANDING;
  elsif clip_state = CLIP_REQUEST & issue_mode = ISSUE_PIECES then
    clip_valid := true;
  endif;

  -- the skid buffer must take a transfer that is on its way when the
  -- registered reissue_ready falls
  space := skid_count = 0;

  -- answer: one transfer stands for a piece
  if offer & reissue_ready then
    assert clip_state = CLIP_OUTSTANDING & !answer_taken "reissue transfer while no clip is outstanding";
    if !answer_given then
      tri_answer[clip_tri] := answer_of(answer, tri_mask[clip_tri]);
      for i := 1 to PIECES do
        if i <= tri_answer[clip_tri].pieces then
          if !overflows(tri_mask[clip_tri], tri_answer[clip_tri].outcome[i]) then
            expected := expected + record_count(tri_mask[clip_tri], tri_answer[clip_tri].outcome[i]);
          endif;
        endif;
      endfor;
      answer_given := true;
      answer_next := 1;
    endif;
    if tri_answer[clip_tri].pieces = 0 then
      last := true;
    else
      assert skid_count < SKID_DEPTH "reissue skid buffer overflow";
      -- a piece holds the bank from the transfer that brings it in
      bank[clip_bank].count := bank[clip_bank].count + 1;
      skid[skid_count] := answer_next;
      last := answer_next = tri_answer[clip_tri].pieces;
      skid_count := skid_count + 1;
      if !last then answer_next := answer_next + 1; endif;
    endif;
    if last then
      answer_taken := true;
      undefine answer_next;
      -- the clipped triangle gives up its bank with the last transfer
      assert bank[clip_bank].count > 0 "bank count underflow";
      bank[clip_bank].count := bank[clip_bank].count - 1;
    endif;
  endif;
  -- reissue_ready is a register whose next state sees reissue_valid and
  -- reissue_last on the pins, so that it is low right after the last transfer
  reissue_ready := clip_state = CLIP_OUTSTANDING & !answer_taken & flush_drained &
                   issue_mode = ISSUE_PIECES & space;

  -- younger triangles resume once the answer is in and issued
  if issue_mode = ISSUE_PIECES & answer_taken & skid_count = 0 & issue_pending = 0 then
    issue_mode := ISSUE_NORMAL;
    clip_state := CLIP_IDLE;
    undefine clip_tri;
    undefine clip_bank;
    answer_given := false;
    answer_taken := false;
  endif;
end;

procedure cycle(p: prim_choice_t; returned: credit_t; clip_ready: boolean;
                offer: boolean; answer: answer_choice_t; write: write_choice_t);
var pins_hold: array [tile_t] of boolean; row_token: array [tile_t] of token_t;
    order_in: order_entry_t; order_in_valid: boolean; retired: boolean;
    retired_bank: bank_t; clip_found: boolean;
begin
  -- primitive input
  if p != PRIM_NONE then
    tri_mask[next_tri] := prim_mask(p);
    tri_outcome[next_tri] := prim_outcome(p);
    tri_ctx[next_tri] := prim_ctx(p);
    bound[next_tri] := false;
    tri_sees_new[next_tri] := ahb = AHB_DONE;
    if !overflows(tri_mask[next_tri], tri_outcome[next_tri]) then
      expected := expected + record_count(tri_mask[next_tri], tri_outcome[next_tri]);
    endif;
    next_tri := next_tri + 1;
  endif;

  -- rasterizer credits
  raster_held := raster_held - returned;
  credits := credits + returned;

  -- ahb write: address phase and clock crossing, with the OKAY taken as
  -- early as it can come, in the cycle after the landing
  switch ahb
  case AHB_IDLE:
    if write > 0 then
      ahb := AHB_CROSSING;
      ahb_ctx := (write - 1) / TILES;
      ahb_viewport := (write - 1) % TILES;
      ahb_timer := CROSSING;
    endif;
  case AHB_CROSSING:
    if ahb_timer > 1 then
      ahb_timer := ahb_timer - 1;
    else
      ahb := AHB_PENDING;
      undefine ahb_timer;
    endif;
  case AHB_LANDED:
    ahb := AHB_DONE;
  else
  endswitch;

  -- register outputs that this cycle's logic reads after they change
  for k: tile_t do
    pins_hold[k] := tile[k].hold;
    row_token[k] := token_row[k];
  endfor;
  order_in := order_write;
  order_in_valid := order_write_valid;
  retired := retire_valid;
  retired_bank := retire_bank;
  clip_found := clip_signal;

  for k: tile_t do tile_cycle(k); endfor;

  -- broadcast and state load buses, one spine stage to the south row
  tap[0] := issue_beat;
  if tap[0].kind != BEAT_NONE & !tap[0].mask[0] then clear_beat(tap[0]); endif;
  tap[1] := spine;
  if tap[1].kind != BEAT_NONE & !tap[1].mask[1] then clear_beat(tap[1]); endif;
  spine := issue_beat;
  cfg_tap[0] := cfg_out;
  cfg_tap[1] := cfg_spine;
  cfg_spine := cfg_out;

  arbiter_cycle();
  for k: tile_t do status_write(k, row_token[k]); endfor;
  order_write_cycle(order_in_valid, order_in);

  issue_cycle(retired, clip_found);
  state_cycle(retired, retired_bank);
  clip_cycle(clip_ready, answer, offer);

  -- out_hold returns through the row register and, for the south row, the spine
  hold_spine := hold_row[1];
  for k: tile_t do hold_row[k] := pins_hold[k]; endfor;
end;

startstate
begin
  undefine tri_mask;
  undefine tri_outcome;
  undefine tri_ctx;
  undefine tri_answer;
  undefine tri_version;
  undefine tri_sees_new;
  expected := 0;
  for c: ctx_t do
    for k: tile_t do sram_version[c][k] := 0; endfor;
    newest_seen[c] := 0;
  endfor;
  next_tri := 0;
  replay_head := 0;
  undefine bound;
  undefine tri_bank;
  issue_mode := ISSUE_NORMAL;
  issue_next := 0;
  issue_epoch := 0;
  issue_gen := 0;
  clear_beat(issue_beat);
  issue_pending := 0;
  undefine issue_item;
  undefine issue_mask;
  window := 0;
  last_bank := 1;
  hold_spine := false;
  clip_signal := false;
  clear_beat(spine);
  clear_cfg(cfg_out);
  clear_cfg(cfg_spine);
  for k: tile_t do
    hold_row[k] := false;
    clear_beat(tap[k]);
    clear_cfg(cfg_tap[k]);
    tile[k].epoch := 0;
    tile[k].gen := 0;
    clear_beat(tile[k].input);
    tile[k].vertices := 0;
    undefine tile[k].assembly;
    for s := 0 to TILE_STAGES - 1 do clear_token(tile[k].stage[s]); endfor;
    clear_token(tile[k].token);
    tile[k].count := 0;
    undefine tile[k].records;
    tile[k].hold := false;
    tile[k].hold_starts := 0;
    undefine tile[k].bank;
    clear_token(token_row[k]);
    status[k].count := 0;
    undefine status[k].entry;
    grant[k] := POP_NONE;
    undefine grant_item[k];
    grant_last[k] := false;
  endfor;
  undefine order_write;
  order_write_valid := false;
  order_count := 0;
  undefine order;
  arbiter_epoch := 0;
  arbiter_gen := 0;
  arbiter_busy := false;
  undefine arbiter_item;
  undefine arbiter_vector;
  credits := RECORD_CREDITS;
  retire_valid := false;
  retire_bank := 0;
  clip_errors := 0;
  for b: bank_t do
    bank[b].valid := false;
    bank[b].stale := false;
    undefine bank[b].ctx;
    bank[b].count := 0;
    undefine bank[b].version;
  endfor;
  load_active := false;
  undefine load_bank;
  undefine load_ctx;
  undefine load_word;
  load_waited := false;
  ahb := AHB_IDLE;
  undefine ahb_ctx;
  undefine ahb_viewport;
  undefine ahb_timer;
  clip_state := CLIP_IDLE;
  undefine clip_tri;
  undefine clip_bank;
  clip_valid := false;
  drain_timer := 0;
  flush_drained := true;
  answer_given := false;
  undefine answer_next;
  answer_taken := false;
  reissue_ready := false;
  skid_count := 0;
  undefine skid;
  raster_held := 0;
  last_key := -1;
  last_flag := false;
  emitted := 0;
end;

function answer_for(r: reissue_choice_t): answer_choice_t;
begin
  if r = ANSWER_ONE_PIECE then return ONE_PIECE; endif;
  if r = ANSWER_OVERFLOWS_AGAIN then return PIECE_OVERFLOWS_AGAIN; endif;
  return EMPTY;
end;

function write_for(a: ahb_choice_t): write_choice_t
begin
  -- writes go to the south viewport, the one furthest from the state unit
  switch a
  case WRITE_CTX0: return 2;
  case WRITE_CTX1: return 4;
  else return 0;
  endswitch;
end;

function prim_allowed(p: prim_choice_t): boolean;
begin
  return p = PRIM_NONE | (next_tri < TRIANGLES & next_tri - replay_head < REPLAY_DEPTH);
end;

function reissue_allowed(r: reissue_choice_t): boolean;
begin
  if r = REISSUE_IDLE then return true; endif;
  return clip_state = CLIP_OUTSTANDING & !answer_taken & (answer_given = (r = REISSUE_NEXT));
end;

function ahb_allowed(a: ahb_choice_t): boolean;
begin
  if a = AHB_NONE then return true; endif;
  return ahb = AHB_IDLE;
end;

ruleset p: prim_choice_t; returned: credit_t; clip_ready: boolean;
        r: reissue_choice_t; a: ahb_choice_t do
  rule "clock"
    prim_allowed(p) & returned <= raster_held & (!clip_ready | clip_valid) &
    reissue_allowed(r) & ahb_allowed(a)
  ==>
  begin
    cycle(p, returned, clip_ready, r != REISSUE_IDLE, answer_for(r), write_for(a));
  end;
endruleset;

-- deadlock check: from every state a willing environment (a new triangle
-- whenever there is room, credits back at once, the clipper always ready
-- with an empty answer) ends the run
rule "willing environment ends the run"
  !idle()
==>
var n: 0..DRAIN_LIMIT; p: prim_choice_t; r: reissue_choice_t;
begin
  n := 0;
  while !idle() & n < DRAIN_LIMIT do
    p := PRIM_NONE;
    if prim_allowed(CTX0_BOTH) then p := CTX0_BOTH; endif;
    r := REISSUE_IDLE;
    if reissue_allowed(REISSUE_NEXT) then r := REISSUE_NEXT; endif;
    if reissue_allowed(ANSWER_EMPTY) then r := ANSWER_EMPTY; endif;
    cycle(p, raster_held, clip_valid, r != REISSUE_IDLE, answer_for(r), 0);
    n := n + 1;
  endwhile;
  assert idle() "the run does not end under a willing environment";
end;


invariant "every record leaves exactly once"
  idle() -> (emitted = expected & credits = RECORD_CREDITS & (last_key < 0 | last_flag));

function in_flight(): 0..TILES;
var n: 0..TILES;
begin
  n := 0;
  for k: tile_t do
    if grant[k] = POP_SEND then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "credits are conserved"
  credits + in_flight() + raster_held = RECORD_CREDITS;


invariant "reissue_ready only while a clip is outstanding"
  reissue_ready -> (clip_state = CLIP_OUTSTANDING & !answer_taken);
