// Panel transmitter looped into the scene receiver through the primitive models.
`timescale 1ns / 1ps
module tb_lvds_loop;

  localparam real OSC_HALF = 7.692;      // 65.0 MHz

  integer delay_bits = 0;
  integer blue = 0;                     // bluish picture, black blanking
  integer upset_copies = 1;             // copies of the lock flag flipped by the upset
  integer errors = 0;

  // TRANSMIT CLOCKS
  logic osc = 1'b0;
  always #(OSC_HALF) osc = !osc;

  logic eclk_tx_pll, eclk_tx, clk_pix, tx_lock;

  EHXPLLL #(
    .CLKI_DIV(2), .CLKFB_DIV(7), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .FEEDBK_PATH("CLKOP")
  ) tx_pll (
    .CLKI(osc), .CLKFB(eclk_tx_pll), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_tx_pll), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(tx_lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );
  ECLKSYNCB tx_sync (.ECLKI(eclk_tx_pll), .STOP(1'b0), .ECLKO(eclk_tx));
  CLKDIVF #(.DIV("3.5")) tx_div (.CLKI(eclk_tx), .RST(!tx_lock), .ALIGNWD(1'b0), .CDIVX(clk_pix));

  // TRANSMITTER
  // A raster of short frames (8 active lines, 4 blanking lines) with random pixels, also in the
  // blanking, because the receiver finds the word boundary from DE and HS.
  localparam int V_LINES = 8;
  localparam int V_TOTAL_TEST = 12;

  logic [26:0] lfsr;
  logic [26:0] sent [0:4095];
  integer      sent_count = 0;
  logic        tx_rst;
  logic [10:0] h;
  logic [3:0]  v;
  logic        de, hsync_n, vsync_n;
  logic [23:0] rgb;

  assign de      = h < 11'd1024 && v < 4'(V_LINES);
  assign hsync_n = !(h >= 11'd1048 && h < 11'd1184);
  assign vsync_n = v != 4'(V_LINES + 1);
  // The blue picture holds B5 to B2 high and R7, R6, G7 and G6 low on every active pixel, and sends
  // zeros in blanking, so four wrong rotations show DE-like runs. The other bits stay random, so
  // the check can place every word.
  assign rgb     = blue == 0 ? lfsr[23:0]
                 : de ? {2'b00, lfsr[5:0], 2'b00, lfsr[11:6], lfsr[13:12], 4'b1111, lfsr[15:14]} : 24'h0;

  always_ff @(posedge clk_pix) begin
    if (tx_rst) begin
      lfsr <= 27'h5A5A5A5;
      h    <= 11'd700;
      v    <= 4'd3;
    end else begin
      lfsr <= {lfsr[25:0], lfsr[26] ^ lfsr[25] ^ lfsr[24] ^ lfsr[21]};
      h    <= h == 11'd1343 ? 11'd0 : h + 11'd1;
      if (h == 11'd1343) v <= v == 4'(V_TOTAL_TEST - 1) ? 4'd0 : v + 4'd1;
      sent[sent_count % 4096] <= {de, vsync_n, hsync_n, rgb};
      sent_count <= sent_count + 1;
    end
  end

  logic       clock_pad;
  logic [3:0] data_pad;

  hmd_panel_tx tx (
    .clk_pix, .eclk_tx, .rst(tx_rst), .rgb, .de, .vsync_n, .hsync_n, .clock_pad,
    .data_pad, .tmr_mismatch()
  );

  // LINK
  // A delay of whole bit times moves the word boundary seen by the receiver. It is a tap on a
  // shift register clocked by both edges of the transmit edge clock.
  logic [4:0] link_taps [0:7];
  logic       link_break = 1'b0;
  logic       clock_line;
  logic [3:0] data_line;

  always @(posedge eclk_tx or negedge eclk_tx) begin
    link_taps[0] <= {data_pad, clock_pad};
    for (int tap = 1; tap < 8; tap++) link_taps[tap] <= link_taps[tap - 1];
  end

  assign #0.3 clock_line = link_break ? 1'b0 : (delay_bits == 0 ? clock_pad : link_taps[delay_bits - 1][0]);
  assign #0.3 data_line  = link_break ? 4'b0 : (delay_bits == 0 ? data_pad : link_taps[delay_bits - 1][4:1]);

  // RECEIVE CLOCKS
  logic eclk_rx_fb, eclk_rx_pll, eclk_rx, clk_scene, rx_lock;

  EHXPLLL #(
    .CLKI_DIV(2), .CLKFB_DIV(7), .CLKOP_DIV(3), .CLKOP_CPHASE(2),
    .CLKOS_DIV(3), .CLKOS_CPHASE(2), .CLKOS_FPHASE(6), .CLKOS_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOP")
  ) rx_pll (
    .CLKI(clock_line), .CLKFB(eclk_rx_fb), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_rx_fb), .CLKOS(eclk_rx_pll), .CLKOS2(), .CLKOS3(), .LOCK(rx_lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );
  ECLKSYNCB rx_sync (.ECLKI(eclk_rx_pll), .STOP(1'b0), .ECLKO(eclk_rx));
  // The divider is released a chosen number of edge clock edges after lock, which sets the
  // word boundary that the aligner must find.
  integer rx_div_edges = 0;
  logic   rx_div_rst;

  always @(posedge eclk_rx or negedge eclk_rx or negedge rx_lock)
    if (!rx_lock) rx_div_edges <= 0;
    else if (rx_div_edges < 16) rx_div_edges <= rx_div_edges + 1;

  assign rx_div_rst = !rx_lock || rx_div_edges < 8 + delay_bits;

  CLKDIVF #(.DIV("3.5")) rx_div (.CLKI(eclk_rx), .RST(rx_div_rst), .ALIGNWD(1'b0), .CDIVX(clk_scene));

  // RECEIVER
  // The reset follows the top level: asserted at once with the PLL lock, released on clk_scene.
  logic        rx_rst, rx_request_n;

  hmd_reset_sync rx_reset (.clk(clk_scene), .arst_n(rx_request_n && rx_lock), .rst(rx_rst));

  logic        pix_valid, pix_de, pix_hsync_n, pix_vsync_n, rx_locked, rx_mismatch;
  logic [23:0] pix_rgb;

  hmd_scene_rx rx (
    .clk_scene, .eclk_rx, .rst(rx_rst), .pll_locked(rx_lock), .data_pad(data_line), .pix_valid, .pix_de, .pix_hsync_n, .pix_vsync_n, .pix_rgb, .rx_locked,
    .tmr_mismatch(rx_mismatch)
  );

  // CHECK
  // The first word after lock is found in the sent history, then every following word must
  // be the next one sent.
  integer expect_index = -1;
  integer checked = 0;
  integer slips = 0;
  logic   checking = 1'b0;

  always @(posedge clk_scene) if (rx.alignwd) slips = slips + 1;

  always @(posedge clk_scene) begin
    if (!checking || !pix_valid) begin
      expect_index = -1;
    end else if (expect_index < 0) begin
      for (int back = 1; back < 64 && expect_index < 0; back++)
        if (sent[(sent_count - back) % 4096] == {pix_de, pix_vsync_n, pix_hsync_n, pix_rgb})
          expect_index = sent_count - back + 1;
      if (expect_index < 0) begin
        errors = errors + 1;
        $display("FAIL: word %h after lock not found in the sent history (t=%0t)",
                 {pix_de, pix_vsync_n, pix_hsync_n, pix_rgb}, $realtime);
      end
    end else begin
      if (sent[expect_index % 4096] !== {pix_de, pix_vsync_n, pix_hsync_n, pix_rgb}) begin
        errors = errors + 1;
        if (errors < 10)
          $display("FAIL: received %h, expected %h", {pix_de, pix_vsync_n, pix_hsync_n, pix_rgb},
                   sent[expect_index % 4096]);
      end
      expect_index = expect_index + 1;
      checked = checked + 1;
    end
  end

  // LOCK REPORT
  // The lock goes to clk_mem on three chains and must fall with the PLL lock and the reset even
  // when the word clock has stopped. While words are checked it must stay high.
  integer lock_errors = 0, mismatch_clocks = 0;

  always @(negedge rx_lock) begin
    #0.1;
    if (rx_locked) begin
      lock_errors = lock_errors + 1;
      $display("FAIL: lock still reported after the PLL lock fell (t=%0t)", $realtime);
    end
  end

  always @(rx_locked or rx_rst) begin
    #0.1;
    if (rx_rst && rx_locked) begin
      lock_errors = lock_errors + 1;
      $display("FAIL: lock reported during the receiver reset (t=%0t)", $realtime);
    end
  end

  always @(posedge clk_scene) begin
    if (checking && !rx_locked) begin
      lock_errors = lock_errors + 1;
      if (lock_errors < 10) $display("FAIL: lock lost while words were checked (t=%0t)", $realtime);
    end
    if (rx_mismatch) mismatch_clocks = mismatch_clocks + 1;
  end

  task automatic wait_lock(input string phase);
    fork
      begin
        do @(posedge clk_scene); while (!rx_locked);
      end
      begin
        #(2_000_000);
        errors = errors + 1;
        $display("FAIL: no lock during %s", phase);
      end
    join_any
    disable fork;
    repeat (2) @(posedge clk_scene);
  endtask

  initial begin
    if (!$value$plusargs("delay_bits=%d", delay_bits)) delay_bits = 0;
    if (!$value$plusargs("blue=%d", blue)) blue = 0;
    if (!$value$plusargs("upset_copies=%d", upset_copies)) upset_copies = 1;
    tx_rst = 1'b1;
    rx_request_n = 1'b0;
    wait (tx_lock);
    repeat (4) @(posedge clk_pix);
    tx_rst = 1'b0;
    wait (rx_lock);
    repeat (4) @(posedge clk_scene);
    rx_request_n = 1'b1;

    // first alignment
    wait_lock("first alignment");
    checking = 1'b1;
    repeat (1000) @(posedge clk_scene);

    // an upset of the lock flag is outvoted and seen as a mismatch
    mismatch_clocks = 0;
    @(negedge clk_scene) begin
      rx.align.aligned_a = !rx.align.aligned_a;
      if (upset_copies > 1) rx.align.aligned_b = !rx.align.aligned_b;
    end
    repeat (1000) @(posedge clk_scene);
    checking = 1'b0;
    if (mismatch_clocks == 0) begin
      errors = errors + 1;
      $display("FAIL: no mismatch from an upset lock flag copy");
    end
    $display("delay %0d bits: aligned after %0d slips, %0d words checked", delay_bits, slips, checked);

    // a stopped link drops lock, alignment is found again
    link_break = 1'b1;
    #(3000);
    if (rx_locked) begin
      errors = errors + 1;
      $display("FAIL: still locked with the link stopped");
    end
    link_break = 1'b0;
    wait_lock("realignment after a stopped link");
    checking = 1'b1;
    repeat (2000) @(posedge clk_scene);
    checking = 1'b0;

    // receiver reset in mid-stream
    @(posedge clk_scene) rx_request_n = 1'b0;
    @(posedge clk_scene) rx_request_n = 1'b1;
    wait (!rx_rst);
    @(posedge clk_scene);
    if (rx_locked) begin
      errors = errors + 1;
      $display("FAIL: locked in the first clock after reset");
    end
    wait_lock("alignment after a receiver reset");
    checking = 1'b1;
    repeat (2000) @(posedge clk_scene);
    checking = 1'b0;

    if (checked < 5000) begin
      errors = errors + 1;
      $display("FAIL: only %0d words checked", checked);
    end
    errors = errors + lock_errors;
    if (rx_mismatch) begin
      errors = errors + 1;
      $display("FAIL: TMR mismatch in the aligner");
    end
    $display("tb_lvds_loop delay %0d%s: %0d words checked, %0d slips", delay_bits, blue != 0 ? " blue" : "", checked, slips);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
