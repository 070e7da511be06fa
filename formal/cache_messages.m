-- Tile cache fill and frame buffer protocol, message level, one stored layer.

const
  EYES: 2;
  PARTS: 2;          -- one tile per part, so parts stand for tiles
  SLOTS: 2;
  BUFS: 2;
  QLEN: 2;           -- fragment queue per eye
  FIFOLEN: 1;        -- miss FIFO per part
  PORTLEN: 1;        -- requests accepted by a port and not yet filled
  CNT: 6;            -- completion count modulus
  HALF: 3;
  FSEQ: 3;           -- fragment sequence modulus
  VERS: 2;           -- frame contents of a buffer, modulo
  EPOCHS: 4;
  MAXRST: 1;         -- resets of each domain per run
  CHECK_EPOCH: true;

type
  eye_t: scalarset(EYES);
  part_t: scalarset(PARTS);
  slot_t: scalarset(SLOTS);
  buf_t: scalarset(BUFS);
  cnt_t: 0..CNT-1;
  fseq_t: 0..FSEQ-1;
  ver_t: 0..VERS-1;
  epoch_t: 0..EPOCHS-1;
  qidx_t: 0..QLEN-1;
  qn_t: 0..QLEN;
  fidx_t: 0..FIFOLEN-1;
  fn_t: 0..FIFOLEN;
  pidx_t: 0..PORTLEN-1;
  pn_t: 0..PORTLEN;
  bstate_t: enum { FREE, READY, READING };

  tag_r: record
    valid: boolean;
    buf: buf_t;
    tile: part_t;
    missseq: cnt_t;
  end;

  -- Queued fragments all belong to the latched frame, because a latch needs
  -- empty queues, so buffer and contents are not stored per fragment.
  frag_r: record
    tile: part_t;
    slot: slot_t;
    dep: boolean;                      -- waits on the part of its tile
    need: cnt_t;
    masked: boolean;
  end;

  req_r: record
    slot: slot_t;
    tile: part_t;
    buf: buf_t;
    epoch: epoch_t;
    ver: ver_t;                        -- read from SDRAM when the port serves it
    written: boolean;
  end;

  -- both eyes' stores are written together, so one record stands for both
  data_r: record
    valid: boolean;
    buf: buf_t;
    tile: part_t;
    ver: ver_t;
  end;

var
  -- DIRECTORY (clk_warp)
  tag: array [slot_t] of tag_r;
  stamp: array [eye_t] of array [slot_t] of fseq_t;
  issued: array [part_t] of cnt_t;
  cw: array [part_t] of cnt_t;         -- synchronized completion count
  epoch_w: epoch_t;
  dir_rst: boolean;

  -- FRAGMENT QUEUES (clk_warp)
  q: array [eye_t] of array [qidx_t] of frag_r;
  qn: array [eye_t] of qn_t;
  fissued: array [eye_t] of fseq_t;
  fconsumed: array [eye_t] of fseq_t;

  -- MISS FIFOS AND PORTS
  fifo: array [part_t] of array [fidx_t] of req_r;
  fn: array [part_t] of fn_t;
  port: array [part_t] of array [pidx_t] of req_r;
  pn: array [part_t] of pn_t;

  -- CACHE FILL SIDE (clk_mem)
  cm: array [part_t] of cnt_t;
  epoch_m: epoch_t;
  mem_rst: boolean;

  -- DATA STORES
  store: array [slot_t] of data_r;

  -- FRAME BUFFERS
  bstate: array [buf_t] of bstate_t;
  ver: array [buf_t] of ver_t;
  latched: boolean;
  lat_buf: buf_t;

  -- RUN CONTROL
  warp_resets: 0..MAXRST;
  mem_resets: 0..MAXRST;
  frozen: boolean;

-- HELPERS

function part_of(t: part_t): part_t;
begin
  return t;
end;

function dist(a: cnt_t; b: cnt_t): cnt_t;
begin
  return (a + CNT - b) % CNT;
end;

-- count c has reached value n
function reached(c: cnt_t; n: cnt_t): boolean;
begin
  return dist(c, n) < HALF;
end;

-- the fill of missseq m is not yet seen complete
function pending(m: cnt_t; p: part_t): boolean;
begin
  return dist(m, cw[p]) >= 1 & dist(m, cw[p]) <= dist(issued[p], cw[p]);
end;

function in_use(e: eye_t; s: slot_t): boolean;
var d: 0..FSEQ-1;
begin
  d := (stamp[e][s] + FSEQ - fconsumed[e]) % FSEQ;
  return d >= 1 & d <= (fissued[e] + FSEQ - fconsumed[e]) % FSEQ;
end;

function referenced(s: slot_t): boolean;
begin
  for e: eye_t do
    for i: qidx_t do
      if i < qn[e] & q[e][i].slot = s then return true; endif;
    endfor;
  endfor;
  return false;
end;

-- every queued need of part p stays less than HALF behind issued after one more miss
function wrap_ok(p: part_t): boolean;
begin
  for e: eye_t do
    for i: qidx_t do
      if i < qn[e] & q[e][i].dep & part_of(q[e][i].tile) = p &
         dist((issued[p] + 1) % CNT, q[e][i].need) >= HALF then
        return false;
      endif;
    endfor;
  endfor;
  return dist((issued[p] + 1) % CNT, cw[p]) < HALF;
end;

procedure forget(s: slot_t);
begin
  store[s].valid := false;
  undefine store[s].buf;
  undefine store[s].tile;
  undefine store[s].ver;
end;

procedure clear_tags();
begin
  for s: slot_t do
    forget(s);
    tag[s].valid := false;
    undefine tag[s].buf;
    undefine tag[s].tile;
    undefine tag[s].missseq;
  endfor;
end;

procedure clear_fifos();
begin
  for p: part_t do
    fn[p] := 0;
    undefine fifo[p];
  endfor;
end;

procedure enqueue(e: eye_t; t: part_t; s: slot_t; dep: boolean);
begin
  q[e][qn[e]].tile := t;
  q[e][qn[e]].slot := s;
  q[e][qn[e]].dep := dep;
  if dep then
    q[e][qn[e]].need := issued[part_of(t)];
  else
    undefine q[e][qn[e]].need;
  endif;
  q[e][qn[e]].masked := false;
  qn[e] := qn[e] + 1;
  fissued[e] := (fissued[e] + 1) % FSEQ;
  stamp[e][s] := fissued[e];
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

procedure pop_port(p: part_t);
begin
  for i: pidx_t do
    if i + 1 < pn[p] then port[p][i] := port[p][i + 1]; endif;
  endfor;
  pn[p] := pn[p] - 1;
  undefine port[p][pn[p]];
end;

-- Only differences of counts, sequence numbers and epochs are ever compared,
-- so each is shifted to keep the completion view, the consumed count and the
-- mem side epoch at 0. This removes rotations of the same state.
procedure normalize();
var d: 0..CNT-1; g: 0..FSEQ-1; h: 0..EPOCHS-1;
begin
  for p: part_t do
    d := cw[p];
    cw[p] := 0;
    cm[p] := (cm[p] + CNT - d) % CNT;
    issued[p] := (issued[p] + CNT - d) % CNT;
    for s: slot_t do
      if tag[s].valid & part_of(tag[s].tile) = p then
        tag[s].missseq := (tag[s].missseq + CNT - d) % CNT;
      endif;
    endfor;
    for e: eye_t do
      for i: qidx_t do
        if i < qn[e] & q[e][i].dep & part_of(q[e][i].tile) = p then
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
  h := epoch_m;
  epoch_m := 0;
  if !isundefined(epoch_w) then epoch_w := (epoch_w + EPOCHS - h) % EPOCHS; endif;
  for p: part_t do
    for i: fidx_t do
      if i < fn[p] then fifo[p][i].epoch := (fifo[p][i].epoch + EPOCHS - h) % EPOCHS; endif;
    endfor;
    for i: pidx_t do
      if i < pn[p] then port[p][i].epoch := (port[p][i].epoch + EPOCHS - h) % EPOCHS; endif;
    endfor;
  endfor;
end;

-- START

startstate
begin
  clear_tags();
  for e: eye_t do
    for s: slot_t do
      stamp[e][s] := 0;
    endfor;
    qn[e] := 0;
    undefine q[e];
    fissued[e] := 0;
    fconsumed[e] := 0;
  endfor;
  for p: part_t do
    issued[p] := 0;
    cw[p] := 0;
    cm[p] := 0;
    pn[p] := 0;
    undefine port[p];
  endfor;
  clear_fifos();
  epoch_w := 0;
  epoch_m := 0;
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
  frozen := false;
end;

-- TAG STAGE: lookup, hit, merge and miss

function hit_slot_exists(t: part_t): boolean;
begin
  return exists s: slot_t do tag[s].valid & tag[s].buf = lat_buf & tag[s].tile = t endexists;
end;

ruleset e: eye_t; t: part_t; s: slot_t do
  rule "lookup hit"
    !dir_rst & latched & qn[e] < QLEN & tag[s].valid & tag[s].buf = lat_buf & tag[s].tile = t
  ==>
  begin
    -- a hit on a pending tile merges with the miss already sent
    enqueue(e, t, s, pending(tag[s].missseq, t));
    normalize();
  end;

  -- Any way not in use by either eye may be the victim. No free way, a full
  -- FIFO or the wrap limit stalls the tag stage.
  rule "lookup miss"
    !dir_rst & latched & qn[e] < QLEN & !hit_slot_exists(t) &
    (forall o: eye_t do !in_use(o, s) endforall) & fn[t] < FIFOLEN & wrap_ok(t)
  ==>
  var p: part_t;
  begin
    p := part_of(t);
    assert !referenced(s) "slot refilled while a queued fragment refers to it";
    forget(s);
    issued[p] := (issued[p] + 1) % CNT;
    tag[s].valid := true;
    tag[s].buf := lat_buf;
    tag[s].tile := t;
    tag[s].missseq := issued[p];
    fifo[p][fn[p]].slot := s;
    fifo[p][fn[p]].tile := t;
    fifo[p][fn[p]].buf := lat_buf;
    fifo[p][fn[p]].epoch := epoch_w;
    undefine fifo[p][fn[p]].ver;
    fifo[p][fn[p]].written := false;
    fn[p] := fn[p] + 1;
    enqueue(e, t, s, true);
    normalize();
  end;
end;

-- RELEASE: the queue head leaves when its fill is complete

ruleset e: eye_t do
  rule "release"
    qn[e] > 0 &
    (q[e][0].masked | !q[e][0].dep | reached(cw[part_of(q[e][0].tile)], q[e][0].need))
  ==>
  var f: frag_r;
  begin
    f := q[e][0];
    if !f.masked then
      assert !dir_rst & latched "unmasked fragment outside a latched frame";
      assert store[f.slot].valid & store[f.slot].buf = lat_buf &
             store[f.slot].tile = f.tile & store[f.slot].ver = ver[lat_buf]
        "fragment read a tile it did not ask for";
    endif;
    pop(e);
    normalize();
  end;
end;

-- PORT: takes a request from the miss FIFO

ruleset p: part_t do
  rule "accept request"
    !mem_rst & fn[p] > 0 & pn[p] < PORTLEN
  ==>
  var r: req_r;
  begin
    r := fifo[p][0];
    for i: fidx_t do
      if i + 1 < fn[p] then fifo[p][i] := fifo[p][i + 1]; endif;
    endfor;
    fn[p] := fn[p] - 1;
    undefine fifo[p][fn[p]];
    if !CHECK_EPOCH | r.epoch = epoch_m then
      r.ver := ver[r.buf];
      port[p][pn[p]] := r;
      pn[p] := pn[p] + 1;
    endif;
    normalize();
  end;
end;

-- FILL: data written to both eyes' stores

ruleset p: part_t do
  rule "fill"
    pn[p] > 0 & !port[p][0].written
  ==>
  var r: req_r;
  begin
    r := port[p][0];
    if mem_rst | (CHECK_EPOCH & r.epoch != epoch_m) then
      pop_port(p);
    else
      assert !dir_rst & tag[r.slot].valid & tag[r.slot].buf = r.buf & tag[r.slot].tile = r.tile &
             pending(tag[r.slot].missseq, p)
        "fill for a slot that expects no fill";
      store[r.slot].valid := true;
      store[r.slot].buf := r.buf;
      store[r.slot].tile := r.tile;
      store[r.slot].ver := r.ver;
      port[p][0].written := true;
    endif;
    normalize();
  end;
end;

-- FILL DONE: completion count of the layer and part, epoch checked again

ruleset p: part_t do
  rule "fill done"
    pn[p] > 0 & port[p][0].written
  ==>
  begin
    if !mem_rst & (!CHECK_EPOCH | port[p][0].epoch = epoch_m) then
      assert !dir_rst & epoch_w = epoch_m & dist(issued[p], cm[p]) >= 1 & dist(issued[p], cm[p]) < HALF
        "completion without an outstanding request";
      cm[p] := (cm[p] + 1) % CNT;
    endif;
    pop_port(p);
    normalize();
  end;
end;

-- COMPLETION CROSSING, one gray step at a time

ruleset p: part_t do
  rule "sync completion"
    !dir_rst & cw[p] != cm[p]
  ==>
  begin
    cw[p] := (cw[p] + 1) % CNT;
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

-- The warp latches between frames, after the last fragment of the frame has left.
ruleset b: buf_t do
  rule "latch"
    !dir_rst & !mem_rst & bstate[b] = READY & forall e: eye_t do qn[e] = 0 endforall
  ==>
  begin
    for o: buf_t do
      if bstate[o] = READING then bstate[o] := FREE; endif;
    endfor;
    bstate[b] := READING;
    if !latched then
      clear_tags();
    elsif b != lat_buf then
      clear_tags();
    endif;
    latched := true;
    lat_buf := b;
  end;
end;

-- RESETS: assertion reaches both sides at once, release is staged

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
  clear_tags();
  for p: part_t do
    issued[p] := 0;
    cw[p] := 0;
    cm[p] := 0;
  endfor;
  clear_fifos();
  mem_rst := true;
  undefine epoch_w;
  normalize();
end;

rule "reset clk_mem"
  !frozen & mem_resets < MAXRST
==>
begin
  mem_resets := mem_resets + 1;
  for p: part_t do
    pn[p] := 0;
    undefine port[p];
    cm[p] := 0;
    issued[p] := 0;
    cw[p] := 0;
  endfor;
  clear_fifos();
  for b: buf_t do
    bstate[b] := FREE;
  endfor;
  mem_rst := true;
  dir_rst := true;
  clear_tags();
  for e: eye_t do
    for i: qidx_t do
      if i < qn[e] then q[e][i].masked := true; endif;
    endfor;
  endfor;
  latched := false;
  undefine lat_buf;
  undefine epoch_w;
  normalize();
end;

rule "release mem side"
  mem_rst
==>
begin
  mem_rst := false;
  epoch_m := (epoch_m + 1) % EPOCHS;
  normalize();
end;

rule "release directory"
  dir_rst & !mem_rst
==>
begin
  dir_rst := false;
  epoch_w := epoch_m;
  normalize();
end;

rule "freeze resets"
  !frozen
==>
begin
  frozen := true;
end;

-- PROPERTIES

invariant "a fill count never passes the misses issued"
  dir_rst | mem_rst | epoch_w != epoch_m |
  forall p: part_t do dist(issued[p], cm[p]) < HALF endforall;

invariant "queue and stamp counters agree"
  forall e: eye_t do (fissued[e] + FSEQ - fconsumed[e]) % FSEQ = qn[e] endforall;

liveness "every queued fragment leaves"
  !frozen | forall e: eye_t do qn[e] = 0 endforall;
