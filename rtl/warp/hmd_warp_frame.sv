// Frame control: buffer and settings latch, tag sweeps, warm-up, line schedule, pose age mask and line table.
module hmd_warp_frame
  import hmd_warp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [9:0]            active_lines,
  input  logic [9:0]            scan_line,
  input  logic                  scan_frame,

  output logic                  latch_req,
  input  logic                  latch_ack,
  input  logic [2:0][1:0]       latch_buffer,
  input  logic [2:0]            latch_live,
  input  logic [2:0]            layer_live,   // port good and a buffer published, synchronized
  output logic [2:0]            sweep_start,
  input  logic [2:0]            sweep_busy,
  output logic [2:0][1:0]       frame_buffer,
  output logic [2:0]            frame_live,

  // settings as written, and as latched for the frame
  input  logic                  run,          // CONTROL bit 0
  input  logic [3:0][2:0]       layer_ctrl,
  input  logic [3:0][8:0]       alpha,
  input  logic [3:0][2:0][8:0]  tint,
  input  logic [15:0]           proj_f,
  input  logic signed [17:0]    proj_cx,
  input  logic signed [17:0]    proj_cy,
  output logic                  frame_run,
  output logic [3:0][2:0]       frame_ctrl,
  output logic [3:0][8:0]       frame_alpha,
  output logic [3:0][2:0][8:0]  frame_tint,
  output logic [15:0]           frame_proj_f,
  output logic signed [17:0]    frame_proj_cx,
  output logic signed [17:0]    frame_proj_cy,

  input  logic [8:0][17:0]      pose,
  input  logic [7:0]            pose_serial,
  input  logic [AGE_W-1:0]      pose_age,

  input  logic [1:0]            eye_ready,    // each eye can take a new line
  output logic                  node_start,
  output logic                  node_warm,    // a warm-up line: tags only, no pixels
  output logic [9:0]            node_line,
  output logic                  node_parity,
  output logic [8:0][17:0]      line_pose,
  output line_info_t [3:0]      line_table,

  output logic signed [10:0]    scan_rel,     // scan line counted from the next frame in blanking
  output logic                  scan_parity,

  output logic                  sched_valid,
  output logic [9:0]            sched_line,
  output logic [7:0]            sched_serial,
  output logic                  sched_world_masked,
  output logic [3:0]            sched_layer_mask,
  output logic                  mismatch
);

  localparam int BLANK = hmd_pkg::V_BLANK;

  // SCAN POSITION
  logic [9:0] scan_prev;
  logic       scan_frame_prev;
  logic [3:0] scan_mismatch;

  always_ff @(posedge clk) begin
    scan_prev       <= scan_line;
    scan_frame_prev <= scan_frame;
    scan_rel        <= scan_line >= active_lines
                       ? 11'(scan_line) - 11'(active_lines) - 11'(BLANK)
                       : 11'(scan_line);
  end

  hmd_tmr_reg #(.W(1)) u_scan_parity (
    .clk, .rst, .en(scan_line < scan_prev), .d(!scan_parity), .q(scan_parity),
    .mismatch(scan_mismatch[0])
  );

  // FRAME SEQUENCE
  typedef enum logic [2:0] {IDLE, WAIT_ACK, SWEEP, WARM, WAIT_START, RUN} phase_t;

  typedef struct packed {
    phase_t         phase;
    logic           armed;
    logic           req;
    logic           latched;
    logic           parity;
    logic [1:0]     wait_count;
    logic [9:0]     next_line;
    logic [2:0][1:0] buffer;
    logic [2:0]     live;
    logic [2:0]     stuck;
    logic [2:0]     known;
  } frame_t;

  frame_t     state, next;
  logic       ack;
  logic [2:0] ready;
  logic       ready_mismatch;

  hmd_sync2_tmr #(.W(1)) u_ack_sync (.clk, .d(latch_ack), .q(ack), .mismatch(scan_mismatch[3]));

  // The latched live flag stays up after the answer, and rises after it when the buffer latched
  // for a returning layer is published. Only its synchronized copy is taken, at the answer and in
  // the three clocks after it, because the chains of the flag and of the answer may resolve a
  // clock apart.
  hmd_sync2_tmr #(.W(3)) u_ready_sync (.clk, .d(latch_live), .q(ready), .mismatch(ready_mismatch));

  // Armed out of reset, so the first blanking after reset already latches.
  localparam frame_t FRAME_INIT = '{phase: IDLE, armed: 1'b1, default: '0};

  hmd_tmr_reg #(.W($bits(frame_t)), .INIT(FRAME_INIT)) u_state (
    .clk, .rst, .en(1'b1), .d(next), .q(state), .mismatch(scan_mismatch[1])
  );

  logic [9:0] latch_at, start_at;
  logic       latch_window, start_line, blank_before_latch;
  always_ff @(posedge clk) begin
    latch_at     <= active_lines + 10'(BLANK - LATCH_LEAD);
    start_at     <= active_lines + 10'(BLANK - START_LEAD);
    latch_window <= scan_line >= latch_at && scan_line < start_at;
    blank_before_latch <= scan_line >= active_lines && scan_line < latch_at;
    start_line   <= scan_line == start_at;
  end

  // POSE AGE AT EMISSION
  function automatic logic [AGE_W+1:0] line_time(input logic [4:0] lines);
    logic [AGE_W+1:0] sum;
    sum = '0;
    for (int b = 0; b < 12; b++)
      if (((LINE_CLOCKS >> b) & 1) != 0) sum = sum + ((AGE_W+2)'(lines) << b);
    return sum;
  endfunction

  logic signed [11:0] lines_ahead;
  logic [4:0]         ahead_clamped;
  logic [AGE_W+1:0]   emission_time, emission_age;
  logic               age_limit;

  always_ff @(posedge clk) begin
    lines_ahead   <= 12'(state.next_line) - 12'(scan_rel) + 12'sd1;
    ahead_clamped <= lines_ahead < 0 ? 5'd0 : lines_ahead > 12'sd31 ? 5'd31 : 5'(lines_ahead);
    emission_time <= line_time(ahead_clamped) + (AGE_W+2)'(AGE_MARGIN);
    emission_age  <= (AGE_W+2)'(pose_age) + emission_time;
    age_limit     <= emission_age >= (AGE_W+2)'(POSE_AGE_LIMIT);
  end

  // NODE START
  // Line decisions are registered and act only once the line number has been
  // steady for six clocks, which also lets the age pipeline see it.
  logic late, start_ok, in_frame, go, skip, warm_go;
  logic [5:0] recent;

  always_ff @(posedge clk) begin
    late     <= state.parity == scan_parity && scan_line >= state.next_line;
    start_ok <= state.next_line == '0
                || $signed({2'b0, state.next_line}) <= 12'(scan_rel) + 12'sd4;
    in_frame <= state.phase == RUN && state.next_line < active_lines && frame_run;
  end

  logic ready_q;
  always_ff @(posedge clk) ready_q <= &eye_ready;

  assign go   = in_frame && state.phase == RUN && !late && start_ok && ready_q
                && recent == '0;
  assign skip = in_frame && state.phase == RUN && late && recent == '0;

  // WARM-UP
  // After the sweeps the lines 0 to 3 of the coming frame are started with the current pose as
  // warm-up lines, whose fragments only look up and fetch tiles. They use next_line as their
  // count, which line 0 resets.
  localparam int WARM_LINES = 4;

  assign warm_go = state.phase == WARM && state.next_line < 10'(WARM_LINES)
                   && state.next_line < active_lines && frame_run && ready_q && recent == '0;

  logic [2:0] changed, sweep_now;

  // The sweep request leaves with the new buffer index, one clock after the latch answer, because
  // the cache takes the index of its tags in the clock of the request.
  always_ff @(posedge clk) sweep_start <= rst ? '0 : sweep_now;

  always_comb begin
    next        = state;
    sweep_now   = '0;
    changed     = '0;
    // A layer masked in the last frame may come back in the buffer index it had before, so its
    // tags are swept as for a new index.
    for (int l = 0; l < 3; l++)
      changed[l] = !state.known[l] || state.buffer[l] != latch_buffer[l] || !state.live[l];

    // A layer lost or reset on the memory side is masked from the next line started. Between the
    // warm-up and the next latch it follows the ready level, so a layer latched early is shown
    // from the next line started after its buffer is published.
    next.live = state.live & layer_live;
    if (state.latched && state.phase inside {IDLE, WAIT_START, RUN}) next.live = ready & layer_live;

    // Blanking ahead of the latch arms it too, because a clk_pix reset restarts scanout there
    // without a frame start, and the frame after it would otherwise be lost.
    if (scan_frame != scan_frame_prev || blank_before_latch) next.armed = 1'b1;

    unique case (state.phase)
      WAIT_ACK: if (ack == state.req) begin
        next.latched = 1'b1;
        next.buffer  = latch_buffer;
        next.live    = ready & layer_live;
        next.known   = 3'b111;
        sweep_now    = changed;
        next.wait_count = 2'd3;
        next.phase   = SWEEP;
      end
      SWEEP: begin
        if (state.wait_count != 0) begin
          next.wait_count = state.wait_count - 1'b1;
          next.live       = ready & layer_live;
        end else if (!(|sweep_busy)) begin
          next.phase     = WARM;
          next.next_line = '0;
        end
      end
      WARM: begin
        if (warm_go) next.next_line = state.next_line + 1'b1;
        else if (state.next_line >= 10'(WARM_LINES) || state.next_line >= active_lines)
          next.phase = WAIT_START;
      end
      RUN: begin
        if (go || skip) next.next_line = state.next_line + 1'b1;
      end
      default: ;
    endcase

    // Latch at a fixed blanking line, abandoning whatever of the old frame is left.
    // Up to the start line a late latch is still taken, so a reset there loses no frame.
    if (latch_window && state.armed && state.phase inside {IDLE, RUN}) begin
      next.armed   = 1'b0;
      next.latched = 1'b0;
      next.stuck   = '0;
      next.phase   = WAIT_ACK;
      // A request still open, after a reset of this side alone, is answered as a new one.
      if (ack == state.req) next.req = !state.req;
    end

    // Line 0 starts at a fixed line whatever the latch and sweeps have reached.
    if (start_line && state.phase inside {WAIT_ACK, SWEEP, WARM, WAIT_START}) begin
      next.phase     = RUN;
      next.next_line = '0;
      next.parity    = !scan_parity;
      if (state.phase == WAIT_ACK) next.latched = 1'b0;
      if (state.phase == SWEEP)    next.stuck   = sweep_busy;
    end
  end

  // SETTINGS OF THE FRAME
  // The blend and projection registers are copied at the latch, so a frame and its warm-up
  // use one set of them whenever the host writes. The copy of run also goes to the scanout, so
  // the panels show exactly the frames whose lines are started.
  typedef struct packed {
    logic                 run;
    logic [3:0][2:0]      ctrl;
    logic [3:0][8:0]      alpha;
    logic [3:0][2:0][8:0] tint;
    logic [15:0]          proj_f;
    logic [17:0]          proj_cx;
    logic [17:0]          proj_cy;
  } settings_t;

  localparam settings_t SETTINGS_INIT = '{
    run: 1'b0, ctrl: {3'h0, 3'h0, 3'h0, 3'h3}, alpha: {4{9'd256}}, tint: {12{9'd256}},
    proj_f: 16'h4000, proj_cx: 18'(512 * 64), proj_cy: 18'(384 * 64)};

  settings_t settings, written;
  logic      latch_now;

  assign latch_now = latch_window && state.armed && state.phase inside {IDLE, RUN};
  assign written   = '{run: run, ctrl: layer_ctrl, alpha: alpha, tint: tint, proj_f: proj_f,
                       proj_cx: proj_cx, proj_cy: proj_cy};

  hmd_tmr_reg #(.W($bits(settings_t)), .INIT(SETTINGS_INIT)) u_settings (
    .clk, .rst, .en(latch_now), .d(written), .q(settings), .mismatch(scan_mismatch[2])
  );

  assign frame_run     = settings.run;
  assign frame_ctrl    = settings.ctrl;
  assign frame_alpha   = settings.alpha;
  assign frame_tint    = settings.tint;
  assign frame_proj_f  = settings.proj_f;
  assign frame_proj_cx = settings.proj_cx;
  assign frame_proj_cy = settings.proj_cy;

  assign latch_req    = state.req;
  assign frame_buffer = state.buffer;
  assign frame_live   = state.live & {3{state.latched}} & ~state.stuck;

  // LINE TABLE
  line_info_t info;

  always_comb begin
    // Warm-up lines emit nothing, so the pose age does not mask them.
    info.serial       = pose_serial;
    info.world_masked = age_limit && state.phase != WARM;
    for (int l = 0; l < 3; l++) begin
      info.world[l]      = frame_ctrl[l][1];
      info.layer_mask[l] = !frame_live[l] || (frame_ctrl[l][1] && info.world_masked);
    end
    info.layer_mask[3] = 1'b0;
    for (int l = 0; l < 4; l++)
      info.active[l] = frame_ctrl[l][0] && BUILT_LAYERS[l] && !info.layer_mask[l];
  end

  always_ff @(posedge clk) begin
    node_start  <= go || warm_go;
    node_warm   <= warm_go;
    sched_valid <= go;
    recent      <= {recent[4:0], next.next_line != state.next_line};
    if (go || warm_go) begin
      node_line                       <= state.next_line;
      node_parity                     <= warm_go ? !scan_parity : state.parity;
      line_pose                       <= pose;
      line_table[state.next_line[1:0]] <= info;
    end
    if (go) begin
      sched_line                      <= state.next_line;
      sched_serial                    <= info.serial;
      sched_world_masked              <= info.world_masked;
      sched_layer_mask                <= info.layer_mask;
    end
    if (rst) begin
      node_start  <= 1'b0;
      node_warm   <= 1'b0;
      sched_valid <= 1'b0;
      recent      <= '0;
    end
  end

  assign mismatch = |scan_mismatch || ready_mismatch;

endmodule
