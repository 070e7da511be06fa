// Tiling back end: cuts completed staggered tiles from staging and queues their writes per part.
module hmd_tiler #(
  parameter int LAYER    = 0,
  parameter int STAGE_AW = hmd_mem_pkg::staging_addr_bits(LAYER),
  parameter int MSG_W    = hmd_mem_pkg::line_msg_bits(LAYER) + 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 input_lost,

  // LINE MESSAGES FROM THE FRONT END
  input  logic                 msg_valid,
  output logic                 msg_ready,
  input  logic [MSG_W:0]       msg_data,         // parity over the message in the top bit

  // STAGING READ
  output logic                 stage_re,
  output logic [STAGE_AW-1:0]  stage_addr,
  input  logic [71:0]          stage_data,

  // RETURN HOLDING STORE
  output logic                 hold_we,
  output logic [8:0]           hold_waddr,
  output logic [71:0]          hold_wdata,
  output logic                 hold_re,
  output logic [8:0]           hold_raddr,
  input  logic [71:0]          hold_rdata,

  // FRAME BUFFER MANAGER
  output logic                 frame_alloc,      // registered requests, applied a clock later
  output logic [1:0]           frame_buffer,
  input  logic                 alloc_ok,
  input  logic [1:0]           alloc_buffer,
  output logic                 frame_ring,
  output logic                 frame_origin_valid,
  output logic [9:0]           frame_origin,
  input  logic                 ring_ok,
  output logic                 frame_publish,
  output logic                 frame_drop,

  // TILE WRITES, one channel per part
  output logic [1:0]           wr_req_valid,
  input  logic [1:0]           wr_req_ready,
  output logic [1:0][18:0]     wr_req_addr,
  output logic [1:0]           wr_urgent,
  input  logic [1:0][2:0]      wr_word,
  output logic [1:0][31:0]     wr_data,
  input  logic [1:0]           wr_done,

  output logic                 ecc_corrected,
  output logic                 ecc_uncorrectable,
  output logic                 mismatch
);

  localparam logic [1:0] MSG_LINE  = 2'd1;
  localparam logic [1:0] MSG_ABORT = 2'd2;
  localparam int         LAST_TILE_ROW = hmd_mem_pkg::buffer_rows(LAYER) - 1;
  localparam int         TILE_H  = hmd_mem_pkg::tile_height(LAYER);
  localparam int         ROW_W   = $clog2(TILE_H);
  localparam int         SLOT_W  = hmd_mem_pkg::slot_bits(LAYER);
  localparam int         K_W     = $clog2(hmd_mem_pkg::tile_columns(LAYER) / 4);
  localparam int         I_W     = K_W + 2;
  // Symbology tiles are 8 rows of 32 bits, so a staging word holds the row of two tile columns
  // and only odd lines complete tiles. Its virtual lines below the frame step two lines at a time.
  localparam bit         HALF    = LAYER == 2;
  localparam int         STEP    = HALF ? 2 : 1;
  localparam int         HOLD_W  = HALF ? 4 : 3;   // held rows of a tile column group, 12 or 6

  typedef enum logic [1:0] {PH_IDLE, PH_LINE, PH_DRAIN} phase_t;

  // Queue pointers count modulo 8 over four entries.
  typedef struct packed {
    logic [2:0] wptr;        // allocated
    logic [2:0] cptr;        // all rows written
    logic [2:0] iptr;        // request taken by the port
    logic [2:0] dptr;        // last word taken by the port
  } pending_t;

  // Only the state from which the rest follows is triplicated. The message in hand, the rows
  // above the source and the data side of the read pipeline are data (see the DATA section).
  typedef struct packed {
    logic             msg_valid;
    phase_t           phase;
    logic             frame_active;
    logic             ring;         // the frame is a ring buffer
    logic             spoiled;      // a queued address failed its parity, drop the frame
    logic [1:0]       buffer;
    logic             odd;          // the line in hand is odd (symbology)
    logic [SLOT_W-1:0] cur_slot;
    logic [1:0]       cur_offset;
    logic [7:0]       j;            // tile row the line completes
    logic             ending;
    logic             start;        // start the line of the held message, decided a clock before
    logic [ROW_W-1:0] virtual_line; // lines past the last one, to complete the bottom tiles
    logic [K_W-1:0]   k;
    logic [ROW_W-1:0] r;
    logic             parity;       // part of the tile in hand: cur_offset[0] ^ k[0] ^ j[0]
    logic             line_end;     // last row of the last tile column
    logic [4:0][1:0]  last_row;     // last row of a tile per part, one per read stage
    pending_t [1:0]   pending;
    logic [1:0]       head_stale;   // iptr moved in the last clock, so the head is the old entry's
    logic             go;           // the tile loop moves this clock
    logic             empty;        // no tile held in either queue
    logic             alloc_req;
    logic             publish_req;
    logic             drop_req;
    logic             origin_req;
  } state_t;

  state_t s, n;

  hmd_tmr_reg #(.W($bits(state_t))) u_state (
    .clk, .rst, .en(1'b1), .d(n), .q(s), .mismatch
  );

  // DATA
  // The message in hand keeps the parity it crossed with and is checked where it is used. The
  // rows above the source and the read pipeline only place or clear texels.
  typedef struct packed {
    logic             valid;
    logic             part;
    logic [1:0]       entry;
    logic [ROW_W-1:0] row;
    logic             zero;
    logic             high;       // upper half of the staging word
    logic             hold_read;  // the row comes from the holding store
    logic             hold_write; // the row goes to the holding store only
    logic [8:0]       hold_addr;
  } stage_t;

  logic [MSG_W:0]    msg_word;
  logic [3:0]        msg_bad_q;
  logic [TILE_H-1:0] above_rows, above_next;   // rows above the source
  stage_t            p1, p2, p3, p4, p5, p1_next;

  // CURRENT TILE
  logic [I_W-1:0]    tile_i;
  logic [4:0]        tile_column;
  logic              part;
  logic [SLOT_W-1:0] read_slot;
  logic [1:0][2:0]   held, ready;
  logic [11:0]       row_base, tile_row;

  assign tile_i    = {s.k, s.cur_offset};
  // A ring buffer's tiles go to the part of their column alone, so both ring tiles under one linear
  // tile lie in one part.
  assign part      = s.ring ? s.parity ^ s.j[0] : s.parity;
  assign read_slot = s.cur_slot - SLOT_W'(TILE_H - 1) + SLOT_W'(s.r);

  if (LAYER == 0) begin : g_scene_column
    assign tile_column = {tile_i[7:4], tile_i[1]};
  end else begin : g_column
    assign tile_column = {1'b0, tile_i[6:4], tile_i[1]};
  end

  always_comb
    for (int q = 0; q < 2; q++) begin
      held[q]  = s.pending[q].wptr - s.pending[q].dptr;
      ready[q] = s.pending[q].cptr - s.pending[q].iptr;
    end

  // The buffer stays fixed while a frame is active, so its first row follows from it.
  always_comb
    case (s.buffer)
      2'd1:    row_base = 12'(hmd_mem_pkg::row_base(LAYER) + LAST_TILE_ROW + 1);
      2'd2:    row_base = 12'(hmd_mem_pkg::row_base(LAYER) + 2 * (LAST_TILE_ROW + 1));
      default: row_base = 12'(hmd_mem_pkg::row_base(LAYER));
    endcase

  assign tile_row = row_base + 12'(s.j);

  // MESSAGE FIELDS
  logic [1:0]        msg_kind;
  logic              msg_last, msg_ok, msg_abort, msg_line, msg_first, msg_cuts, msg_ring, msg_origin;
  logic [SLOT_W-1:0] msg_slot;
  logic [9:0]        msg_y;
  logic [1:0]        msg_offset;
  logic [7:0]        msg_j;
  logic [TILE_H-1:0] msg_zero;
  logic [3:0]        msg_bad;   // not the line after the one in hand: line low and high bits, slot, tile row
  logic [9:0]        expect_y, fifo_y;
  logic [SLOT_W-1:0] fifo_slot;

  // The line in hand is its tile row and offset group, which change only in the virtual lines
  // that end the frame.
  if (HALF) begin : g_expect_half
    assign expect_y = {s.j[6:0], ~s.cur_offset, s.odd} + 10'd1;
  end else begin : g_expect
    assign expect_y = {s.j, ~s.cur_offset} + 10'd1;
  end

  assign {msg_ring, msg_origin, msg_kind, msg_last, msg_slot, msg_y} = msg_word[MSG_W-1:0];
  assign msg_ok     = !(^msg_word);
  assign msg_abort  = msg_kind == MSG_ABORT || !msg_ok;
  assign msg_line   = msg_kind == MSG_LINE && msg_ok;
  assign msg_offset = HALF ? ~msg_y[2:1] : ~msg_y[1:0];
  assign msg_j      = 8'(msg_y[9:ROW_W]);
  assign msg_first  = msg_y == '0;
  assign msg_cuts   = !HALF || msg_y[0];
  assign msg_bad    = msg_bad_q;

  // The line checks are made as the message is taken, against the line in hand, which stays until
  // the message is used. They are data beside the message: an upset there drops the frame, or
  // passes a line only when the line was also wrong.
  assign fifo_y    = msg_data[9:0];
  assign fifo_slot = msg_data[SLOT_W+9:10];

  always_comb
    for (int r = 0; r < TILE_H; r++) msg_zero[r] = msg_y < 10'(TILE_H - 1 - r);

  // RING BUFFER TOP AND HOLDING STORE ADDRESS
  // Tile row 0 of a column with a stagger holds the first rows of a ring buffer and its last ones,
  // so its first rows wait in the holding store. Held row r of column group k is kept at word
  // {r + c, k}, with c placing the groups' 3, 2 and 1 quarters of h rows one after the other.
  logic                held_tile, row_held;
  logic [HOLD_W-1:0]   hold_row;
  logic [ROW_W:0]      stagger;

  assign held_tile = s.ring && s.j == '0 && s.cur_offset != '0 && s.virtual_line == '0;
  assign stagger   = (ROW_W+1)'(s.cur_offset) * (ROW_W+1)'(TILE_H / 4);
  assign row_held  = {1'b0, s.r} >= stagger;

  always_comb
    case (s.cur_offset)
      2'd1:    hold_row = HOLD_W'(s.r) - HOLD_W'(TILE_H / 4);
      2'd2:    hold_row = HOLD_W'(s.r) + HOLD_W'(TILE_H / 4);
      default: hold_row = HOLD_W'(s.r) + HOLD_W'(TILE_H / 2);
    endcase

  // CONTROL
  logic       drop_now;
  logic [1:0] head_fail, head_failed;
  logic [1:0] commit, take, alloc;

  assign drop_now = s.phase == PH_IDLE && s.frame_active && input_lost && !s.start;
  assign take     = wr_req_valid & wr_req_ready;

  always_comb begin
    logic             start_line;
    logic [1:0]       full_next;
    phase_t           phase_loop;
    logic [ROW_W-1:0] r_loop;
    logic             part_loop;

    n             = s;
    n.alloc_req   = 1'b0;
    n.publish_req = 1'b0;
    n.drop_req    = 1'b0;
    n.origin_req  = 1'b0;
    stage_re      = 1'b0;
    stage_addr    = {read_slot, tile_i[I_W-1:int'(HALF)]};
    above_next    = above_rows;
    p1_next       = '0;

    // read pipeline, whose last stage commits a tile
    n.last_row[0] = '0;
    for (int k = 1; k < 5; k++) n.last_row[k] = s.last_row[k-1];

    for (int q = 0; q < 2; q++) begin
      commit[q] = s.last_row[4][q];
      alloc[q]  = 1'b0;
      if (commit[q]) n.pending[q].cptr = s.pending[q].cptr + 1'b1;
      if (take[q]) n.pending[q].iptr = s.pending[q].iptr + 1'b1;
      if (wr_done[q]) n.pending[q].dptr = s.pending[q].dptr + 1'b1;
    end

    case (s.phase)
      PH_IDLE: begin
        if (drop_now) begin
          n.drop_req     = 1'b1;
          n.frame_active = 1'b0;
        end else if (s.msg_valid) begin
          n.msg_valid = 1'b0;
          if (msg_abort) begin
            if (s.frame_active) begin
              n.drop_req     = 1'b1;
              n.frame_active = 1'b0;
            end
          end else if (msg_line && !s.frame_active) begin
            if (msg_first && !input_lost) begin
              if (alloc_ok) n.buffer = alloc_buffer;
            end
          end else if (msg_line) begin
            if (msg_bad != '0 || msg_ring != s.ring) begin
              n.drop_req     = 1'b1;
              n.frame_active = 1'b0;
            end
          end
        end
      end

      PH_LINE: ;

      // Every allocated tile is held until the port takes its last word, so empty queues mean
      // the pipeline is empty too.
      PH_DRAIN: begin
        if (s.empty) begin
          n.phase        = PH_IDLE;
          n.frame_active = 1'b0;
          if (input_lost || s.spoiled) n.drop_req    = 1'b1;
          else                         n.publish_req = 1'b1;
        end
      end

      default: n.phase = PH_IDLE;
    endcase

    // Line start, flattened from the IDLE branch above (a held line message, no loss, and either the next
    // line of the frame or the first line with a free buffer). It is registered and acted on in the next
    // clock, while the message still holds.
    start_line = s.phase == PH_IDLE && s.msg_valid && msg_line && !input_lost &&
                 (s.frame_active ? msg_bad == '0 && msg_ring == s.ring
                                 : msg_first && alloc_ok && (!msg_ring || ring_ok));
    n.start    = start_line;

    // Tile loop, which moves only in PH_LINE
    if (s.go) begin
      stage_re = 1'b1;
      if (s.r == '0 && !held_tile) begin
        alloc[part] = 1'b1;
        n.pending[part].wptr = s.pending[part].wptr + 1'b1;
      end
      p1_next.valid = !held_tile;
      p1_next.part  = part;
      p1_next.entry = (s.r == '0) ? s.pending[part].wptr[1:0] : s.pending[part].wptr[1:0] - 2'd1;
      p1_next.row   = s.r;
      p1_next.zero  = !s.ring && (above_rows[s.r] || (int'(s.r) + int'(s.virtual_line) >= TILE_H));
      p1_next.hold_read  = s.ring && int'(s.r) + int'(s.virtual_line) >= TILE_H;
      p1_next.hold_write = held_tile && row_held;
      p1_next.hold_addr  = 9'({hold_row, s.k});
      p1_next.high  = HALF && tile_i[0];
      n.r           = s.r + 1'b1;
      n.line_end    = s.r == ROW_W'(TILE_H - 2) && s.k == '1;
      if (s.r == ROW_W'(TILE_H - 1)) begin
        if (!held_tile) n.last_row[0][part] = 1'b1;
        n.k      = s.k + 1'b1;
        n.parity = !s.parity;
        if (s.line_end) begin
          if (s.ending && int'(s.virtual_line) + STEP <= TILE_H - 1) begin
            n.virtual_line = s.virtual_line + ROW_W'(STEP);
            n.parity       = s.parity ^ (s.cur_offset == 2'd0);
            n.cur_slot     = s.cur_slot + SLOT_W'(STEP);
            n.cur_offset   = s.cur_offset - 1'b1;
            // The row below the last one is tile row 0 again in a ring buffer.
            if (s.cur_offset == 2'd0) n.j = s.ring ? 8'd0 : s.j + 1'b1;
            above_next = above_rows >> STEP;
          end else if (s.ending) begin
            n.phase = PH_DRAIN;
          end else begin
            n.phase = PH_IDLE;
          end
        end
      end
    end

    // Message register, refilled the clock after the held message is used. It follows the FIFO
    // head while it is empty, so only the valid bit waits for a message.
    msg_ready = !rst && !s.msg_valid && !s.start;
    if (msg_valid && msg_ready) n.msg_valid = 1'b1;

    // The loop's move is decided from the state before a line start, so the held message stays out
    // of it. A line's first tile waits one clock more.
    phase_loop  = n.phase;
    r_loop      = n.r;
    part_loop   = n.parity ^ (n.ring && n.j[0]);

    // A message spoiled while it was held is taken as an abort at the start too.
    if (s.start && !msg_ok) begin
      if (s.frame_active) begin
        n.drop_req     = 1'b1;
        n.frame_active = 1'b0;
      end
    end else if (s.start) begin
      if (!s.frame_active) begin
        n.alloc_req    = 1'b1;
        n.frame_active = 1'b1;
        n.spoiled      = 1'b0;
        n.ring         = msg_ring;
      end
      n.origin_req   = msg_ring && msg_origin;
      n.phase        = PH_LINE;
      n.cur_slot     = msg_slot;
      n.cur_offset   = msg_offset;
      n.j            = msg_j;
      n.odd          = msg_y[0];
      n.ending       = msg_last;
      n.virtual_line = '0;
      n.k            = '0;
      n.r            = '0;
      n.line_end     = 1'b0;
      n.parity       = msg_offset[0] ^ msg_j[0];
      above_next     = msg_zero;

      // An even symbology line completes no tile. The last one starts the virtual lines at the
      // next, odd line, which lies in the same tile row and offset group.
      if (!msg_cuts) begin
        if (msg_last) begin
          n.cur_slot     = msg_slot + 1'b1;
          n.virtual_line = ROW_W'(1);
          above_next     = msg_zero >> 1;
        end else begin
          n.phase = PH_IDLE;
        end
      end
    end

    // head reload and failed addresses
    for (int q = 0; q < 2; q++) begin
      n.head_stale[q] = take[q];
      if (take[q] && head_failed[q]) n.spoiled = 1'b1;
    end

    // The loop's next move is decided a clock ahead, from each queue's level and this clock's moves.
    for (int q = 0; q < 2; q++)
      full_next[q] = !wr_done[q] && (held[q] == 3'd4 || (held[q] == 3'd3 && alloc[q]));
    n.go    = !s.start && phase_loop == PH_LINE &&
              (r_loop != '0 || !full_next[part_loop]);
    n.empty = 1'b1;
    for (int q = 0; q < 2; q++)
      if (alloc[q] || !(held[q] == '0 || (held[q] == 3'd1 && wr_done[q]))) n.empty = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!s.msg_valid) begin
      msg_word  <= msg_data;
      msg_bad_q <= {fifo_y[4:0] != expect_y[4:0], fifo_y[9:5] != expect_y[9:5],
                    fifo_slot != s.cur_slot + 1'b1, 8'(fifo_y[9:ROW_W]) > 8'(LAST_TILE_ROW)};
    end
    above_rows <= above_next;
    if (s.start) frame_origin <= msg_y;
    p1 <= p1_next;
    p2 <= p1;
    p3 <= p2;
    p4 <= p3;
    p5 <= p4;
  end

  assign frame_alloc   = s.alloc_req;
  assign frame_buffer  = s.buffer;
  assign frame_ring    = s.ring;
  assign frame_origin_valid = s.origin_req;
  assign frame_publish = s.publish_req;
  assign frame_drop    = s.drop_req;

  // Staging is behind by more than the line in hand
  assign wr_urgent = {2{s.phase == PH_LINE && s.msg_valid}};

`ifndef SYNTHESIS
  // QUEUE CHECKS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!s.go || s.phase == PH_LINE)
        else $error("hmd_tiler: tile loop moves outside a line");
      assert (s.parity == (s.cur_offset[0] ^ s.k[0] ^ s.j[0]))
        else $error("hmd_tiler: part parity differs");
      assert (s.line_end == (s.r == ROW_W'(TILE_H - 1) && s.k == '1))
        else $error("hmd_tiler: line end flag differs");
      assert (!s.empty || (held[0] == '0 && held[1] == '0))
        else $error("hmd_tiler: empty flag set over a held tile");
      for (int q = 0; q < 2; q++)
        assert (held[q] <= 3'd4 && ready[q] <= held[q] && s.pending[q].wptr - s.pending[q].cptr <= held[q])
          else $error("hmd_tiler: queue %0d pointers out of order", q);
    end
`endif

  // DECODE
  // The (72,64) decode of hmd_secded_dec is split over two clocks to keep each short: the syndrome
  // is formed with the encoder's check bits and registered with the data, then the flagged bit is
  // flipped. The corrected word is registered before the zero rows and the symbology half are
  // selected.
  localparam int CHECKS = hmd_pkg::secded_checks(64);

  logic [71:0]       code, recoded;
  logic [63:0]       received, corrected, word;
  logic [CHECKS-1:0] syndrome;
  logic              odd;

  hmd_secded_enc #(.K(64)) u_check (.data(code[63:0]), .code(recoded));

  always_ff @(posedge clk) begin
    code     <= p1.hold_read ? hold_rdata : stage_data;
    received <= code[63:0];
    syndrome <= code[64 +: CHECKS] ^ recoded[64 +: CHECKS];
    odd      <= ^code;
    for (int d = 0; d < 64; d++)
      corrected[d] <= received[d] ^ (odd && syndrome == CHECKS'(hmd_pkg::secded_position(d)));
    if (p4.zero)              word <= '0;
    else if (HALF && p4.high) word <= {2{corrected[63:32]}};
    else if (HALF)            word <= {2{corrected[31:0]}};
    else                      word <= corrected;
    ecc_corrected     <= p3.valid && !p3.zero && odd;
    ecc_uncorrectable <= p3.valid && !p3.zero && !odd && syndrome != '0;
  end

  // HOLDING STORE
  // Read with staging, and written with the raw word that staging gave.
  assign hold_re    = s.go;
  assign hold_raddr = p1_next.hold_addr;
  assign hold_we    = p2.hold_write;
  assign hold_waddr = p2.hold_addr;
  assign hold_wdata = code;

  // TILE QUEUES, four tiles per part in distributed RAM
  // Tile word w sits in the low array for even w and the high one for odd w. A staging read gives two
  // words of a scene or sensor tile and one of a symbology tile.
  logic [3:0] queue_index;
  logic       queue_low, queue_high;

  assign queue_index = HALF ? 4'({p5.entry, p5.row[ROW_W-1:1]}) : 4'({p5.entry, p5.row[1:0]});
  assign queue_low   = !HALF || !p5.row[0];
  assign queue_high  = !HALF || p5.row[0];

  // TILE ADDRESSES
  // Each entry keeps its SDRAM address with even parity. An entry that fails is sent to the first
  // tile of the buffer in hand instead, which the frame rewrites or which is dropped with it, so no
  // other buffer is written, and the frame is marked to be dropped.
  logic [19:0] address_word, home_word;

  assign address_word = {^{tile_i[3:2], tile_row, tile_column}, tile_i[3:2], tile_row, tile_column};
  assign home_word    = {^row_base, 2'b00, row_base, 5'd0};

  for (genvar q = 0; q < 2; q++) begin : g_part
    logic [31:0] tiles_low [16];
    logic [31:0] tiles_high [16];
    logic [19:0] addresses [4];
    logic [19:0] head;
    logic [3:0]  read_index;

    always_ff @(posedge clk)
      if (p5.valid && p5.part == q[0]) begin
        if (queue_low)  tiles_low[queue_index]  <= word[31:0];
        if (queue_high) tiles_high[queue_index] <= word[63:32];
      end

    always_ff @(posedge clk)
      if (alloc[q]) addresses[s.pending[q].wptr[1:0]] <= address_word;

    // The head address is read, checked and registered with its parity a clock before the port may
    // take it. It is reloaded every clock, so a head register that fails holds the request back for
    // one clock only.
    logic [19:0] head_word;

    assign head         = addresses[s.pending[q].iptr[1:0]];
    assign head_fail[q] = ^head;

    always_ff @(posedge clk) begin
      head_word      <= head_fail[q] ? home_word : head;
      head_failed[q] <= head_fail[q];
    end

    assign read_index      = {s.pending[q].dptr[1:0], wr_word[q][2:1]};
    assign wr_data[q]      = wr_word[q][0] ? tiles_high[read_index] : tiles_low[read_index];
    assign wr_req_valid[q] = !rst && ready[q] != '0 && !s.head_stale[q] && !(^head_word);
    assign wr_req_addr[q]  = head_word[18:0];
  end

endmodule
