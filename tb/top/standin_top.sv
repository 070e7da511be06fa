`timescale 1ns / 1ps
// Stand-in for hmd_top with its pins: the scene looped back to both panels, the host port, and an SDRAM
// controller on each part, to exercise the testbench before the design top exists.
module standin_top (
  input logic osc_clk, input logic rst_n,
  input logic scene_clk_p, input logic [3:0] scene_data_p,
  input logic sen_clk, input logic [7:0] sen_data, input logic sen_hsync_n, sen_vsync_n, sen_de,
  input logic sym_clk, input logic [3:0] sym_data, input logic sym_hsync_n, sym_vsync_n, sym_de,
  input logic spi_sck, spi_cs_n, spi_mosi, inout wire spi_miso,
  output logic lpanel_clk_p, output logic [3:0] lpanel_data_p, output logic rpanel_clk_p, output logic [3:0] rpanel_data_p,
  output logic sda_clk, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, output logic [1:0] sda_ba, output logic [11:0] sda_a, output logic sda_dqm, inout wire [31:0] sda_dq,
  output logic sdb_clk, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, output logic [1:0] sdb_ba, output logic [11:0] sdb_a, output logic sdb_dqm, inout wire [31:0] sdb_dq
);
  logic aligned;
  lvds_loopback u_loop (.rst(!rst_n), .rx_clk(scene_clk_p), .rx_data(scene_data_p), .tx_clk(lpanel_clk_p), .tx_data(lpanel_data_p), .aligned);
  assign rpanel_clk_p = lpanel_clk_p; assign rpanel_data_p = lpanel_data_p;
  // system PLL
  logic clk_mem, clk_warp, lock;
  EHXPLLL #(.CLKI_DIV(13), .CLKFB_DIV(24), .CLKOP_DIV(6), .CLKOS_DIV(8), .CLKOS_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP"), .LOCK_CYCLES(16)) u_pll (
    .CLKI(osc_clk), .CLKFB(clk_mem), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(!rst_n), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_mem), .CLKOS(clk_warp), .CLKOS2(), .CLKOS3(), .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB());
  logic rst_warp, rst_mem;
  hmd_reset_sync u_rw (.clk(clk_warp), .arst_n(rst_n & lock), .rst(rst_warp));
  hmd_reset_sync u_rm (.clk(clk_mem), .arst_n(rst_n & lock), .rst(rst_mem));
  logic miso, miso_oe;
  spi_crosscheck u_host (.clk(clk_warp), .rst(rst_warp), .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso(miso), .spi_miso_oe(miso_oe), .run(), .test_vlines());
  assign spi_miso = miso_oe ? miso : 1'bz;
  logic [31:0] dqo_a, dqo_b; logic oe_a, oe_b;
  sdram_crosscheck #(.TILES(64), .ROUNDS(1000)) u_a (.clk(clk_mem), .rst(rst_mem), .sd_clk(sda_clk), .sd_cs_n(sda_cs_n), .sd_ras_n(sda_ras_n), .sd_cas_n(sda_cas_n), .sd_we_n(sda_we_n), .sd_ba(sda_ba), .sd_a(sda_a), .sd_dqm(sda_dqm), .sd_dq_o(dqo_a), .sd_dq_oe(oe_a), .sd_dq_i(sda_dq), .done(), .errors(), .reads());
  sdram_crosscheck #(.TILES(64), .ROUNDS(1000)) u_b (.clk(clk_mem), .rst(rst_mem), .sd_clk(sdb_clk), .sd_cs_n(sdb_cs_n), .sd_ras_n(sdb_ras_n), .sd_cas_n(sdb_cas_n), .sd_we_n(sdb_we_n), .sd_ba(sdb_ba), .sd_a(sdb_a), .sd_dqm(sdb_dqm), .sd_dq_o(dqo_b), .sd_dq_oe(oe_b), .sd_dq_i(sdb_dq), .done(), .errors(), .reads());
  assign sda_dq = oe_a ? dqo_a : 'z;
  assign sdb_dq = oe_b ? dqo_b : 'z;
endmodule
