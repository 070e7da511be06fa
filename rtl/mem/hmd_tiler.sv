// Tiling back end: cuts completed staggered tiles from staging and queues their writes per part.
module hmd_tiler #(
  parameter int LAYER    = 0,
  parameter int STAGE_AW = hmd_mem_pkg::staging_addr_bits(LAYER),
  parameter int MSG_W    = hmd_mem_pkg::line_msg_bits(LAYER)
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

  // FRAME BUFFER MANAGER
  output logic                 frame_alloc,      // registered requests, applied a clock later
  output logic [1:0]           frame_buffer,
  input  logic                 alloc_ok,
  input  logic [1:0]           alloc_buffer,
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

  typedef enum logic [1:0] {PH_IDLE, PH_LINE, PH_DRAIN} phase_t;

  typedef struct packed {
    logic             valid;
    logic             part;
    logic [1:0]       entry;
    logic [ROW_W-1:0] row;
    logic             zero;
    logic             high;       // upper half of the staging word
  } stage_t;

  typedef struct packed {
    logic [2:0]      wptr;       // allocated
    logic [2:0]      cptr;       // all four rows written
    logic [2:0]      iptr;       // request taken by the port
    logic [2:0]      dptr;       // last word taken by the port
    logic [2:0]      held;       // wptr - dptr
    logic [2:0]      ready;      // cptr - iptr
    logic [3:0][18:0] addr;
  } pending_t;

  typedef struct packed {
    logic        msg_valid;
    logic [MSG_W-1:0] msg_data;
    logic [7:0]  msg_j;        // tile row the line completes
    logic [TILE_H-1:0] msg_zero; // tile rows above the source
    logic        msg_first;    // line 0
    logic        msg_cuts;     // the line completes tiles
    logic        msg_odd;      // parity error, the message is taken as an abort
    logic [3:0]  msg_bad;      // not the line after the last one taken: line low and high bits, slot, tile row
    phase_t      phase;
    logic        frame_active;
    logic [1:0]  buffer;
    logic [9:0]  expect_y;
    logic [SLOT_W-1:0] cur_slot;
    logic [1:0]  cur_offset;
    logic        cur_j_odd;    // low bit of the tile row the line completes
    logic [11:0] row_base;     // first SDRAM row of the buffer
    logic [11:0] cur_row;      // SDRAM row of that tile row
    logic [11:0] next_row;     // cur_row + 1, taken by a virtual line that moves to the next tile row
    logic [TILE_H-1:0] zero_rows;
    logic [TILE_H-1:0] above_rows; // rows above the source, the rest of zero_rows lie below the last line
    logic        ending;
    logic        start;        // start the line of the held message, decided a clock before
    logic [ROW_W-1:0] virtual_line; // lines past the last one, to complete the bottom tiles
    logic [K_W-1:0] k;
    logic [ROW_W-1:0] r;
    logic        line_end;     // last row of the last tile column
    logic        parity;       // part of the tile in hand at row 0: cur_offset[0] ^ k[0] ^ cur_j_odd
    logic        tile_part;
    logic [1:0]  tile_entry;
    stage_t      p1, p2, p3, p4;
    pending_t [1:0] pending;
    logic [1:0]  full;
    logic [1:0]  requesting;
    logic        settled;      // no tile in the pipeline or the queues
    logic        go;           // the tile loop moves this clock
    logic        alloc_req;
    logic        publish_req;
    logic        drop_req;
  } state_t;

  state_t s, n;

  hmd_tmr_reg #(.W($bits(state_t))) u_state (
    .clk, .rst, .en(1'b1), .d(n), .q(s), .mismatch
  );

  // CURRENT TILE
  logic [I_W-1:0]    tile_i;
  logic [4:0]        tile_column;
  logic              part;
  logic [SLOT_W-1:0] read_slot;

  assign tile_i    = {s.k, s.cur_offset};
  assign part      = (s.r == '0) ? s.parity : s.tile_part;
  assign read_slot = s.cur_slot - SLOT_W'(TILE_H - 1) + SLOT_W'(s.r);

  if (LAYER == 0) begin : g_scene_column
    assign tile_column = {tile_i[7:4], tile_i[1]};
  end else begin : g_column
    assign tile_column = {1'b0, tile_i[6:4], tile_i[1]};
  end

  // MESSAGE FIELDS
  logic [1:0]        msg_kind;
  logic              msg_last;
  logic [SLOT_W-1:0] msg_slot;
  logic [9:0]        msg_y;
  logic [1:0]        msg_offset;
  logic [11:0]       new_row_base, line_row_base, line_row;

  logic msg_abort, msg_line;

  assign {msg_kind, msg_last, msg_slot, msg_y} = s.msg_data;
  assign msg_abort = msg_kind == MSG_ABORT || s.msg_odd;
  assign msg_line  = msg_kind == MSG_LINE && !s.msg_odd;
  assign msg_offset = HALF ? ~msg_y[2:1] : ~msg_y[1:0];

  always_comb
    case (s.buffer)
      2'd1:    new_row_base = 12'(hmd_mem_pkg::row_base(LAYER) + LAST_TILE_ROW + 1);
      2'd2:    new_row_base = 12'(hmd_mem_pkg::row_base(LAYER) + 2 * (LAST_TILE_ROW + 1));
      default: new_row_base = 12'(hmd_mem_pkg::row_base(LAYER));
    endcase

  // The first line of a frame takes the new buffer's rows.
  assign line_row_base = s.frame_active ? s.row_base : new_row_base;
  assign line_row      = line_row_base + 12'(s.msg_j);

  // CONTROL
  logic drop_now;

  assign drop_now = s.phase == PH_IDLE && s.frame_active && input_lost && !s.start;

  always_comb begin
    logic       start_line;
    logic [1:0] commit, take, alloc;

    n             = s;
    n.alloc_req   = 1'b0;
    n.publish_req = 1'b0;
    n.drop_req    = 1'b0;
    stage_re      = 1'b0;
    stage_addr    = {read_slot, tile_i[I_W-1:int'(HALF)]};

    // read pipeline
    n.p1       = '0;
    n.p2       = s.p1;
    n.p3       = s.p2;
    n.p4       = s.p3;

    for (int q = 0; q < 2; q++) begin
      commit[q] = s.p4.valid && s.p4.part == q[0] && s.p4.row == ROW_W'(TILE_H - 1);
      take[q]   = wr_req_valid[q] && wr_req_ready[q];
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
            if (s.msg_first && !input_lost) begin
              if (alloc_ok) n.buffer = alloc_buffer;
            end
          end else if (msg_line) begin
            if (s.msg_bad != '0) begin
              n.drop_req     = 1'b1;
              n.frame_active = 1'b0;
            end
          end
        end
      end

      PH_LINE: ;

      PH_DRAIN: begin
        if (s.settled) begin
          n.phase        = PH_IDLE;
          n.frame_active = 1'b0;
          if (input_lost) n.drop_req    = 1'b1;
          else            n.publish_req = 1'b1;
        end
      end

      default: n.phase = PH_IDLE;
    endcase

    // Line start, flattened from the IDLE branch above (a held line message, no loss, and either the next
    // line of the frame or the first line with a free buffer). It is registered and acted on in the next
    // clock, while the message fields still hold.
    start_line = s.phase == PH_IDLE && s.msg_valid && msg_line && !input_lost &&
                 (s.frame_active ? s.msg_bad == '0 : s.msg_first && alloc_ok);
    n.start    = start_line;

    // Tile loop, which moves only in PH_LINE
    if (s.go) begin
      stage_re = 1'b1;
      if (s.r == '0) begin
        alloc[part]  = 1'b1;
        n.tile_part  = part;
        n.tile_entry = s.pending[part].wptr[1:0];
        n.pending[part].wptr = s.pending[part].wptr + 1'b1;
        n.pending[part].addr[s.pending[part].wptr[1:0]] = {tile_i[3:2], s.cur_row, tile_column};
      end
      n.p1.valid = 1'b1;
      n.p1.part  = part;
      n.p1.entry = (s.r == '0) ? s.pending[part].wptr[1:0] : s.tile_entry;
      n.p1.row   = s.r;
      n.p1.zero  = s.zero_rows[s.r];
      n.p1.high  = HALF && tile_i[0];
      n.r        = s.r + 1'b1;
      n.line_end = s.r == ROW_W'(TILE_H - 2) && s.k == '1;
      if (s.r == ROW_W'(TILE_H - 1)) begin
        n.k      = s.k + 1'b1;
        n.parity = !s.parity;
        if (s.line_end) begin
          if (s.ending && int'(s.virtual_line) + STEP <= TILE_H - 1) begin
            n.virtual_line = s.virtual_line + ROW_W'(STEP);
            n.parity       = s.parity ^ (s.cur_offset == 2'd0);
            n.cur_slot     = s.cur_slot + SLOT_W'(STEP);
            n.cur_offset   = s.cur_offset - 1'b1;
            if (s.cur_offset == 2'd0) begin
              n.cur_j_odd = !s.cur_j_odd;
              n.cur_row   = s.next_row;
            end
            n.above_rows = s.above_rows >> STEP;
            for (int r = 0; r < TILE_H; r++)
              n.zero_rows[r] = n.above_rows[r] || (r + int'(s.virtual_line) + STEP >= TILE_H);
          end else if (s.ending) begin
            n.phase = PH_DRAIN;
          end else begin
            n.phase = PH_IDLE;
          end
        end
      end
    end

    // The successor row follows a clock behind, which is in time because a line takes over 256 clocks.
    n.next_row = s.cur_row + 1'b1;

    // Message register, refilled the clock after the held message is used. Its fields follow the FIFO head
    // while it is empty, so only the valid bit waits for a message.
    msg_ready = !rst && !s.msg_valid && !s.start;
    if (msg_valid && msg_ready) n.msg_valid = 1'b1;
    if (!s.msg_valid) begin
      n.msg_data  = msg_data[MSG_W-1:0];
      n.msg_odd   = ^msg_data;
      n.msg_j     = 8'(msg_data[9:ROW_W]);
      n.msg_first = msg_data[9:0] == '0;
      n.msg_cuts  = !HALF || msg_data[0];
      // Line checks against the line in hand, which stays until this message is used.
      // Each check is kept apart and combined where the message is used, to keep the FIFO read short.
      n.msg_bad   = {msg_data[4:0] != s.expect_y[4:0], msg_data[9:5] != s.expect_y[9:5],
                     msg_data[SLOT_W+9:10] != s.cur_slot + 1'b1, 8'(msg_data[9:ROW_W]) > 8'(LAST_TILE_ROW)};
      for (int r = 0; r < TILE_H; r++) n.msg_zero[r] = msg_data[9:0] < 10'(TILE_H - 1 - r);
    end

    if (s.start) begin
      if (!s.frame_active) begin
        n.alloc_req    = 1'b1;
        n.frame_active = 1'b1;
        n.row_base     = new_row_base;
      end
      n.phase        = PH_LINE;
      n.cur_slot     = msg_slot;
      n.cur_offset   = msg_offset;
      n.cur_j_odd    = s.msg_j[0];
      n.parity       = msg_offset[0] ^ s.msg_j[0];
      n.cur_row      = line_row;
      n.line_end     = 1'b0;
      n.zero_rows    = s.msg_zero;
      n.above_rows   = s.msg_zero;
      n.expect_y     = msg_y + 1'b1;
      n.ending       = msg_last;
      n.virtual_line = '0;
      n.k            = '0;
      n.r            = '0;

      // An even symbology line completes no tile. The last one starts the virtual lines at the
      // next, odd line, which lies in the same tile row and offset group.
      if (!s.msg_cuts) begin
        if (msg_last) begin
          n.cur_slot     = msg_slot + 1'b1;
          n.virtual_line = ROW_W'(1);
          n.above_rows   = s.msg_zero >> 1;
          for (int r = 0; r < TILE_H; r++)
            n.zero_rows[r] = n.above_rows[r] || r == TILE_H - 1;
        end else begin
          n.phase = PH_IDLE;
        end
      end
    end

    // queue levels and their flags, predicted from this clock's moves to keep the flags shallow
    for (int q = 0; q < 2; q++) begin
      n.pending[q].held  = s.pending[q].held + 3'(alloc[q]) - 3'(wr_done[q]);
      n.pending[q].ready = s.pending[q].ready + 3'(commit[q]) - 3'(take[q]);
      n.full[q]       = !wr_done[q] && (s.pending[q].held == 3'd4 || (s.pending[q].held == 3'd3 && alloc[q]));
      n.requesting[q] = commit[q] || s.pending[q].ready >= 3'd2 || (s.pending[q].ready == 3'd1 && !take[q]);
    end
    n.go = n.phase == PH_LINE && (n.r != '0 || !n.full[n.parity]);
    n.settled = s.phase != PH_LINE && !s.p1.valid && !s.p2.valid && !s.p3.valid &&
                (s.pending[0].held == '0 || (s.pending[0].held == 3'd1 && wr_done[0])) &&
                (s.pending[1].held == '0 || (s.pending[1].held == 3'd1 && wr_done[1]));
  end

  assign frame_alloc   = s.alloc_req;
  assign frame_buffer  = s.buffer;
  assign frame_publish = s.publish_req;
  assign frame_drop    = s.drop_req;

  // Staging is behind by more than the line in hand
  assign wr_urgent = {2{s.phase == PH_LINE && s.msg_valid}};

`ifndef SYNTHESIS
  // PREDICTION CHECKS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(s.go && s.line_end && s.ending && s.cur_offset == 2'd0) || s.next_row == s.cur_row + 1'b1)
        else $error("hmd_tiler: successor row not ready");
      assert (s.parity == (s.cur_offset[0] ^ s.k[0] ^ s.cur_j_odd))
        else $error("hmd_tiler: part parity differs");
      assert (!s.go || s.phase == PH_LINE)
        else $error("hmd_tiler: tile loop moves outside a line");
      assert (s.line_end == (s.r == ROW_W'(TILE_H - 1) && s.k == '1))
        else $error("hmd_tiler: line end flag differs");
      assert (s.phase != PH_LINE || (s.cur_row[0] ^ s.row_base[0]) == s.cur_j_odd)
        else $error("hmd_tiler: line row differs");
    end
`endif

  // DECODE
  // The corrected word is registered before the zero rows and the symbology half are selected, which
  // keeps the decode alone in its clock.
  logic [71:0] code;
  logic [63:0] decoded, corrected, word;
  logic        single_err, double_err;

  hmd_secded_dec #(.K(64)) u_decode (.code, .data(decoded), .single_err, .double_err);

  always_ff @(posedge clk) begin
    code              <= stage_data;
    corrected         <= decoded;
    if (s.p3.zero)                word <= '0;
    else if (HALF && s.p3.high)   word <= {2{corrected[63:32]}};
    else if (HALF)                word <= {2{corrected[31:0]}};
    else                          word <= corrected;
    ecc_corrected     <= s.p2.valid && !s.p2.zero && single_err;
    ecc_uncorrectable <= s.p2.valid && !s.p2.zero && double_err;
  end

  // TILE QUEUES, four tiles per part in distributed RAM
  // Tile word w sits in the low array for even w and the high one for odd w. A staging read gives two
  // words of a scene or sensor tile and one of a symbology tile.
  logic [3:0] queue_index;
  logic       queue_low, queue_high;

  assign queue_index = HALF ? 4'({s.p4.entry, s.p4.row[ROW_W-1:1]}) : 4'({s.p4.entry, s.p4.row[1:0]});
  assign queue_low   = !HALF || !s.p4.row[0];
  assign queue_high  = !HALF || s.p4.row[0];

  for (genvar q = 0; q < 2; q++) begin : g_part
    logic [31:0] tiles_low [16];
    logic [31:0] tiles_high [16];
    logic [3:0]  read_index;

    always_ff @(posedge clk)
      if (s.p4.valid && s.p4.part == q[0]) begin
        if (queue_low)  tiles_low[queue_index]  <= word[31:0];
        if (queue_high) tiles_high[queue_index] <= word[63:32];
      end

    assign read_index      = {s.pending[q].dptr[1:0], wr_word[q][2:1]};
    assign wr_data[q]      = wr_word[q][0] ? tiles_high[read_index] : tiles_low[read_index];
    assign wr_req_valid[q] = !rst && s.requesting[q];
    assign wr_req_addr[q]  = s.pending[q].addr[s.pending[q].iptr[1:0]];
  end

endmodule
