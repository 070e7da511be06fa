// Output timing, line buffers and underrun handling of the scanout on short frames.
`timescale 1ns / 1ps
module tb_scanout;

  localparam real WARP_HALF   = 5.556;   // 90 MHz
  localparam real PIX_HALF    = 7.692;   // 65 MHz
  localparam real PIX_DRIFT   = 0.005;   // peak deviation of the clk_pix period
  localparam real DRIFT_CYCLE = 1.3e6;   // ns
  localparam int  VLINES    = 12;
  localparam int  VTOTAL    = VLINES + 38;

  integer errors = 0;
  integer checks = 0;

  logic clk_warp = 1'b0, clk_pix = 1'b0;
  always #(WARP_HALF) clk_warp = !clk_warp;
  // The pixel clock drifts around its nominal period, so the phase of the two clocks sweeps at a
  // changing rate.
  initial forever begin
    #(PIX_HALF * (1.0 + PIX_DRIFT * $sin(6.2832 * $realtime / DRIFT_CYCLE)));
    clk_pix = !clk_pix;
  end

  // Each upset flips this many copies or chains; two must make the bench fail.
  integer upset_copies = 1;
  initial if (!$value$plusargs("upset_copies=%d", upset_copies)) upset_copies = 1;

  logic        warp_rst, pix_rst;
  logic        lb_we [2], lb_done [2];
  logic [1:0]  lb_slot [2];
  logic [9:0]  lb_x [2], lb_line [2];
  logic [23:0] lb_rgb [2];
  logic [9:0]  scan_line;
  logic        scan_frame, frame_toggle, tmr_mismatch, tmr_mismatch_warp;
  logic [15:0] underrun_count [2];
  logic [23:0] panel_rgb [2];
  logic        panel_de, panel_hsync_n, panel_vsync_n;

  hmd_scanout dut (
    .clk_warp, .warp_rst, .test_vlines(10'(VLINES)), .run(1'b1), .lb_we, .lb_slot, .lb_x, .lb_rgb,
    .lb_done, .lb_line, .scan_line, .scan_frame, .underrun_count, .tmr_mismatch_warp,
    .clk_pix, .pix_rst, .read_rst(1'b0), .count_rst(pix_rst), .panel_rgb, .panel_de, .panel_hsync_n, .panel_vsync_n, .frame_toggle,
    .tmr_mismatch
  );

  function automatic logic [23:0] pattern(input int eye, input int line, input int x);
    return {10'(x), 6'(line), 4'(eye * 5 + 3), 4'(line ^ x)};
  endfunction

  // WARP STAND-IN
  // Writes each active line when it is one to three lines ahead of scanout. The frame count
  // starts at 1 with the first frame after reset. Line 5 of frame 3 is never completed on the
  // left eye, and line 7 of frame 4 is completed late on the right.
  integer warp_frame = 0;
  logic   frame_seen = 1'b0;
  integer next_line [2];

  always @(posedge clk_warp) begin
    if (warp_rst) frame_seen <= scan_frame;
    else if (scan_frame != frame_seen) begin
      frame_seen <= scan_frame;
      warp_frame <= warp_frame + 1;
    end
  end

  for (genvar eye = 0; eye < 2; eye++) begin : gen_writer
    initial begin
      lb_we[eye] = 1'b0;
      lb_done[eye] = 1'b0;
      lb_slot[eye] = '0;
      lb_x[eye] = '0;
      lb_line[eye] = '0;
      lb_rgb[eye] = '0;
      next_line[eye] = 0;
      wait (!warp_rst);
      forever begin
        integer ahead, frame_of_line;
        @(posedge clk_warp);
        ahead = (next_line[eye] - scan_line + VTOTAL) % VTOTAL;
        if (ahead >= 1 && ahead <= 3) begin
          frame_of_line = warp_frame + (next_line[eye] < 3 && scan_line >= VLINES ? 1 : 0);
          for (int x = 0; x < 1024; x++) begin
            lb_we[eye]   <= 1'b1;
            lb_slot[eye] <= 2'(next_line[eye]);
            lb_x[eye]    <= 10'(x);
            lb_rgb[eye]  <= pattern(eye, next_line[eye], x);
            @(posedge clk_warp);
          end
          lb_we[eye] <= 1'b0;
          if (eye == 1 && frame_of_line == 4 && next_line[eye] == 7) begin
            wait (scan_line == 10'd7);
            @(posedge clk_warp);
          end
          if (!(eye == 0 && frame_of_line == 3 && next_line[eye] == 5)) begin
            lb_done[eye] <= 1'b1;
            lb_line[eye] <= 10'(next_line[eye]);
            @(posedge clk_warp);
            lb_done[eye] <= 1'b0;
          end
          next_line[eye] = (next_line[eye] + 1) % VLINES;
        end
      end
    end
  end

  // PANEL CHECKER
  integer h_count = 0, de_run = 0, hs_run = 0, de_fall_to_hs = -1, line_length = 0;
  integer active_lines = 0, vs_lines = 0, lines_since_vs = 0, frame_count = 0;
  integer pixel_x = 0, pixel_line = 0, black_lines [2], data_errors = 0;
  logic   de_last = 1'b0, hs_last = 1'b1, vs_last = 1'b1, line_black [2], checking = 1'b0;
  logic   hs_seen = 1'b0;

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors < 20) $display("FAIL at %0t: %s", $realtime, what);
  endtask

  always @(posedge clk_pix) begin
    if (checking) begin
      line_length = line_length + 1;
      if (panel_de) begin
        for (int eye = 0; eye < 2; eye++) begin
          if (panel_rgb[eye] == '0 && pixel_x == 0) line_black[eye] = 1'b1;
          if (line_black[eye] ? panel_rgb[eye] != '0
                              : panel_rgb[eye] != pattern(eye, pixel_line, pixel_x)) begin
            data_errors = data_errors + 1;
            if (data_errors < 5)
              $display("FAIL: eye %0d line %0d x %0d shows %h", eye, pixel_line, pixel_x,
                       panel_rgb[eye]);
          end
        end
        pixel_x = pixel_x + 1;
        de_run = de_run + 1;
      end
      if (de_last && !panel_de) begin
        checks = checks + 1;
        if (de_run != 1024) fail($sformatf("DE run of %0d", de_run));
        for (int eye = 0; eye < 2; eye++) if (line_black[eye]) black_lines[eye]++;
        de_run = 0;
        de_fall_to_hs = 0;
        pixel_x = 0;
        pixel_line = pixel_line + 1;
        active_lines = active_lines + 1;
      end
      if (!panel_de && !de_last) line_black = '{1'b0, 1'b0};
      if (de_fall_to_hs >= 0) de_fall_to_hs = de_fall_to_hs + 1;
      if (!panel_hsync_n) hs_run = hs_run + 1;
      if (hs_last && !panel_hsync_n) begin
        checks = checks + 1;
        if (line_length != 1344 && hs_seen) fail($sformatf("line of %0d clocks", line_length));
        hs_seen = 1'b1;
        line_length = 0;
        if (de_fall_to_hs >= 0 && de_fall_to_hs != 25)
          fail($sformatf("front porch of %0d clocks", de_fall_to_hs - 1));
        de_fall_to_hs = -1;
        if (!panel_vsync_n) vs_lines = vs_lines + 1;
        lines_since_vs = lines_since_vs + 1;
      end
      if (!hs_last && panel_hsync_n) begin
        checks = checks + 1;
        if (hs_run != 136) fail($sformatf("HSYNC of %0d clocks", hs_run));
        hs_run = 0;
      end
      if (vs_last && !panel_vsync_n) begin
        checks = checks + 1;
        if (frame_count > 0 && active_lines != VLINES)
          fail($sformatf("%0d active lines in a frame", active_lines));
        active_lines = 0;
        frame_count = frame_count + 1;
        pixel_line = 0;
        lines_since_vs = 0;
      end
      if (!vs_last && panel_vsync_n) begin
        checks = checks + 1;
        if (vs_lines != 6) fail($sformatf("VSYNC of %0d lines", vs_lines));
        vs_lines = 0;
      end
    end
    de_last = panel_de;
    hs_last = panel_hsync_n;
    vs_last = panel_vsync_n;
  end

  // SCAN POSITION IN CLK_WARP
  // Every line number and frame toggle that the timing generator makes must be seen in clk_warp in
  // order, none skipped, torn or repeated, the line within one clk_pix and five clk_warp periods,
  // the toggle within three clk_warp periods.
  localparam real LINE_LAG  = 2 * PIX_HALF * (1.0 + PIX_DRIFT) + 10 * WARP_HALF;
  localparam real FRAME_LAG = 6 * WARP_HALF;

  logic   scan_monitor = 1'b0;
  integer line_value [$], line_next = 0, frame_made = 0, frame_taken = 0, scan_errors = 0;
  real    line_time [$], frame_time [$];
  logic   scan_frame_last;
  logic [9:0] scan_line_last;

  task automatic scan_fail(input string what);
    scan_errors = scan_errors + 1;
    fail(what);
  endtask

  always @(dut.v) if (scan_monitor) begin
    line_value.push_back(dut.v);
    line_time.push_back($realtime);
  end
  always @(frame_toggle) if (scan_monitor) begin
    frame_time.push_back($realtime);
    frame_made = frame_made + 1;
  end

  always @(posedge clk_warp) begin
    if (!scan_monitor) begin
      line_value.delete();
      line_time.delete();
      frame_time.delete();
      line_next = 0;
      frame_made = 0;
      frame_taken = 0;
    end else begin
      if (scan_line != scan_line_last) begin
        checks = checks + 1;
        if (line_next >= line_value.size() || scan_line != 10'(line_value[line_next]))
          scan_fail($sformatf("scan line %0d after %0d, not the next line made", scan_line,
                              scan_line_last));
        else if ($realtime - line_time[line_next] > LINE_LAG)
          scan_fail($sformatf("scan line %0d seen %0.1f ns after it was made", scan_line,
                              $realtime - line_time[line_next]));
        line_next = line_next + 1;
      end else if (line_next < line_value.size() && $realtime - line_time[line_next] > LINE_LAG) begin
        scan_fail($sformatf("scan line %0d not seen %0.1f ns after it was made", line_value[line_next],
                            $realtime - line_time[line_next]));
        line_next = line_next + 1;
      end
      if (scan_frame != scan_frame_last) begin
        checks = checks + 1;
        if (frame_taken >= frame_made)
          scan_fail("scan_frame toggled without a frame start");
        else if ($realtime - frame_time[frame_taken] > FRAME_LAG)
          scan_fail($sformatf("frame toggle seen %0.1f ns after it was made",
                              $realtime - frame_time[frame_taken]));
        frame_taken = frame_taken + 1;
      end else if (frame_taken < frame_made && $realtime - frame_time[frame_taken] > FRAME_LAG) begin
        scan_fail("frame toggle not seen in clk_warp");
        frame_taken = frame_taken + 1;
      end
    end
    scan_line_last  <= scan_line;
    scan_frame_last <= scan_frame;
  end

  // UPSETS
  // One copy of every triplicated register and one chain of every synchronizer on the scan, run
  // and completion paths is flipped in mid-frame. Each must be masked, and a source copy must
  // raise its domain's mismatch. The chains have no mismatch output.
  integer mismatch_pix = 0, mismatch_warp = 0;

  always @(posedge clk_pix)  if (tmr_mismatch)      mismatch_pix  = mismatch_pix + 1;
  always @(posedge clk_warp) if (tmr_mismatch_warp) mismatch_warp = mismatch_warp + 1;

  // One bit a copy, as a single upset flips it.
  `define UPSET(base) begin \
    base``_a[0] = ~base``_a[0]; \
    if (upset_copies > 1) base``_b[0] = ~base``_b[0]; \
  end

  task automatic upsets();
    @(negedge clk_warp) `UPSET(dut.frame_sync.meta)
    #(2000);
    @(negedge clk_warp) `UPSET(dut.line_sync.sync.meta)
    #(2000);
    @(negedge clk_warp) `UPSET(dut.line_sync.sync.stable)
    #(2000);
    @(negedge clk_pix)  `UPSET(dut.gen_eye[0].buffer.toggle_sync.meta)
    #(2000);
    @(negedge clk_pix)  `UPSET(dut.run_sync.meta)
    #(2000);
    @(negedge clk_pix)  `UPSET(dut.vlines_sync.sync.meta)
    #(2000);
    @(negedge clk_pix)  `UPSET(dut.line_reg.copy)
    #(2000);
    @(negedge clk_pix)  `UPSET(dut.frame_reg.copy)
    #(2000);
    @(negedge clk_pix)  `UPSET(dut.run_reg.copy)
    #(2000);
    @(negedge clk_pix)  `UPSET(dut.vlines_sync.word_reg.copy)
    #(2000);
    @(negedge clk_warp) `UPSET(dut.gen_eye[1].buffer.toggle_reg.copy)
    #(2000);
    @(negedge clk_warp) `UPSET(dut.line_sync.word_reg.copy)
  endtask

  // SEQUENCE
  integer frames_seen = 0;
  always @(posedge frame_toggle or negedge frame_toggle) frames_seen = frames_seen + 1;

  initial begin
    logic [15:0] left_start, right_start;
    logic [9:0]  line_before;
    black_lines = '{0, 0};
    line_black = '{1'b0, 1'b0};
    warp_rst = 1'b1;
    pix_rst = 1'b1;
    #(200);
    warp_rst = 1'b0;
    pix_rst = 1'b0;

    // frame 0 starts cold and underruns, frame 1 is the baseline
    wait (frames_seen == 2);
    #(1000);
    left_start  = underrun_count[0];
    right_start = underrun_count[1];
    @(negedge panel_vsync_n);
    checking = 1'b1;
    scan_monitor = 1'b1;
    black_lines = '{0, 0};

    // upsets in the middle of the third checked frame
    wait (frames_seen == 4);
    #(4000);
    mismatch_pix  = 0;
    mismatch_warp = 0;
    upsets();
    #(1000);
    checks = checks + 2;
    if (mismatch_pix == 0)  fail("no clk_pix mismatch from the source copies");
    if (mismatch_warp == 0) fail("no clk_warp mismatch from the source copies");

    wait (frames_seen == 5);
    #(1000);
    checks = checks + 4;
    if (underrun_count[0] - left_start != 1)
      fail($sformatf("left underruns %0d", underrun_count[0] - left_start));
    if (underrun_count[1] - right_start != 1)
      fail($sformatf("right underruns %0d", underrun_count[1] - right_start));
    if (black_lines[0] != 1 || black_lines[1] != 1)
      fail($sformatf("black lines %0d and %0d", black_lines[0], black_lines[1]));
    if (data_errors != 0) fail($sformatf("%0d pixel errors", data_errors));

    // scan position seen in clk_warp
    line_before = scan_line;
    #(25_000);
    checks = checks + 1;
    if (scan_line != (line_before + 1) % VTOTAL && scan_line != (line_before + 2) % VTOTAL)
      fail($sformatf("scan_line went from %0d to %0d in 25 us", line_before, scan_line));

    checks = checks + 2;
    if (line_next < 40) fail($sformatf("only %0d scan lines followed in clk_warp", line_next));
    if (frame_taken < 3) fail($sformatf("only %0d frame toggles followed in clk_warp", frame_taken));
    $display("tb_scanout: %0d scan lines and %0d frame toggles followed in clk_warp, %0d errors",
             line_next, frame_taken, scan_errors);
    scan_monitor = 1'b0;

    // reset of clk_pix alone in mid-frame: timing restarts at line 768
    checking = 1'b0;
    @(posedge clk_pix) pix_rst = 1'b1;
    repeat (3) @(posedge clk_pix);
    pix_rst = 1'b0;
    @(posedge clk_pix);
    checks = checks + 1;
    if (dut.v != 768 || dut.h != 1) fail($sformatf("timing at %0d/%0d after reset", dut.v, dut.h));
    checks = checks + 1;
    if (underrun_count[0] != '0) begin
      #(2000);
      if (underrun_count[0] != '0) fail("underrun count kept over a clk_pix reset");
    end

    // reset of clk_warp alone between lines: scanout keeps its timing
    @(posedge clk_warp) warp_rst = 1'b1;
    repeat (3) @(posedge clk_warp);
    warp_rst = 1'b0;
    checks = checks + 1;
    if (dut.v != 768) fail("clk_pix timing disturbed by a clk_warp reset");

    checks = checks + 1;
    if (tmr_mismatch || tmr_mismatch_warp) fail("TMR mismatch");
    $display("tb_scanout: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
