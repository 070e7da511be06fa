// Unit testbench of hmd_tile_cache: replays a trace of fragments against a model of both SDRAM parts.
//
// A case in tests/cases/protocol/ is a text file of commands, one a line, with # comments. Numbers are
// decimal and may be negative. Offers of an eye go out in the order given, one a clock while the cache
// takes them; the commands between two waits start in the same clock. Every window is checked against
// the contents of the fragment's buffer, every eye's fragments must leave in order, and the case fails
// on a request that no fragment needs, a second request for a resident tile, a slot rewritten under a
// queued fragment, a hang, or a TMR disagreement.
//
//   lines n                    active_lines, rows of the source (768)
//   seed n                     seed of the random choices
//   clocks warp mem            clock periods in ns (11.111 and 8.333)
//   layers m                   layers sampled by the next fragments, bit 0 scene (7)
//   offset l dx dy             window of layer l placed at the fragment position plus (dx, dy)
//   publish b                  new contents of buffer b in every layer
//   latch b                    frame_buffer of every layer set to b, after the fragments have left; sweep_start
//                              where the index changes and after a reset, then wait for sweep_busy low
//   frag e x y [n dx dy]       n fragments to eye e, the first window at texel (x, y), each next moved by (dx, dy)
//   warm e x y [n dx dy]       the same as warm-up fragments
//   both x y [n dx dy]         the same fragments to both eyes
//   gap e n                    n clocks without an offer in eye e's sequence
//   sync                       wait until every offer is taken
//   wait n                     n clk_warp clocks
//   drain                      sync, then wait until every fragment has left
//   limit n                    clk_warp clocks that each later sync, drain and idle may wait before the
//                              case fails as a hang (200,000)
//   idle                       drain, then wait until no request is open in either part; later requests
//                              must come from fragments taken after it
//   port p hold|run [n]        part p starts no new tile (for n clk_mem clocks when n is given)
//   delay p n                  clk_mem clocks from a request to its first word (14)
//   jitter p n                 up to n more clocks per tile, at random
//   missready p pct            part p accepts a request in pct percent of clocks (100)
//   reorder p 0|1              part p serves the oldest due request of a random layer instead of the oldest
//   ready e pct                win_ready of eye e high in pct percent of clocks (100, 0 holds the eye)
//   reset warp|mem n           the domain's reset for n of its clocks; offers stop during a clk_warp reset,
//                              as the warp's would, and go on in the first clock after the release
//   flip data l x y [k]        invert bit k (0) of texel (x, y) in layer l's store
//   flip tag l x y [k]         invert bit k (0) of the tag of the slot of the tile of texel (x, y)
//   flip stamp l x y e [k]     invert bit k (0) of eye e's stamp in that slot
//   flip queue e n [k]         invert bit k (0, negative counts down from the parity bit) of the entry that
//                              eye e queued n entries before its newest
//   flip wait e n l p k        invert bit k of that entry's need for layer l and part p, and its parity bit,
//                              so the entry has good parity and a wait number beyond the issued count
//   flip request l p k [k2]    invert bit k (and k2) of every word in the request FIFO of layer l and part p
//   expect_masked e n          the n oldest fragments of eye e still in the cache must leave masked
//   may_mask e n               they may leave masked
//   mark                       clear the counters
//   expect c op n              counter c compared by ==, >= or <= with n or with another counter
//
// Counters since the last mark: windows, masked (windows with a sampled layer masked), misses and misses0 to
// misses2 (requests per layer), fresh (tiles needed for the first time), refetch, parity (parity_error
// pulses), released (queue_released pulses), corrected and uncorrectable (request words), clocks
// (clk_warp), refused0 and refused1 (clocks with an offer not taken), span0 and span1 (clk_warp clocks from
// the eye's first to its last fragment taken). Levels: cache0 and cache1 (fragments of the eye in the cache).
`timescale 1ns / 1ps
module tb_cache;
  import hmd_warp_pkg::SIDE_W;

  localparam int TIMEOUT = 200000;
  localparam int SOURCE_W = 1024;

  int limit = TIMEOUT;

  // LAYER GEOMETRY
  localparam int TILE_W  [3] = '{4, 8, 8};
  localparam int TILE_H  [3] = '{4, 4, 8};
  localparam int TEXEL_W [3] = '{16, 8, 4};
  localparam int BAND    [3] = '{8, 8, 4};
  localparam int COLUMNS [3] = '{256, 128, 128};

  // CLOCKS AND RESETS
  real  warp_half = 5.5555, mem_half = 4.1667;
  logic clk_warp = 0, clk_mem = 0;
  logic rst_warp = 1, rst_mem = 1;

  always #(warp_half) clk_warp = !clk_warp;
  always #(mem_half)  clk_mem  = !clk_mem;

  int warp_clock = 0, mem_clock = 0;
  int warp_reset_end = 0, mem_reset_end = 0, mem_reset_start = 0;

  always @(posedge clk_warp) warp_clock <= warp_clock + 1;

  // DUT
  logic [9:0]                  active_lines = 10'd768;
  logic [2:0]                  sweep_start = '0;
  logic [2:0]                  sweep_busy;
  logic [2:0][1:0]             frame_buffer = '0;
  logic [1:0]                  frag_valid = '0, frag_ready, frag_warm = '0;
  logic [1:0][2:0][11:0]       frag_win_x = '0, frag_win_y = '0;
  logic [1:0][2:0]             frag_win_en = '0;
  logic [1:0][SIDE_W-1:0]      frag_side = '0;
  logic [1:0]                  win_valid, win_ready = '1;
  logic [1:0][15:0][15:0]      win_scene;
  logic [1:0][15:0][7:0]       win_sensor;
  logic [1:0][15:0][3:0]       win_symbol;
  logic [1:0][2:0]             win_masked;
  logic [1:0][SIDE_W-1:0]      win_side;
  logic [1:0][2:0]             miss_valid, miss_ready, fill_valid = '0, fill_last = '0;
  logic [1:0][2:0][1:0]        miss_buffer, miss_epoch, fill_epoch = '0;
  logic [1:0][2:0][7:0]        miss_i, miss_j;
  logic [1:0][2:0][10:0]       miss_slot, fill_slot = '0;
  logic [1:0][2:0][2:0]        fill_word = '0;
  logic [1:0][2:0][31:0]       fill_data = '0;
  logic                        parity_error, ecc_corrected, ecc_uncorrectable, mismatch_warp, mismatch_mem;
  logic                        queue_released;

  hmd_tile_cache dut (
    .clk_warp, .rst_warp, .clk_mem, .rst_mem,
    .active_lines, .sweep_start, .sweep_busy, .frame_buffer,
    .frag_valid, .frag_ready, .frag_warm, .frag_win_x, .frag_win_y, .frag_win_en, .frag_side,
    .win_valid, .win_ready, .win_scene, .win_sensor, .win_symbol, .win_masked, .win_side,
    .miss_valid, .miss_ready, .miss_buffer, .miss_i, .miss_j, .miss_slot, .miss_epoch,
    .fill_valid, .fill_word, .fill_data, .fill_slot, .fill_epoch, .fill_last,
    .parity_error, .ecc_corrected, .ecc_uncorrectable,
    .tmr_mismatch_warp(mismatch_warp), .tmr_mismatch_mem(mismatch_mem),
    .queue_released
  );

  bit verbose = $test$plusargs("verbose");

  // RANDOM CHOICES
  bit [31:0] rnd_state = 32'h2545_f491;

  function automatic int rnd(input int range);
    rnd_state ^= rnd_state << 13;
    rnd_state ^= rnd_state >> 17;
    rnd_state ^= rnd_state << 5;
    return int'(rnd_state % 32'(range));
  endfunction

  // SDRAM CONTENTS
  int version [3][4];
  int cur_buffer [3];

  function automatic int texel(input int l, input int b, input int v, input int x, input int y);
    bit [31:0] h;
    if (x < 0 || x >= SOURCE_W || y < 0 || y >= int'(active_lines)) return 0;
    h = 32'(x) * 32'h9e37_79b1 ^ 32'(y) * 32'h85eb_ca77 ^ 32'(l * 4 + b) * 32'hc2b2_ae3d ^ 32'(v) * 32'h27d4_eb2f;
    h ^= h >> 15;
    h *= 32'h2c1b_3c6d;
    h ^= h >> 12;
    return int'(h & ((32'd1 << TEXEL_W[l]) - 1));
  endfunction

  function automatic int offset_of(input int l, input int i);
    return (i % 4) * TILE_H[l] / 4;
  endfunction

  function automatic int tile_row(input int l, input int x, input int y);
    return (y + offset_of(l, x / TILE_W[l])) / TILE_H[l];
  endfunction

  function automatic logic [31:0] tile_word(input int l, input int b, input int v, input int i, input int j,
                                            input int w);
    logic [31:0] word;
    int per_word;
    word = '0;
    per_word = 32 / TEXEL_W[l];
    for (int k = 0; k < per_word; k++) begin
      int n, x, y;
      n = per_word * w + k;
      x = TILE_W[l] * i + n % TILE_W[l];
      y = TILE_H[l] * j - offset_of(l, i) + n / TILE_W[l];
      word |= 32'(texel(l, b, v, x, y)) << (k * TEXEL_W[l]);
    end
    return word;
  endfunction

  function automatic int last_row(input int l, input int i);
    return (int'(active_lines) - 1 + offset_of(l, i)) / TILE_H[l];
  endfunction

  function automatic longint tile_key(input int l, input int b, input int i, input int j);
    return (longint'(l) << 40) | (longint'(b) << 32) | (longint'(i) << 16) | longint'(j);
  endfunction

  function automatic int slot_key(input int l, input int i, input int j);
    return (l << 16) | (i * BAND[l] + j % BAND[l]);
  endfunction

  // FRAGMENTS
  class Frag;
    int  id, eye;
    bit  warm;
    int  x [3], y [3];
    bit  en [3];
    int  buffer [3], ver [3];
    bit  may_mask, must_mask;
    int  accepted;
    longint tile [$];    // tiles read, with their slots and ownership marks
    int  slot [$];
    int  layer [$];
    bit  evicted [$];
  endclass

  class Offer;
    Frag frag;
    int  gap;
  endclass

  Offer  stream [2][$];
  Frag   offered [2];
  int    gap_left [2];
  int    next_id [2];
  Frag   in_cache [2][$];          // accepted and not yet left, in order
  int    needed [longint];       // tile to the reset generation of its last fragment
  int    generation = 0, grace_until = 0;
  bit    previous_ok = 0;           // after a clk_mem reset, lookups of fragments taken before it may go on
  int    mem_reset_open = 0;     // fragments accepted before the next latch may be masked
  bit    after_reset = 0;

  int    layers_on = 7;
  int    offset_x [3], offset_y [3];

  function automatic Frag make_frag(input int e, input int x, input int y, input bit warm);
    Frag f;
    f = new;
    f.eye = e;
    f.warm = warm;
    for (int l = 0; l < 3; l++) begin
      f.x[l] = x + offset_x[l];
      f.y[l] = y + offset_y[l];
      f.en[l] = layers_on[l];
    end
    return f;
  endfunction

  function automatic void push_frag(input int e, input Frag f);
    Offer o;
    o = new;
    o.frag = f;
    o.gap = 0;
    stream[e].push_back(o);
  endfunction

  function automatic void push_gap(input int e, input int n);
    Offer o;
    o = new;
    o.frag = null;
    o.gap = n;
    stream[e].push_back(o);
  endfunction

  // Arrays of queues are changed only inside functions, because Verilator 5.046 loses an update made to
  // an element of such an array by a timed process.
  function automatic Offer offer_pop(input int e);
    return stream[e].pop_front();
  endfunction

  function automatic void cache_push(input int e, input Frag f);
    in_cache[e].push_back(f);
  endfunction

  function automatic Frag cache_pop(input int e);
    return in_cache[e].pop_front();
  endfunction

  function automatic void cache_clear();
    in_cache[0].delete();
    in_cache[1].delete();
  endfunction

  // Tiles of every texel of the window that lies in_cache the source.
  function automatic void add_tiles(input Frag f);
    for (int l = 0; l < 3; l++) begin
      if (!f.en[l]) continue;
      for (int dy = 0; dy < 4; dy++)
        for (int dx = 0; dx < 4; dx++) begin
          int x, y, i, j;
          bit seen;
          longint k;
          x = f.x[l] + dx;
          y = f.y[l] + dy;
          if (x < 0 || x >= SOURCE_W || y < 0 || y >= int'(active_lines)) continue;
          i = x / TILE_W[l];
          j = tile_row(l, x, y);
          k = tile_key(l, f.buffer[l], i, j);
          seen = 0;
          foreach (f.tile[n]) if (f.tile[n] == k) seen = 1;
          if (seen) continue;
          f.tile.push_back(k);
          f.slot.push_back(slot_key(l, i, j));
          f.layer.push_back(l);
          f.evicted.push_back(0);
          if (!needed.exists(k)) fresh++;
          needed[k] = generation;
        end
    end
  endfunction

  // COUNTERS AND VERDICT
  int errors = 0;
  int windows = 0, masked_out = 0, misses [3], refetches = 0, parity_count = 0, released_count = 0, fresh = 0;
  int corrected = 0, uncorrectable = 0, mark_clock = 0;
  int all_windows = 0, all_masked = 0, all_misses [3], all_parity = 0, all_released = 0;   // before the last mark

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) $display("FAIL %0d: %s", warp_clock, text);
  endfunction

  // OFFERS
  always @(negedge clk_warp) begin
    for (int e = 0; e < 2; e++) begin
      if (offered[e] == null) begin
        if (gap_left[e] > 0) gap_left[e]--;
        else if (stream[e].size() > 0) begin
          Offer o;
          o = offer_pop(e);
          if (o.frag == null) gap_left[e] = o.gap - 1;
          else begin
            offered[e] = o.frag;
            offered[e].id = next_id[e];
            next_id[e]++;
          end
        end
      end
      frag_valid[e] = offered[e] != null && !rst_warp;
      if (offered[e] != null) begin
        frag_warm[e] = offered[e].warm;
        frag_side[e] = SIDE_W'(offered[e].id);
        for (int l = 0; l < 3; l++) begin
          frag_win_x[e][l] = 12'(offered[e].x[l]);
          frag_win_y[e][l] = 12'(offered[e].y[l]);
          frag_win_en[e][l] = offered[e].en[l];
        end
      end
    end
  end

  int refused [2];
  int first_take [2] = '{-1, -1}, last_take [2] = '{-1, -1};
  always @(posedge clk_warp)
    for (int e = 0; e < 2; e++)
      if (frag_valid[e] && !frag_ready[e]) refused[e]++;

  always @(posedge clk_warp)
    for (int e = 0; e < 2; e++)
      if (frag_valid[e] && frag_ready[e]) begin
        Frag f;
        if (rst_warp) fail($sformatf("eye %0d: fragment taken during the clk_warp reset", e));
        f = offered[e];
        offered[e] = null;
        f.accepted = warp_clock;
        if (first_take[e] < 0) first_take[e] = warp_clock;
        last_take[e] = warp_clock;
        for (int l = 0; l < 3; l++) begin
          f.buffer[l] = cur_buffer[l];
          f.ver[l] = version[l][cur_buffer[l]];
        end
        f.may_mask = mem_reset_open != 0;
        add_tiles(f);
        if (!f.warm) cache_push(e, f);
      end

  // WINDOW CHECK
  function automatic int window_texel(input int e, input int l, input int n);
    case (l)
      0: return int'(win_scene[e][n]);
      1: return int'(win_sensor[e][n]);
      default: return int'(win_symbol[e][n]);
    endcase
  endfunction

  always @(posedge clk_warp)
    if (!rst_warp)
      for (int e = 0; e < 2; e++)
        if (win_valid[e] && win_ready[e]) begin
          Frag f;
          bit  bad;
          if (in_cache[e].size() == 0) begin
            fail($sformatf("eye %0d: window with no fragment in the cache", e));
            continue;
          end
          f = cache_pop(e);
          windows++;
          if (win_side[e] != SIDE_W'(f.id)) begin
            fail($sformatf("eye %0d: fragment %0d left where %0d was next", e, int'(win_side[e]), f.id));
            continue;
          end
          bad = 0;
          for (int l = 0; l < 3; l++) begin
            if (!f.en[l]) begin
              for (int n = 0; n < 16; n++)
                if (window_texel(e, l, n) != 0 && !bad) begin
                  fail($sformatf("eye %0d: fragment %0d layer %0d not sampled but reads %h", e, f.id, l,
                                 window_texel(e, l, n)));
                  bad = 1;
                end
              continue;
            end
            if (win_masked[e][l]) begin
              if (!f.may_mask && !f.must_mask)
                fail($sformatf("eye %0d: fragment %0d layer %0d masked at (%0d, %0d)", e, f.id, l, f.x[l], f.y[l]));
              continue;
            end
            if (f.must_mask)
              fail($sformatf("eye %0d: fragment %0d layer %0d not masked", e, f.id, l));
            foreach (f.tile[k])
              if (f.layer[k] == l && f.evicted[k])
                fail($sformatf("eye %0d: fragment %0d layer %0d left after its slot %0d was given to another tile",
                               e, f.id, l, f.slot[k] & 16'hffff));
            for (int n = 0; n < 16; n++) begin
              int x, y, want;
              x = f.x[l] + ((n % 4 - f.x[l]) % 4 + 4) % 4;
              y = f.y[l] + ((n / 4 - f.y[l]) % 4 + 4) % 4;
              want = texel(l, f.buffer[l], f.ver[l], x, y);
              if (window_texel(e, l, n) != want && !bad) begin
                fail($sformatf("eye %0d: fragment %0d layer %0d at (%0d, %0d): texel (%0d, %0d) is %h, expected %h",
                               e, f.id, l, f.x[l], f.y[l], x, y, window_texel(e, l, n), want));
                bad = 1;
              end
            end
          end
          if (win_masked[e] & {f.en[2], f.en[1], f.en[0]}) masked_out++;
        end

  // PORT MODEL
  // Each part reads a tile when it accepts the request and returns its eight words on consecutive
  // clocks, after the part's delay, in the order of acceptance (or per layer with reorder). Holding a
  // part lets the tile in progress finish.
  class Req;
    int  l, p, slot, i, j, b, v, epoch, due;
    bit  stale;
  endclass

  Req  pending [2][$];
  Req  serving [2];
  int  word_no [2];
  bit  hold [2];
  int  hold_until [2];
  int  delay [2] = '{14, 14};
  int  jitter [2];
  int  accept_pct [2] = '{100, 100};
  bit  reorder [2];
  bit  [2:0] ready_bit [2] = '{3'b111, 3'b111};
  longint resident [int];        // slot key to the last tile requested into it
  bit  refetch_ok [int];

  function automatic void pending_clear(input int p);
    pending[p].delete();
  endfunction

  function automatic Req pending_take(input int p, input int q);
    Req r;
    r = pending[p][q];
    pending[p].delete(q);
    return r;
  endfunction

  always_comb
    for (int p = 0; p < 2; p++) miss_ready[p] = rst_mem ? 3'b000 : ready_bit[p];

  function automatic void take_request(input int p, input int l);
    Req r;
    int sk;
    longint k;
    r = new;
    r.l = l;
    r.p = p;
    r.slot = int'(miss_slot[p][l]);
    r.i = int'(miss_i[p][l]);
    r.j = int'(miss_j[p][l]);
    r.b = int'(miss_buffer[p][l]);
    r.v = version[l][r.b];
    r.epoch = int'(miss_epoch[p][l]);
    r.due = mem_clock + delay[p] + (jitter[p] > 0 ? rnd(jitter[p] + 1) : 0);
    r.stale = 0;
    pending[p].push_back(r);
    if (verbose) $display("%0d: request layer %0d tile (%0d, %0d) buffer %0d slot %0d part %0d", warp_clock, l, r.i, r.j,
                          r.b, r.slot, p);
    misses[l]++;

    if (((r.i + (r.i >> 2) + r.j) & 1) != p)
      fail($sformatf("layer %0d tile (%0d, %0d) requested from part %0d", l, r.i, r.j, p));
    if (r.i >= COLUMNS[l] || r.j > last_row(l, r.i))
      fail($sformatf("layer %0d tile (%0d, %0d) lies outside the source", l, r.i, r.j));
    k = tile_key(l, r.b, r.i, r.j);
    if (!needed.exists(k) || needed[k] != generation && !(previous_ok && needed[k] == generation - 1) &&
                             mem_clock > grace_until)
      fail($sformatf("layer %0d tile (%0d, %0d) of buffer %0d requested, but no fragment %0s needs it", l, r.i, r.j,
                     r.b, needed.exists(k) ? $sformatf("since generation %0d (now %0d)", needed[k], generation) : "ever"));

    sk = slot_key(l, r.i, r.j);
    if (r.slot != r.i * BAND[l] + r.j % BAND[l])
      fail($sformatf("layer %0d tile (%0d, %0d) requested into slot %0d", l, r.i, r.j, r.slot));

    // A second request for the tile a slot already holds or awaits is allowed only after an upset there,
    // until the next idle.
    if (resident.exists(sk) && resident[sk] == k && !refetch_ok.exists(sk)) begin
      refetches++;
      fail($sformatf("layer %0d tile (%0d, %0d) requested again while its slot holds it", l, r.i, r.j));
    end
    resident[sk] = k;
  endfunction

  // A delivered tile marks every fragment still in the cache that reads another tile in that slot.
  function automatic void delivered(input Req r);
    int sk;
    longint k;
    if (r.stale) return;
    sk = slot_key(r.l, r.i, r.j);
    k = tile_key(r.l, r.b, r.i, r.j);
    for (int e = 0; e < 2; e++)
      foreach (in_cache[e][n])
        foreach (in_cache[e][n].slot[t])
          if (in_cache[e][n].slot[t] == sk) in_cache[e][n].evicted[t] = in_cache[e][n].tile[t] != k;
  endfunction

  always @(posedge clk_mem) begin
    mem_clock <= mem_clock + 1;
    for (int p = 0; p < 2; p++) begin
      fill_valid[p] <= '0;
      fill_last[p]  <= '0;
      for (int l = 0; l < 3; l++) ready_bit[p][l] <= accept_pct[p] >= 100 || rnd(100) < accept_pct[p];
      if (rst_mem) begin
        if (miss_valid[p] != '0 && mem_clock > mem_reset_start + 2)
          fail($sformatf("part %0d: request offered during the clk_mem reset", p));
        pending_clear(p);
        serving[p] = null;
        word_no[p] = 0;
        continue;
      end

      for (int l = 0; l < 3; l++)
        if (miss_valid[p][l] && miss_ready[p][l]) take_request(p, l);

      if (serving[p] == null && !hold[p] && mem_clock >= hold_until[p] && pending[p].size() > 0) begin
        int pick;
        pick = -1;
        if (reorder[p]) begin
          int first [3];
          int n;
          first = '{-1, -1, -1};
          foreach (pending[p][q])
            if (first[pending[p][q].l] < 0) first[pending[p][q].l] = q;
          n = rnd(3);
          for (int t = 0; t < 3; t++) begin
            int q;
            q = first[(n + t) % 3];
            if (pick < 0 && q >= 0 && pending[p][q].due <= mem_clock) pick = q;
          end
        end else if (pending[p][0].due <= mem_clock) pick = 0;
        if (pick >= 0) begin
          serving[p] = pending_take(p, pick);
          word_no[p] = 0;
        end
      end

      if (serving[p] != null) begin
        Req r;
        int l;
        r = serving[p];
        l = r.l;
        fill_valid[p][l] <= 1'b1;
        fill_word[p][l]  <= 3'(word_no[p]);
        fill_data[p][l]  <= tile_word(l, r.b, r.v, r.i, r.j, word_no[p]);
        fill_slot[p][l]  <= 11'(r.slot);
        fill_epoch[p][l] <= 2'(r.epoch);
        fill_last[p][l]  <= word_no[p] == 7;
        if (word_no[p] == 7) begin
          delivered(r);
          serving[p] = null;
        end
        word_no[p]++;
      end
    end
  end

  // FAULT INJECTION
  // The paths and the queue entry layout follow the RTL (hmd_tile_cache, hmd_cache_layer) and must follow
  // any change to them.
`define TAG_RAM(l, b)   dut.g_layer[l].u_layer.g_tags[b].u_ram.mem
`define STAMP_RAM(l, b) dut.g_layer[l].u_layer.g_stamps[b].u_ram.mem
`define STORE_RAM(l, n) dut.g_layer[l].u_layer.g_bank[n].u_bank.mem
`define QUEUE_RAM(e)    dut.g_eye[e].u_queue.g_outreg.mem
`define QUEUE_WPTR(e)   dut.g_eye[e].wptr
`define REQUEST_RAM(l, p) dut.g_layer[l].u_layer.g_req[p].u_fifo.mem

  localparam int NEED_BIT = 0;         // need[layer][part] of a queue entry at bits 8 * (2 * layer + part)
  int PARITY_BIT;                       // the top bit of an entry
  initial PARITY_BIT = $bits(dut.g_eye[0].q_rdata) - 1;

  int flip_kind = 0;                    // 1 tag, 2 store, 3 queue, 4 request words, 5 stamp
  int flip_a, flip_b, flip_addr, flip_bit, flip_bit2;

  for (genvar l = 0; l < 3; l++) begin : g_flip_layer
    for (genvar b = 0; b < 4; b++) begin : g_flip_tag
      always @(negedge clk_warp)
        if (flip_kind == 1 && flip_a == l && flip_b == b) begin
          `TAG_RAM(l, b)[flip_addr][flip_bit] ^= 1'b1;
          flip_kind = 0;
        end
    end
    for (genvar b = 0; b < 4; b++) begin : g_flip_stamp
      always @(negedge clk_warp)
        if (flip_kind == 5 && flip_a == l && flip_b == b) begin
          `STAMP_RAM(l, b)[flip_addr][flip_bit] ^= 1'b1;
          flip_kind = 0;
        end
    end
    for (genvar n = 0; n < 16; n++) begin : g_flip_bank
      always @(negedge clk_warp)
        if (flip_kind == 2 && flip_a == l && flip_b == n) begin
          `STORE_RAM(l, n)[flip_addr][flip_bit] ^= 1'b1;
          flip_kind = 0;
        end
    end
  end

  for (genvar l = 0; l < 3; l++) begin : g_flip_request
    for (genvar p = 0; p < 2; p++) begin : g_part
      always @(negedge clk_mem)
        if (flip_kind == 4 && flip_a == l && flip_b == p) begin
          for (int n = 0; n < $size(`REQUEST_RAM(l, p)); n++) begin
            `REQUEST_RAM(l, p)[n][flip_bit] ^= 1'b1;
            if (flip_bit2 >= 0) `REQUEST_RAM(l, p)[n][flip_bit2] ^= 1'b1;
          end
          flip_kind = 0;
        end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_flip_queue
    always @(negedge clk_warp)
      if (flip_kind == 3 && flip_a == e) begin
        flip_addr = int'(`QUEUE_WPTR(e)) - 1 - flip_addr;
        `QUEUE_RAM(e)[8'(flip_addr)][flip_bit] ^= 1'b1;
        if (flip_bit2 >= 0) `QUEUE_RAM(e)[8'(flip_addr)][flip_bit2] ^= 1'b1;
        flip_kind = 0;
      end
  end

  // Tag and store addresses of the tile of texel (x, y) as doc/formats.rst places them.
  task automatic inject(input string target, input int a [$], input string where);
    int l, x, y, i, j, jm, o, slot;
    if (target == "request") begin
      flip_a = a[1];
      flip_b = a[2];
      flip_bit = a[3];
      flip_bit2 = a.size() > 4 ? a[4] : -1;
      flip_kind = 4;
      warp_clocks(4);
      return;
    end
    if (target == "queue" || target == "wait") begin
      flip_a = a[1];
      flip_addr = a[2];
      if (target == "queue") begin
        flip_bit = a.size() > 3 ? a[3] : 0;
        if (flip_bit < 0) flip_bit += PARITY_BIT;
        flip_bit2 = -1;
      end else begin
        flip_bit = NEED_BIT + 8 * (2 * a[3] + a[4]) + a[5];
        flip_bit2 = PARITY_BIT;
      end
      flip_kind = 3;
      warp_clocks(2);
      return;
    end
    l = a[1];
    x = a[2];
    y = a[3];
    flip_bit = a.size() > 4 ? a[4] : 0;
    i = x / TILE_W[l];
    o = offset_of(l, i);
    j = (y + o) / TILE_H[l];
    jm = j % BAND[l];
    slot = i * BAND[l] + jm;
    refetch_ok[slot_key(l, i, j)] = 1;
    if (target == "tag" || target == "stamp") begin
      flip_a = l;
      flip_b = 2 * (j % 2) + i % 2;
      flip_addr = l == 2 ? (i / 2) * 2 + jm / 2 : (i / 2) * 4 + jm / 2;
      flip_kind = target == "tag" ? 1 : 5;
      if (target == "stamp") flip_bit = 9 * a[4] + (a.size() > 5 ? a[5] : 0);
    end else if (target == "data") begin
      int r, c;
      r = (y + o) % TILE_H[l];
      c = x % TILE_W[l];
      flip_a = l;
      flip_b = 4 * (y % 4) + x % 4;
      flip_addr = l == 0 ? slot : l == 1 ? slot * 2 + c / 4 : slot * 4 + (r / 4) * 2 + c / 4;
      flip_kind = 2;
    end else $fatal(1, "FAIL %s: nothing to flip called %s", where, target);
    warp_clocks(2);
  endtask

  // STEPS
  task automatic warp_clocks(input int n);
    repeat (n) @(negedge clk_warp);
  endtask

  task automatic sync_offers();
    int waited;
    waited = 0;
    while (stream[0].size() > 0 || stream[1].size() > 0 || offered[0] != null || offered[1] != null ||
           gap_left[0] > 0 || gap_left[1] > 0) begin
      @(negedge clk_warp);
      if (++waited > limit) begin
        $display("FAIL %0d: offers not taken after %0d clocks (eye 0 %0d left, eye 1 %0d left)", warp_clock,
                 limit, stream[0].size(), stream[1].size());
        report_state();
        $fatal(1, "FAIL hang");
      end
    end
  endtask

  task automatic drain();
    int waited;
    sync_offers();
    waited = 0;
    while (in_cache[0].size() > 0 || in_cache[1].size() > 0) begin
      @(negedge clk_warp);
      if (++waited > limit) begin
        $display("FAIL %0d: %0d and %0d fragments still in the cache after %0d clocks", warp_clock,
                 in_cache[0].size(), in_cache[1].size(), limit);
        report_state();
        $fatal(1, "FAIL hang");
      end
    end
  endtask

  task automatic settle();
    int waited;
    drain();
    waited = 0;
    while (pending[0].size() > 0 || pending[1].size() > 0 || serving[0] != null || serving[1] != null ||
           miss_valid != '0) begin
      @(negedge clk_warp);
      if (++waited > limit) begin
        $display("FAIL %0d: requests still open after %0d clocks", warp_clock, limit);
        report_state();
        $fatal(1, "FAIL hang");
      end
    end
    warp_clocks(40);
    generation++;
    previous_ok = 0;
    refetch_ok.delete();
  endtask

  function automatic void report_state();
    for (int e = 0; e < 2; e++)
      if (in_cache[e].size() > 0)
        $display("  eye %0d: %0d fragments in the cache, oldest %0d (scene window (%0d, %0d)) taken at %0d",
                 e, in_cache[e].size(), in_cache[e][0].id, in_cache[e][0].x[0], in_cache[e][0].y[0], in_cache[e][0].accepted);
    for (int p = 0; p < 2; p++) begin
      $display("  part %0d: %0d requests open, %0s", p, pending[p].size() + (serving[p] != null),
               hold[p] ? "held" : "running");
      foreach (pending[p][q])
        $display("    layer %0d tile (%0d, %0d) slot %0d due %0d, now %0d", pending[p][q].l, pending[p][q].i,
                 pending[p][q].j, pending[p][q].slot, pending[p][q].due, mem_clock);
    end
  endfunction

  // A sweep, commanded or after a reset, lets every tile of the layer be requested again.
  function automatic void forget_layer(input int l);
    int swept [$];
    foreach (resident[k]) if ((k >> 16) == l) swept.push_back(k);
    foreach (swept[n]) resident.delete(swept[n]);
  endfunction

  task automatic latch(input int b);
    bit [2:0] sweep;
    drain();
    @(negedge clk_warp);
    for (int l = 0; l < 3; l++) begin
      sweep[l] = int'(frame_buffer[l]) != b || after_reset;
      frame_buffer[l] = 2'(b);
      cur_buffer[l] = b;
      if (sweep[l]) forget_layer(l);
    end
    sweep_start = sweep;
    @(negedge clk_warp);
    sweep_start = '0;
    @(negedge clk_warp);
    for (int waited = 0; sweep_busy != '0; waited++) begin
      if (waited > TIMEOUT) $fatal(1, "FAIL sweep_busy still high after %0d clocks", TIMEOUT);
      @(negedge clk_warp);
    end
    after_reset = 0;
    mem_reset_open = 0;
  endtask

  // Requests offered up to eight clk_mem clocks after a reset starts may still be of the old epoch.
  task automatic reset_domain(input string side, input int n);
    generation++;
    grace_until = mem_clock + 8;
    previous_ok = side == "mem";
    if (side == "warp") begin
      @(negedge clk_warp);
      rst_warp = 1;
      cache_clear();
      for (int p = 0; p < 2; p++) begin
        foreach (pending[p][q]) pending[p][q].stale = 1;
        if (serving[p] != null) serving[p].stale = 1;
      end
      repeat (n) @(negedge clk_warp);
      rst_warp = 0;
      for (int e = 0; e < 2; e++) frag_valid[e] = offered[e] != null;
      warp_reset_end = warp_clock;
      if (verbose) $display("%0d: clk_warp reset released", warp_clock);
    end else begin
      @(negedge clk_mem);
      rst_mem = 1;
      mem_reset_start = mem_clock;
      for (int e = 0; e < 2; e++)
        foreach (in_cache[e][k]) in_cache[e][k].may_mask = 1;
      mem_reset_open = 1;
      repeat (n) @(negedge clk_mem);
      rst_mem = 0;
      mem_reset_end = mem_clock;
      if (verbose) $display("%0d: clk_mem reset released", warp_clock);
    end
    resident.delete();
    refetch_ok.delete();
    after_reset = 1;
  endtask

  // Counters and limits of the checks.
  function automatic int counter(input string name, input string where);
    case (name)
      "windows":  return windows;
      "masked":   return masked_out;
      "misses":   return misses[0] + misses[1] + misses[2];
      "misses0":  return misses[0];
      "misses1":  return misses[1];
      "misses2":  return misses[2];
      "fresh":    return fresh;
      "refetch":  return refetches;
      "parity":   return parity_count;
      "released": return released_count;
      "clocks":   return warp_clock - mark_clock;
      "corrected": return corrected;
      "uncorrectable": return uncorrectable;
      "refused0": return refused[0];
      "refused1": return refused[1];
      "span0":    return last_take[0] - first_take[0];
      "span1":    return last_take[1] - first_take[1];
      "cache0":   return in_cache[0].size();
      "cache1":   return in_cache[1].size();
      default:    $fatal(1, "FAIL %s: unknown counter %s", where, name);
    endcase
    return 0;
  endfunction

  task automatic expect_count(input string name, input string op, input string limit, input string where);
    int have, want;
    have = counter(name, where);
    want = is_number(limit) ? number(limit) : counter(limit, where);
    if (!(op == "==" && have == want || op == ">=" && have >= want || op == "<=" && have <= want))
      fail($sformatf("%s: %s is %0d, expected %s %0d", where, name, have, op, want));
  endtask

  logic [2:0] sweep_seen = '0;

  always @(posedge clk_warp) begin
    if (verbose && sweep_busy != sweep_seen) $display("%0d: sweep_busy %b", warp_clock, sweep_busy);
    for (int l = 0; l < 3; l++)
      if (sweep_busy[l]) forget_layer(l);
    sweep_seen <= sweep_busy;
    if (parity_error) parity_count++;
    if (queue_released) released_count++;
  end

  always @(posedge clk_warp)
    if (!rst_warp && mismatch_warp && warp_clock > warp_reset_end + 8)
      fail("TMR disagreement in clk_warp without an upset");

  always @(posedge clk_mem) begin
    if (ecc_corrected) corrected++;
    if (ecc_uncorrectable) uncorrectable++;
  end

  always @(posedge clk_mem)
    if (!rst_mem && mismatch_mem && mem_clock > mem_reset_end + 8 && warp_clock > warp_reset_end + 8)
      fail("TMR disagreement in clk_mem without an upset");

  int ready_pct [2] = '{100, 100};

  always @(negedge clk_warp)
    for (int e = 0; e < 2; e++)
      if (ready_pct[e] > 0 && ready_pct[e] < 100) win_ready[e] = rnd(100) < ready_pct[e];

  // TRACE
  function automatic bit is_number(input string text);
    if (text.len() == 0 || text == "-") return 0;
    for (int c = 0; c < text.len(); c++)
      if (!(text[c] >= "0" && text[c] <= "9" || c == 0 && text[c] == "-")) return 0;
    return 1;
  endfunction

  function automatic int number(input string text);
    int value, start;
    bit negative;
    value = 0;
    negative = text.len() > 0 && text[0] == "-";
    start = negative ? 1 : 0;
    if (text.len() <= start) return 0;
    for (int c = start; c < text.len(); c++) begin
      if (text[c] < "0" || text[c] > "9") $fatal(1, "FAIL not a number: %s", text);
      value = value * 10 + int'(text[c] - "0");
    end
    return negative ? -value : value;
  endfunction

  function automatic void split(input string line, ref string words [$]);
    string word;
    words.delete();
    word = "";
    for (int c = 0; c < line.len(); c++) begin
      if (line[c] == "#") break;
      if (line[c] == " " || line[c] == "\t" || line[c] == "\n" || line[c] == "\r") begin
        if (word.len() > 0) words.push_back(word);
        word = "";
      end else word = {word, string'(line[c])};
    end
    if (word.len() > 0) words.push_back(word);
  endfunction

  initial begin
    string path, line, where;
    string w [$];
    int fd, lineno;

    if (!$value$plusargs("trace=%s", path)) $fatal(1, "FAIL no +trace=FILE");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "FAIL cannot open %s", path);

    repeat (8) @(negedge clk_mem);
    rst_mem = 0;
    repeat (4) @(negedge clk_warp);
    rst_warp = 0;
    warp_clocks(10);

    lineno = 0;
    while ($fgets(line, fd)) begin
      int a [$];
      lineno++;
      split(line, w);
      if (w.size() == 0) continue;
      where = $sformatf("%s:%0d", path, lineno);
      a.delete();
      for (int k = 1; k < w.size(); k++) a.push_back(is_number(w[k]) ? number(w[k]) : 0);
      case (w[0])
        "lines":  active_lines = 10'(a[0]);
        "seed":   rnd_state = 32'(a[0]) ^ 32'h2545_f491;
        "clocks": begin
          warp_half = w[1].atoreal() / 2.0;
          mem_half = w[2].atoreal() / 2.0;
        end
        "layers": layers_on = a[0];
        "offset": begin
          offset_x[a[0]] = a[1];
          offset_y[a[0]] = a[2];
        end
        "publish": for (int l = 0; l < 3; l++) version[l][a[0]]++;
        "latch":   latch(a[0]);
        "frag", "warm", "both": begin
          int n, dx, dy, x, y;
          int first;
          first = w[0] == "both" ? 0 : 1;
          if (a.size() != first + 2 && a.size() != first + 5) $fatal(1, "FAIL %s: %s", where, line);
          x = a[first];
          y = a[first + 1];
          n = a.size() > first + 2 ? a[first + 2] : 1;
          dx = a.size() > first + 2 ? a[first + 3] : 0;
          dy = a.size() > first + 2 ? a[first + 4] : 0;
          for (int k = 0; k < n; k++)
            for (int e = 0; e < 2; e++)
              if (w[0] == "both" || a[0] == e) push_frag(e, make_frag(e, x + k * dx, y + k * dy, w[0] == "warm"));
        end
        "gap":   push_gap(a[0], a[1]);
        "sync":  sync_offers();
        "wait":  warp_clocks(a[0]);
        "drain": drain();
        "limit": limit = a[0];
        "idle":  settle();
        "port": begin
          hold[a[0]] = w[2] == "hold" && a.size() < 3;
          if (w[2] == "hold" && a.size() >= 3) hold_until[a[0]] = mem_clock + a[2];
          if (w[2] == "run") hold_until[a[0]] = 0;
        end
        "delay":     delay[a[0]] = a[1];
        "jitter":    jitter[a[0]] = a[1];
        "missready": accept_pct[a[0]] = a[1];
        "reorder":   reorder[a[0]] = a[1] != 0;
        "ready": begin
          ready_pct[a[0]] = a[1];
          @(negedge clk_warp);
          if (a[1] >= 100) win_ready[a[0]] = 1'b1;
          if (a[1] <= 0) win_ready[a[0]] = 1'b0;
        end
        "reset": reset_domain(w[1], a[1]);
        "flip":  inject(w[1], a, where);
        "expect_masked", "may_mask": begin
          if (in_cache[a[0]].size() < a[1])
            $fatal(1, "FAIL %s: only %0d fragments of eye %0d in the cache", where, in_cache[a[0]].size(), a[0]);
          for (int k = 0; k < a[1]; k++)
            if (w[0] == "expect_masked") in_cache[a[0]][k].must_mask = 1;
            else in_cache[a[0]][k].may_mask = 1;
        end
        "mark": begin
          all_windows += windows;
          all_masked += masked_out;
          foreach (misses[l]) all_misses[l] += misses[l];
          all_parity += parity_count;
          all_released += released_count;
          windows = 0;
          masked_out = 0;
          misses = '{0, 0, 0};
          refetches = 0;
          fresh = 0;
          parity_count = 0;
          released_count = 0;
          corrected = 0;
          uncorrectable = 0;
          mark_clock = warp_clock;
          refused = '{0, 0};
          first_take = '{-1, -1};
          last_take = '{-1, -1};
        end
        "expect": expect_count(w[1], w[2], w[3], where);
        default: $fatal(1, "FAIL %s: unknown command %s", where, w[0]);
      endcase
    end
    drain();
    warp_clocks(20);
    if (errors != 0) $fatal(1, "FAIL %s: %0d errors", path, errors);
    $display("PASS %s: %0d windows checked, %0d masked, misses %0d / %0d / %0d, %0d parity errors, %0d released",
             path, all_windows + windows, all_masked + masked_out, all_misses[0] + misses[0], all_misses[1] + misses[1],
             all_misses[2] + misses[2], all_parity + parity_count, all_released + released_count);
    $finish;
  end

endmodule
