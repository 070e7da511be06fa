// Tile cache of one stored layer: tags, stamps, miss engine, data store and fill writer, shared by both eyes.
module hmd_cache_layer
  import hmd_cache_pkg::*;
#(
  parameter int LAYER   = 0,
  localparam int TW     = texel_w(LAYER),
  localparam int RB     = band_rb(LAYER),
  localparam int TEXELS = tile_texels(LAYER),
  localparam int WRITES = write_clocks(LAYER),
  localparam int TAG_AW = tag_aw(LAYER),
  localparam int TILE_W = 1 + 1 + 11 + TEXELS * (TW + 1),
  localparam int CODE_W = hmd_pkg::secded_width(40)
) (
  input  logic                       clk_warp,
  input  logic                       rst_warp,
  input  logic                       dir_rst,         // tag side in reset
  input  logic                       clk_mem,
  input  logic                       rst_mem,
  input  logic                       mem_side_rst,

  // FRAME CONTROL
  input  logic                       sweep_start,
  input  logic [1:0]                 frame_buffer,
  output logic                       sweep_busy,
  output logic [1:0]                 buffer,
  input  logic                       lookup_idle,     // no fragment in either eye's lookup stages

  // TAG READS PER EYE
  input  logic [1:0]                 tag_ce,
  input  logic [1:0]                 tag_oce,
  input  logic [1:0][3:0][8:0]       tag_addr,
  output tag_t [1:0][3:0]            tag_rd,

  // TAG WRITES SEEN BY THE LOOKUP STAGES
  output logic                       snoop_valid,
  output logic [1:0]                 snoop_bank,
  output logic [8:0]                 snoop_addr,
  output logic [4:0]                 snoop_jhigh,
  output logic [7:0]                 snoop_miss,

  // RESOLVE STAGES
  input  logic [1:0][3:0]            res_req,         // used tile that neither hits nor was dropped
  input  tile_t [1:0][3:0]           res_tile,
  input  logic [1:0][3:0]            res_empty,       // a cleared tag with good parity
  input  logic [1:0][3:0]            res_bad,         // a tag with bad parity
  input  logic [1:0][3:0][7:0]       res_miss,
  input  logic [1:0][3:0]            res_late,        // tag written after the read, miss number unknown
  input  logic [1:0]                 res_warm,
  input  logic [1:0]                 res_move,        // the eye's lookup stages move at this edge
  input  logic [1:0]                 res_pre,         // they may move: resolve stage empty, or done and not served
  input  logic [1:0][3:0][8:0]       pre_addr,        // slots of the stage before the resolve stage
  output logic [1:0][3:0]            res_drop,
  output logic [1:0]                 serving,         // the engine works for the eye's resolve stage
  output logic                       hold_valid,
  output logic                       hold_eye,
  output logic [1:0]                 hold_bank,
  output logic [8:0]                 hold_addr,

  // STAMPS AND FRAGMENT COUNTS
  input  logic [1:0][3:0]            stamp_we,
  input  logic [1:0][3:0][8:0]       stamp_addr,
  input  logic [1:0][7:0]            stamp_seq,
  input  logic [1:0][7:0]            committed,
  input  logic [1:0][7:0]            consumed,
  input  logic [1:0][1:0][7:0]       floor_need,      // [eye][part]
  output logic [1:0][7:0]            issued,
  output logic [1:0][7:0]            completed,
  output logic [1:0][7:0]            completed_late,  // a clock old
  output logic [1:0][7:0]            outstanding_late,// issued less completed, at least the true value

  // REFETCH AFTER A DATA PARITY ERROR
  input  logic                       rf_valid,
  input  tile_t                      rf_tile,
  output logic                       rf_grant,
  output logic [7:0]                 rf_need,

  // STORE READS PER EYE
  input  logic [1:0]                 rd_ce,
  input  logic [1:0]                 rd_oce,
  input  logic [1:0][15:0][10:0]     rd_addr,         // the write address while the writer holds the port
  output logic [10:0]                write_addr,
  output logic [1:0][15:0][TW:0]     rd_data,
  output logic [1:0]                 port_busy,       // the writer holds the eye's port in this clock
  input  logic [1:0]                 eye_idle,
  output logic                       spoil,           // a request was lost to a double error

  // SDRAM PORTS PER PART
  output logic [1:0]                 miss_valid,
  input  logic [1:0]                 miss_ready,
  output logic [1:0][1:0]            miss_buffer,
  output logic [1:0][7:0]            miss_i,
  output logic [1:0][7:0]            miss_j,
  output logic [1:0][10:0]           miss_slot,
  output logic [1:0][1:0]            miss_epoch,
  input  logic [1:0]                 fill_valid,
  input  logic [1:0][2:0]            fill_word,
  input  logic [1:0][31:0]           fill_data,
  input  logic [1:0][10:0]           fill_slot,
  input  logic [1:0][1:0]            fill_epoch,
  input  logic [1:0]                 fill_last,

  // FAULTS
  output logic                       parity_error,    // tag or stamp, clk_warp pulse
  output logic                       ecc_corrected,
  output logic                       ecc_uncorrectable,
  output logic                       tmr_mismatch_warp,
  output logic                       tmr_mismatch_mem
);


  logic [15:0] mismatch;

  // MEM SIDE AND CROSSINGS
  logic [1:0][CODE_W-1:0] req_code, req_rcode;
  logic [1:0]             req_push, req_wready, req_rvalid, req_rready;
  logic                   tile_push, tile_valid, tile_pop;
  logic [TILE_W-1:0]      tile_wdata, tile_rdata;
  logic [4:0]             tile_used;
  logic [1:0]             epoch_gray, epoch_gray_warp, epoch_now, epoch_warp;
  logic                   fill_mismatch, fifo_mismatch_w, fifo_mismatch_r, epoch_mismatch;
  logic [1:0]             req_mismatch_w, req_mismatch_r;

  // The FIFOs' clk_mem sides take the mem side reset through a local register, off the slow
  // reset net. Nothing is offered to them in that clock, since the fill side is held too.
  logic mem_rst_local;
  always_ff @(posedge clk_mem) mem_rst_local <= mem_side_rst;

  for (genvar p = 0; p < 2; p++) begin : g_req
    hmd_async_fifo #(.W(CODE_W), .DEPTH_LOG2(4)) u_fifo (
      .wclk(clk_warp), .wrst(dir_rst), .w_valid(req_push[p]), .w_ready(req_wready[p]), .w_data(req_code[p]),
      .rclk(clk_mem), .rrst(mem_rst_local), .r_valid(req_rvalid[p]), .r_ready(req_rready[p]),
      .r_data(req_rcode[p]), .tmr_mismatch_w(req_mismatch_w[p]), .tmr_mismatch_r(req_mismatch_r[p])
    );
  end

  hmd_cache_fill #(.LAYER(LAYER)) u_fill (
    .clk_mem, .rst(mem_side_rst), .rst_mem,
    .req_valid(req_rvalid), .req_ready(req_rready), .req_code(req_rcode),
    .miss_valid, .miss_ready, .miss_buffer, .miss_i, .miss_j, .miss_slot, .miss_epoch,
    .fill_valid, .fill_word, .fill_data, .fill_slot, .fill_epoch, .fill_last,
    .tile_push, .tile_data(tile_wdata), .tile_used, .epoch_gray,
    .ecc_corrected, .ecc_uncorrectable, .tmr_mismatch(fill_mismatch)
  );

  hmd_cache_tile_fifo #(.W(TILE_W)) u_tiles (
    .wclk(clk_mem), .wrst(mem_rst_local), .w_push(tile_push), .w_data(tile_wdata), .w_used(tile_used),
    .rclk(clk_warp), .rrst(dir_rst), .r_valid(tile_valid), .r_pop(tile_pop), .r_data(tile_rdata),
    .tmr_mismatch_w(fifo_mismatch_w), .tmr_mismatch_r(fifo_mismatch_r)
  );

  always_ff @(posedge clk_mem) tmr_mismatch_mem <= fill_mismatch || fifo_mismatch_w || |req_mismatch_r;

  hmd_sync2_tmr #(.W(2)) u_epoch_sync (
    .clk(clk_warp), .d(epoch_gray), .q(epoch_gray_warp), .mismatch(epoch_mismatch)
  );
  assign epoch_now = {epoch_gray_warp[1], epoch_gray_warp[1] ^ epoch_gray_warp[0]};

  // Taken while the tag side is in reset, so it holds the epoch the mem side entered at its release.
  hmd_tmr_reg #(.W(2)) u_epoch_warp (
    .clk(clk_warp), .rst(1'b0), .en(dir_rst), .d(epoch_now), .q(epoch_warp), .mismatch(mismatch[0])
  );

  // SWEEP
  logic              sweep_pending, sweeping;
  logic [TAG_AW-2:0] sweep_count;
  logic              sweep_go, sweep_last, engine_idle;

  assign sweep_go   = sweep_pending && !sweeping && lookup_idle && engine_idle;
  assign sweep_last = sweeping && sweep_count == '1;

  hmd_tmr_reg #(.W(2)) u_sweep_state (
    .clk(clk_warp), .rst(1'b0), .en(1'b1),
    .d({(sweep_pending && !sweep_go) || sweep_start || dir_rst || spoil, (sweeping && !sweep_last) || sweep_go}),
    .q({sweep_pending, sweeping}), .mismatch(mismatch[1])
  );
  hmd_tmr_reg #(.W(TAG_AW - 1)) u_sweep_count (
    .clk(clk_warp), .rst(!sweeping), .en(1'b1), .d(sweep_count + 1'b1), .q(sweep_count), .mismatch(mismatch[2])
  );
  hmd_tmr_reg #(.W(2)) u_buffer (
    .clk(clk_warp), .rst(rst_warp), .en(sweep_start), .d(frame_buffer), .q(buffer), .mismatch(mismatch[3])
  );

  assign sweep_busy = sweep_pending || sweeping;

  // ENGINE
  // One miss or conflict check at a time. A miss on an empty slot is allocated in the clock after
  // the select, a conflict miss two clocks after it. A check holds its slot for both eyes from the
  // clock after the select until the new tag is written, so no fragment of the other eye commits on
  // the old tile once the stamps are judged, and the resolve stages take the new tag with the write.
  typedef enum logic [2:0] {IDLE, ALLOC, CHECK, EVAL, REFETCH} state_t;

  state_t           state, state_next;
  logic             eye, eye_next, turn;
  logic [1:0]       bank, bank_next;
  tile_t            tile;
  logic [7:0]       old_miss;
  logic             old_bad, old_late;
  logic             warm;
  logic [1:0][7:0]  seen_committed;
  logic [7:0]       seen_issued;
  logic [1:0]       can_issue, req_hold, issue_inc, complete_inc;
  logic             can_issue_tile, pending, busy, free;
  logic [1:0]       pick0, pick1;
  logic             engine_write, engine_request, select, first_eval;
  logic             stamp_busy, stamp_bad, busy_next, bad_next;
  logic [7:0]       tile_i, tile_j;
  logic [1:0][3:0][1:0]  port_queued;   // per eye's port and bank, per stamp byte
  logic [1:0][3:0][1:0]  port_bad;
  logic [1:0][3:0]  port_ok, port_wrote;
  logic [1:0]       held_bad, held_queued;  // results for the slot of the check in hand
  logic             held_ok, held_wrote;

  assign engine_idle = state == IDLE;

  // Registered a clock ahead. The engine never issues in two clocks running, and the request
  // register of a part is free in the next clock when the FIFO takes its word in this one.
  // The test against the eyes' floors is registered once more, with one request to spare for
  // the count that can be issued meanwhile, so the floors leave the FIFO's ready path.
  logic [1:0] can_issue_next, floor_ok, floor_ok_next;
  always_comb
    for (int p = 0; p < 2; p++) begin
      floor_ok_next[p]  = !(8'(issued[p] + 8'd2 - floor_need[0][p]) >= 8'd128)
                          && !(8'(issued[p] + 8'd2 - floor_need[1][p]) >= 8'd128);
      can_issue_next[p] = (!req_hold[p] || req_wready[p]) && !issue_inc[p] && floor_ok[p];
    end

  // Eye 0 first when both wait, then in turn. The lowest waiting bank of the eye is taken, each
  // eye's found as a table of its four requests rather than through a carry chain.
  function automatic logic [1:0] lowest(input logic [3:0] v);
    return v[0] ? 2'd0 : v[1] ? 2'd1 : v[2] ? 2'd2 : 2'd3;
  endfunction

  always_comb begin
    pick0 = lowest(res_req[0]);
    pick1 = lowest(res_req[1]);
    // The engine keeps serving while a sweep waits, so fragments in the resolve stage can leave and
    // the lookup stages empty before the sweep starts.
    select = state == IDLE && !sweeping && !dir_rst && (|res_req[0] || |res_req[1]) && !rf_valid;
    eye_next = |res_req[1] && (!(|res_req[0]) || turn);
    bank_next = eye_next ? pick1 : pick0;
  end

  // A tag with bad parity, or one written after the eye read it, counts as the part's newest
  // request at the select. The select comes at least a clock after such a write, so the count
  // already holds that request.
  logic pending_next;
  assign pending_next = in_window(old_bad || old_late ? seen_issued : old_miss, completed[tile.part],
                                  8'(issued[tile.part] - completed[tile.part]));

  // The judgements that decide a check are worked out again every clock and voted, so an upset
  // can neither free a slot in use nor send a request that has no room.
  hmd_tmr_reg #(.W(7)) u_judge (
    .clk(clk_warp), .rst(1'b0), .en(1'b1),
    .d({floor_ok_next, can_issue_next, pending_next, busy_next, held_ok && bad_next}),
    .q({floor_ok, can_issue, pending, stamp_busy, stamp_bad}), .mismatch(mismatch[13])
  );

  assign busy           = stamp_busy;
  assign free           = !busy && !pending;
  assign can_issue_tile = can_issue[tile.part];

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (rf_valid && !sweeping && !dir_rst) state_next = REFETCH;
               else if (select) state_next = res_empty[eye_next][bank_next] ? ALLOC : CHECK;
      ALLOC:   if (can_issue_tile) state_next = IDLE;
      CHECK:   state_next = EVAL;
      EVAL:    if (free ? can_issue_tile : warm) state_next = IDLE;
      REFETCH: if (can_issue[rf_tile.part]) state_next = IDLE;
      default: state_next = IDLE;
    endcase
    if (dir_rst) state_next = IDLE;
  end

  assign engine_write   = (state == ALLOC || (state == EVAL && free)) && can_issue_tile;
  assign engine_request = engine_write || (state == REFETCH && can_issue[rf_tile.part]);

  // The eye and bank of the check are also held one-hot, for the stamp judgement's select.
  logic [1:0][3:0] check_port;

  hmd_tmr_reg #(.W(3 + 1 + 2 + 1 + 8)) u_engine (
    .clk(clk_warp), .rst(dir_rst), .en(1'b1),
    .d({state_next, select ? eye_next : eye, select ? bank_next : bank, select ? eye_next ^ 1'b1 : turn,
        select ? 8'(1) << {eye_next, bank_next} : check_port}),
    .q({state, eye, bank, turn, check_port}), .mismatch(mismatch[4])
  );

  // The tile of the check in hand is voted as its i and j, and its slot, tag address, j div R
  // and part are wired from them. The counts seen at the select matter only for a tag or stamp
  // with bad parity or a tag written late, so an upset there takes a second fault to spoil a
  // check, and they stay single.
  hmd_tmr_reg #(.W(8 + 8 + 8 + 1 + 1 + 1)) u_check (
    .clk(clk_warp), .rst(1'b0), .en(select),
    .d({res_tile[eye_next][bank_next].i, res_tile[eye_next][bank_next].j, res_miss[eye_next][bank_next],
        res_bad[eye_next][bank_next], res_late[eye_next][bank_next], res_warm[eye_next]}),
    .q({tile_i, tile_j, old_miss, old_bad, old_late, warm}), .mismatch(mismatch[14])
  );

  always_comb begin
    tile       = '0;
    tile.used  = 1'b1;
    tile.i     = tile_i;
    tile.j     = tile_j;
    tile.slot  = 11'(int'(tile_i) % (1 << col_b(LAYER)) * (1 << RB) + int'(tile_j) % (1 << RB));
    tile.addr  = 9'(int'(tile_i) % (1 << col_b(LAYER)) / 2 * (1 << (RB - 1)) + int'(tile_j) % (1 << RB) / 2);
    tile.jhigh = 5'(tile_j >> RB);
    tile.part  = tile_i[0] ^ tile_i[2] ^ tile_j[0];
  end

  always_ff @(posedge clk_warp)
    if (select) begin
      seen_issued    <= issued[res_tile[eye_next][bank_next].part];
      seen_committed <= committed;
    end

  assign hold_valid = state != IDLE && state != REFETCH;
  // Registered from the engine's next state, so the eyes' stall logic starts from a flip-flop.
  always_ff @(posedge clk_warp) begin
    serving[0] <= !dir_rst && state_next != IDLE && state_next != REFETCH && !(select ? eye_next : eye);
    serving[1] <= !dir_rst && state_next != IDLE && state_next != REFETCH && (select ? eye_next : eye);
  end
  assign hold_eye   = eye;
  assign hold_bank  = bank;
  assign hold_addr  = tile.addr;

  always_comb begin
    res_drop = '0;
    if (state == EVAL && !free && warm) res_drop[eye][bank] = 1'b1;
  end

  assign rf_grant = state == REFETCH && can_issue[rf_tile.part];
  assign rf_need  = issued[rf_tile.part] + 8'd1;

  // ISSUED AND COMPLETED COUNTS
  always_comb
    for (int p = 0; p < 2; p++)
      issue_inc[p] = engine_request && (state == REFETCH ? rf_tile.part : tile.part) == 1'(p);

  for (genvar p = 0; p < 2; p++) begin : g_count
    hmd_tmr_reg #(.W(8)) u_issued (
      .clk(clk_warp), .rst(dir_rst), .en(issue_inc[p]), .d(issued[p] + 8'd1), .q(issued[p]),
      .mismatch(mismatch[5+p])
    );
    hmd_tmr_reg #(.W(8)) u_completed (
      .clk(clk_warp), .rst(dir_rst), .en(complete_inc[p]), .d(completed[p] + 8'd1), .q(completed[p]),
      .mismatch(mismatch[7+p])
    );
  end

  // Copies for the pending tests of the eyes, a clock late on completions and on time for requests,
  // so a test made with them can only find a fill pending that has just completed.
  always_ff @(posedge clk_warp)
    for (int p = 0; p < 2; p++) begin
      completed_late[p]   <= completed[p];
      outstanding_late[p] <= issue_inc[p] ? 8'(issued[p] + 8'd1 - completed[p])
                                          : 8'(issued[p] - completed[p]);
    end

  // REQUESTS
  // One encoder for both parts, since the engine issues at most one request a clock. The code waits
  // in a register of its part until the FIFO takes it, so the encoder lies between two registers.
  tile_t             req_tile;
  logic [CODE_W-1:0] code;

  assign req_tile = state == REFETCH ? rf_tile : tile;
  hmd_secded_enc #(.K(40)) u_enc (
    .data({9'b0, epoch_warp, buffer, req_tile.j, req_tile.i, req_tile.slot}), .code
  );

  // A held flag lost or raised by an upset would drop a request or send one twice, so the flags
  // are voted. The code itself is protected by its check bits.
  for (genvar p = 0; p < 2; p++) begin : g_request
    always_ff @(posedge clk_warp)
      if (issue_inc[p]) req_code[p] <= code;
    assign req_push[p] = req_hold[p];
  end

  hmd_tmr_reg #(.W(2)) u_request_hold (
    .clk(clk_warp), .rst(dir_rst), .en(1'b1), .d(issue_inc | (req_hold & ~req_wready)), .q(req_hold),
    .mismatch(mismatch[15])
  );

  // TAGS
  // The parity of each part's next miss number is registered from the count's next value, so
  // the tag's parity does not wait for the increment. An upset there only writes a tag that
  // fails its parity.
  tag_t       new_tag;
  logic [1:0] next_miss_parity;

  always_ff @(posedge clk_warp)
    for (int p = 0; p < 2; p++)
      next_miss_parity[p] <= dir_rst ? 1'b1 : issue_inc[p] ? ^8'(issued[p] + 8'd2) : ^8'(issued[p] + 8'd1);

  assign new_tag = {next_miss_parity[tile.part] ^ ^{tile.jhigh, buffer, 1'b1},
                    8'(issued[tile.part] + 8'd1), tile.jhigh, buffer, 1'b1};

  assign snoop_valid = engine_write;
  assign snoop_bank  = bank;
  assign snoop_addr  = tile.addr;
  assign snoop_jhigh = tile.jhigh;
  assign snoop_miss  = issued[tile.part] + 8'd1;

  for (genvar b = 0; b < 4; b++) begin : g_tags
    logic write_a, write_b;
    logic [9:0] addr_a, addr_b;
    logic [17:0] rd_a, rd_b;

    assign write_a = sweeping || (engine_write && !eye && bank == 2'(b));
    assign write_b = sweeping || (engine_write && eye && bank == 2'(b));
    assign addr_a  = sweeping ? 10'({sweep_count, 1'b0}) : write_a ? 10'(tile.addr) : 10'(tag_addr[0][b]);
    assign addr_b  = sweeping ? 10'({sweep_count, 1'b1}) : write_b ? 10'(tile.addr) : 10'(tag_addr[1][b]);

    hmd_tdpram #(.AW(10), .DW(18)) u_ram (
      .clk(clk_warp),
      .ce_a(tag_ce[0] || write_a), .oce_a(tag_oce[0]), .we_a(write_a), .be_a(2'b11), .addr_a(addr_a),
      .wdata_a(sweeping ? 18'd0 : 18'(new_tag)), .rdata_a(rd_a),
      .ce_b(tag_ce[1] || write_b), .oce_b(tag_oce[1]), .we_b(write_b), .be_b(2'b11), .addr_b(addr_b),
      .wdata_b(sweeping ? 18'd0 : 18'(new_tag)), .rdata_b(rd_b)
    );

    assign tag_rd[0][b] = rd_a[TAG_W-1:0];
    assign tag_rd[1][b] = rd_b[TAG_W-1:0];
  end

  // STAMPS
  // One word per slot, eye 0's stamp in the low byte and eye 1's in the high byte. Port A belongs to
  // eye 0 and port B to eye 1, and both eyes writing one word in the same clock write it together on
  // port A, because two ports must not write one address. A commit's stamps are registered and
  // written in the next clock. In every clock in which its port writes nothing, an eye reads the
  // slot that its resolve stage holds in the next clock. That is the slot of the stage before it
  // unless the resolve stage holds a fragment still to be resolved or served, and the choice is
  // made from registers rather than from the stage move. A read of the stage before in a clock in
  // which the stages stay is dropped, which costs nothing, since the engine checks only a fragment
  // that is still to be resolved or that it serves. The word is registered out of the block RAM
  // and judged in the clock after, so the stamps of a tile are judged from flip-flops two clocks
  // after it enters the resolve stage, the clock the engine first needs them.
  //
  // A commit from the read clock on that refers to the word makes the slot busy whatever was read,
  // since it comes from a fragment just committed, which cannot have left two clocks later. A read
  // that meets the write of the same word on the other port is dropped, and its slot counts as busy
  // until it is read again. The other eye sees a hold a clock late, so it can still commit on the
  // slot in the select clock and the next.
  logic [1:0][7:0] window_low, window_high;
  logic [1:0]      window_open, window_wraps, seen_busy;
  logic [1:0][8:0] stamp_word;

  function automatic logic queued(input logic [7:0] number, input int f);
    return window_open[f] && (window_wraps[f] ? number >= window_low[f] || number <= window_high[f]
                                              : number >= window_low[f] && number <= window_high[f]);
  endfunction

  // Fragment windows (consumed, committed] of both eyes, a clock old. Every layer keeps its own
  // copy next to its stamp banks, where synthesis would otherwise share one set.
  (* keep *) always_ff @(posedge clk_warp)
    for (int f = 0; f < 2; f++) begin
      window_low[f]   <= consumed[f] + 8'd1;
      window_high[f]  <= committed[f];
      window_open[f]  <= committed[f] != consumed[f];
      window_wraps[f] <= 8'(consumed[f] + 8'd1) > committed[f];
    end

  // A stamp with bad parity counts as its eye's newest committed fragment at the select.
  always_comb
    for (int f = 0; f < 2; f++)
      seen_busy[f] = in_window(seen_committed[f], consumed[f], 8'(committed[f] - consumed[f]));

  always_comb
    for (int e = 0; e < 2; e++) stamp_word[e] = {^stamp_seq[e], stamp_seq[e]};

  for (genvar b = 0; b < 4; b++) begin : g_stamps
    logic [1:0][17:0]  word;
    logic [TAG_AW-1:0] slot_a, slot_b, pre_a, pre_b, next_a, next_b, port_a, port_b;
    logic [1:0]        read, hit, read_done, read_ok;
    logic              same_slot, meet_a, meet_b;

    // Writes of the last clock's commits
    logic              write_a, write_b;
    logic [1:0]        lanes_a;
    logic [TAG_AW-1:0] write_slot_a, write_slot_b;
    logic [17:0]       write_word_a;
    logic [8:0]        write_word_b;

    assign slot_a    = TAG_AW'(res_tile[0][b].addr);
    assign slot_b    = TAG_AW'(res_tile[1][b].addr);
    assign pre_a     = TAG_AW'(pre_addr[0][b]);
    assign pre_b     = TAG_AW'(pre_addr[1][b]);
    assign same_slot = slot_a == slot_b;

    always_ff @(posedge clk_warp) begin
      write_a      <= stamp_we[0][b] || stamp_we[1][b] && same_slot;
      lanes_a      <= {stamp_we[1][b] && same_slot, stamp_we[0][b]};
      write_slot_a <= slot_a;
      write_word_a <= {stamp_word[1], stamp_word[0]};
      write_b      <= stamp_we[1][b] && !same_slot;
      write_slot_b <= slot_b;
      write_word_b <= stamp_word[1];
    end

    // Every compare is made for both slots the reading eye may read, which then only selects.
    assign next_a  = res_pre[0] ? pre_a : slot_a;
    assign next_b  = res_pre[1] ? pre_b : slot_b;
    assign meet_a  = write_b && (res_pre[0] ? write_slot_b == pre_a : write_slot_b == slot_a);
    assign meet_b  = write_a && (res_pre[1] ? write_slot_a == pre_b : write_slot_a == slot_b);
    assign read[0] = !write_a && !meet_a;
    assign read[1] = !write_b && !meet_b;
    assign hit[0]  = stamp_we[0][b] && slot_a == pre_a
                     || stamp_we[1][b] && (res_pre[0] ? slot_b == pre_a : same_slot);
    assign hit[1]  = stamp_we[1][b] && slot_b == pre_b
                     || stamp_we[0][b] && (res_pre[1] ? slot_a == pre_b : same_slot);
    assign port_a  = write_a ? write_slot_a : next_a;
    assign port_b  = write_b ? write_slot_b : next_b;

    // The block RAM's byte writes and output register are placed directly. Inferred, the two
    // ports' writes gained an address compare on the write enables, which synthesis adds to order
    // writes of one word, although the ports never write the same word.
    hmd_tdpram #(.AW(TAG_AW), .DW(18), .BYTES(1'b1)) u_ram (
      .clk(clk_warp),
      .ce_a(read[0] || write_a), .oce_a(1'b1), .we_a(write_a), .be_a(lanes_a), .addr_a(port_a),
      .wdata_a(write_word_a), .rdata_a(word[0]),
      .ce_b(read[1] || write_b), .oce_b(1'b1), .we_b(write_b), .be_b(2'b10), .addr_b(port_b),
      .wdata_b({write_word_b, 9'd0}), .rdata_b(word[1])
    );

    for (genvar e = 0; e < 2; e++) begin : g_port
      logic wrote_now;
      assign wrote_now = stamp_we[!e][b] && same_slot;

      always_ff @(posedge clk_warp) begin
        read_done[e] <= read[e] && !hit[e] && (res_move[e] || !res_pre[e]);
        read_ok[e]   <= read_done[e] && !wrote_now;
      end

      for (genvar f = 0; f < 2; f++) begin : g_stamp
        assign port_bad[e][b][f]    = ^word[e][9*f +: 9];
        assign port_queued[e][b][f] = queued(word[e][9*f +: 8], f);
      end
      assign port_ok[e][b]    = read_ok[e];
      assign port_wrote[e][b] = wrote_now;
    end
  end

  // Every word is compared with the fragment windows where it is read, and only the results for
  // the slot of the check in hand are taken, by the engine's voted eye and bank held one-hot. The
  // judgement is registered for the next clock, as the check needs it.
  always_comb begin
    held_bad    = '0;
    held_queued = '0;
    held_ok     = 1'b0;
    held_wrote  = 1'b0;
    for (int e = 0; e < 2; e++)
      for (int b = 0; b < 4; b++)
        if (check_port[e][b]) begin
          held_bad    = held_bad | port_bad[e][b];
          held_queued = held_queued | port_queued[e][b];
          held_ok     = held_ok | port_ok[e][b];
          held_wrote  = held_wrote | port_wrote[e][b];
        end
  end

  always_comb begin
    busy_next = !held_ok || held_wrote;
    bad_next  = 1'b0;
    for (int f = 0; f < 2; f++) begin
      if (held_bad[f]) bad_next = 1'b1;
      if (held_bad[f] ? seen_busy[f] : held_queued[f]) busy_next = 1'b1;
    end
  end


  // DATA STORE
  // The writer holds one port of every bank for the clocks of a tile, and the eye of that port
  // issues no read meanwhile. Its write leaves the port's read latch and output register as they
  // were, so a read in flight on that port is not disturbed. The tile is written straight from the
  // head of the tile FIFO, which is taken once its last clock is written. A marker takes one
  // clock of the writer without a port, so the FIFO is only ever taken from the writer's state.
  logic                        write_active, write_port, write_alt, write_last, load_tile, write_marker;
  logic [$clog2(WRITES+1)-1:0] write_clock;
  logic                        head_marker, head_part;
  logic [10:0]                 head_slot;
  logic [TEXELS-1:0][TW:0]     head_texels;

  assign head_marker = tile_rdata[TILE_W-1];
  assign head_part   = tile_rdata[TILE_W-2];
  assign head_slot   = tile_rdata[TILE_W-3 -: 11];
  assign head_texels = tile_rdata[TEXELS*(TW+1)-1:0];

  assign load_tile  = tile_valid && !write_active && !dir_rst;
  assign write_last = write_active && (write_marker || 32'(write_clock) == WRITES - 1);
  assign tile_pop   = write_last;

  hmd_tmr_reg #(.W(1)) u_write_active (
    .clk(clk_warp), .rst(dir_rst), .en(1'b1),
    .d(load_tile || (write_active && !write_last)), .q(write_active),
    .mismatch(mismatch[9])
  );

  // The write clock, port and address are voted, because an upset there would write part of a
  // tile into the wrong words. The address and the texels of each write clock are registered
  // from the FIFO's head in the clock before, so the distributed RAM's read ends at flip-flops.
  // The alternation only chooses a port and stays single.
  localparam int KB = WRITES > 1 ? $clog2(WRITES) : 1;
  logic [$bits(write_clock)-1:0] write_clock_next;
  logic [KB-1:0]                 write_k_next;

  // The next write clock is the first of a tile unless a tile is being written, so the texels'
  // select does not wait for the FIFO's flags.
  assign write_clock_next = load_tile ? '0 : write_clock + 1'b1;
  assign write_k_next     = WRITES > 1 && write_active ? KB'(write_clock + 1'b1) : '0;

  logic write_marker_next;
  assign write_marker_next = load_tile ? head_marker : write_marker;

  hmd_tmr_reg #(.W($bits(write_clock) + 2 + 11)) u_write_clock (
    .clk(clk_warp), .rst(1'b0), .en(load_tile || write_active),
    .d({write_clock_next, load_tile ? (eye_idle[0] ? 1'b0 : eye_idle[1] ? 1'b1 : write_alt) : write_port,
        write_marker_next, write_address(LAYER, head_slot, int'(write_k_next))}),
    .q({write_clock, write_port, write_marker, write_addr}), .mismatch(mismatch[12])
  );

  always_ff @(posedge clk_warp)
    if (load_tile) write_alt <= !write_alt;

  // Completion counts in the clock after the last write of a tile, or after a marker's clock.
  // The marker of each part is voted, because a lost or added completion would release fragments
  // on the wrong fill.
  hmd_tmr_reg #(.W(3)) u_done (
    .clk(clk_warp), .rst(dir_rst), .en(1'b1),
    .d({write_last && head_part, write_last && !head_part, write_last && write_marker}),
    .q({complete_inc, spoil}), .mismatch(mismatch[11])
  );

  // The ports the writer holds are registered from the writer's next state, so the eyes' read
  // stages start from flip-flops.
  logic write_active_next, write_port_next;
  assign write_active_next = !dir_rst && !write_marker_next
                             && (load_tile || (write_active && !write_last));
  assign write_port_next   = load_tile ? (eye_idle[0] ? 1'b0 : eye_idle[1] ? 1'b1 : write_alt) : write_port;

  hmd_tmr_reg #(.W(2)) u_port_busy (
    .clk(clk_warp), .rst(1'b0), .en(1'b1),
    .d({write_active_next && write_port_next, write_active_next && !write_port_next}), .q(port_busy),
    .mismatch(mismatch[10])
  );

  // The next write clock indexes the tile directly. Outside a write the port ignores both values,
  // so no other value needs a default. The eye of the port puts the write address on its banks.
  for (genvar n = 0; n < 16; n++) begin : g_bank
    logic [TW:0]  wdata;
    always_ff @(posedge clk_warp) wdata <= head_texels[int'(write_k_next) * 16 + n];

    hmd_tdpram #(.AW(11), .DW(TW + 1)) u_bank (
      .clk(clk_warp),
      .ce_a(rd_ce[0] || port_busy[0]), .oce_a(rd_oce[0]), .we_a(port_busy[0]), .be_a(2'b11),
      .addr_a(rd_addr[0][n]), .wdata_a(wdata), .rdata_a(rd_data[0][n]),
      .ce_b(rd_ce[1] || port_busy[1]), .oce_b(rd_oce[1]), .we_b(port_busy[1]), .be_b(2'b11),
      .addr_b(rd_addr[1][n]), .wdata_b(wdata), .rdata_b(rd_data[1][n])
    );
  end

  // FAULTS
  always_ff @(posedge clk_warp) begin
    first_eval        <= state == CHECK;
    parity_error      <= (state == CHECK && old_bad) || (first_eval && stamp_bad);
    tmr_mismatch_warp <= |mismatch || fifo_mismatch_r || |req_mismatch_w || epoch_mismatch;
  end

`ifndef SYNTHESIS
  // A read and a write on one port in the same clock would lose the read.
  always_ff @(posedge clk_warp)
    if (!rst_warp) begin
      assert (!(rd_ce[0] && port_busy[0]) && !(rd_ce[1] && port_busy[1]))
        else $error("hmd_cache_layer %0d: store read on a port the writer holds", LAYER);
      assert (!(tag_ce[0] && engine_write && !eye) && !(tag_ce[1] && engine_write && eye))
        else $error("hmd_cache_layer %0d: tag read on the port of a tag write", LAYER);
      for (int e = 0; e < 2; e++)
        for (int b = 0; b < 4; b++)
          assert (!stamp_we[e][b] || stamp_addr[e][b] == res_tile[e][b].addr)
            else $error("hmd_cache_layer %0d: stamp written outside the resolve stage's slot", LAYER);
    end
`endif

endmodule
