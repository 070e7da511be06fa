// Four-line buffer of one eye, written in clk_warp and read in clk_pix.
module hmd_line_buffer (
  // WRITE SIDE (clk_warp)
  input  logic        clk_warp,
  input  logic        warp_rst,
  input  logic        lb_we,
  input  logic [1:0]  lb_slot,
  input  logic [9:0]  lb_x,
  input  logic [23:0] lb_rgb,
  input  logic        lb_done,
  input  logic [9:0]  lb_line,
  // READ SIDE (clk_pix)
  input  logic        clk_pix,
  input  logic        pix_rst,
  input  logic        rd_en,
  input  logic [1:0]  rd_slot,
  input  logic [9:0]  rd_x,
  output logic [23:0] rd_rgb,
  input  logic        line_check,       // first clock of an active line
  input  logic [9:0]  check_line,
  output logic        line_ready,       // from the clock after line_check to the next check
  output logic        underrun,         // pulse, the checked line is shown black
  output logic        mismatch_warp,
  output logic        mismatch_pix
);

  // STORE
  hmd_dpram #(.AW(12), .DW(24)) store (
    .wclk(clk_warp), .we(lb_we), .waddr({lb_slot, lb_x}), .wdata(lb_rgb),
    .rclk(clk_pix), .re(rd_en), .raddr({rd_slot, rd_x}), .rdata(rd_rgb)
  );

  // COMPLETION (clk_warp)
  // The toggles are triplicated, because a flipped toggle would pass as a completion. The line
  // numbers are single, and a flipped one only makes its line fail the check.
  logic [9:0] done_line [4];
  logic [3:0] done_toggle;

  hmd_tmr_reg #(.W(4)) toggle_reg (
    .clk(clk_warp), .rst(warp_rst), .en(lb_done), .d(done_toggle ^ (4'b1 << lb_slot)),
    .q(done_toggle), .mismatch(mismatch_warp)
  );

  always_ff @(posedge clk_warp) begin
    if (warp_rst)     done_line          <= '{default: '0};
    else if (lb_done) done_line[lb_slot] <= lb_line;
  end

  // COMPLETION (clk_pix)
  // done_line is read only after its toggle has passed the synchronizer, so it has been
  // stable for at least one clk_pix period. The routed delay of done_line must stay below that.
  logic [3:0] toggle_synced, toggle_seen, ready_valid;
  logic [9:0] ready_line [4];
  logic       check_ok;

  hmd_sync2_tmr #(.W(4)) toggle_sync (
    .clk(clk_pix), .d(done_toggle), .q(toggle_synced), .mismatch(mismatch_pix)
  );

  assign check_ok = ready_valid[check_line[1:0]] && ready_line[check_line[1:0]] == check_line;

  always_ff @(posedge clk_pix) begin
    if (pix_rst) begin
      toggle_seen <= '0;
      ready_valid <= '0;
      ready_line  <= '{default: '0};
      line_ready  <= 1'b0;
      underrun    <= 1'b0;
    end else begin
      underrun <= 1'b0;
      if (line_check) begin
        line_ready                   <= check_ok;
        underrun                     <= !check_ok;
        ready_valid[check_line[1:0]] <= 1'b0;
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (toggle_synced[slot] != toggle_seen[slot]) begin
          toggle_seen[slot] <= toggle_synced[slot];
          ready_valid[slot] <= 1'b1;
          ready_line[slot]  <= done_line[slot];
        end
      end
    end
  end

endmodule
