// Tile caches of the three stored layers between the warp of both eyes and the SDRAM ports.
module hmd_tile_cache
  import hmd_warp_pkg::SIDE_W;
  import hmd_cache_pkg::*;
(
  input  logic                         clk_warp,
  input  logic                         rst_warp,
  input  logic                         clk_mem,
  input  logic                         rst_mem,

  // FRAME CONTROL (clk_warp)
  input  logic [9:0]                   active_lines,     // TEST_VLINES, rows of the source
  input  logic [2:0]                   sweep_start,
  output logic [2:0]                   sweep_busy,
  input  logic [2:0][1:0]              frame_buffer,

  // WARP PORTS PER EYE (clk_warp)
  input  logic [1:0]                   frag_valid,
  output logic [1:0]                   frag_ready,
  input  logic [1:0]                   frag_warm,
  input  logic [1:0][2:0][11:0]        frag_win_x,
  input  logic [1:0][2:0][11:0]        frag_win_y,
  input  logic [1:0][2:0]              frag_win_en,
  input  logic [1:0][SIDE_W-1:0]       frag_side,
  output logic [1:0]                   win_valid,
  input  logic [1:0]                   win_ready,
  output logic [1:0][15:0][15:0]       win_scene,
  output logic [1:0][15:0][7:0]        win_sensor,
  output logic [1:0][15:0][3:0]        win_symbol,
  output logic [1:0][2:0]              win_masked,
  output logic [1:0][SIDE_W-1:0]       win_side,

  // MISSES AND FILLS PER PART AND LAYER (clk_mem)
  output logic [1:0][2:0]              miss_valid,
  input  logic [1:0][2:0]              miss_ready,
  output logic [1:0][2:0][1:0]         miss_buffer,
  output logic [1:0][2:0][7:0]         miss_i,
  output logic [1:0][2:0][7:0]         miss_j,
  output logic [1:0][2:0][10:0]        miss_slot,
  output logic [1:0][2:0][1:0]         miss_epoch,
  input  logic [1:0][2:0]              fill_valid,
  input  logic [1:0][2:0][2:0]         fill_word,
  input  logic [1:0][2:0][31:0]        fill_data,
  input  logic [1:0][2:0][10:0]        fill_slot,
  input  logic [1:0][2:0][1:0]         fill_epoch,
  input  logic [1:0][2:0]              fill_last,

  // FAULTS
  output logic                         parity_error,      // clk_warp pulse
  output logic                         queue_released,    // clk_warp pulse
  output logic                         ecc_corrected,     // clk_mem pulse
  output logic                         ecc_uncorrectable, // clk_mem pulse
  output logic                         tmr_mismatch_warp,
  output logic                         tmr_mismatch_mem
);

  localparam int WIN_W   = $bits(window_t);
  localparam int LOOK_W  = 3 * WIN_W + SIDE_W;                        // window and side payload
  localparam int ENTRY_W = LOOK_W + 1 + 48;                           // parity added on top
  localparam int ROOM    = 248;                                       // committed, not consumed
  localparam int RING    = 8;

  typedef struct packed {
    window_t [2:0]     win;
    logic [SIDE_W-1:0] side;
    logic              masked;
    logic [2:0][1:0][7:0] need;
  } entry_t;

  // TILES PER TAG BANK
  // Bank b holds the tile with i mod 2 = b[0] and j mod 2 = b[1], so a stage keeps only the upper
  // bits of i and j, and the slot, tag address, j div R and part are wired from them.
  typedef struct packed {
    logic       used;
    logic [6:0] ih;        // i div 2
    logic [6:0] jh;        // j div 2
  } bank_tile_t;

  function automatic tile_t full_tile(input int l, input int b, input bank_tile_t t);
    tile_t      f;
    logic [7:0] i, j;
    int         rb, colb;
    rb     = band_rb(l);
    colb   = col_b(l);
    i      = {t.ih, 1'(b % 2)};
    j      = {t.jh, 1'(b / 2)};
    f.used  = t.used;
    f.i     = i;
    f.j     = j;
    f.slot  = 11'(int'(i) % (1 << colb) * (1 << rb) + int'(j[2:0]) % (1 << rb));
    f.addr  = 9'(int'(i) % (1 << colb) / 2 * (1 << (rb - 1)) + (int'(j[2:0]) % (1 << rb)) / 2);
    f.jhigh = 5'(j >> rb);
    f.part  = i[0] ^ i[2] ^ j[0];
    return f;
  endfunction

  // A window covers one or two tile columns. They are kept by the parity of i, which is the bank
  // column they land in, so no tile is moved between banks. The odd column is ic | 1 and the even
  // one ic rounded up to even. The window row is tested against the last source row once, as a
  // difference.
  typedef struct packed {
    logic [1:0]       col_ok;    // [i mod 2]
    logic [1:0][6:0]  ih;        // i div 2
    logic [1:0][13:0] yo;        // window top plus the column's row offset
    logic             y_ok;      // y <= last
    logic [2:0]       y_below;   // y + n <= last, n = 1 to 3
    logic [2:0]       y_above;   // y >= -n + 1, n = 1 to 3
    logic             y3_ok;     // y + 3 >= 0
    logic             lines_ok;  // the source has a row
  } column_pre_t;

  function automatic column_pre_t columns_pre(input int l, input window_t w, input logic [13:0] last);
    column_pre_t        t;
    int                 wb, h;
    logic signed [13:0] x, y, ic0, room;
    logic [1:0][13:0]   ic;
    logic               spans;
    wb    = tile_wb(l);
    h     = 1 << tile_hb(l);
    x     = 14'(signed'(w.x));
    y     = 14'(signed'(w.y));
    ic0   = x >>> wb;
    ic[1] = {ic0[13:1], 1'b1};
    ic[0] = {13'(ic0[13:1] + 13'(ic0[0])), 1'b0};
    spans = int'(w.x[2:0]) % (1 << wb) > (1 << wb) - 4;
    for (int p = 0; p < 2; p++) begin
      t.col_ok[p] = w.en && (ic0[0] == 1'(p) || spans) && signed'(ic[p]) >= 0
                    && signed'(ic[p]) < 14'(1 << col_b(l));
      t.ih[p]     = ic[p][7:1] & (col_b(l) == 8 ? 7'h7f : 7'h3f);
      t.yo[p]     = y + 14'(int'(ic[p][1:0]) * (h / 4));
    end
    // last is lines - 1, negative for an empty source.
    room  = signed'(last) - y;
    t.y_ok = room >= 0;
    for (int n = 1; n <= 3; n++) begin
      t.y_below[n-1] = room >= 14'(n);
      t.y_above[n-1] = y >= 14'(1 - n);
    end
    t.y3_ok    = y >= -14'sd3;
    t.lines_ok = !last[13];
    return t;
  endfunction

  // Each tile column gives one tile per j parity, so the rows are worked out once per column.
  function automatic bank_tile_t [3:0] bank_tiles(input int l, input column_pre_t pre);
    bank_tile_t [3:0]   t;
    int                 hb, h, rem, n0;
    logic signed [13:0] j0;
    logic               two;
    logic [1:0]         ok;
    hb = tile_hb(l);
    h  = 1 << hb;
    for (int b0 = 0; b0 < 2; b0++) begin
      j0  = signed'(pre.yo[b0]) >>> hb;
      rem = int'(pre.yo[b0][2:0]) % h;
      two = rem > h - 4;
      n0  = two ? h - rem : 4;
      ok[0] = pre.lines_ok && pre.y_ok && (two ? pre.y_above[n0-1] : pre.y3_ok);
      ok[1] = pre.lines_ok && two && pre.y_below[n0-1] && pre.y3_ok;
      for (int b1 = 0; b1 < 2; b1++) begin
        t[2 * b1 + b0].used = pre.col_ok[b0] && ok[j0[0] ^ 1'(b1)];
        t[2 * b1 + b0].ih   = pre.ih[b0];
        t[2 * b1 + b0].jh   = 7'(j0[7:1]) + 7'(j0[0] && b1 == 0);
      end
    end
    return t;
  endfunction

  // STORE ADDRESSES OF A WINDOW
  // A bank takes the column part and the row group of its column group, so banks of one column
  // share their column bits. Result per bank: {inside the source, address}.
  function automatic logic [15:0][11:0] bank_reads(input int l, input read_pre_t p);
    logic [15:0][11:0] a;
    logic              c, r;
    logic [7:0]        ic;
    logic [2:0]        row;
    for (int n = 0; n < 16; n++) begin
      c    = 2'(n % 4) < p.x_low;
      r    = 2'(n / 4) < p.y_low;
      ic   = p.ic[c];
      row  = p.row[c][n / 4];
      a[n] = l == 0 ? {p.en && p.ins_x[c] && p.ins_y[r][n / 4], ic, row}
                    : {p.en && p.ins_x[c] && p.ins_y[r][n / 4], ic[6:0], row, p.x2[c]};
    end
    return a;
  endfunction

  // REFETCH TILE
  // Tile that holds the texel read by bank n of a window of layer l, with the window selected
  // first so that one set of sums serves the three layers.
  function automatic tile_t refetch_tile(input logic [1:0] l, input window_t w, input logic [3:0] n);
    tile_t              t;
    logic signed [13:0] x, y, ic, yo, j;
    x  = 14'(signed'(w.x)) + 14'((n[1:0] - w.x[1:0]) & 2'd3);
    y  = 14'(signed'(w.y)) + 14'((n[3:2] - w.y[1:0]) & 2'd3);
    ic = l == 2'd0 ? x >>> 2 : x >>> 3;
    yo = y + (l == 2'd2 ? 14'({ic[1:0], 1'b0}) : 14'(ic[1:0]));
    j  = l == 2'd2 ? yo >>> 3 : yo >>> 2;
    t.used  = 1'b1;
    t.i     = 8'(ic);
    t.j     = 8'(j);
    t.part  = ic[0] ^ ic[2] ^ j[0];
    case (l)
      2'd0:    begin t.slot = {ic[7:0], j[2:0]};        t.addr = {ic[7:1], j[2:1]};        t.jhigh = j[7:3]; end
      2'd1:    begin t.slot = {1'b0, ic[6:0], j[2:0]};  t.addr = {1'b0, ic[6:1], j[2:1]};  t.jhigh = j[7:3]; end
      default: begin t.slot = {2'b0, ic[6:0], j[1:0]};  t.addr = {2'b0, ic[6:1], j[1]};    t.jhigh = j[6:2]; end
    endcase
    return t;
  endfunction

  // RESETS
  // The mem side is held by either domain's reset, the tag side by its own and by the mem side.
  // A mem side reset alone releases the waiting fragments masked.
  logic warp_rst_mem, mem_side_rst, mem_rst_own, mem_rst_trip, mem_rst_warp, dir_rst, soft_rst;
  logic reset_mismatch_mem;
  logic [1:0] reset_mismatch_warp;

  hmd_reset_sync u_warp_to_mem (
    .clk(clk_mem), .arst_n(!rst_warp), .rst(warp_rst_mem), .mismatch(reset_mismatch_mem)
  );
  assign mem_side_rst = rst_mem || warp_rst_mem;

  // Each source of the mem side's reset gets its own synchronizer, so that no gate sits in
  // front of an asynchronous reset, and the two are joined in clk_warp.
  hmd_reset_sync u_mem_to_warp (
    .clk(clk_warp), .arst_n(!rst_mem), .rst(mem_rst_own), .mismatch(reset_mismatch_warp[0])
  );
  hmd_reset_sync u_trip_to_warp (
    .clk(clk_warp), .arst_n(!warp_rst_mem), .rst(mem_rst_trip), .mismatch(reset_mismatch_warp[1])
  );
  assign mem_rst_warp = mem_rst_own || mem_rst_trip;
  assign dir_rst  = rst_warp || mem_rst_warp;
  assign soft_rst = mem_rst_warp && !rst_warp;

  // The mem side's reset arrives asserted asynchronously, so frag_ready takes it through a
  // register and stays a function of flip-flops. A fragment taken in the first clock of the
  // reset is masked with the others. The raw rst_warp closes the port in its own first clock,
  // in the last gate only, because the warp behind the port is held by the same reset.
  logic dir_hold;
  always_ff @(posedge clk_warp) dir_hold <= dir_rst;

  // LAYER INTERFACES
  logic [2:0]                  snoop_valid, hold_valid, hold_eye, spoil;
  logic [2:0][1:0]             snoop_bank, hold_bank, serving, port_busy_layer;
  logic [2:0][8:0]             snoop_addr, hold_addr;
  logic [2:0][4:0]             snoop_jhigh;
  logic [2:0][7:0]             snoop_miss;
  logic [2:0][1:0]             tag_ce, tag_oce;
  logic [2:0][1:0][3:0][8:0]   tag_addr;
  tag_t [2:0][1:0][3:0]        tag_rd;
  logic [2:0][1:0][3:0]        res_req, res_drop;
  tile_t [2:0][1:0][3:0]       res_tile;
  logic [2:0][1:0][3:0]        res_empty, res_bad;
  logic [2:0][1:0][3:0][7:0]   res_miss;
  logic [2:0][1:0][3:0]        res_late;
  logic [1:0]                  res_warm, res_move, res_pre;
  logic [2:0][1:0][3:0][8:0]   pre_addr;
  logic [2:0][1:0][3:0]        stamp_we;
  logic [2:0][1:0][3:0][8:0]   stamp_addr;
  logic [1:0][7:0]             stamp_seq, committed, consumed;
  logic [2:0][1:0][1:0][7:0]   floor_need;      // [layer][eye][part]
  logic [2:0][1:0][7:0]        issued, completed, completed_late, outstanding_late;
  logic [2:0]                  rf_valid, rf_grant;
  tile_t                       rf_tile;
  logic [2:0][7:0]             rf_need;
  logic [1:0]                  rd_ce, rd_oce, eye_idle, port_busy;
  logic [2:0][1:0][15:0][10:0] rd_addr;
  logic [2:0][10:0]            write_addr;
  logic [1:0][15:0][16:0]      rd_scene;
  logic [1:0][15:0][8:0]       rd_sensor;
  logic [1:0][15:0][4:0]       rd_symbol;
  logic [2:0][1:0]             buffer;
  logic [2:0]                  layer_parity, layer_corrected, layer_uncorrectable, layer_mismatch_warp,
                               layer_mismatch_mem;
  logic                        lookup_idle, any_sweep;
  logic [1:0]                  eye_lookup_idle;

  assign lookup_idle = &eye_lookup_idle;

  // Last source row for the tile split, from TEST_VLINES.
  logic [13:0] last_row;
  always_ff @(posedge clk_warp) last_row <= 14'({4'b0, active_lines}) - 14'sd1;
  assign any_sweep   = |sweep_busy;
  assign port_busy   = port_busy_layer[0] | port_busy_layer[1] | port_busy_layer[2];

  // REFETCH GUARD
  // One refetch at a time. No read is issued by either eye until its fill has completed, so no read
  // meets the rewrite of the slot.
  logic       guard_active, guard_part, guard_done, guard_mismatch;
  logic [1:0] guard_layer;
  logic [7:0] guard_need, guard_completed, guard_issued;
  logic [1:0] rf_req, rf_taken;
  tile_t [1:0] rf_req_tile;
  logic [1:0][1:0] rf_req_layer;
  logic       rf_eye;

  assign rf_eye = !rf_req[0];
  always_comb begin
    rf_valid = '0;
    if (|rf_req && !guard_active) rf_valid[rf_req_layer[rf_eye]] = 1'b1;
  end
  assign rf_tile     = rf_req_tile[rf_eye];
  assign rf_taken[0] = |rf_grant && !rf_eye;
  assign rf_taken[1] = |rf_grant && rf_eye;

  // The guard's need is loaded in the clock after the grant, when the issued count of the part
  // already holds the refetch, and the counts it is judged with are a clock old, which can only
  // hold the reads longer.
  logic       grant_late;

  always_ff @(posedge clk_warp) begin
    grant_late      <= |rf_grant && !dir_rst;
    guard_completed <= completed[guard_layer][guard_part];
    guard_issued    <= issued[guard_layer][guard_part];
  end

  assign guard_done = !grant_late && !in_window(guard_need, guard_completed, 8'(guard_issued - guard_completed));

  logic [1:0] guard_layer_next;
  always_comb begin
    guard_layer_next = guard_layer;
    for (int l = 0; l < 3; l++) if (rf_grant[l]) guard_layer_next = 2'(l);
  end

  hmd_tmr_reg #(.W(1 + 2 + 1 + 8)) u_guard (
    .clk(clk_warp), .rst(dir_rst), .en(1'b1),
    .d({|rf_grant || (guard_active && !guard_done), guard_layer_next,
        |rf_grant ? rf_tile.part : guard_part, grant_late ? issued[guard_layer][guard_part] : guard_need}),
    .q({guard_active, guard_layer, guard_part, guard_need}), .mismatch(guard_mismatch)
  );

  // LAYERS
  for (genvar l = 0; l < 3; l++) begin : g_layer
    localparam int TW = texel_w(l);
    logic [1:0][15:0][TW:0] rd_data;

    hmd_cache_layer #(.LAYER(l)) u_layer (
      .clk_warp, .rst_warp, .dir_rst, .clk_mem, .rst_mem, .mem_side_rst,
      .sweep_start(sweep_start[l]), .frame_buffer(frame_buffer[l]), .sweep_busy(sweep_busy[l]),
      .buffer(buffer[l]), .lookup_idle,
      .tag_ce(tag_ce[l]), .tag_oce(tag_oce[l]), .tag_addr(tag_addr[l]), .tag_rd(tag_rd[l]),
      .snoop_valid(snoop_valid[l]), .snoop_bank(snoop_bank[l]), .snoop_addr(snoop_addr[l]),
      .snoop_jhigh(snoop_jhigh[l]), .snoop_miss(snoop_miss[l]),
      .res_req(res_req[l]), .res_tile(res_tile[l]), .res_empty(res_empty[l]), .res_bad(res_bad[l]),
      .res_miss(res_miss[l]), .res_late(res_late[l]), .res_warm, .res_move, .res_pre,
      .pre_addr(pre_addr[l]),
      .res_drop(res_drop[l]), .serving(serving[l]), .hold_valid(hold_valid[l]), .hold_eye(hold_eye[l]),
      .hold_bank(hold_bank[l]), .hold_addr(hold_addr[l]),
      .stamp_we(stamp_we[l]), .stamp_addr(stamp_addr[l]), .stamp_seq, .committed, .consumed,
      .floor_need(floor_need[l]), .issued(issued[l]), .completed(completed[l]),
      .completed_late(completed_late[l]), .outstanding_late(outstanding_late[l]),
      .rf_valid(rf_valid[l]), .rf_tile, .rf_grant(rf_grant[l]), .rf_need(rf_need[l]),
      .rd_ce, .rd_oce, .rd_addr(rd_addr[l]), .write_addr(write_addr[l]), .rd_data,
      .port_busy(port_busy_layer[l]), .eye_idle,
      .spoil(spoil[l]),
      .miss_valid({miss_valid[1][l], miss_valid[0][l]}), .miss_ready({miss_ready[1][l], miss_ready[0][l]}),
      .miss_buffer({miss_buffer[1][l], miss_buffer[0][l]}), .miss_i({miss_i[1][l], miss_i[0][l]}),
      .miss_j({miss_j[1][l], miss_j[0][l]}), .miss_slot({miss_slot[1][l], miss_slot[0][l]}),
      .miss_epoch({miss_epoch[1][l], miss_epoch[0][l]}),
      .fill_valid({fill_valid[1][l], fill_valid[0][l]}), .fill_word({fill_word[1][l], fill_word[0][l]}),
      .fill_data({fill_data[1][l], fill_data[0][l]}), .fill_slot({fill_slot[1][l], fill_slot[0][l]}),
      .fill_epoch({fill_epoch[1][l], fill_epoch[0][l]}), .fill_last({fill_last[1][l], fill_last[0][l]}),
      .parity_error(layer_parity[l]), .ecc_corrected(layer_corrected[l]),
      .ecc_uncorrectable(layer_uncorrectable[l]), .tmr_mismatch_warp(layer_mismatch_warp[l]),
      .tmr_mismatch_mem(layer_mismatch_mem[l])
    );

    if (l == 0) begin : g_scene
      assign rd_scene = rd_data;
    end else if (l == 1) begin : g_sensor
      assign rd_sensor = rd_data;
    end else begin : g_symbol
      assign rd_symbol = rd_data;
    end
  end

  // EYES
  logic [1:0] eye_parity, eye_released, eye_mismatch, soft_event;

  // A lost request or a mem side reset masks every fragment accepted so far.
  assign soft_event[0] = soft_rst || |spoil;
  assign soft_event[1] = soft_event[0];

  for (genvar e = 0; e < 2; e++) begin : g_eye

    logic [15:0] mm;

    // LOOKUP STAGES
    // Accept (A), tile columns (S), tiles (B), tag read (C), tag output register (D), resolve (E).
    // All stages move together when the resolve stage is empty or leaves. The window and side
    // payload wait in a distributed RAM under the fragment's index, and only the accept stage
    // keeps the window in flip-flops for the tile split.
    logic              a_valid, s_valid, b_valid, c_valid, d_valid, e_valid;
    logic              a_valid_next, s_valid_next, b_valid_next, c_valid_next, d_valid_next, e_valid_next;
    logic [2:0]        take_index, a_index, s_index, b_index, c_index, d_index, e_index;
    window_t [2:0]     a_win;
    logic              a_warm, s_warm, b_warm, c_warm, d_warm, e_warm;
    logic              a_masked, s_masked, b_masked, c_masked, d_masked, e_masked;
    column_pre_t [2:0] s_pre;
    bank_tile_t [2:0][3:0] b_tiles, c_tiles, d_tiles, e_tiles;
    logic [2:0][3:0]   c_sn, d_sn, c_sn_hit, d_sn_hit, e_hit, e_drop, e_empty, e_bad;
    logic [2:0][3:0][7:0] e_miss;
    logic [2:0][3:0]   e_fix;             // the engine takes no tile in the clock after a tag write
    logic [2:0][3:0]   e_late;            // a tag written after the read, e_miss is not its number
    logic [2:0][3:0]   e_pend;
    logic              adv, leave, commit, all_done, held, serve, room, take;
    logic [2:0][3:0]   c_match, d_match, e_match, b_match;

    // Tag address and j div R of every bank of every stage.
    logic [2:0][3:0][8:0] b_addr, c_addr, d_addr, e_addr;
    logic [2:0][3:0][4:0] b_jhigh, c_jhigh, d_jhigh, e_jhigh;
    logic [2:0][3:0]      d_part, e_part;

    always_comb
      for (int l = 0; l < 3; l++)
        for (int b = 0; b < 4; b++) begin
          b_addr[l][b]  = full_tile(l, b, b_tiles[l][b]).addr;
          c_addr[l][b]  = full_tile(l, b, c_tiles[l][b]).addr;
          d_addr[l][b]  = full_tile(l, b, d_tiles[l][b]).addr;
          e_addr[l][b]  = full_tile(l, b, e_tiles[l][b]).addr;
          b_jhigh[l][b] = full_tile(l, b, b_tiles[l][b]).jhigh;
          c_jhigh[l][b] = full_tile(l, b, c_tiles[l][b]).jhigh;
          d_jhigh[l][b] = full_tile(l, b, d_tiles[l][b]).jhigh;
          e_jhigh[l][b] = full_tile(l, b, e_tiles[l][b]).jhigh;
          d_part[l][b]  = full_tile(l, b, d_tiles[l][b]).part;
          e_part[l][b]  = full_tile(l, b, e_tiles[l][b]).part;
        end

    assign serve = serving[0][e] || serving[1][e] || serving[2][e];
    assign adv   = !e_valid || leave;

    // A slot under the other eye's conflict check is judged a clock late. The engine holds the
    // slot one clock before it reads the stamps, so a commit in that clock is still seen.
    logic held_d, held_e;
    always_comb begin
      held_d   = 1'b0;
      held_e   = 1'b0;
      for (int l = 0; l < 3; l++)
        for (int b = 0; b < 4; b++)
          if (hold_valid[l] && hold_eye[l] != 1'(e) && hold_bank[l] == 2'(b)) begin
            if (d_tiles[l][b].used && d_addr[l][b] == hold_addr[l]) held_d = 1'b1;
            if (e_tiles[l][b].used && e_addr[l][b] == hold_addr[l]) held_e = 1'b1;
          end
    end

    // The hold and the done flags decide whether a fragment commits, so they are voted.
    logic       held_next;
    logic [2:0] layer_done_next;
    assign held_next = adv ? held_d : held_e;

    // Whether every tile of the resolve stage is resolved is registered from the stage's next
    // contents, so the commit starts from flip-flops. Both contents are judged whole, and the
    // stage move only selects, as late as it comes.
    logic [2:0][3:0] done_move, done_stay;
    always_comb
      for (int l = 0; l < 3; l++)
        for (int b = 0; b < 4; b++) begin
          done_move[l][b] = !d_tiles[l][b].used
                            || (d_match[l][b] ? snoop_jhigh[l] == d_jhigh[l][b]
                                : d_sn[l][b] ? d_sn_hit[l][b]
                                : tag_hit(tag_rd[l][e][b], full_tile(l, b, d_tiles[l][b]), buffer[l]));
          done_stay[l][b] = !e_tiles[l][b].used || e_drop[l][b] || res_drop[l][e][b]
                            || (e_match[l][b] ? snoop_jhigh[l] == e_jhigh[l][b] : e_hit[l][b]);
        end

    logic [2:0] layer_done;
    always_comb
      for (int l = 0; l < 3; l++) layer_done_next[l] = adv ? &done_move[l] : &done_stay[l];

    hmd_tmr_reg #(.W(4)) u_resolve (
      .clk(clk_warp), .rst(1'b0), .en(1'b1), .d({layer_done_next, held_next}), .q({layer_done, held}),
      .mismatch(mm[9])
    );
    assign all_done = &layer_done;

    assign leave  = e_valid && !serve && (e_warm ? (e_masked || all_done)
                                                 : room && (e_masked || (all_done && !held)));
    assign commit = leave && !e_warm;

    // Tag writes of each layer, matched against the tiles of every stage. A match on a bank
    // without a tile is harmless, because every use of the results asks for a used tile.
    always_comb
      for (int l = 0; l < 3; l++)
        for (int b = 0; b < 4; b++) begin
          logic ev;
          ev = snoop_valid[l] && snoop_bank[l] == 2'(b);
          b_match[l][b] = ev && b_addr[l][b] == snoop_addr[l];
          c_match[l][b] = ev && c_addr[l][b] == snoop_addr[l];
          d_match[l][b] = ev && d_addr[l][b] == snoop_addr[l];
          e_match[l][b] = ev && e_addr[l][b] == snoop_addr[l];
        end

    assign a_valid_next = take || (a_valid && !adv);
    assign s_valid_next = adv ? a_valid : s_valid;
    assign b_valid_next = adv ? s_valid : b_valid;
    assign c_valid_next = adv ? b_valid : c_valid;
    assign d_valid_next = adv ? c_valid : d_valid;
    assign e_valid_next = adv ? d_valid : e_valid;

    assign take          = frag_valid[e] && (!a_valid || adv) && !any_sweep && !dir_hold;
    assign frag_ready[e] = (!a_valid || adv) && !any_sweep && !dir_hold && !rst_warp;

    // At most six fragments are in the stages and one more in the push register, so eight
    // indices never meet a payload still to be read.
    logic [LOOK_W:0] look_ram [8];       // distributed RAM, parity on top
    logic [LOOK_W-1:0] take_look;

    always_comb begin
      window_t [2:0] w;
      for (int l = 0; l < 3; l++) w[l] = '{en: frag_win_en[e][l], x: frag_win_x[e][l], y: frag_win_y[e][l]};
      take_look = {w, frag_side[e]};
    end

    always_ff @(posedge clk_warp)
      if (take) look_ram[take_index] <= {^take_look, take_look};

    always_ff @(posedge clk_warp) begin
      if (take) begin
        for (int l = 0; l < 3; l++)
          a_win[l] <= '{en: frag_win_en[e][l], x: frag_win_x[e][l], y: frag_win_y[e][l]};
        a_index  <= take_index;
        a_warm   <= frag_warm[e];
        a_masked <= 1'b0;
      end
      if (adv) begin
        s_index <= a_index;  s_warm <= a_warm;  s_masked <= a_masked;
        for (int l = 0; l < 3; l++) s_pre[l] <= columns_pre(l, a_win[l], last_row);
        b_index <= s_index;  b_warm <= s_warm;  b_masked <= s_masked;
        for (int l = 0; l < 3; l++) b_tiles[l] <= bank_tiles(l, s_pre[l]);
        c_index <= b_index;  c_warm <= b_warm;  c_masked <= b_masked;  c_tiles <= b_tiles;
        d_index <= c_index;  d_warm <= c_warm;  d_masked <= c_masked;  d_tiles <= c_tiles;
        e_index <= d_index;  e_warm <= d_warm;  e_masked <= d_masked;  e_tiles <= d_tiles;
      end
      // A tag written by the engine is always valid, of the latched buffer and of good parity, so
      // only its hit is kept. Such a tile is taken as pending, and when another tile took the
      // slot, the part's issued count at the engine's select stands for that tile's miss number,
      // while the tile asks the engine for nothing in the clock after the write. Both can only
      // make a fragment or a conflict check wait longer.
      for (int l = 0; l < 3; l++)
        for (int b = 0; b < 4; b++) begin
          if (adv) begin
            // The read at this edge may miss a tag written at the same edge, so that write is kept.
            c_sn[l][b]      <= b_match[l][b];
            c_sn_hit[l][b]  <= snoop_jhigh[l] == b_jhigh[l][b];
            d_sn[l][b]      <= c_sn[l][b] || c_match[l][b];
            d_sn_hit[l][b]  <= c_match[l][b] ? snoop_jhigh[l] == c_jhigh[l][b] : c_sn_hit[l][b];
            e_fix[l][b]  <= d_match[l][b] || d_sn[l][b];
            e_late[l][b] <= d_match[l][b] || d_sn[l][b];
            e_miss[l][b] <= tag_rd[l][e][b][15:8];
            if (d_match[l][b] || d_sn[l][b]) begin
              e_hit[l][b]   <= d_match[l][b] ? snoop_jhigh[l] == d_jhigh[l][b] : d_sn_hit[l][b];
              e_empty[l][b] <= 1'b0;
              e_bad[l][b]   <= 1'b0;
            end else begin
              e_hit[l][b]   <= tag_hit(tag_rd[l][e][b], full_tile(l, b, d_tiles[l][b]), buffer[l]);
              e_empty[l][b] <= tag_empty(tag_rd[l][e][b]);
              e_bad[l][b]   <= !tag_ok(tag_rd[l][e][b]);
            end
            e_drop[l][b] <= 1'b0;
          end else begin
            if (c_match[l][b]) begin
              c_sn[l][b]      <= 1'b1;
              c_sn_hit[l][b]  <= snoop_jhigh[l] == c_jhigh[l][b];
            end
            if (d_match[l][b]) begin
              d_sn[l][b]      <= 1'b1;
              d_sn_hit[l][b]  <= snoop_jhigh[l] == d_jhigh[l][b];
            end
            e_fix[l][b] <= e_match[l][b];
            if (e_match[l][b]) e_late[l][b] <= 1'b1;
            if (e_match[l][b]) begin
              e_hit[l][b]   <= snoop_jhigh[l] == e_jhigh[l][b];
              e_empty[l][b] <= 1'b0;
              e_bad[l][b]   <= 1'b0;
            end
            if (res_drop[l][e][b]) e_drop[l][b] <= 1'b1;
          end
        end
      // Everything accepted before a lost request or a mem side reset leaves masked.
      if (soft_event[e]) begin
        a_masked <= 1'b1;
        s_masked <= 1'b1;
        b_masked <= 1'b1;
        c_masked <= 1'b1;
        d_masked <= 1'b1;
        e_masked <= 1'b1;
      end
    end

    hmd_tmr_reg #(.W(6 + 3)) u_lookup_valid (
      .clk(clk_warp), .rst(rst_warp), .en(1'b1),
      .d({a_valid_next, s_valid_next, b_valid_next, c_valid_next, d_valid_next, e_valid_next,
          take_index + 3'(take)}),
      .q({a_valid, s_valid, b_valid, c_valid, d_valid, e_valid, take_index}), .mismatch(mm[0])
    );

    assign eye_lookup_idle[e] = !(a_valid || s_valid || b_valid || c_valid || d_valid || e_valid);

    for (genvar l = 0; l < 3; l++) begin : g_lookup
      assign tag_ce[l][e]  = adv;
      assign tag_oce[l][e] = adv;
      for (genvar b = 0; b < 4; b++) begin : g_bank
        assign tag_addr[l][e][b]  = b_addr[l][b];
        assign res_req[l][e][b]   = e_valid && !e_masked && e_tiles[l][b].used && !e_hit[l][b] && !e_drop[l][b]
                                    && !e_fix[l][b];
        assign res_tile[l][e][b]  = full_tile(l, b, e_tiles[l][b]);
        assign res_empty[l][e][b] = e_empty[l][b];
        assign res_bad[l][e][b]   = e_bad[l][b];
        assign res_miss[l][e][b]  = e_miss[l][b];
        assign res_late[l][e][b]  = e_late[l][b];
        assign stamp_we[l][e][b]  = commit && !e_masked && e_tiles[l][b].used;
        assign stamp_addr[l][e][b] = e_addr[l][b];
        assign pre_addr[l][e][b]   = d_addr[l][b];
      end
    end
    assign res_warm[e]  = e_warm;
    assign res_move[e]  = adv;
    // The resolve stage may leave only when this holds, and the engine checks it only when not.
    assign res_pre[e]   = !e_valid || (!serve && (e_masked || all_done));
    assign stamp_seq[e] = committed[e] + 8'd1;

    // FRAGMENT COUNTS
    logic out_take;
    hmd_tmr_reg #(.W(8)) u_committed (
      .clk(clk_warp), .rst(rst_warp), .en(commit), .d(committed[e] + 8'd1), .q(committed[e]), .mismatch(mm[1])
    );
    hmd_tmr_reg #(.W(8)) u_consumed (
      .clk(clk_warp), .rst(rst_warp), .en(out_take), .d(consumed[e] + 8'd1), .q(consumed[e]), .mismatch(mm[2])
    );

    always_ff @(posedge clk_warp) room <= 8'(committed[e] - consumed[e]) < 8'(ROOM - 1);

    // MASKING
    logic       mask_active;
    logic [7:0] mask_end;
    hmd_tmr_reg #(.W(9)) u_mask (
      .clk(clk_warp), .rst(rst_warp), .en(1'b1),
      .d(soft_event[e] ? {1'b1, committed[e] + 8'(commit)}
                       : {mask_active && mask_end != consumed[e], mask_end}),
      .q({mask_active, mask_end}), .mismatch(mm[3])
    );

    function automatic logic masked_seq(input logic [7:0] seq);
      return mask_active && in_window(seq, consumed[e], 8'(mask_end - consumed[e]));
    endfunction

    // QUEUE
    logic                 push_valid, push_masked, q1_valid, q2_valid, q3_valid, h_valid, qadv, q_re;
    logic                 q_filled;
    logic [2:0]           push_index;
    logic [2:0][1:0][7:0] push_need;
    logic [LOOK_W:0]      push_look;
    logic [7:0]           wptr, rptr;
    logic [ENTRY_W:0]     q_rdata, q_word, push_word;
    logic [6:0][35:0]     q_slices;          // the block RAM's 36-bit slices
    logic [6:0]           q_slice_parity;
    logic                 q_parity_bad;
    entry_t               q_entry;
    logic [2:0][1:0][7:0] h_need;
    logic                 h_masked, h_bad_parity, h_ready, h_bad, n_ready, n_bad, head_go, head_load;
    logic [7:0]           head_seq;

    // A hit tile still waiting for its fill makes the fragment depend on the tile's part. The
    // test is made as the tile enters the resolve stage and registered, and a tag written for the
    // tile there is a new request, so pending. A fill completing meanwhile only delays a release.
    logic [2:0][1:0] tile_pending;
    always_comb begin
      tile_pending = '0;
      for (int l = 0; l < 3; l++)
        for (int b = 0; b < 4; b++)
          if (e_tiles[l][b].used && e_pend[l][b]) tile_pending[l][e_part[l][b]] = 1'b1;
    end

    // The window test of both parts is one subtraction and one comparison, each a carry chain,
    // and the tile's part selects the result.
    always_ff @(posedge clk_warp)
      for (int l = 0; l < 3; l++)
        for (int b = 0; b < 4; b++)
          if (adv) begin
            logic [1:0] waiting;
            for (int p = 0; p < 2; p++)
              waiting[p] = 8'(tag_rd[l][e][b][15:8] + ~completed_late[l][p]) < outstanding_late[l][p];
            e_pend[l][b] <= d_match[l][b] || d_sn[l][b] || waiting[d_part[l][b]];
          end else if (e_match[l][b]) begin
            e_pend[l][b] <= 1'b1;
          end

    // The payload is read from the lookup RAM in the push clock. Its parity, formed at the
    // accept, is folded into the entry's parity, so an upset in that RAM also releases the entry.
    always_ff @(posedge clk_warp) begin
      push_valid <= commit && !rst_warp;
      if (commit) begin
        push_index  <= e_index;
        push_masked <= e_masked;
        // A part the fragment does not wait on gets the completed count, which is met at once.
        for (int l = 0; l < 3; l++)
          for (int p = 0; p < 2; p++)
            push_need[l][p] <= tile_pending[l][p] ? issued[l][p] : completed[l][p];
      end
    end

    assign push_look = look_ram[push_index];
    assign push_word = {push_look[LOOK_W] ^ ^{push_masked, push_need}, push_look[LOOK_W-1:0], push_masked,
                        push_need};

    hmd_dpram #(.AW(8), .DW(ENTRY_W + 1), .OUTREG(1'b1)) u_queue (
      .wclk(clk_warp), .we(push_valid), .waddr(wptr), .wdata(push_word),
      .rclk(clk_warp), .re(q_re), .raddr(rptr), .rdata(q_rdata), .oce(qadv)
    );

    // The block RAM's output is registered once more in the fabric, with the parity of each of its
    // slices, so the head's checks of the next entry start from flip-flops.
    assign q_slices = $bits(q_slices)'(q_rdata);

    always_ff @(posedge clk_warp)
      if (qadv) begin
        q_word <= q_rdata;
        for (int k = 0; k < 7; k++) q_slice_parity[k] <= ^q_slices[k];
      end

    assign q_entry      = entry_t'(q_word[ENTRY_W-1:0]);
    assign q_parity_bad = ^q_slice_parity;

    // RING IN FRONT OF THE STORE
    // A fragment takes its ring slot as it enters the head, where its payload is written, and
    // stays there until it leaves the output, so a read found bad at the output is issued again
    // with the fragments behind it. The head may load only into a free slot.
    window_t [2:0]     ring_win [RING];      // distributed RAM
    logic [SIDE_W-1:0] ring_side [RING];
    logic [RING-1:0]   ring_masked;
    logic [7:0]        load_ptr;           // counts with the fragment numbers
    logic [3:0]        issue_ptr, out_ptr, head_slot;
    logic              room_one, room_two;

    // Slots leave the ring with out_take, as the consumed count advances.
    assign out_ptr   = consumed[e][3:0];
    // Room in the ring is worked out a clock ahead from the next load and consumed counts, so the
    // head starts from flip-flops. The flags are voted like the counts they follow.
    logic [3:0] ring_used_next;
    assign ring_used_next = 4'(load_ptr[3:0] + 4'(head_go) - out_ptr - 4'(out_take));

    hmd_tmr_reg #(.W(2), .INIT(2'b11)) u_ring_room (
      .clk(clk_warp), .rst(rst_warp), .en(1'b1),
      .d({ring_used_next < 4'(RING), ring_used_next < 4'(RING - 1)}), .q({room_one, room_two}),
      .mismatch(mm[8])
    );
    assign head_go   = h_valid && h_ready && room_two;
    assign qadv      = h_valid ? head_go : room_one;
    assign q_re      = qadv && q_filled;
    assign head_load = qadv && q3_valid;
    assign head_slot = load_ptr[3:0] + 4'(head_go);

    // Every committed fragment is written in the clock after its commit, so the write pointer
    // is the committed count less a write still to come.
    assign wptr = committed[e] - 8'(push_valid);

    hmd_tmr_reg #(.W(8)) u_queue_ptr (
      .clk(clk_warp), .rst(rst_warp), .en(q_re), .d(rptr + 8'd1), .q(rptr), .mismatch(mm[4])
    );

    // Whether the block RAM holds an entry is registered. The write pointer of the next clock is
    // the committed count of this one, so the flag is formed for the read pointer with and without
    // a read, and the read only selects.
    hmd_tmr_reg #(.W(1)) u_queue_filled (
      .clk(clk_warp), .rst(rst_warp), .en(1'b1),
      .d(q_re ? committed[e] != 8'(rptr + 8'd1) : committed[e] != rptr), .q(q_filled),
      .mismatch(mm[11])
    );
    hmd_tmr_reg #(.W(4)) u_queue_valid (
      .clk(clk_warp), .rst(rst_warp), .en(qadv), .d({q_re, q1_valid, q2_valid, q3_valid}),
      .q({q1_valid, q2_valid, q3_valid, h_valid}), .mismatch(mm[5])
    );

    always_ff @(posedge clk_warp)
      if (head_load) begin
        ring_win[head_slot[2:0]]  <= q_entry.win;
        ring_side[head_slot[2:0]] <= q_entry.side;
      end

    // The head's checks are worked out for the entry that is in the head in the next clock, the
    // queue output as it loads or the head itself while it waits.
    function automatic logic [1:0] judge(input logic [2:0][1:0][7:0] need, input logic entry_masked,
                                         input logic seq_masked, input logic parity_bad);
      logic       beyond, waiting, masked;
      logic [7:0] t, out;
      beyond  = 1'b0;
      waiting = 1'b0;
      // With t = need - completed - 1, a target is still to come for t < out and lies beyond the
      // issued count for out <= t < 127. A met target gives t = 255 or t >= 127.
      for (int l = 0; l < 3; l++)
        for (int p = 0; p < 2; p++) begin
          t   = need[l][p] + ~completed_late[l][p];
          out = outstanding_late[l][p];
          if (t < out) waiting = 1'b1;
          if (t >= out && t < 8'd127) beyond = 1'b1;
        end
      masked = entry_masked || seq_masked;
      judge[1] = !masked && (parity_bad || beyond);                   // release masked
      judge[0] = masked || parity_bad || beyond || !waiting;          // ready
    endfunction

    // Entries leave the queue in order, so the head's fragment number is one past the ring's load
    // count. The mask window is tested for it and for the fragment behind it, and the head's
    // move only selects.
    logic head_seq_masked, next_seq_masked;
    assign head_seq        = load_ptr + 8'd1;
    assign head_seq_masked = masked_seq(head_seq);
    assign next_seq_masked = masked_seq(load_ptr + 8'd2);
    assign mm[7]           = 1'b0;

    // Both entries are judged side by side and the load only selects, which keeps the room flags
    // and the queue's advance off the compares.
    assign {n_bad, n_ready} = qadv ? judge(q_entry.need, q_entry.masked, head_go ? next_seq_masked : head_seq_masked,
                                           q_parity_bad)
                                   : judge(h_need, h_masked, head_seq_masked, h_bad_parity);

    always_ff @(posedge clk_warp) begin
      if (qadv) begin
        h_need       <= q_entry.need;
        h_masked     <= q_entry.masked;
        h_bad_parity <= q_parity_bad;
      end
    end

    // The head's verdict releases a fragment, so it is voted.
    hmd_tmr_reg #(.W(2)) u_head_verdict (
      .clk(clk_warp), .rst(1'b0), .en(1'b1), .d({n_ready, n_bad}), .q({h_ready, h_bad}), .mismatch(mm[10])
    );

    // Needs of the oldest waiting fragment bound how far the issued counts may run ahead. With
    // nothing queued the floor follows the completed counts, whatever the lookup stages hold. A
    // fragment still to commit takes the issued or completed count of its commit clock, neither
    // below the completed count now, and warm-up fragments, which never commit, cannot hold the
    // floor back while their own misses raise the issued counts.
    logic [2:0][1:0][7:0] floor;

    always_ff @(posedge clk_warp)
      if (h_valid) floor <= h_need;
      else if (q3_valid) floor <= q_entry.need;
      else if (!q1_valid && !q2_valid && !q_filled && !push_valid) floor <= completed;

    for (genvar l = 0; l < 3; l++) begin : g_floor
      assign floor_need[l][e] = floor[l];
    end

    always_ff @(posedge clk_warp) begin
      if (head_go) ring_masked[load_ptr[2:0]] <= h_masked || head_seq_masked || h_bad;
      if (soft_event[e]) ring_masked <= '1;
    end

    always_ff @(posedge clk_warp) eye_released[e] <= head_go && h_bad;

    // READ STAGES
    // Window sums (PM), block RAM read (P1), block RAM output register (P2), output. The bank
    // addresses are selected from the sums in front of the block RAM's own address register, so
    // no stage holds them.
    logic                    pm_valid, p1_valid, p2_valid, out_valid, replay, detect, rf_pending;
    logic                    pm_next, p1_next, p2_next, out_next;
    logic [2:0]              pm_index, p1_index, p2_index, out_index;
    read_pre_t [2:0]         pm_pre;
    logic [2:0][15:0]        pm_inside, p1_inside, p2_inside;
    logic [2:0][15:0][10:0]  pm_addr;
    logic                    issue, move1, move2, move_out, oce, out_free, out_bad, masked_now;
    logic [2:0][15:0]        out_bad_bank;
    logic                    out_masked, out_bad_any;

    assign oce      = !p2_valid || move_out;
    assign move2    = p1_valid && oce;
    assign move1    = pm_valid && (!p1_valid || oce) && !port_busy[e] && !guard_active && !detect;
    assign issue    = issue_ptr != load_ptr[3:0] && (!pm_valid || move1) && !guard_active && !detect
                      && !(replay && rf_pending);
    assign masked_now = out_masked;
    assign out_bad  = out_valid && !out_masked && out_bad_any;
    // A fragment under replay waits for its own second read even if it became masked meanwhile,
    // because that read is already on its way to the output.
    assign out_take = out_valid && !out_bad && !replay && win_ready[e];
    assign out_free = !out_valid || out_take || replay;
    assign move_out = p2_valid && out_free;
    assign detect   = out_bad && !replay;

    assign pm_next  = issue || (pm_valid && !move1 && !detect);
    assign p1_next  = move1 || (p1_valid && !move2 && !detect);
    assign p2_next  = (move2 || (p2_valid && !move_out)) && !detect;
    assign out_next = move_out || (out_valid && !out_take);

    hmd_tmr_reg #(.W(4 + 1 + 8 + 4)) u_read_state (
      .clk(clk_warp), .rst(rst_warp), .en(1'b1),
      .d({pm_next, p1_next, p2_next, out_next,
          (replay && !move_out) || detect,
          load_ptr + 8'(head_go), detect ? out_ptr : issue_ptr + 4'(issue)}),
      .q({pm_valid, p1_valid, p2_valid, out_valid, replay, load_ptr, issue_ptr}), .mismatch(mm[6])
    );

    always_ff @(posedge clk_warp) begin
      if (issue) begin
        pm_index <= issue_ptr[2:0];
        for (int l = 0; l < 3; l++) pm_pre[l] <= reads_pre(l, ring_win[issue_ptr[2:0]][l], active_lines);
      end
      if (move1) begin
        p1_index  <= pm_index;
        p1_inside <= pm_inside;
      end
      if (move2) begin
        p2_index  <= p1_index;
        p2_inside <= p1_inside;
      end
    end

    // While the writer holds a layer's port, the write address takes the place of the window's.
    always_comb
      for (int l = 0; l < 3; l++) begin
        read_pre_t p;
        p = port_busy_layer[l][e] ? writes_pre(l, pm_pre[l], write_addr[l]) : pm_pre[l];
        for (int n = 0; n < 16; n++) begin
          pm_addr[l][n]   = bank_reads(l, p)[n][10:0];
          pm_inside[l][n] = bank_reads(l, pm_pre[l])[n][11];
        end
      end

    assign rd_ce[e]  = move1;
    assign rd_oce[e] = oce;
    for (genvar l = 0; l < 3; l++) begin : g_read
      assign rd_addr[l][e] = pm_addr[l];
    end

    assign eye_idle[e] = issue_ptr == load_ptr[3:0] && !pm_valid;

    // OUTPUT
    // The parity of every bank is registered with the texels and judged from those registers. The
    // side payload is read from the ring, where it stays until the fragment is taken.
    logic [2:0][15:0] bad_now;
    always_comb
      for (int n = 0; n < 16; n++) begin
        bad_now[0][n] = p2_inside[0][n] && ^rd_scene[e][n];
        bad_now[1][n] = p2_inside[1][n] && ^rd_sensor[e][n];
        bad_now[2][n] = p2_inside[2][n] && ^rd_symbol[e][n];
      end

    always_ff @(posedge clk_warp) begin
      if (move_out) begin
        out_index    <= p2_index;
        out_masked   <= ring_masked[p2_index];
        out_bad_bank <= bad_now;
        out_bad_any  <= |bad_now;
        for (int n = 0; n < 16; n++) begin
          win_scene[e][n]  <= p2_inside[0][n] ? rd_scene[e][n][15:0] : '0;
          win_sensor[e][n] <= p2_inside[1][n] ? rd_sensor[e][n][7:0] : '0;
          win_symbol[e][n] <= p2_inside[2][n] ? rd_symbol[e][n][3:0] : '0;
        end
      end
      if (soft_event[e]) out_masked <= 1'b1;
    end

    assign win_side[e]   = ring_side[out_index];
    assign win_valid[e]  = out_valid && !out_bad && !replay;
    assign win_masked[e] = {3{masked_now}};

    // REFETCH REQUEST
    // The tile of the lowest bad bank is fetched again into its slot. The bank is found in the
    // clock after the detection. In the next the issue pointer has been set back to the failing
    // fragment and is held there, so the ring's read port gives its window, which is registered,
    // and the tile is worked out from that register a clock later. The failing fragment and the
    // ones behind it are read again once the refetch has completed.
    logic       bad_seen, bad_late;
    window_t    bad_window;
    logic [1:0] bad_layer;
    logic [3:0] bad_bank;
    logic [5:0] bad_code;

    // Lowest bad layer, then the lowest bad bank of it, each isolated with one subtraction and
    // encoded with OR trees rather than a chain of 48 priority steps.
    logic [2:0]       bad_layers, bad_layer_first;
    logic [2:0][15:0] bad_first;
    logic [2:0][3:0]  bad_index;

    always_comb begin
      for (int l = 0; l < 3; l++) begin
        bad_layers[l] = |out_bad_bank[l];
        bad_first[l]  = out_bad_bank[l] & ~(out_bad_bank[l] - 16'd1);
        bad_index[l]  = '0;
        for (int n = 0; n < 16; n++)
          if (bad_first[l][n]) bad_index[l] = bad_index[l] | 4'(n);
      end
      bad_layer_first = bad_layers & ~(bad_layers - 3'd1);
      bad_code = '0;
      for (int l = 0; l < 3; l++)
        if (bad_layer_first[l]) bad_code = bad_code | {2'(l), bad_index[l]};
    end

    always_ff @(posedge clk_warp) begin
      eye_parity[e] <= detect;
      bad_seen      <= detect && !guard_active && !rf_req[e] && !dir_rst;
      if (detect) begin
        bad_layer <= bad_code[5:4];
        bad_bank  <= bad_code[3:0];
      end
      bad_late      <= bad_seen && !dir_rst;
      if (bad_seen) bad_window <= ring_win[issue_ptr[2:0]][bad_layer];
      if (bad_late) begin
        rf_req_layer[e] <= bad_layer;
        rf_req_tile[e]  <= refetch_tile(bad_layer, bad_window, bad_bank);
        rf_req[e] <= 1'b1;
      end
      if (rf_taken[e] || dir_rst) rf_req[e] <= 1'b0;
    end
    assign rf_pending = rf_req[e] || bad_seen || bad_late || (detect && !guard_active);

`ifndef SYNTHESIS
    always_ff @(posedge clk_warp)
      if (!rst_warp && bad_seen)
        assert (issue_ptr[2:0] == out_index)
          else $error("hmd_tile_cache: refetch window read from slot %0d, failing fragment in %0d",
                      issue_ptr[2:0], out_index);
`endif

    assign eye_mismatch[e] = |mm;
    assign mm[15:12] = '0;
  end

  // FAULTS
  always_ff @(posedge clk_warp) begin
    parity_error      <= |eye_parity || |layer_parity;
    queue_released    <= |eye_released;
    tmr_mismatch_warp <= |eye_mismatch || |layer_mismatch_warp || guard_mismatch || |reset_mismatch_warp;
  end

  always_ff @(posedge clk_mem) begin
    ecc_corrected     <= |layer_corrected;
    ecc_uncorrectable <= |layer_uncorrectable;
    tmr_mismatch_mem  <= |layer_mismatch_mem || reset_mismatch_mem;
  end

endmodule
