// Simple dual-port block RAM with a registered read, on one clock or two.
module hmd_dpram #(
  parameter int AW = 10,
  parameter int DW = 18,
  parameter bit OUTREG = 1'b0      // EBR output register, one more clock of read latency
) (
  input  logic          wclk,
  input  logic          we,
  input  logic [AW-1:0] waddr,
  input  logic [DW-1:0] wdata,
  input  logic          rclk,
  input  logic          re,
  input  logic [AW-1:0] raddr,
  output logic [DW-1:0] rdata,
  input  logic          oce = 1'b1 // output register loads, with OUTREG
);

  if (!OUTREG) begin : g_plain
    // A read of the word being written returns no defined value, so synthesis adds no
    // bypass around the RAM when both ports share a clock. Users keep such reads apart.
    (* no_rw_check *) logic [DW-1:0] mem [1 << AW];

    always_ff @(posedge wclk)
      if (we) mem[waddr] <= wdata;

    always_ff @(posedge rclk)
      if (re) rdata <= mem[raddr];

  end else begin : g_outreg
`ifndef SYNTHESIS
    logic [DW-1:0] mem [1 << AW];
    logic [DW-1:0] latch;

    always_ff @(posedge wclk)
      if (we) mem[waddr] <= wdata;

    always_ff @(posedge rclk) begin
      if (re) latch <= mem[raddr];
      if (oce) rdata <= latch;
    end
`else
    // Synthesis infers no output register, so the 512 x 36 primitive is placed directly.
    localparam int N = (DW + 35) / 36;

    if (AW > 9) begin : g_shape_check
      $error("hmd_dpram: OUTREG supports at most 512 words");
    end

    // In 36-bit mode the word address is bits 13:5 and bits 3:0 are the byte enables of a write.
    logic [13:0] ad_w, ad_r;
    assign ad_w = {9'(waddr), 5'b01111};
    assign ad_r = {9'(raddr), 5'b00000};

    for (genvar k = 0; k < N; k++) begin : g_slice
      logic [35:0] di, dout;
      assign di = 36'(wdata >> (k * 36));

      DP16KD #(
        .DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .RESETMODE("SYNC"), .GSR("DISABLED")
      ) u_ebr (
        .CLKA(wclk), .CEA(we), .OCEA(oce), .WEA(1'b1), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA0(ad_w[0]), .ADA1(ad_w[1]), .ADA2(ad_w[2]), .ADA3(ad_w[3]), .ADA4(ad_w[4]),
        .ADA5(ad_w[5]), .ADA6(ad_w[6]), .ADA7(ad_w[7]), .ADA8(ad_w[8]), .ADA9(ad_w[9]),
        .ADA10(ad_w[10]), .ADA11(ad_w[11]), .ADA12(ad_w[12]), .ADA13(ad_w[13]),
        .DIA0(di[0]), .DIA1(di[1]), .DIA2(di[2]), .DIA3(di[3]), .DIA4(di[4]), .DIA5(di[5]),
        .DIA6(di[6]), .DIA7(di[7]), .DIA8(di[8]), .DIA9(di[9]), .DIA10(di[10]), .DIA11(di[11]),
        .DIA12(di[12]), .DIA13(di[13]), .DIA14(di[14]), .DIA15(di[15]), .DIA16(di[16]),
        .DIA17(di[17]),
        .DOA0(dout[0]), .DOA1(dout[1]), .DOA2(dout[2]), .DOA3(dout[3]), .DOA4(dout[4]),
        .DOA5(dout[5]), .DOA6(dout[6]), .DOA7(dout[7]), .DOA8(dout[8]), .DOA9(dout[9]),
        .DOA10(dout[10]), .DOA11(dout[11]), .DOA12(dout[12]), .DOA13(dout[13]),
        .DOA14(dout[14]), .DOA15(dout[15]), .DOA16(dout[16]), .DOA17(dout[17]),
        .CLKB(rclk), .CEB(re), .OCEB(oce), .WEB(1'b0), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB0(ad_r[0]), .ADB1(ad_r[1]), .ADB2(ad_r[2]), .ADB3(ad_r[3]), .ADB4(ad_r[4]),
        .ADB5(ad_r[5]), .ADB6(ad_r[6]), .ADB7(ad_r[7]), .ADB8(ad_r[8]), .ADB9(ad_r[9]),
        .ADB10(ad_r[10]), .ADB11(ad_r[11]), .ADB12(ad_r[12]), .ADB13(ad_r[13]),
        .DIB0(di[18]), .DIB1(di[19]), .DIB2(di[20]), .DIB3(di[21]), .DIB4(di[22]),
        .DIB5(di[23]), .DIB6(di[24]), .DIB7(di[25]), .DIB8(di[26]), .DIB9(di[27]),
        .DIB10(di[28]), .DIB11(di[29]), .DIB12(di[30]), .DIB13(di[31]), .DIB14(di[32]),
        .DIB15(di[33]), .DIB16(di[34]), .DIB17(di[35]),
        .DOB0(dout[18]), .DOB1(dout[19]), .DOB2(dout[20]), .DOB3(dout[21]), .DOB4(dout[22]),
        .DOB5(dout[23]), .DOB6(dout[24]), .DOB7(dout[25]), .DOB8(dout[26]), .DOB9(dout[27]),
        .DOB10(dout[28]), .DOB11(dout[29]), .DOB12(dout[30]), .DOB13(dout[31]),
        .DOB14(dout[32]), .DOB15(dout[33]), .DOB16(dout[34]), .DOB17(dout[35])
      );

      for (genvar d = 0; d < 36; d++) begin : g_bit
        if (k * 36 + d < DW) begin : g_used
          assign rdata[k * 36 + d] = dout[d];
        end
      end
    end
`endif
  end

endmodule
