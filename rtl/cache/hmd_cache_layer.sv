// Tile cache of one stored layer: a directory shared by both eyes, a data store per eye.
module hmd_cache_layer #(
  parameter int TEXEL_W    = 16,
  parameter int TILE_W     = 4,
  parameter int TILE_H     = 4,
  parameter int SLOTS      = 1024,
  parameter int WAYS       = 4,
  parameter int SET_MULT   = 0,       // SET(a, b) = (a + SET_MULT * b) mod sets
  parameter int SRC_W      = 1024,
  parameter int SIDE_W     = 8,
  parameter int QUEUE_LOG2 = 8,
  localparam int SLOT_W    = $clog2(SLOTS)
) (
  input  logic                              clk_warp,
  input  logic                              rst_warp,
  input  logic                              clk_mem,
  input  logic                              rst_mem,

  // FRAME CONTROL (clk_warp)
  input  logic [9:0]                        source_lines,
  input  logic                              sweep_start,
  output logic                              sweep_busy,
  input  logic [1:0]                        frame_buffer,

  // WARP PORTS PER EYE (clk_warp)
  input  logic [1:0]                        frag_valid,
  output logic [1:0]                        frag_ready,
  input  logic [1:0][11:0]                  frag_x,
  input  logic [1:0][11:0]                  frag_y,
  input  logic [1:0]                        frag_en,
  input  logic [1:0][SIDE_W-1:0]            frag_side,
  output logic [1:0]                        win_valid,
  input  logic [1:0]                        win_ready,
  output logic [1:0][15:0][TEXEL_W-1:0]     win_texel,
  output logic [1:0]                        win_masked,
  output logic [1:0][SIDE_W-1:0]            win_side,

  // SDRAM PORTS PER PART (clk_mem)
  output logic [1:0]                        miss_valid,
  input  logic [1:0]                        miss_ready,
  output logic [1:0][1:0]                   miss_buffer,
  output logic [1:0][7:0]                   miss_i,
  output logic [1:0][7:0]                   miss_j,
  output logic [1:0][SLOT_W-1:0]            miss_slot,
  output logic [1:0][1:0]                   miss_epoch,
  input  logic [1:0]                        fill_valid,
  input  logic [1:0][2:0]                   fill_word,
  input  logic [1:0][31:0]                  fill_data,
  input  logic [1:0][SLOT_W-1:0]            fill_slot,
  input  logic [1:0][1:0]                   fill_epoch,
  input  logic [1:0]                        fill_last,

  // FAULTS
  output logic                              parity_error,     // clk_warp
  output logic                              ecc_corrected,    // clk_mem
  output logic                              ecc_uncorrectable,
  output logic                              tmr_mismatch_warp,
  output logic                              tmr_mismatch_mem
);

  localparam int WB       = $clog2(TILE_W);
  localparam int HB       = $clog2(TILE_H);
  localparam int SETS     = SLOTS / (4 * WAYS);
  localparam int SET_W    = $clog2(SETS);
  localparam int WAY_W    = $clog2(WAYS);
  localparam int BANK_AW  = SLOT_W + (HB - 2) + (WB - 2);
  localparam int SEQ_W    = QUEUE_LOG2 + 1;
  localparam int TAG_W    = 1 + 2 + 7 + 7 + 8 + 1;     // valid, buffer, i[7:1], j[7:1], miss number, parity
  localparam int STAMP_W  = SEQ_W + 1;
  localparam int CODE_W   = hmd_pkg::secded_width(40);
  localparam int QDEPTH   = 1 << QUEUE_LOG2;
  localparam int COLS     = SRC_W / TILE_W;

  // The fill side finds i[1] in the low set bit, and a slot's part follows from its bank and set.
  if (SET_MULT % 2 != 0 || WAYS < 2 || SLOTS != 4 * WAYS * SETS) begin : g_shape_check
    $error("hmd_cache_layer: unsupported directory shape");
  end

  // TYPES
  typedef struct packed {
    logic             used;
    logic [7:0]       i;
    logic [7:0]       j;
    logic [SET_W-1:0] set;
    logic             part;
  } tile_t;

  typedef struct packed {
    logic [11:0]       x;
    logic [11:0]       y;
    logic              en;
    logic [SIDE_W-1:0] side;
  } window_t;

  typedef struct packed {
    window_t                 win;
    logic [SEQ_W-1:0]        seq;
    logic                    masked;
    logic [3:0]              used;
    logic [3:0][SLOT_W-1:0]  slot;
    logic [1:0]              dep;
    logic [1:0][7:0]         need;
  } entry_t;

  // TILES UNDER A WINDOW
  // At most two tile columns and two rows in each, one tile per tag bank (i mod 2, j mod 2).
  // The row tests use the window's low bits and sums taken in parallel, so no comparison waits
  // on another sum.
  function automatic logic [3:0][$bits(tile_t)-1:0] tiles_of(input window_t w, input logic [9:0] lines);
    tile_t [3:0] t;
    tile_t cand;
    logic signed [13:0] x0, top, room, row;
    logic signed [13:0] ic [2];
    logic signed [13:0] ya [2];
    logic signed [13:0] yb [2];
    logic [1:0] col_ok, second_row, top_ok;
    logic [1:0][1:0] row_ok;
    logic [2:0] n0;
    logic [HB-1:0] ya_low;
    t     = '0;
    x0    = 14'(signed'(w.x));
    top   = 14'(signed'(w.y));
    room  = 14'({4'b0, lines}) - 14'sd1 - top;      // rows of the source from the window's top on
    ic[0] = x0 >>> WB;
    ic[1] = (x0 + 14'sd3) >>> WB;
    col_ok[0] = w.en && ic[0] >= 0 && ic[0] < 14'(COLS);
    col_ok[1] = w.en && int'(x0[WB-1:0]) > TILE_W - 4 && ic[1] >= 0 && ic[1] < 14'(COLS);
    for (int k = 0; k < 2; k++) begin
      // Rows of tile column i start (i mod 4) * TILE_H/4 lower.
      ya[k]  = top + 14'(int'(ic[k][1:0]) * (TILE_H / 4));
      yb[k]  = top + 14'(int'(ic[k][1:0]) * (TILE_H / 4) + TILE_H);
      ya_low = HB'(top) + HB'(int'(ic[k][1:0]) * (TILE_H / 4));
      second_row[k] = int'(ya_low) > TILE_H - 4;
      n0 = second_row[k] ? 3'(TILE_H - int'(ya_low)) : 3'd4;     // window rows in the first tile row
      // top + n0 - 1 >= 0, and top + 3 >= 0 for the second row
      top_ok[0] = !top[13] || (&top[12:2] && 3'(top[1:0]) + n0 >= 3'd5);
      top_ok[1] = !top[13] || (&top[12:2] && top[1:0] != 2'd0);
      row_ok[k][0] = lines != '0 && top_ok[0] && !room[13] && !ya[k][13];
      row_ok[k][1] = lines != '0 && second_row[k] && top_ok[1] && !room[13]
                     && (|room[12:3] || room[2:0] >= n0) && !yb[k][13];
    end
    for (int k = 0; k < 2; k++)
      for (int m = 0; m < 2; m++) begin
        row = m == 0 ? ya[k] >>> HB : yb[k] >>> HB;
        cand.used = 1'b1;
        cand.i    = 8'(ic[k]);
        cand.j    = 8'(row);
        cand.set  = SET_W'(32'(ic[k][8:1]) + SET_MULT * 32'(row[8:1]));
        cand.part = ic[k][0] ^ ic[k][2] ^ row[0];
        // Candidates never share a tag bank, so each bank takes an OR of the selected ones.
        for (int b = 0; b < 4; b++)
          if (col_ok[k] && row_ok[k][m] && 2'(b) == {row[0], ic[k][0]}) t[b] = t[b] | cand;
      end
    return t;
  endfunction

  // BANK READ ADDRESSES
  // Bank (bx, by) holds the window texel at column (bx - x) mod 4 and row (by - y) mod 4.
  function automatic logic [15:0][BANK_AW:0] reads_of(input window_t w, input logic [3:0][SLOT_W-1:0] slot,
                                                       input logic [9:0] lines);
    logic [15:0][BANK_AW:0] a;   // {inside source, address}
    logic signed [13:0] tx, ty, ic, yy, lim;
    logic [1:0] bank;
    logic [HB-1:0] r;
    logic [WB-1:0] c;
    lim = {4'b0, lines};
    for (int b = 0; b < 16; b++) begin
      tx = 14'(signed'(w.x)) + 14'((b % 4 - int'(w.x[1:0])) & 3);
      ty = 14'(signed'(w.y)) + 14'((b / 4 - int'(w.y[1:0])) & 3);
      ic = tx >>> WB;
      yy = ty + 14'((int'(ic) % 4) * (TILE_H / 4));
      bank = {yy[HB], ic[0]};
      r = HB'(yy);
      c = WB'(tx);
      a[b][BANK_AW] = w.en && tx >= 0 && tx < 14'(SRC_W) && ty >= 0 && ty < lim;
      a[b][BANK_AW-1:0] = BANK_AW'(32'(slot[bank]) * (TILE_H / 4) * (TILE_W / 4)
                                    + 32'(r >> 2) * (TILE_W / 4) + 32'(c >> 2));
    end
    return a;
  endfunction

  // RESETS
  // The mem side is held by either domain's reset, the directory by its own and by the mem side.
  // A mem side reset alone releases the waiting fragments masked.
  logic warp_rst_mem, mem_side_rst, mem_rst_warp, dir_rst, soft_rst;

  hmd_reset_sync u_warp_to_mem (.clk(clk_mem), .arst_n(!rst_warp), .rst(warp_rst_mem));
  assign mem_side_rst = rst_mem || warp_rst_mem;
  hmd_reset_sync u_mem_to_warp (.clk(clk_warp), .arst_n(!mem_side_rst), .rst(mem_rst_warp));
  assign dir_rst  = rst_warp || mem_rst_warp;
  assign soft_rst = mem_rst_warp && !rst_warp;

  // CROSSINGS
  logic [1:0][CODE_W-1:0] req_rcode;
  logic [1:0]             req_push, req_wready, req_rvalid, req_rready, hold_valid;
  logic [1:0][CODE_W-1:0] hold_code;
  logic [1:0][7:0]        count_gray, count_gray_warp;
  logic [1:0]             epoch_gray, epoch_gray_warp;
  logic [15:0]            bank_we;
  logic [15:0][BANK_AW-1:0] bank_waddr;
  logic [15:0][TEXEL_W:0] bank_wdata;

  for (genvar p = 0; p < 2; p++) begin : g_req
    hmd_async_fifo #(.W(CODE_W), .DEPTH_LOG2(4)) u_fifo (
      .wclk(clk_warp), .wrst(dir_rst), .w_valid(hold_valid[p]), .w_ready(req_wready[p]), .w_data(hold_code[p]),
      .rclk(clk_mem), .rrst(mem_side_rst), .r_valid(req_rvalid[p]), .r_ready(req_rready[p]),
      .r_data(req_rcode[p])
    );
  end

  hmd_sync2_tmr #(.W(16)) u_count_sync (.clk(clk_warp), .d(count_gray), .q(count_gray_warp));
  hmd_sync2_tmr #(.W(2))  u_epoch_sync (.clk(clk_warp), .d(epoch_gray), .q(epoch_gray_warp));

  hmd_cache_fill #(
    .TEXEL_W(TEXEL_W), .TILE_W(TILE_W), .TILE_H(TILE_H), .SLOT_W(SLOT_W), .WAY_W(WAY_W), .BANK_AW(BANK_AW)
  ) u_fill (
    .clk_mem, .rst(mem_side_rst), .rst_mem,
    .req_valid(req_rvalid), .req_ready(req_rready), .req_code(req_rcode),
    .miss_valid, .miss_ready, .miss_buffer, .miss_i, .miss_j, .miss_slot, .miss_epoch,
    .fill_valid, .fill_word, .fill_data, .fill_slot, .fill_epoch, .fill_last,
    .bank_we, .bank_waddr, .bank_wdata, .count_gray, .epoch_gray,
    .ecc_corrected, .ecc_uncorrectable, .tmr_mismatch(tmr_mismatch_mem)
  );

  // COMPLETION VIEW AND EPOCH (clk_warp)
  logic [1:0][7:0] completed, completed_now, issued, issued_next;
  logic [1:0]      epoch_warp, epoch_now;
  logic [15:0]     mismatch;

  always_comb
    for (int p = 0; p < 2; p++) begin
      completed_now[p][7] = count_gray_warp[p][7];
      for (int b = 6; b >= 0; b--) completed_now[p][b] = completed_now[p][b+1] ^ count_gray_warp[p][b];
    end

  // The count is decoded into a register of its own. A view one clock older only delays a release.
  hmd_tmr_reg #(.W(16)) u_completed (
    .clk(clk_warp), .rst(1'b0), .en(1'b1), .d(completed_now), .q(completed), .mismatch(mismatch[11])
  );
  assign epoch_now = {epoch_gray_warp[1], epoch_gray_warp[1] ^ epoch_gray_warp[0]};

  // Taken while the directory is in reset, so it holds the epoch the mem side entered at its release.
  hmd_tmr_reg #(.W(2)) u_epoch_warp (
    .clk(clk_warp), .rst(1'b0), .en(dir_rst), .d(epoch_now), .q(epoch_warp), .mismatch(mismatch[0])
  );

  for (genvar p = 0; p < 2; p++) begin : g_issued
    hmd_tmr_reg #(.W(8)) u_issued (
      .clk(clk_warp), .rst(dir_rst), .en(1'b1), .d(issued_next[p]), .q(issued[p]), .mismatch(mismatch[1+p])
    );
  end

  function automatic logic reached(input logic [7:0] count, input logic [7:0] need);
    return 8'(count - need) < 8'd128;
  endfunction

  // SWEEP
  logic             sweep_pending, sweeping, pipe_empty;
  logic [SET_W-1:0] sweep_set;
  logic [1:0]       buffer;

  always_ff @(posedge clk_warp) begin
    if (sweeping) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == SET_W'(SETS - 1)) sweeping <= 1'b0;
    end else if (sweep_pending && pipe_empty) begin
      sweep_pending <= 1'b0;
      sweeping      <= 1'b1;
      sweep_set     <= '0;
    end
    if (sweep_start) begin
      sweep_pending <= 1'b1;
      buffer        <= frame_buffer;
    end
    if (dir_rst) begin
      sweep_pending <= 1'b1;
      sweeping      <= 1'b0;
    end
    if (rst_warp) buffer <= '0;
  end

  assign sweep_busy = sweep_pending || sweeping;

  // DIRECTORY TABLES
  // One RAM per tag bank and way. Each eye reads its own copy of the tags in L1, the allocator
  // reads the stamps of one set, and the allocator and the sweep are the only tag writers.
  logic [3:0][WAYS-1:0]              tag_we;
  logic [3:0][SET_W-1:0]             tag_waddr;
  logic [TAG_W-1:0]                  tag_wdata;
  logic [1:0][3:0][WAYS-1:0][TAG_W-1:0] tag_rd;
  logic [1:0][3:0][SET_W-1:0]        tag_raddr;

  logic [1:0][3:0][WAYS-1:0]              stamp_we;
  logic [1:0][3:0][SET_W-1:0]             stamp_waddr;
  logic [1:0][3:0][STAMP_W-1:0]           stamp_wdata;
  logic [1:0][3:0][WAYS-1:0][STAMP_W-1:0] stamp_rd;
  logic [SET_W-1:0]                       alloc_set;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      logic [TAG_W-1:0] tags [SETS];

      always_ff @(posedge clk_warp)
        if (tag_we[b][w]) tags[tag_waddr[b]] <= tag_wdata;

      for (genvar e = 0; e < 2; e++) begin : g_eye
        // Distributed RAM, because block RAM is the scarcer resource and only the allocator reads.
        (* ram_style = "distributed" *) logic [STAMP_W-1:0] stamps [SETS];

        assign tag_rd[e][b][w] = tags[tag_raddr[e][b]];

        always_ff @(posedge clk_warp)
          if (stamp_we[e][b][w]) stamps[stamp_waddr[e][b]] <= stamp_wdata[e][b];

        assign stamp_rd[e][b][w] = stamps[alloc_set];
      end
    end
  end

  // EYE STATE
  logic [1:0][SEQ_W-1:0] fissued, fconsumed;
  logic [1:0]            l1_valid, l2_valid, l1_go, l2_go, accept_frag, queue_push;
  window_t [1:0]         l1_win, l2_win;
  logic [1:0]            l1_masked, l2_masked;
  tile_t [1:0][3:0]      l1_tile, l2_tile;
  logic [1:0][3:0]       l2_done;
  logic [1:0][3:0][SLOT_W-1:0] l2_slot;
  logic [1:0][SEQ_W-1:0] l2_seq;
  logic [1:0][1:0]       l2_dep;
  logic [1:0][1:0][7:0]  floor_need;
  logic [1:0]            mask_active;
  logic [1:0][SEQ_W-1:0] mask_end;
  logic [1:0][QUEUE_LOG2:0] queue_used;

  // L1 holds while either L2 has a miss open in a set that L1 reads, so no tag read meets the
  // replacement of its set and no hit stamp lands in a set whose stamps an allocation holds.
  logic [1:0] stall;
  always_comb
    for (int e = 0; e < 2; e++) begin
      stall[e] = 1'b0;
      for (int o = 0; o < 2; o++)
        for (int b = 0; b < 4; b++)
          if (l2_valid[o] && !l2_masked[o] && l2_tile[o][b].used && !l2_done[o][b]
              && l1_tile[e][b].used && l1_tile[e][b].set == l2_tile[o][b].set)
            stall[e] = 1'b1;
    end
  logic [1:0] a_busy;
  assign pipe_empty = !(|a_busy) && !(|l1_valid) && !(|l2_valid);

  // ALLOCATOR
  // Four stages: select an eye and tag bank with a missing tile, read that set's stamps, take the
  // lowest free way, then write the tag and the stamp and send the request. Allocations in flight
  // are always in different tag banks, whose stamp and tag RAMs are apart, and L1 holds while any
  // miss is open, so the stamps read for an allocation stay valid until it is written. A stage
  // loads only when the next one is empty, which keeps the stages' controls apart.
  logic             turn, grant;
  logic             sel_valid, rd_stamp_valid, vic_valid, wr_valid, sel_go, rd_stamp_go, vic_go, pick;
  logic             sel_eye, rd_stamp_eye, vic_eye, wr_eye, pick_eye;
  logic [1:0]       sel_bank, rd_stamp_bank, vic_bank, wr_bank, pick_bank;
  tile_t            sel_tile, rd_stamp_tile, vic_tile, wr_tile;
  logic [1:0][WAYS-1:0][STAMP_W-1:0] vic_stamp;
  logic [WAY_W-1:0] victim, wr_way;
  logic             victim_free;

  logic       refetch_req_any, refetch_go;
  logic [1:0] refetch_req;
  logic       refetch_eye;
  tile_t [1:0] refetch_tile;
  logic [1:0][SLOT_W-1:0] refetch_slot;

  logic                  guard_active;
  logic [SLOT_W-1:0]     guard_slot;
  logic                  guard_part;
  logic [7:0]            guard_need;

  always_comb begin
    logic [1:0][3:0] open_miss;
    logic [3:0] busy_bank;
    busy_bank = '0;
    if (sel_valid)      busy_bank[sel_bank]      = 1'b1;
    if (rd_stamp_valid) busy_bank[rd_stamp_bank] = 1'b1;
    if (vic_valid)      busy_bank[vic_bank]      = 1'b1;
    if (wr_valid)       busy_bank[wr_bank]       = 1'b1;
    for (int e = 0; e < 2; e++)
      for (int b = 0; b < 4; b++)
        open_miss[e][b] = l2_valid[e] && !l2_masked[e] && l2_tile[e][b].used && !l2_done[e][b] && !busy_bank[b];
    pick_eye  = |open_miss[turn] ? turn : !turn;
    pick      = |open_miss[pick_eye];
    pick_bank = 2'd0;
    for (int b = 3; b >= 0; b--)
      if (open_miss[pick_eye][b]) pick_bank = 2'(b);
  end

  // A stamp counts while it lies in (consumed, issued] of its eye. The number of an eye's L2
  // fragment that has no slot in this set yet is left out, because that fragment refers to none of
  // its ways and a stale stamp equal to it would hold the way for ever.
  function automatic logic in_use(input logic [STAMP_W-1:0] stamp, input logic [SEQ_W-1:0] issued_e,
                                  input logic [SEQ_W-1:0] consumed_e, input logic exclude_top);
    logic [SEQ_W-1:0] top, age;
    top = issued_e - consumed_e - SEQ_W'(exclude_top);
    age = stamp[SEQ_W-1:0] - consumed_e;
    if (^stamp) return issued_e != consumed_e;     // bad parity: busy until the eye drains
    return age != '0 && age <= top;
  endfunction

  assign alloc_set = rd_stamp_tile.set;

  always_comb begin
    logic [1:0] exclude;
    victim_free = 1'b0;
    victim      = '0;
    for (int e = 0; e < 2; e++)
      exclude[e] = l2_valid[e] && !l2_done[e][vic_bank];
    for (int w = WAYS - 1; w >= 0; w--)
      if (!in_use(vic_stamp[0][w], fissued[0], fconsumed[0], exclude[0]) &&
          !in_use(vic_stamp[1][w], fissued[1], fconsumed[1], exclude[1])) begin
        victim_free = 1'b1;
        victim      = WAY_W'(w);
      end
  end

  // WRAP LIMIT
  // Judged a clock ahead for the issued count as it is and for one more, then chosen by whether the
  // part took a request in that clock. The completion count and the floors seen are a clock old,
  // which only holds a request back.
  logic [1:0]      pushed, room_out, room_floor;
  logic [1:0][1:0] ahead_out, ahead_floor;       // [part][requests taken meanwhile]
  logic [9:0]      ahead_next;
  logic            wrap_ok;

  always_comb
    for (int p = 0; p < 2; p++)
      for (int n = 0; n < 2; n++) begin
        ahead_next[4*p + n]     = 8'(issued[p] + 8'(n + 1) - completed[p]) < 8'd128;
        ahead_next[4*p + 2 + n] = 8'(issued[p] + 8'(n + 1) - floor_need[0][p]) < 8'd128
                                  && 8'(issued[p] + 8'(n + 1) - floor_need[1][p]) < 8'd128;
      end
  assign ahead_next[9:8] = req_push;

  hmd_tmr_reg #(.W(10)) u_ahead (
    .clk(clk_warp), .rst(dir_rst), .en(1'b1), .d(ahead_next),
    .q({pushed, ahead_floor[1], ahead_out[1], ahead_floor[0], ahead_out[0]}), .mismatch(mismatch[12])
  );

  always_comb
    for (int p = 0; p < 2; p++) begin
      room_out[p]   = ahead_out[p][pushed[p]];
      room_floor[p] = ahead_floor[p][pushed[p]];
    end

  assign wrap_ok = room_out[wr_tile.part] && room_floor[wr_tile.part];
  assign grant   = !dir_rst && wr_valid && wrap_ok && !hold_valid[wr_tile.part];
  assign vic_go      = vic_valid && victim_free && !wr_valid;
  assign rd_stamp_go = rd_stamp_valid && !vic_valid;
  assign sel_go      = sel_valid && !rd_stamp_valid;

  always_ff @(posedge clk_warp) begin
    if (grant) wr_valid <= 1'b0;
    if (vic_go) begin
      wr_valid <= 1'b1;
      wr_eye   <= vic_eye;
      wr_bank  <= vic_bank;
      wr_tile  <= vic_tile;
      wr_way   <= victim;
    end
    if (rd_stamp_go) vic_valid <= 1'b1;
    else if (vic_go) vic_valid <= 1'b0;
    if (rd_stamp_go) begin
      vic_eye  <= rd_stamp_eye;
      vic_bank <= rd_stamp_bank;
      vic_tile <= rd_stamp_tile;
      for (int e = 0; e < 2; e++) vic_stamp[e] <= stamp_rd[e][rd_stamp_bank];
    end
    if (sel_go) rd_stamp_valid <= 1'b1;
    else if (rd_stamp_go) rd_stamp_valid <= 1'b0;
    if (sel_go) begin
      rd_stamp_eye  <= sel_eye;
      rd_stamp_bank <= sel_bank;
      rd_stamp_tile <= sel_tile;
    end
    if (pick && (!sel_valid || sel_go)) begin
      sel_valid <= 1'b1;
      sel_eye   <= pick_eye;
      sel_bank  <= pick_bank;
      sel_tile  <= l2_tile[pick_eye][pick_bank];
      turn      <= !pick_eye;
    end else if (sel_go) begin
      sel_valid <= 1'b0;
    end
    if (dir_rst) begin
      sel_valid      <= 1'b0;
      rd_stamp_valid <= 1'b0;
      vic_valid      <= 1'b0;
      wr_valid       <= 1'b0;
      turn           <= 1'b0;
    end
  end

  assign refetch_req_any = |refetch_req;
  assign refetch_eye     = refetch_req[0] ? 1'b0 : 1'b1;
  assign refetch_go      = !dir_rst && refetch_req_any && !guard_active && !wr_valid
                           && !hold_valid[refetch_tile[refetch_eye].part]
                           && room_out[refetch_tile[refetch_eye].part];

  // REQUEST WORDS
  logic [39:0] req_word;
  logic        req_part;

  always_comb begin
    tile_t t;
    logic [SLOT_W-1:0] s;
    if (!wr_valid) begin
      t = refetch_tile[refetch_eye];
      s = refetch_slot[refetch_eye];
    end else begin
      t = wr_tile;
      s = {wr_bank, wr_tile.set, wr_way};
    end
    // Every fill writes both eyes' stores, a refetch included.
    req_part = t.part;
    req_word = 40'({7'b0, 2'b11, epoch_warp, buffer, t.j, t.i, 11'(s)});
  end

  logic [CODE_W-1:0] req_code;
  hmd_secded_enc #(.K(40)) u_req_enc (.data(req_word), .code(req_code));

  always_comb
    for (int p = 0; p < 2; p++) begin
      req_push[p]    = (grant || refetch_go) && req_part == 1'(p);
      issued_next[p] = issued[p] + 8'(req_push[p]);
    end

  // A request waits in a register of its part for the FIFO, so the FIFO's ready flag stays off the
  // grant. The allocator finishes at most one miss every two clocks, so the wait costs nothing.
  hmd_tmr_reg #(.W(2)) u_hold (
    .clk(clk_warp), .rst(dir_rst), .en(1'b1), .d(req_push | (hold_valid & ~req_wready)), .q(hold_valid),
    .mismatch(mismatch[13])
  );

  always_ff @(posedge clk_warp)
    for (int p = 0; p < 2; p++)
      if (req_push[p]) hold_code[p] <= req_code;

  // TAG WRITES
  always_comb begin
    tag_we    = '0;
    tag_waddr = '{default: sweep_set};
    tag_wdata = '0;
    if (sweeping) begin
      tag_we = '1;
    end else if (grant) begin
      tag_we[wr_bank][wr_way]    = 1'b1;
      tag_waddr[wr_bank]         = wr_tile.set;
      tag_wdata[TAG_W-1]         = 1'b1;
      tag_wdata[TAG_W-2 -: 2]    = buffer;
      tag_wdata[TAG_W-4 -: 7]    = wr_tile.i[7:1];
      tag_wdata[TAG_W-11 -: 7]   = wr_tile.j[7:1];
      tag_wdata[8:1]             = issued[wr_tile.part] + 8'd1;
      tag_wdata[0]               = ^tag_wdata[TAG_W-1:1];
    end
  end

  // EYES
  logic [1:0][15:0][TEXEL_W:0] store_rd;
  logic [1:0]                  store_re;
  logic [1:0][15:0][BANK_AW-1:0] store_raddr;

  for (genvar e = 0; e < 2; e++) begin : g_eye

    // ACCEPT
    window_t in_win;
    assign in_win = '{x: frag_x[e], y: frag_y[e], en: frag_en[e], side: frag_side[e]};

    // A fragment is registered as it is accepted and split into tiles on its way into L1.
    logic    room, a_valid, a_masked, a_go;
    window_t a_win;
    // The queue keeps a place for every fragment before it, so L2 never waits for it.
    assign room = 32'(queue_used[e]) + 32'(a_valid) + 32'(l1_valid[e]) + 32'(l2_valid[e]) < QDEPTH - 1;
    assign frag_ready[e]  = !dir_rst && !sweep_busy && room && (!a_valid || a_go);
    assign accept_frag[e] = frag_valid[e] && frag_ready[e];
    assign a_go           = a_valid && (!l1_valid[e] || l1_go[e]);
    assign a_busy[e]      = a_valid;

    always_ff @(posedge clk_warp) begin
      if (accept_frag[e]) a_win <= in_win;
      if (a_go && !accept_frag[e]) a_valid <= 1'b0;
      if (accept_frag[e]) a_valid <= 1'b1;
      if (soft_rst) a_masked <= 1'b1;
      else if (accept_frag[e]) a_masked <= 1'b0;
      if (rst_warp) a_valid <= 1'b0;
    end

    always_ff @(posedge clk_warp) begin
      if (a_go) begin
        l1_win[e]  <= a_win;
        l1_tile[e] <= tiles_of(a_win, source_lines);
      end
      if (l1_go[e] && !a_go) l1_valid[e] <= 1'b0;
      if (a_go) l1_valid[e] <= 1'b1;
      if (soft_rst) l1_masked[e] <= 1'b1;
      else if (a_go) l1_masked[e] <= a_masked;
      if (rst_warp) l1_valid[e] <= 1'b0;
    end

    // L1: TAG READ
    logic [3:0]             hit;
    logic [3:0][WAY_W-1:0]  hit_way;
    logic [3:0][7:0]        hit_miss;
    logic [3:0][WAYS-1:0]   match, first;

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        tag_raddr[e][b] = l1_tile[e][b].set;
        hit_way[b]  = '0;
        hit_miss[b] = '0;
        // Ways are matched side by side and the lowest match selects with an AND-OR, which is
        // shallower after the block RAM output than a chain of priority multiplexers.
        for (int w = 0; w < WAYS; w++) begin
          logic [TAG_W-1:0] t;
          t = tag_rd[e][b][w];
          match[b][w] = !(^t) && t[TAG_W-1] && t[TAG_W-2 -: 2] == buffer && t[TAG_W-4 -: 7] == l1_tile[e][b].i[7:1]
                        && t[TAG_W-11 -: 7] == l1_tile[e][b].j[7:1];
        end
        for (int w = 0; w < WAYS; w++) begin
          first[b][w] = match[b][w];
          for (int v = 0; v < w; v++) if (match[b][v]) first[b][w] = 1'b0;
          hit_way[b]  = hit_way[b] | (first[b][w] ? WAY_W'(w) : '0);
          hit_miss[b] = hit_miss[b] | (first[b][w] ? tag_rd[e][b][w][8:1] : 8'd0);
        end
        hit[b] = l1_tile[e][b].used && |match[b];
      end
    end

    assign l1_go[e] = l1_valid[e] && (!l2_valid[e] || l2_go[e]) && (!stall[e] || l1_masked[e] || soft_rst);

    // Hit stamps are written in the first clock in L2. No allocation reads a set before that,
    // because L1 holds on a set with an open miss and selecting a miss takes a clock.
    logic [SEQ_W-1:0] seq_new;
    logic             l2_fresh;
    logic [3:0]       l2_hit;
    logic [3:0][7:0]  l2_miss_number;
    assign seq_new = fissued[e] + 1'b1;

    always_comb begin
      stamp_we[e]    = '0;
      stamp_waddr[e] = '0;
      stamp_wdata[e] = '0;
      for (int b = 0; b < 4; b++) begin
        stamp_waddr[e][b] = l2_tile[e][b].set;
        stamp_wdata[e][b] = {^l2_seq[e], l2_seq[e]};
        if (l2_fresh && !l2_masked[e] && !soft_rst && l2_hit[b]) stamp_we[e][b][l2_slot[e][b][WAY_W-1:0]] = 1'b1;
      end
      if (grant && wr_eye == e) begin
        stamp_we[e][wr_bank]          = '0;
        stamp_we[e][wr_bank][wr_way]  = 1'b1;
      end
    end

    always_ff @(posedge clk_warp) begin
      l2_fresh <= l1_go[e] && !rst_warp;
      if (l1_go[e]) begin
        l2_hit         <= hit;
        l2_miss_number <= hit_miss;
      end
    end

    // A hit on a fill not yet seen complete waits for the part, judged when the fragment enters
    // the queue, which can only be later than the tag read.
    logic [1:0] pend_dep;
    always_comb begin
      pend_dep = '0;
      for (int b = 0; b < 4; b++) begin
        logic p;
        p = l2_tile[e][b].part;
        if (l2_hit[b] && 8'(l2_miss_number[b] - completed[p]) != 8'd0
            && 8'(l2_miss_number[b] - completed[p]) <= 8'(issued[p] - completed[p]))
          pend_dep[p] = 1'b1;
      end
    end

    hmd_tmr_reg #(.W(SEQ_W)) u_fissued (
      .clk(clk_warp), .rst(rst_warp), .en(l1_go[e]), .d(seq_new), .q(fissued[e]), .mismatch(mismatch[3+e])
    );

    // L2: ALLOCATION
    // The fragment leaves L2 in the clock after its last allocation, from registers only.
    logic all_done;
    assign all_done = l2_masked[e] || &(l2_done[e] | ~{l2_tile[e][3].used, l2_tile[e][2].used,
                                                       l2_tile[e][1].used, l2_tile[e][0].used});
    assign l2_go[e]      = l2_valid[e] && (all_done || soft_rst);
    assign queue_push[e] = l2_go[e];

    always_ff @(posedge clk_warp) begin
      if (l1_go[e]) begin
        l2_win[e]    <= l1_win[e];
        l2_tile[e]   <= l1_tile[e];
        l2_seq[e]    <= seq_new;
        l2_masked[e] <= l1_masked[e] || soft_rst;
        l2_dep[e]    <= '0;
        for (int b = 0; b < 4; b++) begin
          l2_done[e][b] <= hit[b] || !l1_tile[e][b].used;
          l2_slot[e][b] <= {2'(b), l1_tile[e][b].set, hit_way[b]};
        end
      end else begin
        if (grant && wr_eye == e) begin
          l2_done[e][wr_bank] <= 1'b1;
          l2_slot[e][wr_bank] <= {wr_bank, wr_tile.set, wr_way};
          l2_dep[e][wr_tile.part] <= 1'b1;
        end
        if (soft_rst) l2_masked[e] <= 1'b1;
      end
      if (l2_go[e] && !l1_go[e]) l2_valid[e] <= 1'b0;
      if (l1_go[e]) l2_valid[e] <= 1'b1;
      if (rst_warp) l2_valid[e] <= 1'b0;
    end

    // QUEUE
    entry_t push_entry, head_entry;
    logic [QUEUE_LOG2:0] wptr, rptr;
    logic                head_load, head_valid, head_go;
    entry_t              fetch_entry;
    logic                fetch_load, fetch_valid;
    entry_t              queue [QDEPTH];

    always_comb begin
      push_entry.win    = l2_win[e];
      push_entry.seq    = l2_seq[e];
      push_entry.masked = l2_masked[e] || soft_rst;
      push_entry.used   = {l2_tile[e][3].used, l2_tile[e][2].used, l2_tile[e][1].used, l2_tile[e][0].used};
      push_entry.slot   = l2_slot[e];
      push_entry.dep    = l2_dep[e] | pend_dep;
      push_entry.need   = issued_next;
    end

    hmd_tmr_reg #(.W(QUEUE_LOG2 + 1)) u_wptr (
      .clk(clk_warp), .rst(rst_warp), .en(queue_push[e]), .d(wptr + 1'b1), .q(wptr), .mismatch(mismatch[5+e])
    );
    hmd_tmr_reg #(.W(QUEUE_LOG2 + 1)) u_rptr (
      .clk(clk_warp), .rst(rst_warp), .en(fetch_load), .d(rptr + 1'b1), .q(rptr), .mismatch(mismatch[7+e])
    );

    always_ff @(posedge clk_warp)
      if (queue_push[e]) queue[wptr[QUEUE_LOG2-1:0]] <= push_entry;

    // One entry is read ahead from the RAM and then moved into the head register, so the head's
    // checks and bank addresses start from flip-flops rather than from the RAM's slow output.
    assign fetch_load = (wptr != rptr) && (!fetch_valid || head_load) && !rst_warp;
    assign head_load  = fetch_valid && (!head_valid || head_go) && !rst_warp;

    always_ff @(posedge clk_warp) begin
      if (fetch_load) fetch_entry <= queue[rptr[QUEUE_LOG2-1:0]];
      if (head_load) fetch_valid <= 1'b0;
      if (fetch_load) fetch_valid <= 1'b1;
      if (head_load) head_entry <= fetch_entry;
      if (head_go) head_valid <= 1'b0;
      if (head_load) head_valid <= 1'b1;
      if (rst_warp) begin
        fetch_valid <= 1'b0;
        head_valid  <= 1'b0;
      end
    end

    // entries in the RAM, the two read-ahead registers and the read stage count against the queue
    logic rd_valid, out_valid;
    assign queue_used[e] = (QUEUE_LOG2 + 1)'(wptr - rptr) + (QUEUE_LOG2 + 1)'(fetch_valid)
                           + (QUEUE_LOG2 + 1)'(head_valid) + (QUEUE_LOG2 + 1)'(rd_valid);

    // MASKING AFTER A MEM SIDE RESET
    function automatic logic masked_seq(input logic [SEQ_W-1:0] seq);
      return mask_active[e] && SEQ_W'(mask_end[e] - seq) < SEQ_W'(QDEPTH);
    endfunction

    always_ff @(posedge clk_warp) begin
      if (soft_rst && !mask_active[e]) begin
        mask_active[e] <= 1'b1;
        mask_end[e]    <= fissued[e] + SEQ_W'(l1_valid[e]) + SEQ_W'(a_valid);
      end else if (soft_rst) begin
        mask_end[e]    <= fissued[e] + SEQ_W'(l1_valid[e]) + SEQ_W'(a_valid);
      end else if (mask_active[e] && fconsumed[e] == mask_end[e]) begin
        mask_active[e] <= 1'b0;
      end
      if (rst_warp) mask_active[e] <= 1'b0;
    end

    // HEAD: DEPENDENCIES AND GUARD
    logic head_masked, deps_met, guarded, touches_guard;
    assign head_masked = head_entry.masked || masked_seq(head_entry.seq);

    always_comb begin
      deps_met = 1'b1;
      for (int p = 0; p < 2; p++)
        if (head_entry.dep[p] && !reached(completed[p], head_entry.need[p])) deps_met = 1'b0;
      touches_guard = 1'b0;
      for (int b = 0; b < 4; b++)
        if (head_entry.used[b] && head_entry.slot[b] == guard_slot) touches_guard = 1'b1;
      guarded = guard_active && touches_guard;
    end

    // Needs of the oldest waiting fragment bound the wrap of the completion counts.
    always_ff @(posedge clk_warp)
      if (head_valid) floor_need[e] <= head_entry.need;
      else if (fetch_valid) floor_need[e] <= fetch_entry.need;
      else if (wptr == rptr) floor_need[e] <= issued;

    // READ STAGE
    // A read moves on to the output before its parity is known. A fragment found bad there in
    // the next clock is held, its tile fetched again, and its banks read again once the guard clears, which also
    // takes the read port from the fragment behind it, so that one reads again after it.
    entry_t rd_entry, out_entry;
    logic   rd_data, rd_go, rd_reread, rd_masked;
    logic   out_bad, out_wait, out_reread, out_fill, out_new, out_masked, bad_load;
    logic [15:0] rd_inside, out_inside, src_inside;
    logic [15:0] bad_bank, bad_bank_q;
    logic        bad_seen;
    window_t     src_win;

    assign out_wait = out_valid && out_bad;
    assign head_go  = head_valid && (head_masked || (deps_met && !guarded && !dir_rst))
                      && (!rd_valid || rd_go) && !out_wait;

    // Reads are issued for the head, or again for a held output and then for the read stage.
    logic [15:0][BANK_AW:0] reads;
    assign out_reread  = out_wait && !out_fill && !out_new && !bad_seen && !refetch_req[e] && !guard_active;
    assign rd_reread   = rd_valid && !rd_data && !out_wait && !guard_active;
    assign reads       = reads_of(out_reread ? out_entry.win : rd_reread ? rd_entry.win : head_entry.win,
                                  out_reread ? out_entry.slot : rd_reread ? rd_entry.slot : head_entry.slot,
                                  source_lines);
    assign store_re[e] = head_go || rd_reread || out_reread;
    always_comb
      for (int b = 0; b < 16; b++) store_raddr[e][b] = reads[b][BANK_AW-1:0];

    always_ff @(posedge clk_warp) begin
      if (head_go) begin
        rd_entry  <= head_entry;
        rd_masked <= head_masked;
        for (int b = 0; b < 16; b++) rd_inside[b] <= reads[b][BANK_AW];
      end
      if (head_go || rd_reread) rd_data <= 1'b1;
      else if (out_reread) rd_data <= 1'b0;
      if (rd_go && !head_go) rd_valid <= 1'b0;
      if (head_go) rd_valid <= 1'b1;
      if (rst_warp) begin
        rd_valid <= 1'b0;
        rd_data  <= 1'b0;
      end
    end

    assign rd_go = rd_valid && rd_data && (!out_valid || (win_ready[e] && !out_bad));

    // Banks read now belong to the output's fragment in the clock after its own read.
    assign src_win    = out_fill ? out_entry.win : rd_entry.win;
    assign src_inside = out_fill ? out_inside : rd_inside;

    always_comb
      for (int b = 0; b < 16; b++) bad_bank[b] = src_inside[b] && ^store_rd[e][b];

    // PARITY AT THE OUTPUT
    // The parity of every bank is registered with the texels and judged from those registers,
    // so the block RAM output meets only the parity trees.
    logic        load_out, load_masked, out_check;
    logic [15:0] out_parity;
    assign load_out    = rd_go || out_fill;
    assign load_masked = out_fill ? out_masked || masked_seq(out_entry.seq)
                                  : rd_masked || masked_seq(rd_entry.seq);
    assign out_bad     = out_check && |out_parity;
    assign bad_load    = out_new && out_bad;

    always_ff @(posedge clk_warp) begin
      out_fill <= out_reread;
      out_new  <= load_out;
      if (rd_go) begin
        out_entry  <= rd_entry;
        out_inside <= rd_inside;
        out_masked <= rd_masked;
      end
      if (load_out) begin
        out_parity <= bad_bank;
        out_check  <= !load_masked;
      end else if (out_check && masked_seq(out_entry.seq)) begin
        out_check  <= 1'b0;
      end
      if (rst_warp) begin
        out_fill  <= 1'b0;
        out_new   <= 1'b0;
        out_check <= 1'b0;
      end
    end

    // REFETCH REQUEST
    // The tile of the lowest bad bank is fetched again into the same slot. The bad banks are
    // registered first and the tile is worked out in the next clock, while the output waits.
    always_ff @(posedge clk_warp) begin
      bad_seen <= bad_load && !refetch_req[e];
      if (bad_load) bad_bank_q <= out_parity;
      if (rst_warp) bad_seen <= 1'b0;
    end

    tile_t [3:0] out_tiles;
    always_ff @(posedge clk_warp)
      if (rd_go) out_tiles <= tiles_of(rd_entry.win, source_lines);

    always_ff @(posedge clk_warp) begin
      if (bad_seen && !refetch_req[e]) begin
        tile_t [3:0] t;
        logic [1:0] tb;
        logic signed [13:0] tx, ty, ic, yy;
        t = out_tiles;
        tb = '0;
        for (int b = 15; b >= 0; b--)
          if (bad_bank_q[b]) begin
            tx = 14'(signed'(out_entry.win.x)) + 14'((b % 4 - int'(out_entry.win.x[1:0])) & 3);
            ty = 14'(signed'(out_entry.win.y)) + 14'((b / 4 - int'(out_entry.win.y[1:0])) & 3);
            ic = tx >>> WB;
            yy = ty + 14'((int'(ic) % 4) * (TILE_H / 4));
            tb = {yy[HB], ic[0]};
          end
        refetch_req[e]  <= 1'b1;
        refetch_tile[e] <= t[tb];
        refetch_slot[e] <= out_entry.slot[tb];
      end
      if (refetch_go && refetch_eye == e) refetch_req[e] <= 1'b0;
      if (dir_rst) refetch_req[e] <= 1'b0;
    end

    // OUTPUT
    logic [15:0][TEXEL_W-1:0] texels;
    always_comb
      for (int n = 0; n < 16; n++) begin
        int b;
        b = ((n / 4 + int'(src_win.y[1:0])) % 4) * 4 + (n % 4 + int'(src_win.x[1:0])) % 4;
        texels[n] = src_inside[b] ? store_rd[e][b][TEXEL_W-1:0] : '0;
      end

    always_ff @(posedge clk_warp) begin
      if (load_out) win_texel[e] <= texels;
      if (rd_go) begin
        win_masked[e] <= rd_masked || masked_seq(rd_entry.seq);
        win_side[e]   <= rd_entry.win.side;
      end else if (out_fill || (out_bad && masked_seq(out_entry.seq))) begin
        win_masked[e] <= load_masked || masked_seq(out_entry.seq);
      end
      if (win_valid[e] && win_ready[e] && !rd_go) out_valid <= 1'b0;
      if (rd_go) out_valid <= 1'b1;
      if (rst_warp) out_valid <= 1'b0;
    end

    assign win_valid[e] = out_valid && !out_bad;

    hmd_tmr_reg #(.W(SEQ_W)) u_fconsumed (
      .clk(clk_warp), .rst(rst_warp), .en(win_valid[e] && win_ready[e]), .d(fconsumed[e] + 1'b1),
      .q(fconsumed[e]), .mismatch(mismatch[9+e])
    );

    // STORES
    for (genvar b = 0; b < 16; b++) begin : g_store
      hmd_dpram #(.AW(BANK_AW), .DW(TEXEL_W + 1)) u_bank (
        .wclk(clk_mem), .we(bank_we[b]), .waddr(bank_waddr[b]), .wdata(bank_wdata[b]),
        .rclk(clk_warp), .re(store_re[e]), .raddr(store_raddr[e][b]), .rdata(store_rd[e][b])
      );
    end
  end

  // READ GUARD
  always_ff @(posedge clk_warp) begin
    if (refetch_go) begin
      guard_active <= 1'b1;
      guard_slot   <= refetch_slot[refetch_eye];
      guard_part   <= refetch_tile[refetch_eye].part;
      guard_need   <= issued_next[refetch_tile[refetch_eye].part];
    end else if (guard_active && reached(completed[guard_part], guard_need)) begin
      guard_active <= 1'b0;
    end
    if (dir_rst) guard_active <= 1'b0;
  end

  // FAULTS
  assign mismatch[15:14] = '0;
  always_ff @(posedge clk_warp) begin
    parity_error      <= g_eye[0].bad_load || g_eye[1].bad_load;
    tmr_mismatch_warp <= |mismatch;
  end

endmodule
