// Scanout of both eyes: timing, line buffers, underrun counts and the crossings to clk_warp.
module hmd_scanout (
  // WARP SIDE (clk_warp)
  input  logic        clk_warp,
  input  logic        warp_rst,         // clk_warp reset, joined with the clk_pix reset
  input  logic [9:0]  test_vlines,
  input  logic        run,              // CONTROL bit 0 as latched by the warp for its frame
  input  logic        lb_we [2],
  input  logic [1:0]  lb_slot [2],
  input  logic [9:0]  lb_x [2],
  input  logic [23:0] lb_rgb [2],
  input  logic        lb_done [2],
  input  logic [9:0]  lb_line [2],
  output logic [9:0]  scan_line,
  output logic        scan_frame,
  output logic [15:0] underrun_count [2],
  output logic        tmr_mismatch_warp,
  // PANEL SIDE (clk_pix)
  input  logic        clk_pix,
  input  logic        pix_rst,          // clk_pix reset alone
  input  logic        read_rst,         // clk_pix reset joined with the clk_warp reset
  input  logic        count_rst,        // board reset alone, for the underrun counts
  output logic [23:0] panel_rgb [2],
  output logic        panel_de,
  output logic        panel_hsync_n,
  output logic        panel_vsync_n,
  output logic        frame_toggle,
  output logic        tmr_mismatch
);

  // TIMING
  logic [9:0]  active_lines, v, v_active;
  logic [10:0] h;
  logic        de, hsync_n, vsync_n, line_start, frame_start, timing_mismatch, vlines_mismatch;

  hmd_word_sync #(.W(10), .INIT(10'd768)) vlines_sync (
    .clk(clk_pix), .rst(pix_rst), .d(test_vlines), .q(active_lines), .mismatch(vlines_mismatch)
  );

  hmd_timing_gen timing (
    .clk(clk_pix), .rst(pix_rst), .active_lines, .h, .v, .v_active, .de, .hsync_n, .vsync_n,
    .line_start, .frame_start, .tmr_mismatch(timing_mismatch)
  );

  // RUN
  // The warp latches CONTROL.run at line 770, or later up to line 803 after a clk_warp reset, and
  // starts no line of that frame while it is 0. Its copy is taken here at the frame start, so the
  // panels are black and no underrun is counted in exactly those frames.
  logic run_pix, run_frame, line_rst, run_mismatch, run_sync_mismatch;

  assign line_rst = pix_rst || read_rst;

  hmd_sync2_tmr #(.W(1)) run_sync (.clk(clk_pix), .d(run), .q(run_pix), .mismatch(run_sync_mismatch));

  hmd_tmr_reg #(.W(1)) run_reg (
    .clk(clk_pix), .rst(pix_rst), .en(frame_start), .d(run_pix),
    .q(run_frame), .mismatch(run_mismatch)
  );

  // WARP RESTART
  // After a reset of either side no underrun is counted until a line arrives complete, or at most
  // until the second frame start. A clk_warp reset late in blanking can cost the warp the next
  // frame, so the excuse cannot end at a fixed line.
  typedef struct packed {
    logic waiting;
    logic frame_seen;
  } restart_t;

  restart_t restart, restart_next;
  logic     line_arrived, excused, restart_mismatch;

  always_comb begin
    restart_next = restart;
    if (line_arrived) restart_next = '0;
    else if (frame_start && restart.waiting) begin
      restart_next.waiting    = !restart.frame_seen;
      restart_next.frame_seen = 1'b1;
    end
  end

  hmd_tmr_reg #(.W($bits(restart_t)), .INIT(restart_t'(2'b10))) restart_reg (
    .clk(clk_pix), .rst(line_rst), .en(1'b1), .d(restart_next), .q(restart),
    .mismatch(restart_mismatch)
  );

  // The first line that arrives ends the excuse for the other eye's line as well.
  assign excused = restart.waiting && !line_arrived;

  // LINE BUFFERS
  logic [23:0] line_rgb [2];
  logic        line_ready [2];
  logic        underrun [2];
  logic [1:0]  buffer_mismatch, buffer_mismatch_pix;

  assign line_arrived = line_ready[0] || line_ready[1];

  for (genvar eye = 0; eye < 2; eye++) begin : gen_eye
    hmd_line_buffer buffer (
      .clk_warp, .warp_rst,
      .lb_we(lb_we[eye]), .lb_slot(lb_slot[eye]), .lb_x(lb_x[eye]), .lb_rgb(lb_rgb[eye]),
      .lb_done(lb_done[eye]), .lb_line(lb_line[eye]),
      .clk_pix, .pix_rst(line_rst),
      .rd_en(de), .rd_slot(v[1:0]), .rd_x(h[9:0]), .rd_rgb(line_rgb[eye]),
      .line_check(line_start && v < v_active), .check_line(v),
      .line_ready(line_ready[eye]), .underrun(underrun[eye]), .mismatch_warp(buffer_mismatch[eye]),
      .mismatch_pix(buffer_mismatch_pix[eye])
    );
  end

  // OUTPUT PIPELINE
  // Both eyes leave through the same two registers, so the panels stay on the same clock. The
  // syncs and DE are voted at each stage, because a false sync pulse spoils a panel's frame.
  logic       de_read, hsync_read, vsync_read;
  logic [1:0] control_mismatch;

  hmd_tmr_reg #(.W(3), .INIT(3'b011)) u_control_read (
    .clk(clk_pix), .rst(pix_rst), .en(1'b1), .d({de, hsync_n, vsync_n}),
    .q({de_read, hsync_read, vsync_read}), .mismatch(control_mismatch[0])
  );
  hmd_tmr_reg #(.W(3), .INIT(3'b011)) u_control_out (
    .clk(clk_pix), .rst(pix_rst), .en(1'b1), .d({de_read, hsync_read, vsync_read}),
    .q({panel_de, panel_hsync_n, panel_vsync_n}), .mismatch(control_mismatch[1])
  );

  always_ff @(posedge clk_pix) begin
    if (pix_rst)
      panel_rgb <= '{default: '0};
    else
      for (int eye = 0; eye < 2; eye++)
        panel_rgb[eye] <= (de_read && line_ready[eye] && run_frame) ? line_rgb[eye] : '0;
  end

  // UNDERRUN COUNTS
  logic [15:0] underrun_binary [2], underrun_gray [2], underrun_synced [2];
  logic [3:0]  count_mismatch;
  logic [1:0]  count_sync_mismatch;

  for (genvar eye = 0; eye < 2; eye++) begin : gen_count
    hmd_tmr_reg #(.W(16)) u_count_binary (
      .clk(clk_pix), .rst(count_rst),
      .en(underrun[eye] && run_frame && !excused && underrun_binary[eye] != '1),
      .d(underrun_binary[eye] + 16'd1), .q(underrun_binary[eye]), .mismatch(count_mismatch[2*eye])
    );
    hmd_tmr_reg #(.W(16)) u_count_gray (
      .clk(clk_pix), .rst(count_rst), .en(1'b1),
      .d(underrun_binary[eye] ^ (underrun_binary[eye] >> 1)), .q(underrun_gray[eye]),
      .mismatch(count_mismatch[2*eye+1])
    );

    hmd_sync2_tmr #(.W(16)) u_count_sync (
      .clk(clk_warp), .d(underrun_gray[eye]), .q(underrun_synced[eye]),
      .mismatch(count_sync_mismatch[eye])
    );

    always_comb
      for (int bit_index = 0; bit_index < 16; bit_index++)
        underrun_count[eye][bit_index] = ^(underrun_synced[eye] >> bit_index);
  end

  // SCAN POSITION
  // The line number jumps at the end of a frame and when TEST_VLINES moves the blanking, so its
  // gray code can change in several bits at once and is taken only when two samples agree.
  logic [9:0] line_gray, line_synced;
  logic [1:0] scan_mismatch;
  logic       line_mismatch, frame_mismatch;

  hmd_tmr_reg #(.W(10)) line_reg (
    .clk(clk_pix), .rst(pix_rst), .en(1'b1), .d(v ^ (v >> 1)), .q(line_gray),
    .mismatch(scan_mismatch[0])
  );
  hmd_tmr_reg #(.W(1)) frame_reg (
    .clk(clk_pix), .rst(pix_rst), .en(frame_start), .d(!frame_toggle), .q(frame_toggle),
    .mismatch(scan_mismatch[1])
  );

  hmd_word_sync #(.W(10)) line_sync (
    .clk(clk_warp), .rst(warp_rst), .d(line_gray), .q(line_synced), .mismatch(line_mismatch)
  );
  hmd_sync2_tmr #(.W(1)) frame_sync (
    .clk(clk_warp), .d(frame_toggle), .q(scan_frame), .mismatch(frame_mismatch)
  );

  always_comb
    for (int bit_index = 0; bit_index < 10; bit_index++)
      scan_line[bit_index] = ^(line_synced >> bit_index);

  // MISMATCH
  assign tmr_mismatch      = timing_mismatch || vlines_mismatch || run_mismatch || restart_mismatch
                             || |count_mismatch
                             || |control_mismatch || |scan_mismatch || run_sync_mismatch
                             || |buffer_mismatch_pix;
  assign tmr_mismatch_warp = line_mismatch || |buffer_mismatch || |count_sync_mismatch
                             || frame_mismatch;

endmodule
