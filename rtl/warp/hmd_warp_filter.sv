// Bilinear filter of one channel with three multipliers, six clocks.
module hmd_warp_filter (
  input  logic       clk,
  input  logic [7:0] t00,
  input  logic [7:0] t10,
  input  logic [7:0] t01,
  input  logic [7:0] t11,
  input  logic [5:0] fx,
  input  logic [5:0] fy,
  output logic [7:0] val
);

  // HORIZONTAL
  logic signed [8:0]  top_step, bottom_step;
  logic signed [6:0]  fx_1, fy_1, fy_2, fy_3, fy_4;
  logic [7:0]         t00_1, t01_1, t00_2, t01_2;
  logic signed [14:0] top_product, bottom_product;

  always_ff @(posedge clk) begin
    top_step    <= 9'(t10) - 9'(t00);
    bottom_step <= 9'(t11) - 9'(t01);
    fx_1        <= 7'(fx);
    fy_1        <= 7'(fy);
    t00_1       <= t00;
    t01_1       <= t01;

    top_product    <= top_step * fx_1;
    bottom_product <= bottom_step * fx_1;
    fy_2           <= fy_1;
    t00_2          <= t00_1;
    t01_2          <= t01_1;
  end

  // VERTICAL
  logic signed [15:0] top, bottom, top_4, top_5;
  logic signed [16:0] span;
  logic signed [22:0] span_product;

  always_ff @(posedge clk) begin
    top    <= 16'({t00_2, 6'b0}) + 16'(top_product);
    bottom <= 16'({t01_2, 6'b0}) + 16'(bottom_product);
    fy_3   <= fy_2;

    span  <= 17'(bottom) - 17'(top);
    top_4 <= top;
    fy_4  <= fy_3;

    span_product <= span * fy_4;
    top_5        <= top_4;

    val <= 8'((23'({top_5, 6'b0}) + span_product + 23'sd2048) >>> 12);
  end

endmodule
