// Host port: SPI slave, register bus master and the global registers.
module hmd_host (
  input  logic        clk,              // clk_warp
  input  logic        rst,              // board reset, registers
  input  logic        rst_port,         // clk_warp reset, SPI slave and bus master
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

  logic       frame_active, byte_valid, byte_parity, refused;
  logic [7:0] byte_data, tx_byte;
  logic [5:0] mismatch;

  // LOCAL RESETS
  // The resets are taken through registers of this unit, one set for the port and the bus master
  // and one for the registers, so the global nets end at a few flops beside them. The port is
  // also held while the registers are, so it never opens ahead of them.
  logic rst_port_local, rst_regs;

  hmd_tmr_reg #(.W(1)) u_rst_port (
    .clk, .rst(1'b0), .en(1'b1), .d(rst || rst_port), .q(rst_port_local), .mismatch(mismatch[4])
  );
  hmd_tmr_reg #(.W(1)) u_rst_regs (
    .clk, .rst(1'b0), .en(1'b1), .d(rst), .q(rst_regs), .mismatch(mismatch[5])
  );

  hmd_spi_slave spi (
    .clk, .rst(rst_port_local), .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .frame_active, .byte_valid, .byte_data, .byte_parity, .tx_byte,
    .tmr_mismatch(mismatch[0])
  );

  logic [31:0] regs_rdata;

  hmd_bus_master master (
    .clk, .rst(rst_port_local), .frame_active, .byte_valid, .byte_data, .byte_parity, .tx_byte,
    .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .bus_rdata(regs_rdata | unit_rdata),
    .refused, .tmr_mismatch(mismatch[1])
  );

  hmd_host_regs regs (
    .clk, .rst(rst_regs), .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .bus_rdata(regs_rdata),
    .scene_locked, .layer_live, .fault, .underrun_left, .underrun_right, .split_count,
    .corrected_count, .uncorrectable_count,
    .run, .panel_enable, .backlight_enable, .test_vlines, .host_irq, .heartbeat,
    .tmr_mismatch(mismatch[2])
  );

  // REFUSED WORDS
  // A refused word is reported as a disagreement that outlasts the fault monitor's 16-clock
  // limit, so it is counted as uncorrectable and sets the fault bit.
  localparam int REPORT_CLOCKS = 20;

  logic [4:0] report, report_next;
  logic       report_mismatch;

  assign report_next = refused ? 5'(REPORT_CLOCKS) : report != '0 ? report - 5'd1 : '0;

  hmd_tmr_reg #(.W(5)) report_reg (
    .clk, .rst(rst_port_local), .en(1'b1), .d(report_next), .q(report), .mismatch(report_mismatch)
  );

  assign mismatch[3]  = report_mismatch || report != '0;
  assign tmr_mismatch = |mismatch;

endmodule
