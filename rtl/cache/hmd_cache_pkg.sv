// Geometry, tag and stamp formats of the tile caches.
package hmd_cache_pkg;

  localparam int LAYERS  = 3;
  localparam int TAG_W   = 17;       // valid, buffer, j div R, miss number, parity
  localparam int STAMP_W = 9;        // fragment number, parity
  localparam int SEQ_W   = 8;
  localparam int STORE_AW = 11;      // 2048 words per bank in every layer
  localparam int FILL_WORDS = 8;

  // LAYER SHAPES
  function automatic int texel_w(input int l);
    return l == 0 ? 16 : l == 1 ? 8 : 4;
  endfunction

  function automatic int tile_wb(input int l);     // log2 of the tile width
    return l == 0 ? 2 : 3;
  endfunction

  function automatic int tile_hb(input int l);     // log2 of the tile height
    return l == 2 ? 3 : 2;
  endfunction

  function automatic int band_rb(input int l);     // log2 of R
    return l == 2 ? 2 : 3;
  endfunction

  function automatic int col_b(input int l);       // log2 of the tile columns
    return l == 0 ? 8 : 7;
  endfunction

  function automatic int slot_w(input int l);
    return col_b(l) + band_rb(l);
  endfunction

  function automatic int tag_aw(input int l);      // tag and stamp address width
    return slot_w(l) - 2;
  endfunction

  function automatic int tile_texels(input int l);
    return 256 / texel_w(l);
  endfunction

  function automatic int write_clocks(input int l); // clocks to write a tile into 16 banks
    return tile_texels(l) / 16;
  endfunction

  // TYPES
  typedef struct packed {
    logic        en;
    logic [11:0] x;
    logic [11:0] y;
  } window_t;

  typedef struct packed {
    logic        used;
    logic [7:0]  i;
    logic [7:0]  j;
    logic [10:0] slot;
    logic [8:0]  addr;     // tag and stamp address within the bank
    logic [4:0]  jhigh;    // j div R
    logic        part;
  } tile_t;

  typedef logic [TAG_W-1:0] tag_t;

  // TAG WORDS
  function automatic tag_t tag_word(input logic [1:0] buffer, input logic [4:0] jhigh,
                                    input logic [7:0] miss);
    logic [15:0] body;
    body = {miss, jhigh, buffer, 1'b1};
    return {^body, body};
  endfunction

  function automatic logic tag_ok(input tag_t t);
    return !(^t);
  endfunction

  function automatic logic tag_hit(input tag_t t, input tile_t tile, input logic [1:0] buffer);
    return tag_ok(t) && t[0] && t[2:1] == buffer && t[7:3] == tile.jhigh;
  endfunction

  function automatic logic tag_empty(input tag_t t);
    return tag_ok(t) && !t[0];
  endfunction

  // A count lies in the window (base, base + span] of a modulo-256 counter.
  function automatic logic in_window(input logic [7:0] value, input logic [7:0] base, input logic [7:0] span);
    logic [7:0] d;
    d = value - base;
    return d != 8'd0 && d <= span;
  endfunction

  // TILES UNDER A WINDOW
  // At most two tile columns and two rows in each, one tile per bank (i mod 2, j mod 2). The work
  // is split over two clocks: the columns and their row offsets first, with the window row tested
  // against the source for each small offset, then the tile rows and the result.
  typedef struct packed {
    logic [1:0]              col_ok;
    logic [1:0][7:0]         ic;
    logic [1:0][13:0]        yo;        // window top plus the column's row offset
    logic                    y_ok;      // y <= last
    logic [2:0]              y_below;   // y + n <= last, n = 1 to 3
    logic [2:0]              y_above;   // y >= -n + 1, n = 1 to 3
    logic                    y3_ok;     // y + 3 >= 0
    logic                    lines_ok;  // the source has a row
  } tile_pre_t;

  function automatic tile_pre_t tiles_pre(input int l, input window_t w, input logic [3:0][13:0] last_minus);
    tile_pre_t t;
    int wb, hb, cols, h;
    logic signed [13:0] x, y, ic;
    wb   = tile_wb(l);
    hb   = tile_hb(l);
    cols = 1 << col_b(l);
    h    = 1 << hb;
    x    = 14'(signed'(w.x));
    y    = 14'(signed'(w.y));
    for (int k = 0; k < 2; k++) begin
      ic = (x >>> wb) + 14'(k);
      t.ic[k]     = 8'(ic);
      t.col_ok[k] = w.en && (k == 0 || int'(w.x[2:0]) % (1 << wb) > (1 << wb) - 4)
                    && ic >= 0 && ic < 14'(cols);
      t.yo[k]     = y + 14'(int'(ic[1:0]) * (h / 4));
    end
    // last_minus[n] is lines - 1 - n, and last_minus[0] is negative for an empty source.
    t.y_ok  = y <= signed'(last_minus[0]);
    for (int n = 1; n <= 3; n++) begin
      t.y_below[n-1] = y <= signed'(last_minus[n]);
      t.y_above[n-1] = y >= 14'(1 - n);
    end
    t.y3_ok    = y >= -14'sd3;
    t.lines_ok = !last_minus[0][13];
    return t;
  endfunction

  function automatic tile_t [3:0] tiles_post(input int l, input tile_pre_t pre);
    tile_t [3:0] t;
    tile_t cand;
    int hb, rb, h, rem, n0;
    logic signed [13:0] j0, j;
    logic two, ok;
    hb = tile_hb(l);
    rb = band_rb(l);
    h  = 1 << hb;
    t  = '0;
    for (int k = 0; k < 2; k++) begin
      j0  = signed'(pre.yo[k]) >>> hb;
      rem = int'(pre.yo[k][2:0]) % h;
      two = rem > h - 4;
      n0  = two ? h - rem : 4;                 // window rows in the first tile row
      for (int m = 0; m < 2; m++) begin
        j = j0 + 14'(m);
        if (m == 0) ok = pre.lines_ok && pre.y_ok && (two ? pre.y_above[n0-1] : pre.y3_ok);
        else        ok = pre.lines_ok && two && pre.y_below[n0-1] && pre.y3_ok;
        cand.used  = pre.col_ok[k] && ok;
        cand.i     = pre.ic[k];
        cand.j     = 8'(j);
        cand.slot  = 11'(int'(pre.ic[k]) % (1 << col_b(l)) * (1 << rb) + int'(j[2:0]) % (1 << rb));
        cand.addr  = 9'(int'(pre.ic[k]) % (1 << col_b(l)) / 2 * (1 << (rb - 1)) + (int'(j[2:0]) % (1 << rb)) / 2);
        cand.jhigh = 5'(j >>> rb);
        cand.part  = pre.ic[k][0] ^ pre.ic[k][2] ^ j[0];
        for (int b = 0; b < 4; b++)
          if (cand.used && 2'(b) == {j[0], pre.ic[k][0]}) t[b] = cand;
      end
    end
    return t;
  endfunction

  // The same in one step, for checks.
  function automatic tile_t [3:0] tiles_of(input int l, input window_t w, input logic [9:0] lines);
    logic [3:0][13:0] last_minus;
    for (int n = 0; n < 4; n++) last_minus[n] = 14'({4'b0, lines}) - 14'sd1 - 14'(n);
    return tiles_post(l, tiles_pre(l, w, last_minus));
  endfunction

  // Tile that holds the texel read by bank n of a window.
  function automatic tile_t tile_at(input int l, input window_t w, input int n);
    tile_t t;
    int wb, hb, rb, colb;
    logic signed [13:0] x, y, ic, yo, j;
    wb   = tile_wb(l);
    hb   = tile_hb(l);
    rb   = band_rb(l);
    colb = col_b(l);
    x  = 14'(signed'(w.x)) + 14'((n % 4 - int'(w.x[1:0])) & 3);
    y  = 14'(signed'(w.y)) + 14'((n / 4 - int'(w.y[1:0])) & 3);
    ic = x >>> wb;
    yo = y + 14'(int'(ic[1:0]) * ((1 << hb) / 4));
    j  = yo >>> hb;
    t.used  = 1'b1;
    t.i     = 8'(ic);
    t.j     = 8'(j);
    t.slot  = 11'((int'(ic) % (1 << colb)) * (1 << rb) + int'(j[2:0]) % (1 << rb));
    t.addr  = 9'((int'(ic) % (1 << colb)) / 2 * (1 << (rb - 1)) + (int'(j[2:0]) % (1 << rb)) / 2);
    t.jhigh = 5'(j >>> rb);
    t.part  = ic[0] ^ ic[2] ^ j[0];
    return t;
  endfunction

  // STORE READS OF A WINDOW
  // Bank n = 4 by + bx reads texel (x, y) with x = wx + ((bx - wx) mod 4), y likewise. Each bank
  // takes one of two column groups and two row groups, so the sums are formed once per window (in
  // the clock before) and every bank only selects. Result per bank: {inside the source, address}.
  typedef struct packed {
    logic            en;
    logic [1:0]      x_low, y_low;
    logic [1:0]      ins_x;
    logic [1:0][3:0] ins_y;
    logic [1:0][7:0] ic;           // tile column of each column group
    logic [1:0]      x2;           // bit 2 of each column group's texel column
    logic [1:0][2:0] o;            // row offset of each column group
    logic [1:0][2:0][3:0] jg;      // low bits of each row group plus 0, 1, 2
  } read_pre_t;

  function automatic read_pre_t reads_pre(input int l, input window_t w, input logic [9:0] lines);
    read_pre_t p;
    int wb, hb;
    logic signed [11:0] xg, yg, ic;
    wb = tile_wb(l);
    hb = tile_hb(l);
    p.en    = w.en;
    p.x_low = w.x[1:0];
    p.y_low = w.y[1:0];
    for (int k = 0; k < 2; k++) begin
      xg = (signed'(w.x) >>> 2) + 12'(k);
      yg = (signed'(w.y) >>> 2) + 12'(k);
      ic = wb == 2 ? xg : xg >>> 1;
      p.ic[k]    = 8'(ic);
      p.x2[k]    = xg[0];
      p.o[k]     = 3'(int'(ic[1:0]) * ((1 << hb) / 4));
      p.ins_x[k] = xg >= 0 && xg < 12'sd256;
      for (int b = 0; b < 4; b++)
        p.ins_y[k][b] = yg >= 0 && (yg < signed'({4'b0, lines[9:2]})
                                    || (yg == signed'({4'b0, lines[9:2]}) && 2'(b) < lines[1:0]));
      for (int d = 0; d < 3; d++) p.jg[k][d] = 4'(yg + 12'(d));
    end
    return p;
  endfunction

  function automatic logic [15:0][11:0] reads_post(input int l, input read_pre_t p);
    logic [15:0][11:0] a;
    int hb, rb, colb, c, r, q;
    logic [3:0] jgv;
    logic [2:0] j;
    logic [10:0] slot, addr;
    hb   = tile_hb(l);
    rb   = band_rb(l);
    colb = col_b(l);
    for (int n = 0; n < 16; n++) begin
      c   = (n % 4) < int'(p.x_low) ? 1 : 0;
      r   = (n / 4) < int'(p.y_low) ? 1 : 0;
      q   = (n / 4 + int'(p.o[c])) / 4;
      jgv = p.jg[r][q];
      j   = hb == 2 ? jgv[2:0] : jgv[3:1];
      slot = 11'((int'(p.ic[c]) % (1 << colb)) * (1 << rb) + int'(j) % (1 << rb));
      addr = l == 0 ? slot : l == 1 ? {slot[9:0], p.x2[c]} : {slot[8:0], jgv[0], p.x2[c]};
      a[n] = {p.en && p.ins_x[c] && p.ins_y[r][n / 4], addr};
    end
    return a;
  endfunction

  function automatic logic [15:0][11:0] store_reads(input int l, input window_t w, input logic [9:0] lines);
    return reads_post(l, reads_pre(l, w, lines));
  endfunction

  // TILE WRITE
  // Element of the tile and store address for bank n in write clock k of a fill of slot s.
  function automatic logic [5:0] write_element(input int l, input logic [10:0] slot, input int k, input int n);
    int hb, rb, wd, o, rr, cc;
    hb = tile_hb(l);
    rb = band_rb(l);
    wd = 1 << tile_wb(l);
    o  = (int'(32'(slot) >> rb) % 4) * ((1 << hb) / 4);
    rr = (n / 4 + o) % 4 + (l == 2 ? 4 * (k / 2) : 0);
    cc = n % 4 + (l == 0 ? 0 : 4 * (k % 2));
    return 6'(rr * wd + cc);
  endfunction

  function automatic logic [10:0] write_address(input int l, input logic [10:0] slot, input int k);
    return l == 0 ? slot : l == 1 ? {slot[9:0], 1'(k)} : {slot[8:0], 2'(k)};
  endfunction

endpackage
