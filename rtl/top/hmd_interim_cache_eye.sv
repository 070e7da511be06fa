// One eye of the interim scene cache: direct-mapped tags, fragment queue and window store.
module hmd_interim_cache_eye
  import hmd_warp_pkg::SIDE_W;
(
  input  logic                   clk,               // clk_warp
  input  logic                   rst,               // rst_warp
  input  logic                   flush,             // rst_warp, or a clk_mem reset seen in clk_warp
  input  logic                   epoch,             // toggles at every clk_mem reset
  input  logic [9:0]             source_lines,      // TEST_VLINES
  input  logic [1:0]             buffer,            // latched scene buffer
  input  logic                   sweep,             // tags being cleared, one index a clock
  input  logic [7:0]             sweep_index,

  // FRAGMENTS
  input  logic                   frag_valid,
  output logic                   frag_ready,
  input  logic signed [11:0]     frag_x,
  input  logic signed [11:0]     frag_y,
  input  logic                   frag_en,
  input  logic [SIDE_W-1:0]      frag_side,

  // WINDOWS
  output logic                   win_valid,
  input  logic                   win_ready,
  output logic [15:0][15:0]      win_texels,
  output logic                   win_masked,
  output logic [SIDE_W-1:0]      win_side,

  // MISSES, one a clock, into the FIFO of the tile's part
  output logic [1:0]             miss_push,
  input  logic [1:0]             miss_room,
  output logic [17:0]            miss_entry,        // {buffer, i, j}

  // COMPLETED MISSES PER PART, synchronized
  input  logic [1:0][7:0]        completed,

  // STORE WRITES (clk_mem)
  input  logic                   clk_mem,
  input  logic [15:0]            store_we,
  input  logic [15:0][9:0]       store_addr,
  input  logic [15:0][15:0]      store_data
);

  // A slot holds tile (i, j) at {j[1:0], i[7:0]}, four tile rows of every column. The four tiles
  // of a window lie in the four tag banks (i mod 2, j mod 2), so each bank is read once a clock.

  localparam int QUEUE_LOG2 = 6;
  localparam int SEQ_W      = 12;    // fragment numbers, wide so that an old number rarely looks queued

  function automatic logic [10:0] lines_in_source(input logic [9:0] lines);
    return (lines == '0 || lines > 10'd768) ? 11'd768 : {1'b0, lines};
  endfunction

  logic signed [12:0] last_row;
  assign last_row = 13'(lines_in_source(source_lines)) - 13'sd1;

  // FRAGMENT REGISTER
  logic                   f_valid, f_en, f_done;
  logic signed [11:0]     f_x, f_y;
  logic [1:0]             f_buffer;
  logic [SIDE_W-1:0]      f_side;

  assign frag_ready = !f_valid || f_done;

  always_ff @(posedge clk) begin
    if (frag_ready) begin
      f_valid  <= frag_valid;
      f_x      <= frag_x;
      f_y      <= frag_y;
      f_en     <= frag_en;
      f_side   <= frag_side;
      f_buffer <= buffer;
    end
    if (rst) f_valid <= 1'b0;
  end

  // TILES OF THE WINDOW
  logic signed [9:0]  column [2];
  logic signed [10:0] row_low [2], row_high [2];

  always_comb
    for (int k = 0; k < 2; k++) begin
      logic signed [12:0] x, y, stagger;
      x           = 13'(f_x) + 13'(3 * k);
      column[k]   = 10'(x >>> 2);
      stagger     = {11'd0, column[k][1:0]};
      y           = 13'(f_y) + stagger;
      row_low[k]  = 11'(y >>> 2);
      y           = y + 13'sd3;
      row_high[k] = 11'(y >>> 2);
    end

  // TAG BANKS
  typedef struct packed {
    logic       valid;
    logic [1:0] buffer;
    logic [5:0] row;            // j[7:2]
  } tag_t;

  tag_t             tag_read [4];
  logic [SEQ_W-1:0] ref_read [4];   // fragment number of the last fragment that read the slot

  logic [3:0]       needed, hit, busy;
  logic [3:0][7:0]  index;
  logic [3:0][7:0]  tile_i, tile_j;
  logic [3:0]       tile_part;
  logic [SEQ_W-1:0] issued_frags, consumed_frags;

  always_comb
    for (int b = 0; b < 4; b++) begin
      logic               k, low, have_column, have_row;
      logic signed [9:0]  i;
      logic signed [10:0] j;
      logic signed [12:0] top, bottom, lo, hi, stagger;
      tag_t               tag;

      k           = column[0][0] != b[1];
      have_column = !k || column[1] != column[0];
      i           = column[k];
      low         = row_low[k][0] == b[0];
      have_row    = low || row_high[k] != row_low[k];
      j           = low ? row_low[k] : row_high[k];

      // texel rows of the tile that lie in the window and in the source
      stagger = {11'd0, i[1:0]};
      top     = 13'(j) * 13'sd4 - stagger;
      bottom = top + 13'sd3;
      lo     = top;
      if (13'(f_y) > lo) lo = 13'(f_y);
      if (lo < 0) lo = '0;
      hi     = bottom;
      if (13'(f_y) + 13'sd3 < hi) hi = 13'(f_y) + 13'sd3;
      if (last_row < hi) hi = last_row;

      needed[b]    = f_valid && f_en && have_column && have_row && i >= 0 && i <= 10'sd255 && lo <= hi;
      tile_i[b]    = i[7:0];
      tile_j[b]    = j[7:0];
      tile_part[b] = i[0] ^ i[2] ^ j[0];
      index[b]     = {j[1], i[7:1]};
      tag          = tag_read[b];
      hit[b]       = tag.valid && tag.buffer == f_buffer && tag.row == j[7:2];
      busy[b]      = SEQ_W'(ref_read[b] - consumed_frags) < SEQ_W'(issued_frags - consumed_frags);
    end

  // MISSES, THEN THE QUEUE
  logic [3:0] missing;
  logic       any_missing, miss_go, queue_push, queue_full;
  logic [1:0] miss_bank;
  logic [1:0][7:0] issued;

  assign missing     = needed & ~hit;
  assign any_missing = missing != '0;

  always_comb begin
    miss_bank = '0;
    for (int b = 3; b >= 0; b--) if (missing[b]) miss_bank = 2'(b);
  end

  assign miss_entry = {f_buffer, tile_i[miss_bank], tile_j[miss_bank]};
  assign miss_go    = f_valid && !flush && !sweep && any_missing && !busy[miss_bank]
                      && miss_room[tile_part[miss_bank]];
  assign queue_push = f_valid && !flush && !sweep && !any_missing && !queue_full;
  assign f_done     = queue_push;

  always_comb begin
    miss_push = '0;
    if (miss_go) miss_push[tile_part[miss_bank]] = 1'b1;
  end

  // One memory per tag bank, each with one write and one read port, so that they map to
  // distributed RAM.
  for (genvar b = 0; b < 4; b++) begin : g_tag_bank
    tag_t             tags [256];
    logic [SEQ_W-1:0] refs [256];
    logic             tag_we;
    logic [7:0]       tag_addr;
    tag_t             tag_new;

    assign tag_we      = sweep || (miss_go && miss_bank == 2'(b));
    assign tag_addr    = sweep ? sweep_index : index[b];
    assign tag_new     = sweep ? tag_t'('0) : tag_t'({1'b1, f_buffer, tile_j[b][7:2]});
    assign tag_read[b] = tags[index[b]];
    assign ref_read[b] = refs[index[b]];

    always_ff @(posedge clk) begin
      if (tag_we) tags[tag_addr] <= tag_new;
      if (queue_push && needed[b]) refs[index[b]] <= issued_frags;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_go) issued[tile_part[miss_bank]] <= issued[tile_part[miss_bank]] + 8'd1;
    if (flush) issued <= '0;
  end

  // FRAGMENT QUEUE
  typedef struct packed {
    logic [SIDE_W-1:0]  side;
    logic signed [11:0] x;
    logic signed [11:0] y;
    logic               en;
    logic               epoch;
    logic [1:0][7:0]    target;
  } entry_t;

  entry_t                  queue [1 << QUEUE_LOG2];
  logic [QUEUE_LOG2:0]     write_ptr, read_ptr;
  entry_t                  head;
  logic                    head_valid, head_ready, pop, stale;
  logic [1:0]              part_done;

  assign queue_full = (write_ptr - read_ptr) == (QUEUE_LOG2 + 1)'(1 << QUEUE_LOG2);
  assign head_valid = write_ptr != read_ptr;
  assign head       = queue[read_ptr[QUEUE_LOG2-1:0]];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[write_ptr[QUEUE_LOG2-1:0]] <= '{side: f_side, x: f_x, y: f_y, en: f_en, epoch: epoch,
                                            target: issued};
      write_ptr <= write_ptr + 1'b1;
      issued_frags <= issued_frags + 1'b1;
    end
    if (pop) begin
      read_ptr <= read_ptr + 1'b1;
      consumed_frags <= consumed_frags + 1'b1;
    end
    if (rst) begin
      write_ptr      <= '0;
      read_ptr       <= '0;
      issued_frags   <= '0;
      consumed_frags <= '0;
    end
  end

  // The head waits until every miss issued before it has been filled. A head queued before a
  // clk_mem reset waits for nothing, and its samples are dropped.
  always_comb
    for (int p = 0; p < 2; p++) begin
      logic [7:0] ahead;
      ahead        = head.target[p] - completed[p];
      part_done[p] = ahead == '0 || ahead[7];
    end

  assign stale      = head.epoch != epoch;
  assign head_ready = head_valid && (stale || &part_done);
  assign pop        = head_ready && (!win_valid || win_ready);

  // WINDOW READ
  // Bank (bx, by) holds the window texel at ((bx - x) mod 4, (by - y) mod 4).
  logic [15:0][9:0]  read_addr;
  logic [15:0]       read_ok;
  logic [15:0][15:0] bank_data;

  always_comb
    for (int bank = 0; bank < 16; bank++) begin
      logic [1:0]         dx, dy;
      logic signed [12:0] tx, ty, stagger;
      logic signed [10:0] i;
      logic signed [10:0] j;
      dx      = 2'(bank % 4) - head.x[1:0];
      dy      = 2'(bank / 4) - head.y[1:0];
      tx      = 13'($signed(head.x)) + {11'd0, dx};
      ty      = 13'($signed(head.y)) + {11'd0, dy};
      i       = 11'(tx >>> 2);
      stagger = ty + {11'd0, i[1:0]};
      j       = 11'(stagger >>> 2);
      read_addr[bank] = {j[1:0], i[7:0]};
    end

  always_comb
    for (int n = 0; n < 16; n++) begin
      logic signed [12:0] tx, ty;
      tx         = 13'($signed(head.x)) + 13'(n % 4);
      ty         = 13'($signed(head.y)) + 13'(n / 4);
      read_ok[n] = head.en && !stale && tx >= 0 && tx <= 13'sd1023 && ty >= 0 && ty <= last_row;
    end

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    hmd_dpram #(.AW(10), .DW(16)) u_store (
      .wclk(clk_mem), .we(store_we[bank]), .waddr(store_addr[bank]), .wdata(store_data[bank]),
      .rclk(clk), .re(pop), .raddr(read_addr[bank]), .rdata(bank_data[bank])
    );
  end

  // WINDOW OUT
  logic [15:0] out_ok;
  logic [1:0]  out_x, out_y;

  always_ff @(posedge clk) begin
    if (pop) begin
      out_ok     <= read_ok;
      out_x      <= head.x[1:0];
      out_y      <= head.y[1:0];
      win_masked <= stale;
      win_side   <= head.side;
    end
    if (rst)       win_valid <= 1'b0;
    else if (pop)  win_valid <= 1'b1;
    else if (win_ready) win_valid <= 1'b0;
  end

  always_comb
    for (int n = 0; n < 16; n++) begin
      logic [1:0] bx, by;
      bx = out_x + 2'(n % 4);
      by = out_y + 2'(n / 4);
      win_texels[n] = out_ok[n] ? bank_data[{by, bx}] : 16'd0;
    end

endmodule
