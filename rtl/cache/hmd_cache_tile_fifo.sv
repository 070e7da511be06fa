// Dual-clock FIFO of whole fill tiles, with its fill level as the write side sees it.
module hmd_cache_tile_fifo #(
  parameter int W = 288
) (
  input  logic         wclk,
  input  logic         wrst,
  input  logic         w_push,        // never when full (the writer keeps a credit) nor in reset
  input  logic [W-1:0] w_data,
  output logic [4:0]   w_used,
  input  logic         rclk,
  input  logic         rrst,
  output logic         r_valid,
  input  logic         r_pop,
  output logic [W-1:0] r_data,
  output logic         tmr_mismatch_w,
  output logic         tmr_mismatch_r
);

  function automatic logic [4:0] to_gray(input logic [4:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] g);
    logic [4:0] b;
    b[4] = g[4];
    for (int i = 3; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // Sixteen entries in distributed RAM, read without a clock on the read side.
  logic [W-1:0] mem [16];

  // WRITE SIDE
  logic [4:0] wptr, wptr_gray, rptr_gray_wclk;
  logic [1:0] w_mismatch;

  hmd_tmr_reg #(.W(5)) u_wptr (
    .clk(wclk), .rst(wrst), .en(w_push), .d(wptr + 1'b1), .q(wptr), .mismatch(w_mismatch[0])
  );
  hmd_tmr_reg #(.W(5)) u_wptr_gray (
    .clk(wclk), .rst(wrst), .en(1'b1), .d(to_gray(wptr)), .q(wptr_gray), .mismatch(w_mismatch[1])
  );

  always_ff @(posedge wclk)
    if (w_push) mem[wptr[3:0]] <= w_data;

  always_ff @(posedge wclk) w_used <= wptr - from_gray(rptr_gray_wclk);

  // READ SIDE
  logic [4:0] rptr, rptr_gray, wptr_gray_rclk;
  logic [1:0] r_mismatch;
  logic       pop;

  assign r_valid = !rrst && rptr_gray != wptr_gray_rclk;
  assign pop     = r_valid && r_pop;
  assign r_data  = mem[rptr[3:0]];

  hmd_tmr_reg #(.W(5)) u_rptr (
    .clk(rclk), .rst(rrst), .en(pop), .d(rptr + 1'b1), .q(rptr), .mismatch(r_mismatch[0])
  );
  hmd_tmr_reg #(.W(5)) u_rptr_gray (
    .clk(rclk), .rst(rrst), .en(1'b1), .d(to_gray(rptr + 5'(pop))), .q(rptr_gray), .mismatch(r_mismatch[1])
  );

  // CROSSINGS
  logic w_sync_mismatch, r_sync_mismatch;

  hmd_sync2_tmr #(.W(5)) u_sync_rptr (
    .clk(wclk), .d(rptr_gray), .q(rptr_gray_wclk), .mismatch(w_sync_mismatch)
  );
  hmd_sync2_tmr #(.W(5)) u_sync_wptr (
    .clk(rclk), .d(wptr_gray), .q(wptr_gray_rclk), .mismatch(r_sync_mismatch)
  );

  assign tmr_mismatch_w = |w_mismatch || w_sync_mismatch;
  assign tmr_mismatch_r = |r_mismatch || r_sync_mismatch;

endmodule
