// Signed multiplier with its input and output registers held in the DSP block.
module hmd_warp_mult #(
  parameter int AW = 18,
  parameter int BW = 18,
  parameter int PW = AW + BW
) (
  input  logic                 clk,
  input  logic signed [AW-1:0] a,
  input  logic signed [BW-1:0] b,
  output logic signed [PW-1:0] p      // a b of two clocks before
);

  if (AW > 18 || BW > 18) begin : g_width_check
    $error("hmd_warp_mult: operands of at most 18 bits");
  end

`ifndef SYNTHESIS
  logic signed [AW-1:0] a_q;
  logic signed [BW-1:0] b_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    p   <= PW'(a_q * b_q);
  end
`else
  // Synthesis maps a product to the DSP block but keeps its registers in the fabric, so the
  // block is placed directly with both registers on. The cascade inputs and the unused clock,
  // enable and reset pins stay open, as in the tool's own mapping, because the router has no
  // path to the cascade inputs from the constant nets.
  logic [17:0] a18, b18;
  logic [35:0] p36;

  // The registers' enable and reset come from two flip-flops of each multiplier, which start
  // at the opposite value after configuration and take their working value in the first clock.
  // Routed from the constant nets instead, the enables and resets of a whole eye left the
  // router stuck on the last few hundred arcs on three placements of five.
  logic dsp_enable = 1'b0;
  logic dsp_reset  = 1'b1;

  (* keep *) always_ff @(posedge clk) dsp_enable <= 1'b1;
  (* keep *) always_ff @(posedge clk) dsp_reset  <= 1'b0;

  assign a18 = 18'(a);
  assign b18 = 18'(b);
  assign p   = PW'($signed(p36));

  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0"),
    .GSR("DISABLED"), .RESETMODE("SYNC")
  ) u_dsp (
    .A0(a18[0]), .A1(a18[1]), .A2(a18[2]), .A3(a18[3]), .A4(a18[4]), .A5(a18[5]), .A6(a18[6]),
    .A7(a18[7]), .A8(a18[8]), .A9(a18[9]), .A10(a18[10]), .A11(a18[11]), .A12(a18[12]),
    .A13(a18[13]), .A14(a18[14]), .A15(a18[15]), .A16(a18[16]), .A17(a18[17]),
    .B0(b18[0]), .B1(b18[1]), .B2(b18[2]), .B3(b18[3]), .B4(b18[4]), .B5(b18[5]), .B6(b18[6]),
    .B7(b18[7]), .B8(b18[8]), .B9(b18[9]), .B10(b18[10]), .B11(b18[11]), .B12(b18[12]),
    .B13(b18[13]), .B14(b18[14]), .B15(b18[15]), .B16(b18[16]), .B17(b18[17]),
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0),
    .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0),
    .C16(1'b0), .C17(1'b0),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CE0(dsp_enable), .RST0(dsp_reset),
    .P0(p36[0]), .P1(p36[1]), .P2(p36[2]), .P3(p36[3]), .P4(p36[4]), .P5(p36[5]), .P6(p36[6]),
    .P7(p36[7]), .P8(p36[8]), .P9(p36[9]), .P10(p36[10]), .P11(p36[11]), .P12(p36[12]),
    .P13(p36[13]), .P14(p36[14]), .P15(p36[15]), .P16(p36[16]), .P17(p36[17]), .P18(p36[18]),
    .P19(p36[19]), .P20(p36[20]), .P21(p36[21]), .P22(p36[22]), .P23(p36[23]), .P24(p36[24]),
    .P25(p36[25]), .P26(p36[26]), .P27(p36[27]), .P28(p36[28]), .P29(p36[29]), .P30(p36[30]),
    .P31(p36[31]), .P32(p36[32]), .P33(p36[33]), .P34(p36[34]), .P35(p36[35])
  );
`endif

endmodule
