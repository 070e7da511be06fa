// Dual-clock FIFO with gray-coded, triplicated pointers in distributed RAM.
module hmd_async_fifo #(
  parameter int W = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic         wclk,
  input  logic         wrst,
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [W-1:0] w_data,
  input  logic         rclk,
  input  logic         rrst,
  output logic         r_valid,
  input  logic         r_ready,
  output logic [W-1:0] r_data,
  output logic         tmr_mismatch_w,    // wclk
  output logic         tmr_mismatch_r     // rclk
);

  localparam int P = DEPTH_LOG2 + 1;

  function automatic logic [P-1:0] to_gray(input logic [P-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [P-1:0] from_gray(input logic [P-1:0] g);
    logic [P-1:0] b;
    b[P-1] = g[P-1];
    for (int i = P - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [W-1:0] mem [1 << DEPTH_LOG2];

  // WRITE SIDE
  // The gray pointer moves with the binary one, in the clock of the write.
  logic [P-1:0] wptr, wptr_gray, rptr_gray_wclk, rptr_wclk;
  logic         push;
  logic [2:0]   w_mismatch;

  assign rptr_wclk = from_gray(rptr_gray_wclk);
  assign w_ready   = !wrst && (wptr - rptr_wclk) != P'(1 << DEPTH_LOG2);
  assign push      = w_valid && w_ready;

  hmd_tmr_reg #(.W(P)) u_wptr (
    .clk(wclk), .rst(wrst), .en(push), .d(wptr + 1'b1), .q(wptr), .mismatch(w_mismatch[0])
  );

  hmd_tmr_reg #(.W(P)) u_wptr_gray (
    .clk(wclk), .rst(wrst), .en(push), .d(to_gray(wptr + 1'b1)), .q(wptr_gray), .mismatch(w_mismatch[1])
  );

  always_ff @(posedge wclk)
    if (push) mem[wptr[DEPTH_LOG2-1:0]] <= w_data;

  // READ SIDE
  // The not-empty flag is a register, formed for the pointer both with and without a pop, so a
  // pop only selects between two compares. A word written is therefore seen one clock after the
  // synchronized pointer shows it.
  logic [P-1:0] rptr, rptr_gray, rptr_step_gray, wptr_gray_rclk;
  logic         pop, filled;
  logic [4:0]   r_mismatch;

  assign r_valid = !rrst && filled;
  assign pop     = r_valid && r_ready;
  assign r_data  = mem[rptr[DEPTH_LOG2-1:0]];

  hmd_tmr_reg #(.W(P)) u_rptr (
    .clk(rclk), .rst(rrst), .en(pop), .d(rptr + 1'b1), .q(rptr), .mismatch(r_mismatch[0])
  );

  hmd_tmr_reg #(.W(P)) u_rptr_gray (
    .clk(rclk), .rst(rrst), .en(pop), .d(rptr_step_gray), .q(rptr_gray), .mismatch(r_mismatch[1])
  );

  hmd_tmr_reg #(.W(P), .INIT(P'(1))) u_rptr_step_gray (
    .clk(rclk), .rst(rrst), .en(pop), .d(to_gray(rptr + P'(2))), .q(rptr_step_gray), .mismatch(r_mismatch[2])
  );

  hmd_tmr_reg #(.W(1)) u_filled (
    .clk(rclk), .rst(rrst), .en(1'b1),
    .d(pop ? rptr_step_gray != wptr_gray_rclk : rptr_gray != wptr_gray_rclk), .q(filled), .mismatch(r_mismatch[3])
  );

  // CROSSINGS
  hmd_sync2_tmr #(.W(P)) u_sync_rptr (
    .clk(wclk), .d(rptr_gray), .q(rptr_gray_wclk), .mismatch(w_mismatch[2])
  );
  hmd_sync2_tmr #(.W(P)) u_sync_wptr (
    .clk(rclk), .d(wptr_gray), .q(wptr_gray_rclk), .mismatch(r_mismatch[4])
  );

  assign tmr_mismatch_w = |w_mismatch;
  assign tmr_mismatch_r = |r_mismatch;

endmodule
