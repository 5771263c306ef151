const
  TILES: 2;
  TRIANGLES: 4;
  PIECES: 2;
  REPLAY_DEPTH: 3;
  ORDER_DEPTH: 3;
  RECORD_CREDITS: 2;
  TILE_ROOM: 2;
  BUS_DEPTH: 4;
  TOKEN_DEPTH: 6;
  SKID_DEPTH: 2;
  KEYS: TRIANGLES * (PIECES + 1) * TILES;

type
  tile_t: 0..TILES-1;
  tri_t: 0..TRIANGLES-1;
  tri_count_t: 0..TRIANGLES;
  piece_t: 0..PIECES;
  bit_t: 0..1;
  gen_t: 0..TRIANGLES;
  credit_t: 0..RECORD_CREDITS;
  key_t: -1..KEYS-1;
  total_t: 0..KEYS;
  errors_t: 0..TRIANGLES * PIECES;
  kind_t: enum { TOKEN_DROP, TOKEN_RECORD, TOKEN_CLIP };
  mask_t: array [tile_t] of boolean;
  outcome_t: array [tile_t] of kind_t;

  -- gen is a check-only copy of the epoch that never wraps
  item_t: record
    tri: tri_t;
    piece: piece_t;
    epoch: bit_t;
    gen: gen_t;
  end;

  bus_kind_t: enum { BUS_TRIANGLE, BUS_FLUSH };
  bus_entry_t: record
    kind: bus_kind_t;
    item: item_t;
  end;
  bus_t: record
    count: 0..BUS_DEPTH;
    entry: array [0..BUS_DEPTH-1] of bus_entry_t;
  end;

  token_entry_t: record
    kind: kind_t;
    item: item_t;
  end;
  token_queue_t: record
    count: 0..TOKEN_DEPTH;
    entry: array [0..TOKEN_DEPTH-1] of token_entry_t;
  end;

  record_queue_t: record
    count: 0..TILE_ROOM;
    entry: array [0..TILE_ROOM-1] of item_t;
  end;

  order_entry_t: record
    item: item_t;
    mask: mask_t;
  end;
  order_queue_t: record
    count: 0..ORDER_DEPTH;
    entry: array [0..ORDER_DEPTH-1] of order_entry_t;
  end;

  tile_state_t: record
    epoch: bit_t;
    gen: gen_t;
    records: record_queue_t;
  end;

  issue_mode_t: enum { ISSUE_NORMAL, ISSUE_FLUSH, ISSUE_PIECES };
  clip_state_t: enum { CLIP_IDLE, CLIP_FOUND, CLIP_OUTSTANDING };

  -- triangles a source can send: tag and what each tile decides
  choice_t: enum { BOTH_RECORD, FIRST_DROPS, FIRST_ONLY, SECOND_CLIPS,
                   SECOND_ONLY_CLIPS, NONE_SELECTED };
  answer_choice_t: enum { EMPTY, ONE_PIECE, PIECE_OVERFLOWS_AGAIN };

  answer_t: record
    pieces: piece_t;
    outcome: array [1..PIECES] of outcome_t;
  end;

var
  -- reference: what every triangle and piece decides in each tile
  next_tri: tri_count_t;
  tri_mask: array [tri_t] of mask_t;
  tri_outcome: array [tri_t] of outcome_t;
  tri_answer: array [tri_t] of answer_t;
  expected: total_t;

  -- replay buffer holds triangles replay_head .. next_tri-1
  replay_head: tri_count_t;

  -- issue unit
  issue_mode: issue_mode_t;
  issue_next: tri_count_t;
  issue_epoch: bit_t;
  issue_gen: gen_t;

  bus: array [tile_t] of bus_t;
  tile: array [tile_t] of tile_state_t;
  tokens: array [tile_t] of token_queue_t;
  order: order_queue_t;

  -- arbiter
  arbiter_epoch: bit_t;
  arbiter_gen: gen_t;
  arbiter_busy: boolean;
  arbiter_item: item_t;
  arbiter_vector: mask_t;
  credits: credit_t;
  clip_errors: errors_t;

  -- clip and reissue
  clip_state: clip_state_t;
  clip_tri: tri_t;
  clip_sent: boolean;
  answer_given: boolean;
  answer_next: piece_t;
  skid_count: 0..SKID_DEPTH;
  skid: array [0..SKID_DEPTH-1] of piece_t;
  skid_last: boolean;
  answer_taken: boolean;

  -- rasterizer and its scoreboard
  raster_held: credit_t;
  last_key: key_t;
  last_flag: boolean;
  emitted: total_t;

function choice_mask(c: choice_t): mask_t;
var m: mask_t;
begin
  m[0] := c = BOTH_RECORD | c = FIRST_DROPS | c = FIRST_ONLY | c = SECOND_CLIPS;
  m[1] := c = BOTH_RECORD | c = FIRST_DROPS | c = SECOND_CLIPS | c = SECOND_ONLY_CLIPS;
  return m;
end;

function choice_outcome(c: choice_t): outcome_t;
var o: outcome_t;
begin
  o[0] := TOKEN_RECORD;
  o[1] := TOKEN_RECORD;
  switch c
  case FIRST_DROPS: o[0] := TOKEN_DROP;
  case FIRST_ONLY: o[1] := TOKEN_DROP;
  case SECOND_CLIPS: o[1] := TOKEN_CLIP;
  case SECOND_ONLY_CLIPS: o[0] := TOKEN_DROP; o[1] := TOKEN_CLIP;
  case NONE_SELECTED: o[0] := TOKEN_DROP; o[1] := TOKEN_DROP;
  else
  endswitch;
  return o;
end;

-- the second answer holds a piece that overflows again in the lowest
-- selected tile and then a good piece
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

function key(item: item_t; k: tile_t): key_t;
begin
  return (item.tri * (PIECES + 1) + item.piece) * TILES + k;
end;

function item_outcome(item: item_t; k: tile_t): kind_t;
begin
  if item.piece = 0 then
    return tri_outcome[item.tri][k];
  else
    return tri_answer[item.tri].outcome[item.piece][k];
  endif;
end;

-- fifo helpers

procedure bus_push(var q: bus_t; e: bus_entry_t);
begin
  assert q.count < BUS_DEPTH "broadcast bus overflow";
  q.entry[q.count] := e;
  q.count := q.count + 1;
end;

procedure bus_pop(var q: bus_t);
begin
  for i := 0 to BUS_DEPTH - 2 do
    if i + 1 < q.count then q.entry[i] := q.entry[i + 1]; endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure token_push(var q: token_queue_t; e: token_entry_t);
begin
  assert q.count < TOKEN_DEPTH "status queue overflow";
  q.entry[q.count] := e;
  q.count := q.count + 1;
end;

procedure token_pop(var q: token_queue_t);
begin
  for i := 0 to TOKEN_DEPTH - 2 do
    if i + 1 < q.count then q.entry[i] := q.entry[i + 1]; endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure record_push(var q: record_queue_t; e: item_t);
begin
  assert q.count < TILE_ROOM "tile record queue overflow";
  q.entry[q.count] := e;
  q.count := q.count + 1;
end;

procedure record_pop(var q: record_queue_t);
begin
  for i := 0 to TILE_ROOM - 2 do
    if i + 1 < q.count then q.entry[i] := q.entry[i + 1]; endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure order_push(var q: order_queue_t; e: order_entry_t);
begin
  assert q.count < ORDER_DEPTH "order queue overflow";
  q.entry[q.count] := e;
  q.count := q.count + 1;
end;

procedure order_pop(var q: order_queue_t);
begin
  for i := 0 to ORDER_DEPTH - 2 do
    if i + 1 < q.count then q.entry[i] := q.entry[i + 1]; endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

-- a tile takes a new triangle only while it has room for its record, which
-- stands in for out_hold here, and the pipeline model checks the real signal
function tile_room(k: tile_t): boolean;
var n: 0..BUS_DEPTH + TILE_ROOM;
begin
  n := tile[k].records.count;
  for i := 0 to BUS_DEPTH - 1 do
    if i < bus[k].count then
      if bus[k].entry[i].kind = BUS_TRIANGLE then n := n + 1; endif;
    endif;
  endfor;
  return n < TILE_ROOM;
end;

function issue_room(mask: mask_t): boolean;
begin
  return order.count < ORDER_DEPTH &
         forall k: tile_t do !mask[k] | (tile_room(k) & bus[k].count < BUS_DEPTH) endforall;
end;

procedure issue(item: item_t; mask: mask_t);
var e: bus_entry_t; o: order_entry_t;
begin
  e.kind := BUS_TRIANGLE;
  e.item := item;
  for k: tile_t do
    if mask[k] then bus_push(bus[k], e); endif;
  endfor;
  o.item := item;
  o.mask := mask;
  order_push(order, o);
end;

-- the flush has drained when every tile has taken it and no item of an
-- older epoch is left in a status queue or the order queue, and the
-- pipeline model checks the fixed wait that stands for this
function drained(): boolean;
begin
  return issue_gen = arbiter_gen &
         (forall k: tile_t do
            tile[k].gen = issue_gen &
            (forall i: 0..TOKEN_DEPTH-1 do
               i >= tokens[k].count | tokens[k].entry[i].item.gen = arbiter_gen
             endforall)
          endforall) &
         (forall i: 0..ORDER_DEPTH-1 do
            i >= order.count | order.entry[i].item.gen = arbiter_gen
          endforall);
end;

function reissue_ready(): boolean;
begin
  return clip_state = CLIP_OUTSTANDING & !answer_taken & drained() &
         skid_count < SKID_DEPTH;
end;

procedure deliver(item: item_t; k: tile_t; last: boolean);
var n: key_t;
begin
  n := key(item, k);
  assert n > last_key "record out of order or repeated";
  assert tri_mask[item.tri][k] "record for a viewport that was not selected";
  assert item_outcome(item, k) = TOKEN_RECORD "record where the tile decided none";
  if item.piece = 0 then
    assert !overflows(tri_mask[item.tri], tri_outcome[item.tri])
      "record of a clipped triangle";
  else
    assert overflows(tri_mask[item.tri], tri_outcome[item.tri])
      "piece of a triangle that was not clipped";
    assert item.piece <= tri_answer[item.tri].pieces "piece beyond the answer";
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

procedure retire(item: item_t);
begin
  if item.piece = 0 then
    assert replay_head = item.tri "triangle retired out of order";
    replay_head := replay_head + 1;
  endif;
  arbiter_busy := false;
  undefine arbiter_item;
  undefine arbiter_vector;
end;

function idle(): boolean;
begin
  return next_tri = TRIANGLES & replay_head = TRIANGLES & order.count = 0 &
         !arbiter_busy & clip_state = CLIP_IDLE & skid_count = 0 &
         issue_mode = ISSUE_NORMAL & raster_held = 0 &
         forall k: tile_t do
           bus[k].count = 0 & tokens[k].count = 0 & tile[k].records.count = 0
         endforall;
end;

startstate
begin
  next_tri := 0;
  undefine tri_mask;
  undefine tri_outcome;
  undefine tri_answer;
  expected := 0;
  replay_head := 0;
  issue_mode := ISSUE_NORMAL;
  issue_next := 0;
  issue_epoch := 0;
  issue_gen := 0;
  for k: tile_t do
    bus[k].count := 0;
    undefine bus[k].entry;
    tile[k].epoch := 0;
    tile[k].gen := 0;
    tile[k].records.count := 0;
    undefine tile[k].records.entry;
    tokens[k].count := 0;
    undefine tokens[k].entry;
  endfor;
  order.count := 0;
  undefine order.entry;
  arbiter_epoch := 0;
  arbiter_gen := 0;
  arbiter_busy := false;
  undefine arbiter_item;
  undefine arbiter_vector;
  credits := RECORD_CREDITS;
  clip_errors := 0;
  clip_state := CLIP_IDLE;
  undefine clip_tri;
  clip_sent := false;
  answer_given := false;
  undefine answer_next;
  skid_count := 0;
  undefine skid;
  skid_last := false;
  answer_taken := false;
  raster_held := 0;
  last_key := -1;
  last_flag := false;
  emitted := 0;
end;

-- primitive input: a new triangle with its tag and what each tile decides

ruleset c: choice_t do
  rule "prim accept"
    next_tri < TRIANGLES & next_tri - replay_head < REPLAY_DEPTH
  ==>
  begin
    tri_mask[next_tri] := choice_mask(c);
    tri_outcome[next_tri] := choice_outcome(c);
    if !overflows(tri_mask[next_tri], tri_outcome[next_tri]) then
      expected := expected + record_count(tri_mask[next_tri], tri_outcome[next_tri]);
    endif;
    next_tri := next_tri + 1;
  end;
endruleset;

-- issue unit

rule "issue triangle"
  issue_mode = ISSUE_NORMAL & issue_next < next_tri & issue_room(tri_mask[issue_next])
==>
var item: item_t;
begin
  item.tri := issue_next;
  item.piece := 0;
  item.epoch := issue_epoch;
  item.gen := issue_gen;
  issue(item, tri_mask[issue_next]);
  issue_next := issue_next + 1;
end;

-- the flush goes behind the last vertex of the triangle in progress, to
-- every tile, whatever its out_hold says
rule "issue flush"
  issue_mode = ISSUE_FLUSH & forall k: tile_t do bus[k].count < BUS_DEPTH endforall
==>
var e: bus_entry_t;
begin
  issue_epoch := 1 - issue_epoch;
  issue_gen := issue_gen + 1;
  e.kind := BUS_FLUSH;
  e.item.tri := clip_tri;
  e.item.piece := 0;
  e.item.epoch := issue_epoch;
  e.item.gen := issue_gen;
  for k: tile_t do
    bus_push(bus[k], e);
  endfor;
  issue_next := clip_tri + 1;
  issue_mode := ISSUE_PIECES;
end;

rule "issue piece"
  issue_mode = ISSUE_PIECES & skid_count > 0 & issue_room(tri_mask[clip_tri])
==>
var item: item_t;
begin
  assert drained() "piece issued before the flush drained";
  item.tri := clip_tri;
  item.piece := skid[0];
  item.epoch := issue_epoch;
  item.gen := issue_gen;
  issue(item, tri_mask[clip_tri]);
  for i := 0 to SKID_DEPTH - 2 do
    if i + 1 < skid_count then skid[i] := skid[i + 1]; endif;
  endfor;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
end;

-- younger triangles resume once the answer is complete and issued
rule "resume after clip"
  issue_mode = ISSUE_PIECES & answer_taken & skid_count = 0
==>
begin
  issue_mode := ISSUE_NORMAL;
  clip_state := CLIP_IDLE;
  undefine clip_tri;
  clip_sent := false;
  answer_given := false;
  undefine answer_next;
  answer_taken := false;
end;

-- tiles

ruleset k: tile_t do
  rule "tile takes triangle"
    bus[k].count > 0 & bus[k].entry[0].kind = BUS_TRIANGLE
  ==>
  var item: item_t; t: token_entry_t;
  begin
    item := bus[k].entry[0].item;
    assert item.epoch = tile[k].epoch & item.gen = tile[k].gen
      "tile got a triangle of another epoch";
    t.item := item;
    t.kind := item_outcome(item, k);
    if t.kind = TOKEN_RECORD then record_push(tile[k].records, item); endif;
    token_push(tokens[k], t);
    bus_pop(bus[k]);
  end;

  rule "tile takes flush"
    bus[k].count > 0 & bus[k].entry[0].kind = BUS_FLUSH
  ==>
  begin
    assert bus[k].entry[0].item.epoch != tile[k].epoch "flush of the current epoch";
    tile[k].epoch := bus[k].entry[0].item.epoch;
    tile[k].gen := bus[k].entry[0].item.gen;
    tile[k].records.count := 0;
    undefine tile[k].records.entry;
    bus_pop(bus[k]);
  end;

  rule "arbiter drops old token"
    tokens[k].count > 0 & tokens[k].entry[0].item.epoch != arbiter_epoch
  ==>
  begin
    token_pop(tokens[k]);
  end;
endruleset;

-- arbiter

rule "arbiter drops old order entry"
  order.count > 0 & order.entry[0].item.epoch != arbiter_epoch
==>
begin
  order_pop(order);
end;

-- a triangle's vector is loaded only once every selected tile's token is
-- at the head of its status queue, so an overflow is never seen after a
-- record of the same triangle has left
rule "arbiter loads vector"
  !arbiter_busy & order.count > 0 &
  order.entry[0].item.epoch = arbiter_epoch &
  forall k: tile_t do
    !order.entry[0].mask[k] |
    (tokens[k].count > 0 & tokens[k].entry[0].item.epoch = arbiter_epoch)
  endforall
==>
var item: item_t; mask: mask_t; outcome: outcome_t; found: boolean;
begin
  item := order.entry[0].item;
  mask := order.entry[0].mask;
  assert item.gen = arbiter_gen "order entry of an old epoch taken as current";
  found := false;
  for k: tile_t do
    if mask[k] then
      assert tokens[k].entry[0].item.gen = arbiter_gen "token of an old epoch taken as current";
      assert tokens[k].entry[0].item.tri = item.tri & tokens[k].entry[0].item.piece = item.piece
        "status token out of step with the order queue";
      outcome[k] := tokens[k].entry[0].kind;
      if outcome[k] = TOKEN_CLIP then found := true; endif;
      token_pop(tokens[k]);
    else
      outcome[k] := TOKEN_DROP;
    endif;
  endfor;
  order_pop(order);
  if found & item.piece = 0 then
    assert clip_state = CLIP_IDLE "second clip while one is outstanding";
    -- clip: drop the triangle's records and every younger item
    arbiter_epoch := 1 - arbiter_epoch;
    arbiter_gen := arbiter_gen + 1;
    clip_state := CLIP_FOUND;
    clip_tri := item.tri;
    issue_mode := ISSUE_FLUSH;
  elsif found then
    -- a piece that overflowed again: pop its records without sending them
    for k: tile_t do
      if mask[k] & outcome[k] = TOKEN_RECORD then
        assert tile[k].records.count > 0 "discard of a missing record";
        assert tile[k].records.entry[0].tri = item.tri & tile[k].records.entry[0].piece = item.piece
          "discard of another item's record";
        record_pop(tile[k].records);
      endif;
    endfor;
    clip_errors := clip_errors + 1;
  else
    arbiter_busy := true;
    arbiter_item := item;
    for k: tile_t do
      arbiter_vector[k] := mask[k] & outcome[k] = TOKEN_RECORD;
    endfor;
    if forall k: tile_t do !arbiter_vector[k] endforall then
      retire(item);
    endif;
  endif;
end;

ruleset k: tile_t do
  rule "arbiter grants"
    arbiter_busy & arbiter_vector[k] & credits > 0 &
    forall j: tile_t do j >= k | !arbiter_vector[j] endforall
  ==>
  var item: item_t; last: boolean;
  begin
    item := arbiter_item;
    assert tile[k].records.count > 0 "grant to an empty record queue";
    assert tile[k].records.entry[0].tri = item.tri & tile[k].records.entry[0].piece = item.piece &
           tile[k].records.entry[0].gen = arbiter_gen
      "grant pops another item's record";
    record_pop(tile[k].records);
    credits := credits - 1;
    arbiter_vector[k] := false;
    last := forall j: tile_t do !arbiter_vector[j] endforall;
    deliver(item, k, last);
    if last then retire(item); endif;
  end;
endruleset;

-- clip request and answer

rule "clip request taken"
  clip_state = CLIP_FOUND & issue_mode != ISSUE_FLUSH & !clip_sent
==>
begin
  assert replay_head = clip_tri "clip of a triangle that is not the oldest";
  replay_head := replay_head + 1;
  clip_sent := true;
  clip_state := CLIP_OUTSTANDING;
end;

ruleset a: answer_choice_t do
  rule "clipper answers"
    clip_state = CLIP_OUTSTANDING & !answer_given
  ==>
  var p: tri_t;
  begin
    p := clip_tri;
    tri_answer[p] := answer_of(a, tri_mask[p]);
    for i := 1 to PIECES do
      if i <= tri_answer[p].pieces then
        if !overflows(tri_mask[p], tri_answer[p].outcome[i]) then
          expected := expected + record_count(tri_mask[p], tri_answer[p].outcome[i]);
        endif;
      endif;
    endfor;
    answer_given := true;
    answer_next := 1;
  end;
endruleset;

-- one transfer stands for the three vertices of a piece
rule "reissue transfer"
  answer_given & !answer_taken & reissue_ready()
==>
begin
  assert issue_mode = ISSUE_PIECES "piece while the issue unit expects none";
  if tri_answer[clip_tri].pieces = 0 then
    answer_taken := true;
  else
    skid[skid_count] := answer_next;
    skid_count := skid_count + 1;
    if answer_next = tri_answer[clip_tri].pieces then
      answer_taken := true;
      undefine answer_next;
    else
      answer_next := answer_next + 1;
    endif;
  endif;
end;

-- rasterizer

rule "rasterizer returns credit"
  raster_held > 0
==>
begin
  raster_held := raster_held - 1;
  assert credits < RECORD_CREDITS "credit count above its maximum";
  credits := credits + 1;
end;

rule "run complete"
  idle()
==>
begin
end;

invariant "every record leaves exactly once"
  idle() -> (emitted = expected & credits = RECORD_CREDITS & (last_key < 0 | last_flag));

invariant "credits are conserved"
  credits + raster_held = RECORD_CREDITS;

liveness "every run completes"
  idle();
