// True dual-port block RAM on one clock, each port reading or writing, with the EBR output register.
module hmd_tdpram #(
  parameter int AW = 11,
  parameter int DW = 9,
  parameter bit BYTES = 1'b0       // two write bytes of 9 bits, DW = 18 and AW <= 10 only
) (
  input  logic          clk,

  input  logic          ce_a,      // access on port A, a read unless we_a
  input  logic          oce_a,     // output register of port A loads
  input  logic          we_a,
  input  logic [1:0]    be_a,
  input  logic [AW-1:0] addr_a,
  input  logic [DW-1:0] wdata_a,
  output logic [DW-1:0] rdata_a,

  input  logic          ce_b,
  input  logic          oce_b,
  input  logic          we_b,
  input  logic [1:0]    be_b,
  input  logic [AW-1:0] addr_b,
  input  logic [DW-1:0] wdata_b,
  output logic [DW-1:0] rdata_b
);

  // A write leaves the port's read latch as it was (WRITEMODE NORMAL), so a read held in the
  // output pipeline survives a write on its port. A read of a word that the other port writes
  // in the same clock returns no defined value, and users keep such accesses apart.

  if (BYTES && (DW != 18 || AW > 10)) begin : g_shape_check
    $error("hmd_tdpram: byte writes need DW = 18 and AW <= 10");
  end

`ifndef SYNTHESIS
  // BEHAVIOUR
  logic [DW-1:0] mem [1 << AW];
  logic [DW-1:0] latch_a, latch_b;

  function automatic logic [DW-1:0] merged(input logic [DW-1:0] old, input logic [DW-1:0] data,
                                           input logic [1:0] be);
    logic [DW-1:0] word;
    word = old;
    for (int k = 0; k < DW; k++)
      if (!BYTES || be[k / 9]) word[k] = data[k];
    return word;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_a && we_a) mem[addr_a] <= merged(mem[addr_a], wdata_a, be_a);
    if (ce_b && we_b) mem[addr_b] <= merged(mem[addr_b], wdata_b, be_b);
    if (ce_a && !we_a) latch_a <= mem[addr_a];
    if (ce_b && !we_b) latch_b <= mem[addr_b];
    if (oce_a) rdata_a <= latch_a;
    if (oce_b) rdata_b <= latch_b;
  end

`else
  // DP16KD SLICES
  localparam int SW = AW <= 10 ? 18 : AW == 11 ? 9 : AW == 12 ? 4 : AW == 13 ? 2 : 1;
  localparam int N  = (DW + SW - 1) / SW;

  logic [13:0] ad_a, ad_b;
  always_comb begin
    ad_a = '0;
    ad_b = '0;
    ad_a[13 -: (AW <= 10 ? 10 : AW)] = (AW <= 10 ? 10 : AW)'(addr_a);
    ad_b[13 -: (AW <= 10 ? 10 : AW)] = (AW <= 10 ? 10 : AW)'(addr_b);
    // In 18-bit mode the two lowest address bits are the byte enables of a write.
    if (SW == 18) begin
      ad_a[1:0] = BYTES ? be_a : 2'b11;
      ad_b[1:0] = BYTES ? be_b : 2'b11;
    end
  end

  for (genvar k = 0; k < N; k++) begin : g_slice
    logic [17:0] di_a, di_b, do_a, do_b;
    assign di_a = 18'(wdata_a >> (k * SW));
    assign di_b = 18'(wdata_b >> (k * SW));

    DP16KD #(
      .DATA_WIDTH_A(SW), .DATA_WIDTH_B(SW), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"), .RESETMODE("SYNC"), .GSR("DISABLED")
    ) u_ebr (
      .CLKA(clk), .CEA(ce_a), .OCEA(oce_a), .WEA(we_a), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(ad_a[0]), .ADA1(ad_a[1]), .ADA2(ad_a[2]), .ADA3(ad_a[3]), .ADA4(ad_a[4]),
      .ADA5(ad_a[5]), .ADA6(ad_a[6]), .ADA7(ad_a[7]), .ADA8(ad_a[8]), .ADA9(ad_a[9]),
      .ADA10(ad_a[10]), .ADA11(ad_a[11]), .ADA12(ad_a[12]), .ADA13(ad_a[13]),
      .DIA0(di_a[0]), .DIA1(di_a[1]), .DIA2(di_a[2]), .DIA3(di_a[3]), .DIA4(di_a[4]),
      .DIA5(di_a[5]), .DIA6(di_a[6]), .DIA7(di_a[7]), .DIA8(di_a[8]), .DIA9(di_a[9]),
      .DIA10(di_a[10]), .DIA11(di_a[11]), .DIA12(di_a[12]), .DIA13(di_a[13]),
      .DIA14(di_a[14]), .DIA15(di_a[15]), .DIA16(di_a[16]), .DIA17(di_a[17]),
      .DOA0(do_a[0]), .DOA1(do_a[1]), .DOA2(do_a[2]), .DOA3(do_a[3]), .DOA4(do_a[4]),
      .DOA5(do_a[5]), .DOA6(do_a[6]), .DOA7(do_a[7]), .DOA8(do_a[8]), .DOA9(do_a[9]),
      .DOA10(do_a[10]), .DOA11(do_a[11]), .DOA12(do_a[12]), .DOA13(do_a[13]),
      .DOA14(do_a[14]), .DOA15(do_a[15]), .DOA16(do_a[16]), .DOA17(do_a[17]),
      .CLKB(clk), .CEB(ce_b), .OCEB(oce_b), .WEB(we_b), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(ad_b[0]), .ADB1(ad_b[1]), .ADB2(ad_b[2]), .ADB3(ad_b[3]), .ADB4(ad_b[4]),
      .ADB5(ad_b[5]), .ADB6(ad_b[6]), .ADB7(ad_b[7]), .ADB8(ad_b[8]), .ADB9(ad_b[9]),
      .ADB10(ad_b[10]), .ADB11(ad_b[11]), .ADB12(ad_b[12]), .ADB13(ad_b[13]),
      .DIB0(di_b[0]), .DIB1(di_b[1]), .DIB2(di_b[2]), .DIB3(di_b[3]), .DIB4(di_b[4]),
      .DIB5(di_b[5]), .DIB6(di_b[6]), .DIB7(di_b[7]), .DIB8(di_b[8]), .DIB9(di_b[9]),
      .DIB10(di_b[10]), .DIB11(di_b[11]), .DIB12(di_b[12]), .DIB13(di_b[13]),
      .DIB14(di_b[14]), .DIB15(di_b[15]), .DIB16(di_b[16]), .DIB17(di_b[17]),
      .DOB0(do_b[0]), .DOB1(do_b[1]), .DOB2(do_b[2]), .DOB3(do_b[3]), .DOB4(do_b[4]),
      .DOB5(do_b[5]), .DOB6(do_b[6]), .DOB7(do_b[7]), .DOB8(do_b[8]), .DOB9(do_b[9]),
      .DOB10(do_b[10]), .DOB11(do_b[11]), .DOB12(do_b[12]), .DOB13(do_b[13]),
      .DOB14(do_b[14]), .DOB15(do_b[15]), .DOB16(do_b[16]), .DOB17(do_b[17])
    );

    for (genvar d = 0; d < SW; d++) begin : g_bit
      if (k * SW + d < DW) begin : g_used
        assign rdata_a[k * SW + d] = do_a[d];
        assign rdata_b[k * SW + d] = do_b[d];
      end
    end
  end
`endif

endmodule

`ifdef SYNTHESIS
// Port list of the ECP5 block RAM primitive, so the SystemVerilog reader can instantiate it with
// parameters. Synthesis maps it to the device cell of the same name.
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18, parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG", parameter REGMODE_B = "NOREG",
  parameter WRITEMODE_A = "NORMAL", parameter WRITEMODE_B = "NORMAL",
  parameter RESETMODE = "SYNC", parameter GSR = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
         DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
         DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
         DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
         DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
