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
  logic signed [6:0]  fy_1, fy_2, fy_3;
  logic [7:0]         t00_1, t01_1, t00_2, t01_2;
  logic signed [14:0] top_product, bottom_product;

  hmd_warp_mult #(.AW(9), .BW(7), .PW(15)) u_top (
    .clk, .a(9'(t10) - 9'(t00)), .b(7'(fx)), .p(top_product)
  );

  hmd_warp_mult #(.AW(9), .BW(7), .PW(15)) u_bottom (
    .clk, .a(9'(t11) - 9'(t01)), .b(7'(fx)), .p(bottom_product)
  );

  always_ff @(posedge clk) begin
    fy_1  <= 7'(fy);
    t00_1 <= t00;
    t01_1 <= t01;

    fy_2  <= fy_1;
    t00_2 <= t00_1;
    t01_2 <= t01_1;
  end

  // VERTICAL
  logic signed [15:0] top, bottom, top_4, top_5;
  logic signed [22:0] span_product;

  always_ff @(posedge clk) begin
    top    <= 16'({t00_2, 6'b0}) + 16'(top_product);
    bottom <= 16'({t01_2, 6'b0}) + 16'(bottom_product);
    fy_3   <= fy_2;
  end

  hmd_warp_mult #(.AW(17), .BW(7), .PW(23)) u_span (
    .clk, .a(17'(bottom) - 17'(top)), .b(fy_3), .p(span_product)
  );

  always_ff @(posedge clk) begin
    top_4 <= top;
    top_5 <= top_4;

    val <= 8'((23'({top_5, 6'b0}) + span_product + 23'sd2048) >>> 12);
  end

endmodule
