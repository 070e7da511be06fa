-- Tile cache tag pipeline of one stored layer, cycle by cycle, one set.

const
  EYES: 2;
  WAYS: 2;
  TILES: 2;          -- tile t is held by part t mod 2
  PARTS: 2;
  QLEN: 1;           -- fragment queue per eye
  OUTMAX: 1;         -- miss FIFO and port, requests not yet filled per part
  CNT: 4;            -- completion count modulus
  HALF: 2;
  FSEQ: 4;           -- fragment sequence modulus, above QLEN + 2
  ALLOC_STALL: true; -- L1 holds while an L2 holds a miss in its set
  EXCLUDE_STALLED: true;

type
  eye_t: scalarset(EYES);
  way_t: 0..WAYS-1;
  tile_t: 0..TILES-1;
  in_t: 0..TILES;    -- TILES means no fragment offered
  part_t: 0..PARTS-1;
  cnt_t: 0..CNT-1;
  fseq_t: 0..FSEQ-1;
  qidx_t: 0..QLEN-1;
  qn_t: 0..QLEN;
  oidx_t: 0..OUTMAX-1;
  on_t: 0..OUTMAX;

  tag_r: record
    valid: boolean;
    tile: tile_t;
    missseq: cnt_t;
  end;

  l1_r: record
    valid: boolean;
    tile: tile_t;
  end;

  l2_r: record
    valid: boolean;
    tile: tile_t;
    seq: fseq_t;
    hit: boolean;                      -- hit, or way allocated
    way: way_t;
    pend: boolean;                     -- hit on a fill not yet seen complete
  end;

  frag_r: record
    tile: tile_t;
    seq: fseq_t;
    way: way_t;
    dep: boolean;
    need: array [part_t] of cnt_t;
  end;

  out_r: record
    valid: boolean;
    seq: fseq_t;
  end;

  fill_r: record
    way: way_t;
    tile: tile_t;
  end;

var
  tag: array [way_t] of tag_r;
  stamp: array [eye_t] of array [way_t] of fseq_t;
  fissued: array [eye_t] of fseq_t;
  fconsumed: array [eye_t] of fseq_t;
  issued: array [part_t] of cnt_t;
  cw: array [part_t] of cnt_t;         -- completion count seen in clk_warp
  rr: eye_t;                           -- allocator turn

  l1: array [eye_t] of l1_r;
  l2: array [eye_t] of l2_r;
  q: array [eye_t] of array [qidx_t] of frag_r;
  qn: array [eye_t] of qn_t;
  o: array [eye_t] of out_r;

  fills: array [part_t] of array [oidx_t] of fill_r;
  fn: array [part_t] of on_t;
  store: array [way_t] of record valid: boolean; tile: tile_t; end;

-- HELPERS

function part_of(t: tile_t): part_t;
begin
  return t % 2;
end;

function dist(a: cnt_t; b: cnt_t): cnt_t;
begin
  return (a + CNT - b) % CNT;
end;

function fdist(a: fseq_t; b: fseq_t): fseq_t;
begin
  return (a + FSEQ - b) % FSEQ;
end;

function pending(m: cnt_t; p: part_t): boolean;
begin
  return dist(m, cw[p]) >= 1 & dist(m, cw[p]) <= dist(issued[p], cw[p]);
end;

function l2_miss(e: eye_t): boolean;
begin
  return l2[e].valid & !l2[e].hit;
end;

-- A fragment in L2 that missed in this set refers to none of its ways, so
-- its own number is left out. A stale stamp equal to it would otherwise hold
-- every way busy while the stalled fragment holds the window still.
function in_use(e: eye_t; w: way_t): boolean;
var top: fseq_t;
begin
  top := fdist(fissued[e], fconsumed[e]);
  if EXCLUDE_STALLED & l2_miss(e) then top := top - 1; endif;
  return fdist(stamp[e][w], fconsumed[e]) >= 1 & fdist(stamp[e][w], fconsumed[e]) <= top;
end;

function referenced(w: way_t): boolean;
begin
  for e: eye_t do
    if l2[e].valid & l2[e].hit & l2[e].way = w then return true; endif;
    for i: qidx_t do
      if i < qn[e] & q[e][i].way = w then return true; endif;
    endfor;
  endfor;
  return false;
end;

function head_ready(e: eye_t): boolean;
var p: part_t;
begin
  if qn[e] = 0 then return false; endif;
  p := part_of(q[e][0].tile);
  return !q[e][0].dep | dist(cw[p], q[e][0].need[p]) < HALF;
end;

-- a further miss on part p keeps every queued need and the completion view within HALF
function wrap_ok(p: part_t): boolean;
begin
  for e: eye_t do
    if qn[e] > 0 & dist((issued[p] + 1) % CNT, q[e][0].need[p]) >= HALF then
      return false;
    endif;
  endfor;
  return dist((issued[p] + 1) % CNT, cw[p]) < HALF & fn[p] < OUTMAX;
end;

procedure normalize();
var d: cnt_t; g: fseq_t;
begin
  for p: part_t do
    d := cw[p];
    cw[p] := 0;
    issued[p] := (issued[p] + CNT - d) % CNT;
    for w: way_t do
      if tag[w].valid & part_of(tag[w].tile) = p then
        tag[w].missseq := (tag[w].missseq + CNT - d) % CNT;
      endif;
    endfor;
    for e: eye_t do
      for i: qidx_t do
        if i < qn[e] then q[e][i].need[p] := (q[e][i].need[p] + CNT - d) % CNT; endif;
      endfor;
    endfor;
  endfor;
  for e: eye_t do
    g := fconsumed[e];
    fconsumed[e] := 0;
    fissued[e] := fdist(fissued[e], g);
    for w: way_t do
      stamp[e][w] := fdist(stamp[e][w], g);
    endfor;
    if l2[e].valid then l2[e].seq := fdist(l2[e].seq, g); endif;
    for i: qidx_t do
      if i < qn[e] then q[e][i].seq := fdist(q[e][i].seq, g); endif;
    endfor;
    if o[e].valid then o[e].seq := fdist(o[e].seq, g); endif;
  endfor;
end;

-- START

ruleset first: eye_t do
startstate
begin
  for w: way_t do
    tag[w].valid := false;
    undefine tag[w].tile;
    undefine tag[w].missseq;
    store[w].valid := false;
    undefine store[w].tile;
  endfor;
  for e: eye_t do
    for w: way_t do stamp[e][w] := 0; endfor;
    fissued[e] := 0;
    fconsumed[e] := 0;
    l1[e].valid := false;
    undefine l1[e].tile;
    undefine l2[e];
    l2[e].valid := false;
    undefine q[e];
    qn[e] := 0;
    o[e].valid := false;
    undefine o[e].seq;
  endfor;
  for p: part_t do
    issued[p] := 0;
    cw[p] := 0;
    undefine fills[p];
    fn[p] := 0;
  endfor;
  rr := first;
end;
end;

-- CLOCK
-- Each rule is one clk_warp edge. Its parameters are the inputs of that
-- clock: the fragment offered to each eye (f0 to the eye whose allocator
-- turn it is), win_ready of both eyes and a fill completing on each part.

ruleset f0: in_t; f1: in_t; rdy: boolean; c0: boolean; c1: boolean do
rule "clock"
  -- inputs that change nothing are left out
  (f0 = TILES | !l1[rr].valid) &
  (f1 = TILES | exists e: eye_t do e != rr & !l1[e].valid endexists) &
  (!rdy | exists e: eye_t do o[e].valid endexists) &
  (!c0 | fn[0] > 0) & (!c1 | fn[1] > 0)
==>
var
  n: record
    tag: array [way_t] of tag_r;
    stamp: array [eye_t] of array [way_t] of fseq_t;
    fissued: array [eye_t] of fseq_t;
    fconsumed: array [eye_t] of fseq_t;
    issued: array [part_t] of cnt_t;
    cw: array [part_t] of cnt_t;
  end;
  grant: eye_t;
  granted: boolean;
  leaving: array [eye_t] of boolean;
  popping: array [eye_t] of boolean;
  l2_done: array [eye_t] of boolean;
  stall: boolean;
  hw: way_t;
  hitany: boolean;
  p: part_t;
  ft: in_t;
  e0: eye_t;
  v: way_t;
  free: boolean;
begin
  n.tag := tag;
  n.stamp := stamp;
  n.fissued := fissued;
  n.fconsumed := fconsumed;
  n.issued := issued;
  n.cw := cw;

  -- FILLS: data written to the stores, count visible from the next clock
  for pp: part_t do
    if (pp = 0 & c0 | pp = 1 & c1) & fn[pp] > 0 then
      store[fills[pp][0].way].valid := true;
      store[fills[pp][0].way].tile := fills[pp][0].tile;
      for i: oidx_t do
        if i + 1 < fn[pp] then fills[pp][i] := fills[pp][i + 1]; endif;
      endfor;
      fn[pp] := fn[pp] - 1;
      undefine fills[pp][fn[pp]];
      n.cw[pp] := (cw[pp] + 1) % CNT;
    endif;
  endfor;

  -- OUTPUT: win_valid and win_ready, then the head is read into O
  e0 := rr;
  for e: eye_t do
    leaving[e] := o[e].valid & rdy;
    if leaving[e] then
      assert o[e].seq = (fconsumed[e] + 1) % FSEQ "fragment left out of order";
      n.fconsumed[e] := (fconsumed[e] + 1) % FSEQ;
    endif;
    popping[e] := head_ready(e) & (!o[e].valid | leaving[e]);
  endfor;

  -- ALLOCATOR: one miss a clock, eyes in turn
  granted := false;
  for e: eye_t do
    if !granted & l2_miss(e) & (e = rr | !l2_miss(rr)) then
      p := part_of(l2[e].tile);
      -- victim: the lowest way in use by neither eye
      free := false;
      for w: way_t do
        if !free & forall x: eye_t do !in_use(x, w) endforall then
          free := true;
          v := w;
        endif;
      endfor;
      if free & wrap_ok(p) then
        assert !referenced(v) "slot refilled while a fragment refers to it";
        granted := true;
        grant := e;
        n.issued[p] := (issued[p] + 1) % CNT;
        n.tag[v].valid := true;
        n.tag[v].tile := l2[e].tile;
        n.tag[v].missseq := n.issued[p];
        n.stamp[e][v] := l2[e].seq;
        fills[p][fn[p]].way := v;
        fills[p][fn[p]].tile := l2[e].tile;
        fn[p] := fn[p] + 1;
        store[v].valid := false;
        undefine store[v].tile;
      endif;
    endif;
  endfor;

  -- L2 TO QUEUE
  for e: eye_t do
    l2_done[e] := false;
    if l2[e].valid & (l2[e].hit | granted & grant = e) & (qn[e] < QLEN | popping[e]) then
      l2_done[e] := true;
    endif;
  endfor;

  -- L1 TO L2: tag read and hit stamp
  stall := ALLOC_STALL & exists x: eye_t do l2_miss(x) endexists;

  for e: eye_t do
    -- O and queue move first
    if leaving[e] then
      o[e].valid := false;
      undefine o[e].seq;
    endif;
    if popping[e] then
      assert store[q[e][0].way].valid & store[q[e][0].way].tile = q[e][0].tile
        "fragment read a tile it did not ask for";
      o[e].valid := true;
      o[e].seq := q[e][0].seq;
      for i: qidx_t do
        if i + 1 < qn[e] then q[e][i] := q[e][i + 1]; endif;
      endfor;
      qn[e] := qn[e] - 1;
      undefine q[e][qn[e]];
    endif;
    if l2_done[e] then
      q[e][qn[e]].tile := l2[e].tile;
      q[e][qn[e]].seq := l2[e].seq;
      if l2[e].hit then
        q[e][qn[e]].way := l2[e].way;
        q[e][qn[e]].dep := l2[e].pend;
      else
        q[e][qn[e]].way := v;
        q[e][qn[e]].dep := true;
      endif;
      for pp: part_t do
        q[e][qn[e]].need[pp] := n.issued[pp];
      endfor;
      qn[e] := qn[e] + 1;
      l2[e].valid := false;
      undefine l2[e].tile;
      undefine l2[e].seq;
      undefine l2[e].hit;
      undefine l2[e].way;
      undefine l2[e].pend;
    endif;
  endfor;

  for e: eye_t do
    if l1[e].valid & !l2[e].valid & !stall then
      hitany := false;
      for w: way_t do
        if !hitany & tag[w].valid & tag[w].tile = l1[e].tile then
          hitany := true;
          hw := w;
        endif;
      endfor;
      n.fissued[e] := (fissued[e] + 1) % FSEQ;
      l2[e].valid := true;
      l2[e].tile := l1[e].tile;
      l2[e].seq := n.fissued[e];
      l2[e].hit := hitany;
      if hitany then
        l2[e].way := hw;
        l2[e].pend := pending(tag[hw].missseq, part_of(l1[e].tile));
        n.stamp[e][hw] := n.fissued[e];
      else
        undefine l2[e].way;
        undefine l2[e].pend;
      endif;
      l1[e].valid := false;
      undefine l1[e].tile;
    endif;
  endfor;

  -- ACCEPT
  for e: eye_t do
    ft := (e = e0) ? f0 : f1;
    if ft != TILES & !l1[e].valid then
      l1[e].valid := true;
      l1[e].tile := ft;
    endif;
  endfor;

  -- COMMIT
  tag := n.tag;
  stamp := n.stamp;
  fissued := n.fissued;
  fconsumed := n.fconsumed;
  issued := n.issued;
  cw := n.cw;
  if granted then
    -- turn passes to the other eye
    for e: eye_t do
      if e != grant then rr := e; endif;
    endfor;
  endif;
  normalize();
end;
end;

-- PROPERTIES

invariant "issued and completed counts stay within half the modulus"
  forall p: part_t do dist(issued[p], cw[p]) < HALF endforall;

liveness "every fragment leaves"
  forall e: eye_t do !l1[e].valid & !l2[e].valid & qn[e] = 0 & !o[e].valid endforall;
