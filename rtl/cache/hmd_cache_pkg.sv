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
  // {parity, miss number, j div R, buffer, valid}, written by the miss engine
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

  // STORE READS OF A WINDOW
  // Bank n = 4 by + bx reads texel (x, y) with x = wx + ((bx - wx) mod 4), y likewise. Each bank
  // takes one of two column groups, and the row group of every column group and bank row is formed
  // once per window (in the clock before), so a bank only selects between two column groups.
  typedef struct packed {
    logic                 en;
    logic [1:0]           x_low, y_low;
    logic [1:0]           ins_x;
    logic [1:0][3:0]      ins_y;
    logic [1:0][7:0]      ic;      // tile column of each column group
    logic [1:0]           x2;      // bit 2 of each column group's texel column
    logic [1:0][3:0][2:0] row;     // row group of each column group and bank row, low bits
  } read_pre_t;

  function automatic read_pre_t reads_pre(input int l, input window_t w, input logic [9:0] lines);
    read_pre_t p;
    int wb, hb;
    logic signed [11:0] xg, yg, ic;
    logic [2:0] o, y0;
    wb = tile_wb(l);
    hb = tile_hb(l);
    p.en    = w.en;
    p.x_low = w.x[1:0];
    p.y_low = w.y[1:0];
    y0      = 3'(signed'(w.y) >>> 2);
    for (int k = 0; k < 2; k++) begin
      xg = (signed'(w.x) >>> 2) + 12'(k);
      yg = (signed'(w.y) >>> 2) + 12'(k);
      ic = wb == 2 ? xg : xg >>> 1;
      o  = 3'(int'(ic[1:0]) * ((1 << hb) / 4));
      p.ic[k]    = 8'(ic);
      p.x2[k]    = xg[0];
      p.ins_x[k] = xg >= 0 && xg < 12'sd256;
      for (int b = 0; b < 4; b++) begin
        p.ins_y[k][b] = yg >= 0 && (yg < signed'({4'b0, lines[9:2]})
                                    || (yg == signed'({4'b0, lines[9:2]}) && 2'(b) < lines[1:0]));
        // Rows above the window's first bank row lie in the next row group.
        p.row[k][b] = y0 + 3'(2'(b) < w.y[1:0]) + 3'((b + int'(o)) / 4);
      end
    end
    return p;
  endfunction

  // A fill write gives every bank the same address, so it replaces the column and row groups and
  // the bank selects stay as they are.
  function automatic read_pre_t writes_pre(input int l, input read_pre_t p, input logic [10:0] addr);
    read_pre_t q;
    q = p;
    for (int k = 0; k < 2; k++) begin
      q.ic[k] = l == 0 ? addr[10:3] : {1'b0, addr[10:4]};
      q.x2[k] = addr[0];
      for (int b = 0; b < 4; b++) q.row[k][b] = l == 0 ? addr[2:0] : addr[3:1];
    end
    return q;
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
