// Real top under the pin names of the testbench's ports.h, for the fault campaign.
`timescale 1ns / 1ps
module fault_top (
  input  logic osc, input logic rst_n,
  input  logic scene_clk, input logic [3:0] scene_data,
  input  logic sensor_clk, input logic [7:0] sensor_data, input logic sensor_hsync_n, sensor_vsync_n, sensor_de,
  input  logic symbol_clk, input logic [3:0] symbol_data, input logic symbol_hsync_n, symbol_vsync_n, symbol_de,
  input  logic spi_sck, spi_cs_n, spi_mosi,
  inout  wire  spi_miso,
  output logic host_irq, fault, heartbeat,
  output logic panel_l_clk, output logic [3:0] panel_l_data,
  output logic panel_r_clk, output logic [3:0] panel_r_data,
  output logic sda_clk, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, output logic [1:0] sda_ba,
  output logic [11:0] sda_a, output logic sda_dqm, inout wire [31:0] sda_dq,
  output logic sdb_clk, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, output logic [1:0] sdb_ba,
  output logic [11:0] sdb_a, output logic sdb_dqm, inout wire [31:0] sdb_dq
);

  hmd_top dut (
    .osc_clk(osc), .rst_n, .fault, .heartbeat, .lpanel_en(), .rpanel_en(), .lbacklight_en(),
    .rbacklight_en(),
    .scene_clk_p(scene_clk), .scene_clk_sample_p(scene_clk), .scene_data_p(scene_data),
    .lpanel_clk_p(panel_l_clk), .lpanel_data_p(panel_l_data),
    .rpanel_clk_p(panel_r_clk), .rpanel_data_p(panel_r_data),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .host_irq,
    .sda_clk, .sda_cs_n, .sda_ras_n, .sda_cas_n, .sda_we_n, .sda_ba, .sda_a, .sda_dqm, .sda_dq,
    .sdb_clk, .sdb_cs_n, .sdb_ras_n, .sdb_cas_n, .sdb_we_n, .sdb_ba, .sdb_a, .sdb_dqm, .sdb_dq,
    .sym_clk(symbol_clk), .sym_data(symbol_data), .sym_hsync_n(symbol_hsync_n),
    .sym_vsync_n(symbol_vsync_n), .sym_de(symbol_de),
    .sen_clk(sensor_clk), .sen_data(sensor_data), .sen_hsync_n(sensor_hsync_n),
    .sen_vsync_n(sensor_vsync_n), .sen_de(sensor_de)
  );

endmodule
