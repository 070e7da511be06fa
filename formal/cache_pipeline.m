-- Tile cache tag pipeline of one stored layer, cycle by cycle, one slot of the band.

const
  EYES: 2;
  TILES: 2;          -- both tiles map to the slot, tile t is held by part t
  PARTS: 2;
  QLEN: 2;           -- fragment queue per eye
  OUTMAX: 1;         -- requests in the crossing, the port and the fill FIFO per part
  CNT: 4;            -- miss and completion count modulus
  HALF: 2;
  FSEQ: 6;           -- fragment sequence modulus, above the fragments an eye holds (QLEN + 3)
  MAXPERR: 0;        -- texel parity errors per run
  AFTER_UPSET: true; -- fragments offered after the texel upset
  BYPASS: true;      -- lookups and conflict checks see tag and stamp writes in flight
  HOLD: true;        -- a slot under a conflict check is held for both eyes
  READ_GUARD: true;  -- no read of a slot while its refetch is on the way

type
  eye_t: scalarset(EYES);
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

  -- check: a conflict check has read the stamps and decides in this clock
  l2_r: record
    valid: boolean;
    tile: tile_t;
    check: boolean;
  end;

  -- L3 writes the fragment's stamp as it enters the queue
  frag_r: record
    valid: boolean;
    tile: tile_t;
    seq: fseq_t;
    dep: boolean;
    need: cnt_t;
  end;

  out_r: record
    valid: boolean;
    seq: fseq_t;
  end;

var
  tag: tag_r;                          -- tag RAM as the lookups read it
  tw: tag_r;                           -- tag write on its way into the RAM
  stamp: array [eye_t] of fseq_t;
  fissued: array [eye_t] of fseq_t;
  fconsumed: array [eye_t] of fseq_t;
  issued: array [part_t] of cnt_t;
  done: array [part_t] of cnt_t;       -- fills written, counted in clk_warp
  rr: eye_t;                           -- tag write port and store port turn
  reqreg: array [part_t] of l1_r;      -- request register of each part

  l1: array [eye_t] of l1_r;
  l2: array [eye_t] of l2_r;
  l3: array [eye_t] of frag_r;
  q: array [eye_t] of array [qidx_t] of frag_r;
  qn: array [eye_t] of qn_t;
  h: array [eye_t] of frag_r;         -- queue head, read ahead from the queue RAM
  o: array [eye_t] of out_r;
  guard: tag_r;                        -- refetch of the slot after a texel parity error
  perr: 0..MAXPERR;

  fills: array [part_t] of array [oidx_t] of tile_t;
  fn: array [part_t] of on_t;
  store: record valid: boolean; tile: tile_t; bad: boolean; end;   -- the slot's data, read by both eyes

-- HELPERS

function dist(a: cnt_t; b: cnt_t): cnt_t;
begin
  return (a + CNT - b) % CNT;
end;

function fdist(a: fseq_t; b: fseq_t): fseq_t;
begin
  return (a + FSEQ - b) % FSEQ;
end;

-- miss m of part p is not written yet, with count the part's issued count
function pending(m: cnt_t; p: part_t; count: cnt_t): boolean;
begin
  return dist(m, done[p]) >= 1 & dist(m, done[p]) <= dist(count, done[p]);
end;

-- a queued or emitted fragment of eye e refers to the slot
function stamped(e: eye_t): boolean;
begin
  return fdist(stamp[e], fconsumed[e]) >= 1 & fdist(stamp[e], fconsumed[e]) <= fdist(fissued[e], fconsumed[e]);
end;

function referenced(t: tile_t): boolean;
begin
  for e: eye_t do
    if l3[e].valid & l3[e].tile = t then return true; endif;
    if h[e].valid & h[e].tile = t then return true; endif;
    for i: qidx_t do
      if i < qn[e] & q[e][i].tile = t then return true; endif;
    endfor;
  endfor;
  return false;
end;

function head_ready(e: eye_t): boolean;
begin
  if !h[e].valid then return false; endif;
  if READ_GUARD & guard.valid & pending(guard.missseq, guard.tile, issued[guard.tile]) then
    return false;
  endif;
  return !h[e].dep | dist(done[h[e].tile], h[e].need) < HALF;
end;

-- one more miss on part p keeps every need and the written count within HALF
function can_request(p: part_t): boolean;
begin
  if reqreg[p].valid then return false; endif;
  for e: eye_t do
    if l3[e].valid & l3[e].dep & l3[e].tile = p & dist((issued[p] + 1) % CNT, l3[e].need) >= HALF then
      return false;
    endif;
    if h[e].valid & h[e].dep & h[e].tile = p & dist((issued[p] + 1) % CNT, h[e].need) >= HALF then
      return false;
    endif;
    for i: qidx_t do
      if i < qn[e] & q[e][i].dep & q[e][i].tile = p &
         dist((issued[p] + 1) % CNT, q[e][i].need) >= HALF then
        return false;
      endif;
    endfor;
  endfor;
  return dist((issued[p] + 1) % CNT, done[p]) < HALF;
end;

procedure normalize();
var d: cnt_t; g: fseq_t;
begin
  for p: part_t do
    d := done[p];
    done[p] := 0;
    issued[p] := (issued[p] + CNT - d) % CNT;
    if tag.valid & tag.tile = p then tag.missseq := (tag.missseq + CNT - d) % CNT; endif;
    if tw.valid & tw.tile = p then tw.missseq := (tw.missseq + CNT - d) % CNT; endif;
    if guard.valid & guard.tile = p then guard.missseq := (guard.missseq + CNT - d) % CNT; endif;
    for e: eye_t do
      if l3[e].valid & l3[e].dep & l3[e].tile = p then l3[e].need := (l3[e].need + CNT - d) % CNT; endif;
      if h[e].valid & h[e].dep & h[e].tile = p then h[e].need := (h[e].need + CNT - d) % CNT; endif;
      for i: qidx_t do
        if i < qn[e] & q[e][i].dep & q[e][i].tile = p then
          q[e][i].need := (q[e][i].need + CNT - d) % CNT;
        endif;
      endfor;
    endfor;
  endfor;
  for e: eye_t do
    g := fconsumed[e];
    fconsumed[e] := 0;
    fissued[e] := fdist(fissued[e], g);
    stamp[e] := fdist(stamp[e], g);
    if l3[e].valid then l3[e].seq := fdist(l3[e].seq, g); endif;
    if h[e].valid then h[e].seq := fdist(h[e].seq, g); endif;
    for i: qidx_t do
      if i < qn[e] then q[e][i].seq := fdist(q[e][i].seq, g); endif;
    endfor;
    if o[e].valid then o[e].seq := fdist(o[e].seq, g); endif;
  endfor;
end;

procedure clear_frag(var f: frag_r);
begin
  f.valid := false;
  undefine f.tile;
  undefine f.seq;
  undefine f.dep;
  undefine f.need;
end;

-- START

ruleset first: eye_t do
startstate
begin
  tag.valid := false;
  undefine tag.tile;
  undefine tag.missseq;
  tw.valid := false;
  undefine tw.tile;
  undefine tw.missseq;
  store.valid := false;
  store.bad := false;
  undefine store.tile;
  guard.valid := false;
  undefine guard.tile;
  undefine guard.missseq;
  perr := 0;
  for e: eye_t do
    stamp[e] := 0;
    fissued[e] := 0;
    fconsumed[e] := 0;
    l1[e].valid := false;
    undefine l1[e].tile;
    l2[e].valid := false;
    undefine l2[e].tile;
    undefine l2[e].check;
    clear_frag(l3[e]);
    clear_frag(h[e]);
    undefine q[e];
    qn[e] := 0;
    o[e].valid := false;
    undefine o[e].seq;
  endfor;
  for p: part_t do
    issued[p] := 0;
    done[p] := 0;
    reqreg[p].valid := false;
    undefine reqreg[p].tile;
    undefine fills[p];
    fn[p] := 0;
  endfor;
  rr := first;
end;
end;

-- CLOCK
-- Each rule is one clk_warp edge. Its parameters are the inputs of that
-- clock: the fragment offered to each eye (f0 to the eye whose turn it is),
-- win_ready of both eyes, a fill of part 0 or part 1 written into the store
-- and a texel upset in the store. One fill is written at a time, so at most
-- one of c0 and c1 is set.

ruleset f0: in_t; f1: in_t; rdy: boolean; c0: boolean; c1: boolean; up: boolean do
rule "clock"
  -- inputs that change nothing are left out
  (f0 = TILES | !l1[rr].valid) &
  (f1 = TILES | exists e: eye_t do e != rr & !l1[e].valid endexists) &
  (!rdy | exists e: eye_t do o[e].valid endexists) &
  (!c0 | fn[0] > 0) & (!c1 | fn[1] > 0) & !(c0 & c1) &
  (!up | perr < MAXPERR & store.valid & !store.bad & !c0 & !c1) &
  (AFTER_UPSET | perr < MAXPERR | f0 = TILES & f1 = TILES)
==>
var
  n: record
    tag: tag_r;
    tw: tag_r;
    stamp: array [eye_t] of fseq_t;
    fissued: array [eye_t] of fseq_t;
    fconsumed: array [eye_t] of fseq_t;
    issued: array [part_t] of cnt_t;
    done: array [part_t] of cnt_t;
    l3: array [eye_t] of frag_r;
  end;
  writing: boolean;
  port: eye_t;                         -- eye whose store port the fill takes
  leaving: array [eye_t] of boolean;
  entering: array [eye_t] of boolean;
  l2_free: array [eye_t] of boolean;
  allocated: boolean;
  view: tag_r;
  e: eye_t;
  p: part_t;
  ft: in_t;
  busy: boolean;
  hold: boolean;
  reading: array [eye_t] of boolean;
begin
  n.tag := tag;
  n.tw := tw;
  n.stamp := stamp;
  n.fissued := fissued;
  n.fconsumed := fconsumed;
  n.issued := issued;
  n.done := done;
  n.l3 := l3;

  -- FILL WRITE: takes the port of an eye that is not reading, if there is one
  writing := c0 | c1;
  port := rr;
  for x: eye_t do
    if !head_ready(x) & forall y: eye_t do y = x | head_ready(y) endforall then port := x; endif;
  endfor;
  for pp: part_t do
    if (pp = 0 & c0 | pp = 1 & c1) then
      store.valid := true;
      store.bad := false;
      store.tile := fills[pp][0];
      for i: oidx_t do
        if i + 1 < fn[pp] then fills[pp][i] := fills[pp][i + 1]; endif;
      endfor;
      fn[pp] := fn[pp] - 1;
      undefine fills[pp][fn[pp]];
      n.done[pp] := (done[pp] + 1) % CNT;
    endif;
  endfor;

  -- TAG WRITE reaches the RAM
  if tw.valid then
    n.tag := tw;
    n.tw.valid := false;
    undefine n.tw.tile;
    undefine n.tw.missseq;
  endif;

  -- REQUEST REGISTER into the crossing, one clock after the allocation
  for pp: part_t do
    if reqreg[pp].valid & fn[pp] < OUTMAX then
      fills[pp][fn[pp]] := reqreg[pp].tile;
      fn[pp] := fn[pp] + 1;
      reqreg[pp].valid := false;
      undefine reqreg[pp].tile;
    endif;
  endfor;

  -- OUTPUT REGISTER, then the queue head reads the store
  allocated := false;
  for x: eye_t do
    leaving[x] := o[x].valid & rdy;
    if leaving[x] then
      assert o[x].seq = (fconsumed[x] + 1) % FSEQ "fragment left out of order";
      n.fconsumed[x] := (fconsumed[x] + 1) % FSEQ;
    endif;
    reading[x] := head_ready(x) & (!o[x].valid | leaving[x]) & !(writing & port = x);
  endfor;

  for x: eye_t do
    if leaving[x] then
      o[x].valid := false;
      undefine o[x].seq;
    endif;
    if reading[x] then
      assert !writing "read of the slot in the clock its fill is written";
      assert store.valid & store.tile = h[x].tile "fragment read a tile it did not ask for";
      if store.bad then
        -- refetch into the slot, take the tag write port, read again after the fill
        p := h[x].tile;
        if !allocated & can_request(p) then
          allocated := true;
          n.issued[p] := (issued[p] + 1) % CNT;
          n.tw.valid := true;
          n.tw.tile := p;
          n.tw.missseq := n.issued[p];
          guard := n.tw;
          reqreg[p].valid := true;
          reqreg[p].tile := p;
          h[x].dep := true;
          h[x].need := n.issued[p];
        endif;
      else
        o[x].valid := true;
        o[x].seq := h[x].seq;
        clear_frag(h[x]);
      endif;
    endif;
  endfor;

  -- READ-AHEAD of the next queue entry into the head register
  for x: eye_t do
    if !h[x].valid & qn[x] > 0 then
      h[x] := q[x][0];
      for i: qidx_t do
        if i + 1 < qn[x] then q[x][i] := q[x][i + 1]; endif;
      endfor;
      qn[x] := qn[x] - 1;
      undefine q[x][qn[x]];
    endif;
  endfor;

  -- L3 INTO THE QUEUE, stamp written
  for x: eye_t do
    entering[x] := l3[x].valid & qn[x] < QLEN;
    if entering[x] then
      q[x][qn[x]] := l3[x];
      qn[x] := qn[x] + 1;
      n.stamp[x] := l3[x].seq;
      clear_frag(n.l3[x]);
    endif;
  endfor;

  -- L2: lookup, conflict check and allocation, the eye whose turn it is first
  for k: 0..1 do
    for x: eye_t do
      if (k = 0) = (x = rr) then e := x; endif;
    endfor;
    l2_free[e] := !l2[e].valid;

    if l2[e].valid & (!l3[e].valid | entering[e]) then
      -- tag as this lookup sees it
      if BYPASS & allocated then
        view := n.tw;
      elsif BYPASS & tw.valid then
        view := tw;
      else
        view := tag;
      endif;
      hold := HOLD & exists x: eye_t do x != e & l2[x].valid & l2[x].check endexists;

      if view.valid & view.tile = l2[e].tile & !hold then
        -- hit, merged through the tag's miss number while the fill is pending
        n.fissued[e] := (fissued[e] + 1) % FSEQ;
        n.l3[e].valid := true;
        n.l3[e].tile := l2[e].tile;
        n.l3[e].seq := n.fissued[e];
        n.l3[e].dep := pending(view.missseq, view.tile, n.issued[view.tile]);
        if n.l3[e].dep then n.l3[e].need := view.missseq; else undefine n.l3[e].need; endif;
        l2_free[e] := true;
      elsif view.valid & view.tile != l2[e].tile & !l2[e].check & !hold then
        l2[e].check := true;
      elsif !view.valid & !hold | view.valid & view.tile != l2[e].tile & l2[e].check then
        busy := false;
        if view.valid then
          -- stamps read in the last clock, and with the bypass the stamps on their way
          busy := exists x: eye_t do stamped(x) endexists |
                  BYPASS & exists x: eye_t do l3[x].valid endexists |
                  pending(view.missseq, view.tile, n.issued[view.tile]);
        endif;
        p := l2[e].tile;
        if !busy & !allocated & can_request(p) then
          if view.valid then
            assert !referenced(view.tile) "slot refilled while a fragment refers to it";
          endif;
          allocated := true;
          n.issued[p] := (issued[p] + 1) % CNT;
          n.tw.valid := true;
          n.tw.tile := p;
          n.tw.missseq := n.issued[p];
          reqreg[p].valid := true;
          reqreg[p].tile := p;
          n.fissued[e] := (fissued[e] + 1) % FSEQ;
          n.l3[e].valid := true;
          n.l3[e].tile := p;
          n.l3[e].seq := n.fissued[e];
          n.l3[e].dep := true;
          n.l3[e].need := n.issued[p];
          l2_free[e] := true;
        endif;
      endif;
    endif;
  endfor;

  -- L1 INTO L2, then accept
  for x: eye_t do
    if l2_free[x] then
      if l1[x].valid then
        l2[x].valid := true;
        l2[x].tile := l1[x].tile;
        l2[x].check := false;
        l1[x].valid := false;
        undefine l1[x].tile;
      else
        l2[x].valid := false;
        undefine l2[x].tile;
        undefine l2[x].check;
      endif;
    endif;
    ft := (x = rr) ? f0 : f1;
    if ft != TILES & !l1[x].valid then
      l1[x].valid := true;
      l1[x].tile := ft;
    endif;
  endfor;

  -- COMMIT
  tag := n.tag;
  tw := n.tw;
  stamp := n.stamp;
  fissued := n.fissued;
  fconsumed := n.fconsumed;
  issued := n.issued;
  done := n.done;
  l3 := n.l3;
  if up then
    store.bad := true;
    perr := perr + 1;
  endif;
  if guard.valid & !pending(guard.missseq, guard.tile, issued[guard.tile]) then
    guard.valid := false;
    undefine guard.tile;
    undefine guard.missseq;
  endif;
  if allocated | writing then
    for x: eye_t do
      if x != rr then e := x; endif;
    endfor;
    rr := e;
  endif;
  normalize();
end;
end;

-- PROPERTIES

invariant "issued and written counts stay within half the modulus"
  forall p: part_t do dist(issued[p], done[p]) < HALF endforall;

liveness "every fragment leaves"
  forall e: eye_t do
    !l1[e].valid & !l2[e].valid & !l3[e].valid & qn[e] = 0 & !h[e].valid & !o[e].valid
  endforall;
