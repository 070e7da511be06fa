// Host port: SPI slave, register bus master and the global registers.
module hmd_host (
  input  logic        clk,              // clk_warp
  input  logic        rst,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  // REGISTER BUS TO THE OTHER UNITS
  output logic        bus_wr,
  output logic        bus_rd,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] unit_rdata,       // OR of the other units' read data
  // STATUS SOURCES
  input  logic        scene_locked,
  input  logic [2:0]  layer_live,
  input  logic        fault,
  input  logic [15:0] underrun_left,
  input  logic [15:0] underrun_right,
  input  logic [31:0] split_count,
  input  logic [15:0] corrected_count,
  input  logic [15:0] uncorrectable_count,
  // CONTROLS
  output logic        run,
  output logic        panel_enable,
  output logic        backlight_enable,
  output logic [9:0]  test_vlines,
  output logic        host_irq,
  output logic        heartbeat,
  output logic        tmr_mismatch
);

  logic       frame_active, byte_valid;
  logic [7:0] byte_data, tx_byte;
  logic [2:0] mismatch;

  hmd_spi_slave spi (
    .clk, .rst, .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .frame_active, .byte_valid, .byte_data, .tx_byte, .tmr_mismatch(mismatch[0])
  );

  logic [31:0] regs_rdata;

  hmd_bus_master master (
    .clk, .rst, .frame_active, .byte_valid, .byte_data, .tx_byte,
    .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .bus_rdata(regs_rdata | unit_rdata),
    .tmr_mismatch(mismatch[1])
  );

  hmd_host_regs regs (
    .clk, .rst, .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .bus_rdata(regs_rdata),
    .scene_locked, .layer_live, .fault, .underrun_left, .underrun_right, .split_count,
    .corrected_count, .uncorrectable_count,
    .run, .panel_enable, .backlight_enable, .test_vlines, .host_irq, .heartbeat,
    .tmr_mismatch(mismatch[2])
  );

  assign tmr_mismatch = |mismatch;

endmodule
