// Word alignment and pixel unpacking for the scene LVDS receiver.
module hmd_scene_align
  import hmd_pkg::*;
(
  input  logic        clk,              // clk_scene
  input  logic        rst,
  input  logic        pll_locked,
  input  logic [6:0]  data_word [4],    // IDDR71B words of Y0 to Y3, bit 6 received first
  output logic        alignwd,
  output logic        pix_valid,
  output logic        pix_de,
  output logic        pix_hsync_n,
  output logic        pix_vsync_n,
  output logic [23:0] pix_rgb,
  output logic        rx_locked,        // cleared at once by the reset, which the PLL lock asserts
  output logic        tmr_mismatch
);

  // The clock pair feeds the PLL only, so the word boundary is found from the data. In the right
  // rotation bit 6 of Y2 is DE, high for exactly H_ACTIVE clocks and low for H_TOTAL - H_ACTIVE
  // (or whole lines more in vertical blanking), HS (bit 4 of Y2) is low for H_SYNC clocks of
  // every line window in the low run, and bit 6 of Y3 is always 0. No other rotation shows all
  // three, whatever the picture.
  localparam int SETTLE       = 15;   // clocks after a slip before the words are judged
  localparam int H_BLANKING   = H_TOTAL - H_ACTIVE;
  localparam int GOOD_LINES   = 2;    // lines in a row that match before lock
  localparam int BLANK_LIMIT  = 63;   // line windows without DE before the rotation is given up

  typedef enum logic [1:0] {SLIP, SETTLING, SEARCHING, LOCKED} phase_t;

  typedef struct packed {
    phase_t      phase;
    logic        de;                  // DE candidate of the previous word
    logic        seen_rise;           // the current high run started at an edge
    logic        seen_fall;           // the current low run started at an edge
    logic [10:0] run;                 // clocks in the current run, or in its last line window
    logic [10:0] hs_low;              // HS low clocks in the current line window of a low run
    logic [5:0]  blank_windows;       // whole line windows in the current low run
    logic [1:0]  good;                // lines matched since the slip
  } align_t;

  align_t s, n;
  logic   state_mismatch;

  hmd_tmr_reg #(.W($bits(align_t)), .INIT('0)) state_reg (
    .clk, .rst(rst || !pll_locked), .en(1'b1), .d(n), .q(s), .mismatch(state_mismatch)
  );

  // CANDIDATE BITS
  logic de_bit, hs_bit, zero_bit;
  assign de_bit   = data_word[2][6];
  assign hs_bit   = data_word[2][4];
  assign zero_bit = data_word[3][6];

  // LINE CHECK
  logic bad, line_good;

  always_comb begin
    n         = s;
    bad       = 1'b0;
    line_good = 1'b0;

    n.de = de_bit;
    if (zero_bit) bad = 1'b1;

    if (de_bit && !s.de) begin
      // rising edge: the low run must have been one blanking interval and one sync pulse
      if (s.seen_fall) begin
        if (s.run != 11'(H_BLANKING) || s.hs_low != 11'(H_SYNC)) bad = 1'b1;
        else line_good = 1'b1;
      end
      n.run       = 11'd1;
      n.seen_rise = 1'b1;
      n.seen_fall = 1'b0;
    end else if (!de_bit && s.de) begin
      // falling edge: the high run must have been one active line
      if (s.seen_rise && s.run != 11'(H_ACTIVE)) bad = 1'b1;
      n.run           = 11'd1;
      n.hs_low        = hs_bit ? 11'd0 : 11'd1;
      n.blank_windows = '0;
      n.seen_fall     = s.seen_rise;
      n.seen_rise     = 1'b0;
    end else if (de_bit) begin
      if (s.run >= 11'(H_ACTIVE)) bad = 1'b1;
      else n.run = s.run + 11'd1;
    end else begin
      if (s.run == 11'(H_TOTAL)) begin
        // Any H_TOTAL clocks of vertical blanking hold exactly one sync pulse.
        if (s.hs_low != 11'(H_SYNC)) bad = 1'b1;
        if (s.blank_windows == 6'(BLANK_LIMIT)) bad = 1'b1;
        n.run           = 11'd1;
        n.hs_low        = hs_bit ? 11'd0 : 11'd1;
        n.blank_windows = s.blank_windows + 6'd1;
      end else begin
        n.run    = s.run + 11'd1;
        n.hs_low = s.hs_low + (hs_bit ? 11'd0 : 11'd1);
      end
    end

    unique case (s.phase)
      SLIP: begin
        n       = '0;
        n.phase = SETTLING;
      end
      SETTLING: begin
        n       = '0;
        n.phase = SETTLING;
        n.run   = s.run + 11'd1;
        if (s.run == 11'(SETTLE)) begin
          n.phase = SEARCHING;
          n.run   = '0;
          n.de    = de_bit;
        end
      end
      SEARCHING: begin
        if (bad) begin
          n       = '0;
          n.phase = SLIP;
        end else if (line_good) begin
          n.good = s.good + 2'd1;
          if (s.good == 2'(GOOD_LINES - 1)) n.phase = LOCKED;
        end
      end
      LOCKED: begin
        if (bad) begin
          n       = '0;
          n.phase = SLIP;
        end
      end
    endcase
  end

  // LOCK FLAG
  // The flag crosses into clk_mem on three chains, so it leaves its three copies through the vote
  // alone. The word clock stops with the PLL, so the copies are cleared asynchronously by the
  // reset, which the PLL lock asserts at once and releases three clocks after the clock returns.
  logic aligned_next, aligned_a, aligned_b, aligned_c;

  assign aligned_next = pll_locked && s.phase == LOCKED && !bad;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) aligned_a <= 1'b0;
    else     aligned_a <= aligned_next;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) aligned_b <= 1'b0;
    else     aligned_b <= aligned_next;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) aligned_c <= 1'b0;
    else     aligned_c <= aligned_next;

  assign rx_locked    = (aligned_a & aligned_b) | (aligned_b & aligned_c) | (aligned_a & aligned_c);
  assign tmr_mismatch = state_mismatch || aligned_a != aligned_b || aligned_b != aligned_c;

  // UNPACK
  logic [6:0] y0, y1, y2, y3;
  assign {y0, y1, y2, y3} = {data_word[0], data_word[1], data_word[2], data_word[3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_valid   <= 1'b0;
      pix_de      <= 1'b0;
      pix_hsync_n <= 1'b1;
      pix_vsync_n <= 1'b1;
      pix_rgb     <= '0;
      alignwd     <= 1'b0;
    end else begin
      alignwd     <= s.phase == SLIP;
      pix_valid   <= aligned_next;
      pix_de      <= y2[6];
      pix_vsync_n <= y2[5];
      pix_hsync_n <= y2[4];
      pix_rgb     <= {y3[1:0], y0[5:0],
                      y3[3:2], y1[4:0], y0[6],
                      y3[5:4], y2[3:0], y1[6:5]};
    end
  end

endmodule
