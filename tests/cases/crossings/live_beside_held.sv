// A clk_mem level loaded raw into a triplicated register beside held bits that an allowance covers.
module crossings_live_beside_held (
  input  logic       osc_clk,
  input  logic       rst,
  input  logic       publish,
  input  logic [5:0] buffer_in,
  input  logic [2:0] live_in,
  output logic [8:0] state_warp
);

  logic clk_mem, clk_warp;

  crossings_clocks clocks (.osc_clk, .clk_mem, .clk_warp, .locked());

  // MEMORY SIDE
  logic [5:0] buffer_mem;
  logic [2:0] live_mem;
  logic       answer_mem;

  always_ff @(posedge clk_mem) begin
    live_mem <= live_in;
    if (publish) begin
      buffer_mem <= buffer_in;
      answer_mem <= !answer_mem;
    end
  end

  // WARP SIDE
  logic answer_warp, answer_seen, take;

  hmd_sync2_tmr u_answer_sync (.clk(clk_warp), .d(answer_mem), .q(answer_warp), .mismatch());

  always_ff @(posedge clk_warp) answer_seen <= answer_warp;
  assign take = answer_warp != answer_seen;

  // The buffer bits (8:3) are held data behind the answer, and the live bits (2:0) are not.
  hmd_tmr_reg #(.W(9)) u_state (
    .clk(clk_warp), .rst, .en(take), .d({buffer_mem, live_mem}), .q(state_warp), .mismatch()
  );

endmodule
