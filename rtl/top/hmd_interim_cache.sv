// Interim scene cache between the warp and the SDRAM ports, in place of hmd_tile_cache until it lands.
module hmd_interim_cache
  import hmd_warp_pkg::SIDE_W;
(
  input  logic                    clk_warp,
  input  logic                    rst_warp,
  input  logic                    clk_mem,
  input  logic                    rst_mem,

  // FRAME CONTROL (clk_warp)
  input  logic [9:0]              active_lines,     // TEST_VLINES
  input  logic [2:0]              sweep_start,
  output logic [2:0]              sweep_busy,
  input  logic [2:0][1:0]         frame_buffer,

  // WARP PORTS PER EYE (clk_warp)
  input  logic [1:0]              frag_valid,
  output logic [1:0]              frag_ready,
  input  logic [1:0][2:0][11:0]   frag_win_x,
  input  logic [1:0][2:0][11:0]   frag_win_y,
  input  logic [1:0][2:0]         frag_win_en,
  input  logic [1:0][SIDE_W-1:0]  frag_side,
  output logic [1:0]              win_valid,
  input  logic [1:0]              win_ready,
  output logic [1:0][15:0][15:0]  win_scene,
  output logic [1:0][15:0][7:0]   win_sensor,
  output logic [1:0][15:0][3:0]   win_symbol,
  output logic [1:0][2:0]         win_masked,
  output logic [1:0][SIDE_W-1:0]  win_side,

  // SCENE MISSES AND FILLS PER PART (clk_mem)
  output logic [1:0]              miss_valid,
  input  logic [1:0]              miss_ready,
  output logic [1:0][1:0]         miss_buffer,
  output logic [1:0][7:0]         miss_i,
  output logic [1:0][7:0]         miss_j,
  output logic [1:0][10:0]        miss_slot,         // {eye, j[1:0], i}
  output logic [1:0][1:0]         miss_epoch,
  input  logic [1:0]              fill_valid,
  input  logic [1:0][2:0]         fill_word,
  input  logic [1:0][31:0]        fill_data,
  input  logic [1:0][10:0]        fill_slot,
  input  logic [1:0][1:0]         fill_epoch,
  input  logic [1:0]              fill_last
);

  // Scene only: each eye has its own tags and store, misses are not merged, fills carry no parity
  // and nothing is triplicated. The sensor and symbology windows are empty and masked.

  localparam int SIDE_DEPTH  = 4;     // accepted misses not yet filled, per part
  localparam int FILL_LOG2   = 6;     // fill words waiting for the store, per part

  // RESETS
  // Each side is held while the other is in reset. A clk_mem reset alone flushes the warp side
  // and advances its epoch, a clk_warp reset alone advances the epoch of the memory side.
  logic mem_reset_warp, warp_reset_mem, flush, mem_rst;

  hmd_reset_sync u_mem_reset (.clk(clk_warp), .arst_n(!rst_mem), .rst(mem_reset_warp));
  hmd_reset_sync u_warp_reset (.clk(clk_mem), .arst_n(!rst_warp), .rst(warp_reset_mem));

  assign flush   = rst_warp || mem_reset_warp;
  assign mem_rst = rst_mem || warp_reset_mem;

  logic epoch, mem_reset_seen;

  always_ff @(posedge clk_warp) begin
    mem_reset_seen <= mem_reset_warp;
    if (mem_reset_warp && !mem_reset_seen) epoch <= !epoch;
    if (rst_warp) begin
      epoch          <= 1'b0;
      mem_reset_seen <= 1'b0;
    end
  end

  logic [1:0] mem_epoch;
  logic       warp_reset_seen;

  always_ff @(posedge clk_mem) begin
    warp_reset_seen <= warp_reset_mem;
    if (warp_reset_mem && !warp_reset_seen) mem_epoch <= mem_epoch + 2'd1;
    if (rst_mem) begin
      mem_epoch       <= '0;
      warp_reset_seen <= 1'b0;
    end
  end

  // SWEEP
  // Tags are cleared after every flush and when the warp latches a new scene buffer.
  logic       sweep_pending, sweeping;
  logic [7:0] sweep_index;

  always_ff @(posedge clk_warp) begin
    if (sweeping) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'd255) sweeping <= 1'b0;
    end else if (sweep_pending) begin
      sweep_pending <= 1'b0;
      sweeping      <= 1'b1;
      sweep_index   <= '0;
    end
    if (sweep_start[0]) sweep_pending <= 1'b1;
    if (flush) begin
      sweep_pending <= 1'b1;
      sweeping      <= 1'b0;
    end
  end

  assign sweep_busy = {2'b00, sweep_pending || sweeping};

  // COMPLETIONS, gray counts into clk_warp
  logic [1:0][1:0][7:0] completed_mem, completed_gray, completed_sync, completed_warp;

  always_ff @(posedge clk_mem)
    for (int e = 0; e < 2; e++)
      for (int p = 0; p < 2; p++)
        completed_gray[e][p] <= completed_mem[e][p] ^ (completed_mem[e][p] >> 1);

  hmd_sync2 #(.W(32)) u_completed_sync (.clk(clk_warp), .d(completed_gray), .q(completed_sync));

  always_comb
    for (int e = 0; e < 2; e++)
      for (int p = 0; p < 2; p++)
        for (int b = 0; b < 8; b++) completed_warp[e][p][b] = ^(completed_sync[e][p] >> b);

  // EYES
  logic [1:0][1:0]        miss_push, miss_room;
  logic [1:0][17:0]       miss_entry;
  logic [1:0][15:0]       store_we;
  logic [1:0][15:0][9:0]  store_addr;
  logic [1:0][15:0][15:0] store_data;

  for (genvar e = 0; e < 2; e++) begin : g_eye
    logic scene_masked;

    hmd_interim_cache_eye u_eye (
      .clk(clk_warp), .rst(rst_warp), .flush, .epoch, .source_lines(active_lines),
      .buffer(frame_buffer[0]), .sweep(sweeping), .sweep_index,
      .frag_valid(frag_valid[e]), .frag_ready(frag_ready[e]), .frag_x(frag_win_x[e][0]),
      .frag_y(frag_win_y[e][0]), .frag_en(frag_win_en[e][0]), .frag_side(frag_side[e]),
      .win_valid(win_valid[e]), .win_ready(win_ready[e]), .win_texels(win_scene[e]),
      .win_masked(scene_masked), .win_side(win_side[e]),
      .miss_push(miss_push[e]), .miss_room(miss_room[e]), .miss_entry(miss_entry[e]),
      .completed(completed_warp[e]),
      .clk_mem, .store_we(store_we[e]), .store_addr(store_addr[e]), .store_data(store_data[e])
    );

    assign win_sensor[e] = '0;
    assign win_symbol[e] = '0;
    assign win_masked[e] = {2'b11, scene_masked};
  end

  // MISS FIFOS, per eye and part
  logic [1:0][1:0]        miss_out_valid, miss_out_ready;
  logic [1:0][1:0][17:0]  miss_out;

  for (genvar e = 0; e < 2; e++) begin : g_fifo_eye
    for (genvar p = 0; p < 2; p++) begin : g_fifo_part
      hmd_async_fifo #(.W(18), .DEPTH_LOG2(4)) u_miss_fifo (
        .wclk(clk_warp), .wrst(flush), .w_valid(miss_push[e][p]), .w_ready(miss_room[e][p]),
        .w_data(miss_entry[e]),
        .rclk(clk_mem), .rrst(mem_rst), .r_valid(miss_out_valid[e][p]),
        .r_ready(miss_out_ready[e][p]), .r_data(miss_out[e][p])
      );
    end
  end

  // PARTS
  typedef struct packed {
    logic       eye;
    logic [9:0] slot;
    logic [2:0] word;
    logic       last;
    logic [31:0] data;
  } fill_t;

  fill_t [1:0]       fill_head;
  logic  [1:0]       fill_take, fill_have;

  for (genvar p = 0; p < 2; p++) begin : g_part
    // The eye rides in the top bit of the slot, and the fill buffer keeps room for every accepted
    // miss, so fills need no back-pressure.
    logic [$clog2(SIDE_DEPTH):0] side_count;
    logic                      last_eye, chosen, offer, accept, fill_ok, side_pop;

    fill_t                     fills [1 << FILL_LOG2];
    logic [FILL_LOG2:0]        fill_write, fill_read, fill_used;

    assign fill_used = fill_write - fill_read;
    assign fill_ok   = fill_valid[p] && fill_epoch[p] == mem_epoch && !mem_rst && side_count != '0;
    assign side_pop  = fill_ok && fill_last[p];

    // An eye is offered only while the fill buffer can take the words of every accepted miss.
    always_comb begin
      chosen = !last_eye;
      if (!miss_out_valid[!last_eye][p]) chosen = last_eye;
      offer  = !mem_rst && miss_out_valid[chosen][p] && side_count != ($clog2(SIDE_DEPTH)+1)'(SIDE_DEPTH)
               && (FILL_LOG2 + 1)'(1 << FILL_LOG2) - fill_used >= {side_count + 1'b1, 3'b000};
    end

    assign accept            = offer && miss_ready[p];
    assign miss_valid[p]     = offer;
    assign {miss_buffer[p], miss_i[p], miss_j[p]} = miss_out[chosen][p];
    assign miss_slot[p]      = {chosen, miss_out[chosen][p][1:0], miss_out[chosen][p][15:8]};
    assign miss_epoch[p]     = mem_epoch;
    assign miss_out_ready[0][p] = accept && !chosen;
    assign miss_out_ready[1][p] = accept && chosen;

    always_ff @(posedge clk_mem) begin
      if (accept) last_eye <= chosen;
      side_count <= side_count + ($clog2(SIDE_DEPTH)+1)'(accept) - ($clog2(SIDE_DEPTH)+1)'(side_pop);
      if (mem_rst) begin
        last_eye   <= 1'b0;
        side_count <= '0;
      end
    end

    // Fill words wait here for the store, which takes one word of each part a clock.
    always_ff @(posedge clk_mem) begin
      if (fill_ok) begin
        fills[fill_write[FILL_LOG2-1:0]] <= '{eye: fill_slot[p][10], slot: fill_slot[p][9:0], word: fill_word[p],
                                               last: fill_last[p], data: fill_data[p]};
        fill_write <= fill_write + 1'b1;
      end
      if (fill_take[p]) fill_read <= fill_read + 1'b1;
      if (mem_rst) begin
        fill_write <= '0;
        fill_read  <= '0;
      end
    end

    assign fill_have[p] = fill_used != '0;
    assign fill_head[p] = fills[fill_read[FILL_LOG2-1:0]];
  end

  // STORE WRITES
  // A word holds texels 2w and 2w + 1 of the tile, in-tile row w / 2 and columns 2 (w mod 2) and
  // one more. Texel row r of tile column i lies in store bank row (r - i) mod 4.
  logic [1:0][1:0] bank_row;
  logic            conflict, prefer;

  always_comb begin
    for (int p = 0; p < 2; p++) bank_row[p] = fill_head[p].word[2:1] - fill_head[p].slot[1:0];
    conflict = &fill_have && fill_head[0].eye == fill_head[1].eye && bank_row[0] == bank_row[1]
               && fill_head[0].word[0] == fill_head[1].word[0];
    fill_take[0] = fill_have[0] && !(conflict && prefer);
    fill_take[1] = fill_have[1] && !(conflict && !prefer);
  end

  always_ff @(posedge clk_mem) begin
    if (conflict) prefer <= !prefer;
    if (mem_rst) prefer <= 1'b0;
  end

  always_comb begin
    logic [3:0] bank;
    store_we   = '0;
    store_addr = '0;
    store_data = '0;
    bank       = '0;
    for (int p = 0; p < 2; p++)
      for (int half = 0; half < 2; half++) begin
        bank = {bank_row[p], fill_head[p].word[0], half[0]};
        if (fill_take[p]) begin
          store_we[fill_head[p].eye][bank]   = 1'b1;
          store_addr[fill_head[p].eye][bank] = fill_head[p].slot;
          store_data[fill_head[p].eye][bank] = half[0] ? fill_head[p].data[31:16] : fill_head[p].data[15:0];
        end
      end
  end

  // The count moves in the clock that writes the last word, so it reaches clk_warp after the data.
  always_ff @(posedge clk_mem) begin
    for (int p = 0; p < 2; p++)
      if (fill_take[p] && fill_head[p].last)
        completed_mem[fill_head[p].eye][p] <= completed_mem[fill_head[p].eye][p] + 8'd1;
    if (mem_rst) completed_mem <= '0;
  end

endmodule
