// Scene receive path looped back to a panel transmit path, built from the primitive models only.
`timescale 1ns / 1ps
module lvds_loopback (
  input  logic       rst,
  input  logic       rx_clk,      // clock pair
  input  logic [3:0] rx_data,     // Y0 to Y3
  output logic       tx_clk,
  output logic [3:0] tx_data,
  output logic       aligned
);

  // CLOCKS
  logic pll_out, pll_lock, eclk, sclk;

  EHXPLLL #(
    .CLKI_DIV(2), .CLKFB_DIV(7), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(6),
    .FEEDBK_PATH("CLKOP"), .LOCK_CYCLES(16)
  ) u_pll (
    .CLKI(rx_clk), .CLKFB(pll_out), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(rst),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_out), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock), .INTLOCK(), .REFCLK(),
    .CLKINTFB()
  );


  ECLKSYNCB u_eclksync (.ECLKI(pll_out), .STOP(1'b0), .ECLKO(eclk));

  CLKDIVF #(.DIV("3.5")) u_div (.CLKI(eclk), .RST(!pll_lock), .ALIGNWD(1'b0), .CDIVX(sclk));

  // DESERIALIZERS
  logic [6:0] word [5];           // bit 6 received first
  logic       slip;
  logic [4:0] pair_in;

  assign pair_in = {rx_data, rx_clk};

  for (genvar p = 0; p < 5; p++) begin : g_rx
    IDDR71B u_iddr (
      .D(pair_in[p]), .SCLK(sclk), .ECLK(eclk), .RST(!pll_lock), .ALIGNWD(slip),
      .Q6(word[p][0]), .Q5(word[p][1]), .Q4(word[p][2]), .Q3(word[p][3]), .Q2(word[p][4]),
      .Q1(word[p][5]), .Q0(word[p][6])
    );
  end

  // WORD ALIGNMENT
  logic [3:0] wait_count;
  logic [3:0] good_count;

  always_ff @(posedge sclk or negedge pll_lock) begin
    if (!pll_lock) begin
      slip <= 1'b0;
      wait_count <= '0;
      good_count <= '0;
      aligned <= 1'b0;
    end else begin
      slip <= 1'b0;
      if (wait_count != 0) begin
        wait_count <= wait_count - 1'b1;
      end else if (word[0] == 7'b1100011) begin
        if (good_count != 4'hF) good_count <= good_count + 1'b1;
        aligned <= good_count >= 4'd8;
      end else begin
        slip <= 1'b1;
        wait_count <= 4'd4;
        good_count <= '0;
        aligned <= 1'b0;
      end
    end
  end

  // SERIALIZERS
  logic [6:0] out_word [5];

  always_ff @(posedge sclk) begin
    out_word[0] <= 7'b1100011;
    for (int p = 1; p < 5; p++) out_word[p] <= aligned ? word[p] : (p == 3 ? 7'b0110000 : 7'd0);
  end

  logic [4:0] pair_out;

  for (genvar p = 0; p < 5; p++) begin : g_tx
    ODDR71B u_oddr (
      .SCLK(sclk), .ECLK(eclk), .RST(!pll_lock),
      .D6(out_word[p][0]), .D5(out_word[p][1]), .D4(out_word[p][2]), .D3(out_word[p][3]),
      .D2(out_word[p][4]), .D1(out_word[p][5]), .D0(out_word[p][6]), .Q(pair_out[p])
    );
  end

  assign tx_clk = pair_out[0];
  assign tx_data = pair_out[4:1];

endmodule
