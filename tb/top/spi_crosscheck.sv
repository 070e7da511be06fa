// Host port of the design alone, for the SPI master's cross-check and the first transfer after a reset.
`timescale 1ns / 1ps
module spi_crosscheck (
  input  logic        clk,
  input  logic        rst,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        run,
  output logic [9:0]  test_vlines
);

  logic bus_wr, bus_rd;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;

  hmd_host u_host (
    .clk, .rst, .rst_port(rst), .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .unit_rdata(32'd0),
    .scene_locked(1'b1), .layer_live(3'b101), .fault(1'b0),
    .underrun_left(16'd3), .underrun_right(16'd4), .split_count(32'd5),
    .corrected_count(16'd6), .uncorrectable_count(16'd7),
    .run, .panel_enable(), .backlight_enable(), .test_vlines, .tmr_mismatch()
  );

endmodule
