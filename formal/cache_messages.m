-- Tile cache fill and frame buffer protocol, message level, one stored layer.

const
  EYES: 2;
  PARTS: 2;
  SLOTS: 2;
  TILES: 3;          -- tile 0 in slot 0 on part 0, tile 1 in slot 0 on part 1, tile 2 in slot 1 on part 1
  BUFS: 2;
  QLEN: 2;           -- fragment queue per eye
  FIFOLEN: 1;        -- request crossing per part
  FILLLEN: 1;        -- fill crossing per part, whole tiles
  CNT: 6;            -- miss and completion count modulus
  HALF: 3;
  FSEQ: 3;           -- fragment sequence modulus
  VERS: 2;           -- frame contents of a buffer, modulo
  EPOCHS: 3;
  MAXRST: 1;         -- resets of each domain per run
  MAXUPSET: 0;       -- upsets per run (tag, queue entry or texel)
  WARM: true;        -- warm-up lookups
  PER_PART: true;
  CHECK_EPOCH: true;
  CONFLICT_WAITS_FILL: true;
  TAG_PARITY_CONFLICT: true;
  QUEUE_PARITY: true;
  STAMP_PARITY: true;

type
  eye_t: scalarset(EYES);
  part_t: 0..PARTS-1;
  slot_t: 0..SLOTS-1;
  tile_t: 0..TILES-1;
  buf_t: scalarset(BUFS);
  cnt_t: 0..CNT-1;
  fseq_t: 0..FSEQ-1;
  ver_t: 0..VERS-1;
  epoch_t: 0..EPOCHS-1;
  qidx_t: 0..QLEN-1;
  qn_t: 0..QLEN;
  fidx_t: 0..FIFOLEN-1;
  fn_t: 0..FIFOLEN;
  lidx_t: 0..FILLLEN-1;
  ln_t: 0..FILLLEN;
  bstate_t: enum { FREE, READY, READING };

  -- bad marks a parity error. The other fields keep the tag as written, for
  -- the checks only; the directory ignores them while bad is set.
  tag_r: record
    valid: boolean;
    bad: boolean;
    buf: buf_t;
    tile: tile_t;
    missseq: cnt_t;
  end;

  -- Queued fragments all belong to the latched frame, because a latch needs
  -- empty queues, so buffer and contents are not stored per fragment.
  frag_r: record
    tile: tile_t;
    dep: boolean;                      -- waits on the part of its tile
    need: cnt_t;
    masked: boolean;
    bad: boolean;                      -- parity error in the entry
  end;

  req_r: record
    tile: tile_t;
    buf: buf_t;
    epoch: epoch_t;
    ver: ver_t;                        -- read from SDRAM when the port serves it
  end;

  data_r: record
    valid: boolean;
    bad: boolean;
    buf: buf_t;
    tile: tile_t;
    ver: ver_t;
  end;

var
  -- DIRECTORY (clk_warp)
  tag: array [slot_t] of tag_r;
  stamp: array [eye_t] of array [slot_t] of fseq_t;
  stamp_bad: array [eye_t] of array [slot_t] of boolean;
  issued: array [part_t] of cnt_t;
  done: array [part_t] of cnt_t;       -- fills written, counted in clk_warp
  snapped: boolean;                    -- issued counts taken at a tag parity error
  snap: array [part_t] of cnt_t;
  epoch: epoch_t;
  dir_rst: boolean;
  reqreg: array [part_t] of record valid: boolean; req: req_r; end;

  -- FRAGMENT QUEUES (clk_warp)
  q: array [eye_t] of array [qidx_t] of frag_r;
  qn: array [eye_t] of qn_t;
  fissued: array [eye_t] of fseq_t;
  fconsumed: array [eye_t] of fseq_t;

  -- CROSSINGS AND PORTS
  fifo: array [part_t] of array [fidx_t] of req_r;
  fn: array [part_t] of fn_t;
  fills: array [part_t] of array [lidx_t] of req_r;
  ln: array [part_t] of ln_t;
  mem_rst: boolean;

  -- DATA STORE, read by both eyes
  store: array [slot_t] of data_r;

  -- FRAME BUFFERS
  bstate: array [buf_t] of bstate_t;
  ver: array [buf_t] of ver_t;
  latched: boolean;
  lat_buf: buf_t;

  -- RUN CONTROL
  warp_resets: 0..MAXRST;
  mem_resets: 0..MAXRST;
  upsets: 0..MAXUPSET;
  frozen: boolean;

-- HELPERS

function slot_of(t: tile_t): slot_t;
begin
  return (t = 2) ? 1 : 0;
end;

function part_of(t: tile_t): part_t;
begin
  return (t = 0) ? 0 : 1;
end;

-- count kept for a part; one count for the layer without PER_PART
function cp(t: tile_t): part_t;
begin
  return PER_PART ? part_of(t) : 0;
end;

function dist(a: cnt_t; b: cnt_t): cnt_t;
begin
  return (a + CNT - b) % CNT;
end;

function reached(c: cnt_t; n: cnt_t): boolean;
begin
  return dist(c, n) < HALF;
end;

-- miss m of count c has not been written yet
function pending(m: cnt_t; c: part_t): boolean;
begin
  return dist(m, done[c]) >= 1 & dist(m, done[c]) <= dist(issued[c], done[c]);
end;

-- A stamp with bad parity counts as the eye's newest fragment.
function in_use(e: eye_t; s: slot_t): boolean;
var d: 0..FSEQ-1;
begin
  if STAMP_PARITY & stamp_bad[e][s] then return fissued[e] != fconsumed[e]; endif;
  d := (stamp[e][s] + FSEQ - fconsumed[e]) % FSEQ;
  return d >= 1 & d <= (fissued[e] + FSEQ - fconsumed[e]) % FSEQ;
end;

function used(s: slot_t): boolean;
begin
  return exists e: eye_t do in_use(e, s) endexists;
end;

function referenced(s: slot_t): boolean;
begin
  for e: eye_t do
    for i: qidx_t do
      if i < qn[e] & slot_of(q[e][i].tile) = s & !q[e][i].masked then return true; endif;
    endfor;
  endfor;
  return false;
end;

-- one more miss on count c keeps every queued need within HALF of the count
function wrap_ok(c: part_t): boolean;
begin
  for e: eye_t do
    for i: qidx_t do
      if i < qn[e] & q[e][i].dep & !q[e][i].bad & cp(q[e][i].tile) = c &
         dist((issued[c] + 1) % CNT, q[e][i].need) >= HALF then
        return false;
      endif;
    endfor;
  endfor;
  return dist((issued[c] + 1) % CNT, done[c]) < HALF;
end;

function can_request(t: tile_t): boolean;
begin
  return !reqreg[part_of(t)].valid & wrap_ok(cp(t));
end;

function hits(t: tile_t): boolean;
var s: slot_t;
begin
  s := slot_of(t);
  return tag[s].valid & !tag[s].bad & tag[s].buf = lat_buf & tag[s].tile = t;
end;

-- A slot that holds another tile is replaced only when no queued fragment of
-- either eye refers to it and its fill has been written.
function replaceable(s: slot_t): boolean;
begin
  if !tag[s].valid then return true; endif;
  if used(s) then return false; endif;
  return !CONFLICT_WAITS_FILL | !pending(tag[s].missseq, cp(tag[s].tile));
end;

procedure forget(s: slot_t);
begin
  store[s].valid := false;
  store[s].bad := false;
  undefine store[s].buf;
  undefine store[s].tile;
  undefine store[s].ver;
end;

procedure clear_tag(s: slot_t);
begin
  tag[s].valid := false;
  tag[s].bad := false;
  undefine tag[s].buf;
  undefine tag[s].tile;
  undefine tag[s].missseq;
end;

procedure clear_directory();
begin
  for s: slot_t do
    forget(s);
    clear_tag(s);
  endfor;
  for p: part_t do
    issued[p] := 0;
    done[p] := 0;
    reqreg[p].valid := false;
    undefine reqreg[p].req;
  endfor;
  snapped := false;
  undefine snap;
end;

procedure request(t: tile_t);
var p: part_t;
begin
  p := part_of(t);
  reqreg[p].valid := true;
  reqreg[p].req.tile := t;
  reqreg[p].req.buf := lat_buf;
  reqreg[p].req.epoch := epoch;
  undefine reqreg[p].req.ver;
end;

-- the tag carries the miss number that a merging fragment waits on
procedure allocate(t: tile_t);
var s: slot_t; c: part_t;
begin
  s := slot_of(t);
  c := cp(t);
  assert !referenced(s) "slot refilled while a queued fragment refers to it";
  forget(s);
  issued[c] := (issued[c] + 1) % CNT;
  tag[s].valid := true;
  tag[s].bad := false;
  tag[s].buf := lat_buf;
  tag[s].tile := t;
  tag[s].missseq := issued[c];
  request(t);
end;

procedure enqueue(e: eye_t; t: tile_t; dep: boolean; need: cnt_t);
begin
  q[e][qn[e]].tile := t;
  q[e][qn[e]].dep := dep;
  if dep then
    q[e][qn[e]].need := need;
  else
    undefine q[e][qn[e]].need;
  endif;
  q[e][qn[e]].masked := false;
  q[e][qn[e]].bad := false;
  qn[e] := qn[e] + 1;
  fissued[e] := (fissued[e] + 1) % FSEQ;
  stamp[e][slot_of(t)] := fissued[e];
  stamp_bad[e][slot_of(t)] := false;
end;

procedure pop(e: eye_t);
begin
  for i: qidx_t do
    if i + 1 < qn[e] then q[e][i] := q[e][i + 1]; endif;
  endfor;
  qn[e] := qn[e] - 1;
  undefine q[e][qn[e]];
  fconsumed[e] := (fconsumed[e] + 1) % FSEQ;
end;

procedure pop_fifo(p: part_t);
begin
  for i: fidx_t do
    if i + 1 < fn[p] then fifo[p][i] := fifo[p][i + 1]; endif;
  endfor;
  fn[p] := fn[p] - 1;
  undefine fifo[p][fn[p]];
end;

procedure pop_fills(p: part_t);
begin
  for i: lidx_t do
    if i + 1 < ln[p] then fills[p][i] := fills[p][i + 1]; endif;
  endfor;
  ln[p] := ln[p] - 1;
  undefine fills[p][ln[p]];
end;

procedure shift_epoch(var r: req_r; h: epoch_t);
begin
  r.epoch := (r.epoch + EPOCHS - h) % EPOCHS;
end;

-- Only differences of counts, sequence numbers and epochs are ever compared,
-- so each is shifted to keep the written count, the consumed count and the
-- epoch at 0. This removes rotations of the same state.
procedure normalize();
var d: cnt_t; g: fseq_t; h: epoch_t;
begin
  for c: part_t do
    d := done[c];
    done[c] := 0;
    issued[c] := (issued[c] + CNT - d) % CNT;
    if snapped then snap[c] := (snap[c] + CNT - d) % CNT; endif;
    for s: slot_t do
      if tag[s].valid & cp(tag[s].tile) = c then
        tag[s].missseq := (tag[s].missseq + CNT - d) % CNT;
      endif;
    endfor;
    for e: eye_t do
      for i: qidx_t do
        if i < qn[e] & q[e][i].dep & cp(q[e][i].tile) = c then
          q[e][i].need := (q[e][i].need + CNT - d) % CNT;
        endif;
      endfor;
    endfor;
  endfor;
  for e: eye_t do
    g := fconsumed[e];
    fconsumed[e] := 0;
    fissued[e] := (fissued[e] + FSEQ - g) % FSEQ;
    for s: slot_t do
      stamp[e][s] := (stamp[e][s] + FSEQ - g) % FSEQ;
    endfor;
  endfor;
  h := epoch;
  epoch := 0;
  for p: part_t do
    if reqreg[p].valid then shift_epoch(reqreg[p].req, h); endif;
    for i: fidx_t do
      if i < fn[p] then shift_epoch(fifo[p][i], h); endif;
    endfor;
    for i: lidx_t do
      if i < ln[p] then shift_epoch(fills[p][i], h); endif;
    endfor;
  endfor;
end;

-- START

startstate
begin
  clear_directory();
  for e: eye_t do
    for s: slot_t do
      stamp[e][s] := 0;
      stamp_bad[e][s] := false;
    endfor;
    qn[e] := 0;
    undefine q[e];
    fissued[e] := 0;
    fconsumed[e] := 0;
  endfor;
  for p: part_t do
    fn[p] := 0;
    undefine fifo[p];
    ln[p] := 0;
    undefine fills[p];
  endfor;
  epoch := 0;
  dir_rst := false;
  mem_rst := false;
  for b: buf_t do
    bstate[b] := FREE;
    ver[b] := 0;
  endfor;
  latched := false;
  undefine lat_buf;
  warp_resets := 0;
  mem_resets := 0;
  upsets := 0;
  frozen := false;
end;

-- LOOKUP: hit, merge through the tag, miss and conflict miss

ruleset e: eye_t; t: tile_t do
  rule "lookup hit"
    !dir_rst & latched & qn[e] < QLEN & hits(t)
  ==>
  var s: slot_t;
  begin
    s := slot_of(t);
    enqueue(e, t, pending(tag[s].missseq, cp(t)), tag[s].missseq);
    normalize();
  end;

  rule "lookup miss"
    !dir_rst & latched & qn[e] < QLEN & !tag[slot_of(t)].bad & !hits(t) &
    replaceable(slot_of(t)) & can_request(t)
  ==>
  begin
    allocate(t);
    enqueue(e, t, true, issued[cp(t)]);
    normalize();
  end;

  -- A tag with bad parity holds an unknown tile. The first lookup takes the
  -- issued counts, and the slot is refetched once no queued fragment refers
  -- to it and every miss issued before has been written.
  rule "lookup bad tag"
    !dir_rst & latched & qn[e] < QLEN & tag[slot_of(t)].bad & TAG_PARITY_CONFLICT & !snapped
  ==>
  begin
    snapped := true;
    for c: part_t do snap[c] := issued[c]; endfor;
    normalize();
  end;

  rule "refetch bad tag"
    !dir_rst & latched & qn[e] < QLEN & tag[slot_of(t)].bad & can_request(t) &
    (!TAG_PARITY_CONFLICT |
     snapped & !used(slot_of(t)) & forall c: part_t do reached(done[c], snap[c]) endforall)
  ==>
  begin
    snapped := false;
    undefine snap;
    allocate(t);
    enqueue(e, t, true, issued[cp(t)]);
    normalize();
  end;

  -- Warm-up lookups allocate and request, queue nothing, and never wait.
  rule "warm-up miss"
    WARM & !dir_rst & latched & !tag[slot_of(t)].bad & !hits(t) &
    replaceable(slot_of(t)) & can_request(t)
  ==>
  begin
    allocate(t);
    normalize();
  end;
end;

-- RELEASE: the queue head reads the store once its fills are written

ruleset e: eye_t do
  rule "release"
    qn[e] > 0 &
    (q[e][0].masked | QUEUE_PARITY & q[e][0].bad | !q[e][0].dep |
     reached(done[cp(q[e][0].tile)], q[e][0].need))
  ==>
  var f: frag_r; s: slot_t;
  begin
    f := q[e][0];
    s := slot_of(f.tile);
    if !f.masked & !(QUEUE_PARITY & f.bad) & store[s].bad then
      -- texel parity error: refetch the tile into its slot and read again
      if can_request(f.tile) then
        issued[cp(f.tile)] := (issued[cp(f.tile)] + 1) % CNT;
        tag[s].missseq := issued[cp(f.tile)];
        request(f.tile);
        q[e][0].dep := true;
        q[e][0].need := issued[cp(f.tile)];
      endif;
    else
      if !f.masked & !(QUEUE_PARITY & f.bad) then
        assert !dir_rst & latched "unmasked fragment outside a latched frame";
        assert store[s].valid & store[s].buf = lat_buf & store[s].tile = f.tile &
               store[s].ver = ver[lat_buf]
          "fragment read a tile it did not ask for";
      endif;
      pop(e);
    endif;
    normalize();
  end;
end;

-- REQUEST PATH: register, crossing, port

ruleset p: part_t do
  rule "request into crossing"
    reqreg[p].valid & fn[p] < FIFOLEN
  ==>
  begin
    fifo[p][fn[p]] := reqreg[p].req;
    fn[p] := fn[p] + 1;
    reqreg[p].valid := false;
    undefine reqreg[p].req;
    normalize();
  end;

  -- The port reads the tile and the whole tile crosses back with the epoch
  -- of its request.
  rule "serve request"
    !mem_rst & fn[p] > 0 & ln[p] < FILLLEN
  ==>
  var r: req_r;
  begin
    r := fifo[p][0];
    pop_fifo(p);
    r.ver := ver[r.buf];
    fills[p][ln[p]] := r;
    ln[p] := ln[p] + 1;
    normalize();
  end;

  -- FILL WRITE in clk_warp, counted there
  rule "fill write"
    ln[p] > 0
  ==>
  var r: req_r; s: slot_t; c: part_t;
  begin
    r := fills[p][0];
    pop_fills(p);
    s := slot_of(r.tile);
    c := cp(r.tile);
    if !dir_rst & (!CHECK_EPOCH | r.epoch = epoch) then
      assert tag[s].valid & tag[s].buf = r.buf & tag[s].tile = r.tile & pending(tag[s].missseq, c)
        "fill for a slot that expects no fill";
      store[s].valid := true;
      store[s].bad := false;
      store[s].buf := r.buf;
      store[s].tile := r.tile;
      store[s].ver := r.ver;
      done[c] := (done[c] + 1) % CNT;
    endif;
    normalize();
  end;
end;

-- PUBLISH AND LATCH

ruleset b: buf_t do
  rule "publish"
    !mem_rst & bstate[b] = FREE
  ==>
  begin
    ver[b] := (ver[b] + 1) % VERS;
    for o: buf_t do
      if bstate[o] = READY then bstate[o] := FREE; endif;
    endfor;
    bstate[b] := READY;
  end;
end;

-- The warp latches between frames, after the last fragment of the frame has
-- left and every miss, the warm-up's too, has been written.
ruleset b: buf_t do
  rule "latch"
    !dir_rst & !mem_rst & bstate[b] = READY & forall e: eye_t do qn[e] = 0 endforall &
    forall c: part_t do issued[c] = done[c] & !reqreg[c].valid endforall
  ==>
  begin
    for o: buf_t do
      if bstate[o] = READING then bstate[o] := FREE; endif;
    endfor;
    bstate[b] := READING;
    if !latched | b != lat_buf then
      for s: slot_t do
        forget(s);
        clear_tag(s);
      endfor;
      snapped := false;
      undefine snap;
    endif;
    latched := true;
    lat_buf := b;
  end;
end;

-- UPSETS

ruleset s: slot_t do
  rule "tag upset"
    !frozen & upsets < MAXUPSET & tag[s].valid & !tag[s].bad
  ==>
  begin
    upsets := upsets + 1;
    tag[s].bad := true;
  end;

  rule "texel upset"
    !frozen & upsets < MAXUPSET & store[s].valid & !store[s].bad
  ==>
  begin
    upsets := upsets + 1;
    store[s].bad := true;
  end;
end;

-- any value may be read back from a stamp or an entry with bad parity
ruleset e: eye_t; s: slot_t; v: fseq_t do
  rule "stamp upset"
    !frozen & upsets < MAXUPSET & !stamp_bad[e][s]
  ==>
  begin
    upsets := upsets + 1;
    stamp_bad[e][s] := true;
    stamp[e][s] := v;
    normalize();
  end;
end;

ruleset e: eye_t; i: qidx_t; v: cnt_t do
  rule "queue entry upset"
    !frozen & upsets < MAXUPSET & i < qn[e] & !q[e][i].bad & !q[e][i].masked
  ==>
  begin
    upsets := upsets + 1;
    q[e][i].bad := true;
    q[e][i].dep := true;
    q[e][i].need := v;
    normalize();
  end;
end;

-- RESETS
-- Either reset changes the epoch. The crossings keep their contents, so a
-- request or fill of an older epoch can still arrive.

rule "reset clk_warp"
  !frozen & warp_resets < MAXRST
==>
begin
  warp_resets := warp_resets + 1;
  for e: eye_t do
    qn[e] := 0;
    undefine q[e];
    fissued[e] := 0;
    fconsumed[e] := 0;
  endfor;
  latched := false;
  undefine lat_buf;
  dir_rst := true;
  clear_directory();
  epoch := (epoch + 1) % EPOCHS;
  normalize();
end;

-- The directory sees the clk_mem reset through its synchronizer: it drops
-- every slot and pending miss and lets the queued fragments go masked.
rule "reset clk_mem"
  !frozen & mem_resets < MAXRST
==>
begin
  mem_resets := mem_resets + 1;
  for b: buf_t do
    bstate[b] := FREE;
  endfor;
  mem_rst := true;
  dir_rst := true;
  clear_directory();
  for e: eye_t do
    for i: qidx_t do
      if i < qn[e] then q[e][i].masked := true; endif;
    endfor;
  endfor;
  latched := false;
  undefine lat_buf;
  epoch := (epoch + 1) % EPOCHS;
  normalize();
end;

rule "release mem side"
  mem_rst
==>
begin
  mem_rst := false;
end;

rule "release directory"
  dir_rst & !mem_rst
==>
begin
  dir_rst := false;
end;

rule "freeze"
  !frozen
==>
begin
  frozen := true;
end;

-- PROPERTIES

invariant "the written count never passes the misses issued"
  dir_rst | forall c: part_t do dist(issued[c], done[c]) < HALF endforall;

invariant "queue and stamp counters agree"
  forall e: eye_t do (fissued[e] + FSEQ - fconsumed[e]) % FSEQ = qn[e] endforall;

liveness "every queued fragment leaves"
  !frozen | forall e: eye_t do qn[e] = 0 endforall;
