// Word alignment and pixel unpacking for the scene LVDS receiver.
module hmd_scene_align (
  input  logic        clk,              // clk_scene
  input  logic        rst,
  input  logic        pll_locked,
  input  logic [6:0]  clock_word,       // IDDR71B words, bit 6 received first
  input  logic [6:0]  data_word [4],
  output logic        alignwd,
  output logic        pix_valid,
  output logic        pix_de,
  output logic        pix_hsync_n,
  output logic        pix_vsync_n,
  output logic [23:0] pix_rgb,
  output logic        rx_locked,        // also drops at once with the PLL lock
  output logic        tmr_mismatch
);

  localparam logic [6:0] CLOCK_PATTERN = 7'b1100011;
  localparam int         SETTLE        = 15;   // clocks after a slip before the word is judged
  localparam int         LOCK_RUN      = 31;   // matching words in a row before lock
  localparam int         LOSS_RUN      = 3;    // failing words in a row that drop lock

  typedef enum logic [1:0] {SLIP, SETTLING, CHECKING, LOCKED} state_t;

  // STATE
  state_t     state, state_next;
  logic [4:0] count, count_next;
  logic [1:0] state_q;
  logic       mismatch_state, mismatch_count;

  hmd_tmr_reg #(.W(2), .INIT(2'(SLIP))) state_reg (
    .clk, .rst(rst || !pll_locked), .en(1'b1), .d(2'(state_next)), .q(state_q),
    .mismatch(mismatch_state)
  );
  hmd_tmr_reg #(.W(5)) count_reg (
    .clk, .rst(rst || !pll_locked), .en(1'b1), .d(count_next), .q(count),
    .mismatch(mismatch_count)
  );

  assign state        = state_t'(state_q);
  assign tmr_mismatch = mismatch_state | mismatch_count;

  logic clock_ok;
  assign clock_ok = (clock_word == CLOCK_PATTERN);

  always_comb begin
    state_next = state;
    count_next = count;
    unique case (state)
      SLIP: begin
        count_next = '0;
        state_next = SETTLING;
      end
      SETTLING: begin
        count_next = count + 5'd1;
        if (count == 5'(SETTLE)) begin
          count_next = '0;
          state_next = CHECKING;
        end
      end
      CHECKING: begin
        if (!clock_ok) begin
          state_next = SLIP;
        end else if (count == 5'(LOCK_RUN)) begin
          count_next = '0;
          state_next = LOCKED;
        end else begin
          count_next = count + 5'd1;
        end
      end
      LOCKED: begin
        if (clock_ok) begin
          count_next = '0;
        end else if (count == 5'(LOSS_RUN - 1)) begin
          count_next = '0;
          state_next = SLIP;
        end else begin
          count_next = count + 5'd1;
        end
      end
    endcase
  end

  // The word clock stops with the PLL, so the lock output is also gated by the PLL lock itself.
  logic aligned;
  assign rx_locked = aligned && pll_locked;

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
      aligned     <= 1'b0;
      alignwd     <= 1'b0;
    end else begin
      alignwd     <= state == SLIP;
      aligned     <= pll_locked && state == LOCKED;
      pix_valid   <= pll_locked && state == LOCKED;
      pix_de      <= y2[6];
      pix_vsync_n <= y2[5];
      pix_hsync_n <= y2[4];
      pix_rgb     <= {y3[1:0], y0[5:0],
                      y3[3:2], y1[4:0], y0[6],
                      y3[5:4], y2[3:0], y1[6:5]};
    end
  end

endmodule
