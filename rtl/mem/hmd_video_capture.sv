// Input port front end: format check, texel reduction and line staging in the source clock.
module hmd_video_capture #(
  parameter int LAYER    = 0,
  parameter int STAGE_AW = hmd_mem_pkg::staging_addr_bits(LAYER),
  parameter int MSG_W    = hmd_mem_pkg::line_msg_bits(LAYER) + 2
) (
  input  logic                clk,
  input  logic                rst,

  // PIXEL STREAM
  input  logic                pix_valid,
  input  logic                pix_de,
  input  logic                pix_hsync_n,
  input  logic                pix_vsync_n,
  input  logic [23:0]         pix_data,        // RGB888 for the scene, texel in the low bits otherwise
  input  logic                rx_locked,
  input  logic [9:0]          vlines,          // active lines per frame (TEST_VLINES)
  input  logic                loss_toggle,     // the clk_mem monitor saw a loss, synchronized
  input  logic                mem_reset,       // clk_mem reset, synchronized
  input  logic                ring_free,       // no ring buffer held, synchronized

  // STAGING, two tile rows of SECDED words
  output logic                stage_we,
  output logic [STAGE_AW-1:0] stage_addr,
  output logic [71:0]         stage_data,

  // LINE MESSAGES TO THE TILER
  output logic                msg_valid,
  input  logic                msg_ready,
  output logic [MSG_W:0]      msg_data,        // even parity over the message in the top bit

  output logic        lost,
  output logic        activity,        // toggles every 8 clocks while the clock runs
  output logic        mismatch
);

  import hmd_pkg::H_ACTIVE, hmd_pkg::H_TOTAL, hmd_pkg::H_SYNC;

  localparam logic [1:0] MSG_LINE  = 2'd1;
  localparam logic [1:0] MSG_ABORT = 2'd2;
  localparam int H_TIMEOUT = H_TOTAL + 64;
  localparam int TEXEL_W   = hmd_mem_pkg::texel_bits(LAYER);
  localparam int SLOT_W    = hmd_mem_pkg::slot_bits(LAYER);
  localparam int SHIFT     = hmd_mem_pkg::word_shift(LAYER);

  typedef struct packed {
    logic        hs_prev;
    logic        vs_prev;
    logic        de_prev;
    logic [10:0] h_count;          // clocks since the line boundary, so the sync width at its rise
    logic        h_synced;
    logic [10:0] de_x;
    logic        de_seen;
    logic        line_bad;
    logic [1:0]  bad_count;
    logic [1:0]  good_count;
    logic [9:0]  de_lines;
    logic        v_synced;
    logic        frame_bad;
    logic        lost;
    logic        loss_seen;        // last loss_toggle taken
    logic        writing;
    logic        ring;             // the frame is a ring buffer, started after a loss
    logic        ring_synced;      // its vertical sync has passed
    logic        origin_next;      // the next row stored is the ring's origin
    logic [9:0]  y;
    logic [SLOT_W-1:0] slot;
    logic        abort_pending;
    logic        msg_valid;
  } state_t;

  localparam state_t RESET_STATE = '{hs_prev: 1'b1, vs_prev: 1'b1, lost: 1'b1, default: '0};

  state_t s, n;
  logic   state_mismatch;

  hmd_tmr_reg #(.W($bits(state_t)), .INIT(RESET_STATE)) u_state (
    .clk, .rst, .en(1'b1), .d(n), .q(s), .mismatch(state_mismatch)
  );

  // The held message is data. Its parity is formed with it, so an upset while it waits is taken
  // by the tiler as an abort.
  logic [MSG_W:0] message_word;
  logic           message_load;
  logic [MSG_W-1:0] message_next;

  always_ff @(posedge clk)
    if (message_load) message_word <= {^message_next, message_next};

  assign lost      = s.lost;
  assign msg_valid = s.msg_valid;
  assign msg_data  = message_word;

  // CLOCK ACTIVITY
  // Free-running without reset so that the monitor in clk_mem sees it through a reset.
  logic [3:0] activity_count = '0;

  always_ff @(posedge clk) activity_count <= activity_count + 1'b1;

  assign activity = activity_count[3];

  // FORMAT AND FRAME CONTROL
  logic hs_fall, hs_rise, vs_fall, de_rise, de_fall, timeout, boundary, period_bad;
  logic y_last, lines_full, lines_exact, ring_allowed;

  // TEST_VLINES compares
  // TEST_VLINES changes only while the input is idle.
  assign y_last      = s.y == vlines - 1'b1;
  assign lines_full  = s.de_lines >= vlines;
  assign lines_exact = s.de_lines == vlines;

  // The ring layout needs an even number of tile rows of every layer.
  assign ring_allowed = vlines[3:0] == '0 && vlines != '0;

  always_comb begin
    logic       send;
    logic [MSG_W-1:0] message;
    logic       abort;
    logic       lose;

    hs_fall = pix_valid && s.hs_prev && !pix_hsync_n;
    hs_rise = pix_valid && !s.hs_prev && pix_hsync_n;
    vs_fall = pix_valid && s.vs_prev && !pix_vsync_n;
    de_rise = pix_valid && !s.de_prev && pix_de;
    de_fall = pix_valid && s.de_prev && !pix_de;
    timeout = pix_valid && !hs_fall && s.h_count == 11'(H_TIMEOUT);
    boundary = hs_fall || timeout;

    n       = s;
    send    = 1'b0;
    message = '0;
    abort   = 1'b0;
    message_load = 1'b0;
    message_next = '0;

    if (pix_valid) begin
      n.hs_prev = pix_hsync_n;
      n.vs_prev = pix_vsync_n;
      n.de_prev = pix_de;
      if (s.h_count != 11'(H_TIMEOUT)) n.h_count = s.h_count + 1'b1;
      if (pix_de && s.de_x != 11'h7ff) n.de_x = s.de_x + 1'b1;
    end

    // horizontal checks
    // A line that started at a sync fall has had the sync low since, so its width is h_count.
    if (hs_rise && s.h_synced && s.h_count != 11'(H_SYNC)) n.line_bad = 1'b1;
    if (de_rise) begin
      n.de_x = 11'd1;
      if (s.de_seen) n.line_bad = 1'b1;
      if (s.v_synced && lines_full) n.line_bad = 1'b1;
      n.de_seen = 1'b1;
      if (s.de_lines != 10'h3ff) n.de_lines = s.de_lines + 1'b1;
    end
    if (de_fall && s.de_x != 11'(H_ACTIVE)) n.line_bad = 1'b1;

    // end of a line period
    period_bad = n.line_bad || timeout || (s.h_synced && s.h_count != 11'(H_TOTAL));
    if (boundary) begin
      n.h_count  = 11'd1;
      n.h_synced = hs_fall;
      n.de_seen  = 1'b0;
      n.line_bad = 1'b0;
      if (s.h_synced || timeout) begin
        if (period_bad) begin
          if (s.bad_count != 2'd2) n.bad_count = s.bad_count + 1'b1;
          n.good_count = '0;
          abort = 1'b1;
        end else begin
          n.bad_count = '0;
          if (s.good_count != 2'd2) n.good_count = s.good_count + 1'b1;
        end
      end
    end
    // A stopped clock is seen only by the clk_mem monitor, which toggles its answer.
    lose = n.bad_count == 2'd2 || !rx_locked || loss_toggle != s.loss_seen || mem_reset;
    // The line count of the frame in hand is dropped too, because a loss late in a frame would
    // otherwise fail every line after the return up to the next vertical sync.
    if (lose) begin
      n.loss_seen  = loss_toggle;
      n.lost       = 1'b1;
      n.good_count = '0;
      n.v_synced   = 1'b0;
      n.de_lines   = '0;
      abort        = 1'b1;
    end

    // fast return: a lost port takes rows from the line after its second good one
    if (boundary && s.lost && !s.writing && n.good_count == 2'd2 && !lose && ring_allowed &&
        ring_free) begin
      n.lost        = 1'b0;
      n.writing     = 1'b1;
      n.ring        = 1'b1;
      n.ring_synced = 1'b0;
      n.origin_next = 1'b0;
      n.y           = '0;
      n.v_synced    = 1'b0;
      n.de_lines    = '0;
      n.frame_bad   = 1'b0;
    end

    // line stored
    if (de_fall && s.writing) begin
      if (n.line_bad) begin
        abort = 1'b1;
      end else begin
        send    = 1'b1;
        message = {s.ring, s.origin_next, MSG_LINE, y_last, s.slot, s.y};
        n.y     = s.y + 1'b1;
        n.slot  = s.slot + 1'b1;
        n.origin_next = 1'b0;
        if (y_last) n.writing = 1'b0;
      end
    end

    // frame start, a wrong line count in two frames running loses the input
    // The first vertical sync of a ring frame only marks its origin, because the rows before it
    // are the bottom of the source frame.
    if (vs_fall && s.writing && s.ring && !s.ring_synced) begin
      n.de_lines    = '0;
      n.v_synced    = 1'b1;
      n.ring_synced = 1'b1;
      n.origin_next = 1'b1;
    end else if (vs_fall) begin
      if (s.writing) abort = 1'b1;
      n.de_lines  = '0;
      n.v_synced  = 1'b1;
      n.frame_bad = s.v_synced && !lines_exact;
      if (n.frame_bad && s.frame_bad) n.lost = 1'b1;
      // A lost port needs its two good lines here too, so a sync after one good line is no return.
      if (rx_locked && n.h_synced && n.bad_count == '0 && !(n.frame_bad && s.frame_bad) &&
          (!s.lost || n.good_count == 2'd2)) begin
        n.lost    = 1'b0;
        n.writing = 1'b1;
        n.ring    = 1'b0;
        n.y       = '0;
      end
    end

    // messages, one held at a time
    if (s.msg_valid && msg_ready) n.msg_valid = 1'b0;
    if (abort && (s.writing || send)) begin
      n.writing       = 1'b0;
      n.abort_pending = 1'b1;
      send            = 1'b0;
    end
    if (send) begin
      if (n.msg_valid) begin
        n.writing       = 1'b0;
        n.abort_pending = 1'b1;
      end else begin
        n.msg_valid  = 1'b1;
        message_load = 1'b1;
        message_next = message;
      end
    end else if (s.abort_pending && !n.msg_valid) begin
      n.abort_pending = 1'b0;
      n.msg_valid     = 1'b1;
      message_load    = 1'b1;
      message_next    = {2'b00, MSG_ABORT, (MSG_W - 4)'(0)};
    end
  end

  // PIXELS TO STAGING
  // Texels are shifted in from the top, so the first texel of a word lands in its low bits. The
  // shift register holds pixel data only, and the word is written with the texel that completes it.
  logic [63-TEXEL_W:0] pixels;
  logic [TEXEL_W-1:0]  texel;
  logic [9:0]          x;
  logic                take;
  logic [63:0]         word_data;

  if (LAYER == 0) begin : g_rgb565
    assign texel = {pix_data[23:19], pix_data[15:10], pix_data[7:3]};
  end else begin : g_mono
    assign texel = pix_data[TEXEL_W-1:0];
  end

  assign x    = de_rise ? 10'd0 : s.de_x[9:0];
  assign take = pix_valid && pix_de && s.writing && (de_rise || s.de_x[10] == 1'b0);

  always_ff @(posedge clk)
    if (take) pixels <= {texel, pixels[63-TEXEL_W:TEXEL_W]};

  assign word_data  = {texel, pixels};
  assign stage_we   = take && x[SHIFT-1:0] == '1 && !rst;
  assign stage_addr = {s.slot, x[9:SHIFT]};
  assign mismatch   = state_mismatch;

  hmd_secded_enc #(.K(64)) u_encode (.data(word_data), .code(stage_data));

endmodule
