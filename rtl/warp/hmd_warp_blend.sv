// Blend of one layer into the running color value, two multipliers, six clocks.
module hmd_warp_blend #(
  parameter bit OVERLAY = 1'b0
) (
  input  logic       clk,
  input  logic [7:0] val,
  input  logic [7:0] acc_in,
  input  logic       skip,
  input  logic       add_mode,
  input  logic [8:0] alpha,
  input  logic [8:0] tint,
  output logic [7:0] acc_out
);

  // WEIGHT AND COLOR
  logic signed [9:0]  val_1, factor_1;
  logic signed [19:0] product_1;
  logic [7:0]         acc_1, acc_2, acc_3, acc_4, acc_5;
  logic [4:0]         skip_d, add_d;
  logic [8:0]         alpha_1, alpha_2, tint_1, tint_2;

  always_ff @(posedge clk) begin
    val_1    <= 10'(val);
    factor_1 <= 10'(OVERLAY ? alpha : tint);
    alpha_1  <= alpha;
    tint_1   <= tint;

    product_1 <= val_1 * factor_1;
    alpha_2   <= alpha_1;
    tint_2    <= tint_1;

    acc_1 <= acc_in;
    acc_2 <= acc_1;
    acc_3 <= acc_2;
    acc_4 <= acc_3;
    acc_5 <= acc_4;
    skip_d <= {skip_d[3:0], skip};
    add_d  <= {add_d[3:0], add_mode};
  end

  logic [9:0] color_3, weight_3;

  always_ff @(posedge clk) begin
    if (OVERLAY) begin
      color_3  <= 10'((({tint_2, 8'b0} - 17'(tint_2)) + 17'd128) >> 8);
      weight_3 <= 10'((product_1 + 20'sd128) >>> 8);
    end else begin
      color_3  <= 10'((product_1 + 20'sd128) >>> 8);
      weight_3 <= 10'(alpha_2);
    end
  end

  // MIX
  logic signed [11:0] operand_4, weight_4;
  logic signed [23:0] product_5;

  always_ff @(posedge clk) begin
    operand_4 <= add_d[2] ? 12'(color_3) : 12'(color_3) - 12'(acc_3);
    weight_4  <= 12'(weight_3);

    product_5 <= operand_4 * weight_4;

    if (skip_d[4]) begin
      acc_out <= acc_5;
    end else if (add_d[4]) begin
      logic [15:0] sum;
      sum = 16'(acc_5) + 16'((product_5 + 24'sd128) >>> 8);
      acc_out <= sum > 16'd255 ? 8'd255 : sum[7:0];
    end else begin
      acc_out <= 8'(({16'(acc_5), 8'b0} + product_5 + 24'sd128) >>> 8);
    end
  end

endmodule
