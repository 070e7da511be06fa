// Blend of one layer into the running color value, two multipliers, five clocks.
module hmd_warp_blend #(
  parameter bit OVERLAY = 1'b0
) (
  input  logic       clk,
  input  logic [7:0] val,       // with skip, add_mode, alpha and tint
  input  logic [7:0] acc_in,    // two clocks after val
  input  logic       skip,
  input  logic       add_mode,
  input  logic [8:0] alpha,
  input  logic [8:0] tint,
  output logic [7:0] acc_out    // three clocks after acc_in
);

  // WEIGHT AND COLOR
  // A skipped layer gets a zero weight, which leaves the running value exactly as it came in
  // both modes, so the skip needs no stage of its own.
  logic signed [19:0] product_1;
  logic [8:0]         alpha_1, alpha_2, tint_1;
  logic [9:0]         tint_color_2;
  logic [3:0]         add_d;

  hmd_warp_mult #(.AW(10), .BW(10), .PW(20)) u_weight (
    .clk, .a(10'(val)), .b(OVERLAY ? (skip ? 10'sd0 : 10'(alpha)) : 10'(tint)), .p(product_1)
  );

  always_ff @(posedge clk) begin
    alpha_1  <= skip ? 9'd0 : alpha;
    tint_1   <= tint;

    alpha_2      <= alpha_1;
    tint_color_2 <= 10'((({tint_1, 8'b0} - 17'(tint_1)) + 17'd128) >> 8);

    add_d <= {add_d[2:0], add_mode};
  end

  logic [9:0] color, weight;

  always_comb
    if (OVERLAY) begin
      color  = tint_color_2;
      weight = 10'((product_1 + 20'sd128) >>> 8);
    end else begin
      color  = 10'((product_1 + 20'sd128) >>> 8);
      weight = 10'(alpha_2);
    end

  // MIX
  logic signed [23:0] product_4;
  logic [7:0]         acc_3, acc_4;

  hmd_warp_mult #(.AW(12), .BW(12), .PW(24)) u_mix (
    .clk, .a(add_d[1] ? 12'(color) : 12'(color) - 12'(acc_in)), .b(12'(weight)), .p(product_4)
  );

  always_ff @(posedge clk) begin
    acc_3 <= acc_in;
    acc_4 <= acc_3;

    if (add_d[3]) begin
      logic [15:0] sum;
      sum = 16'(acc_4) + 16'((product_4 + 24'sd128) >>> 8);
      acc_out <= sum > 16'd255 ? 8'd255 : sum[7:0];
    end else begin
      acc_out <= 8'(({16'(acc_4), 8'b0} + product_4 + 24'sd128) >>> 8);
    end
  end

endmodule
