// Smoke test of the top level: clocks, resets, host port, scanout timing and the scene loop.
`timescale 1ns / 1ps
module tb_top_smoke;

  localparam real OSC_HALF = 7.692;
  localparam real SCK_HALF = 50.0;

  integer errors = 0;
  integer checks = 0;

  logic osc_clk = 1'b0;
  logic osc_run = 1'b1;
  always #(OSC_HALF) osc_clk = osc_run && !osc_clk;

  logic        rst_n = 1'b0;
  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire         spi_miso;
  wire         fault, heartbeat, lpanel_en, rpanel_en, lbacklight_en, rbacklight_en, host_irq;
  wire         lpanel_clk_p, rpanel_clk_p;
  wire  [3:0]  lpanel_data_p, rpanel_data_p;
  wire         sda_clk, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_dqm;
  wire         sdb_clk, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_dqm;
  wire  [1:0]  sda_ba, sdb_ba;
  wire  [11:0] sda_a, sdb_a;
  wire  [31:0] sda_dq, sdb_dq;

  // The left panel is looped into the scene input.
  hmd_top #(.SDRAM_INIT_WAIT(100)) dut (
    .osc_clk, .rst_n, .fault, .heartbeat, .lpanel_en, .rpanel_en, .lbacklight_en, .rbacklight_en,
    .scene_clk_p(lpanel_clk_p), .scene_data_p(lpanel_data_p),
    .lpanel_clk_p, .lpanel_data_p, .rpanel_clk_p, .rpanel_data_p,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .host_irq,
    .sda_clk, .sda_cs_n, .sda_ras_n, .sda_cas_n, .sda_we_n, .sda_ba, .sda_a, .sda_dqm, .sda_dq,
    .sdb_clk, .sdb_cs_n, .sdb_ras_n, .sdb_cas_n, .sdb_we_n, .sdb_ba, .sdb_a, .sdb_dqm, .sdb_dq,
    .sym_clk(1'b0), .sym_data(4'd0), .sym_hsync_n(1'b1), .sym_vsync_n(1'b1), .sym_de(1'b0),
    .sen_clk(1'b0), .sen_data(8'd0), .sen_hsync_n(1'b1), .sen_vsync_n(1'b1), .sen_de(1'b0)
  );

  logic [7:0] rx_bytes [16];

  task automatic spi_transfer(input logic [7:0] tx_bytes [16], input integer count);
    spi_cs_n = 1'b0;
    #(60);
    for (int byte_index = 0; byte_index < count; byte_index++)
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        spi_mosi = tx_bytes[byte_index][bit_index];
        #(SCK_HALF);
        rx_bytes[byte_index][bit_index] = spi_miso;
        spi_sck = 1'b1;
        #(SCK_HALF);
        spi_sck = 1'b0;
      end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    #(300);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] frame [16];
    frame = '{default: 8'h00};
    frame[0] = 8'h01;
    {frame[1], frame[2]} = address;
    {frame[3], frame[4], frame[5], frame[6]} = value;
    spi_transfer(frame, 7);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] frame [16];
    frame = '{default: 8'h00};
    frame[0] = 8'h02;
    {frame[1], frame[2]} = address;
    spi_transfer(frame, 8);
    value = {rx_bytes[4], rx_bytes[5], rx_bytes[6], rx_bytes[7]};
  endtask

  task automatic check(input string what, input logic ok);
    checks = checks + 1;
    if (!ok) begin
      errors = errors + 1;
      $display("FAIL: %s", what);
    end else begin
      $display("PASS: %s", what);
    end
  endtask

  // The heartbeat toggles every 2^23 clk_warp clocks (93 ms), longer than this run, so here its
  // counter must advance and drive the pin. A read of STATUS comes first, since host_irq also
  // flags a STATUS change not yet read.
  task automatic check_health(input string when);
    logic [31:0] status, faults;
    logic [19:0] beat_before;
    beat_before = dut.host.regs.beat_low;
    #(1_100_000);
    check($sformatf("heartbeat counter advances%s (%0d to %0d)", when, beat_before, dut.host.regs.beat_low),
          dut.host.regs.beat_low != beat_before && heartbeat === dut.host.regs.beat[3]);
    read_register(16'h0002, status);
    read_register(16'h0006, faults);
    #(1_000);
    check($sformatf("no fault%s (STATUS %h, FAULT_COUNT %h, fault %b, host_irq %b)", when, status, faults,
                    fault, host_irq), !fault && !host_irq && !status[8] && faults[31:16] == 16'd0);
  endtask

  initial begin
    logic [31:0] value, fault_count, split_count;
    #(100);
    rst_n = 1'b1;
    wait (dut.system_locked && dut.output_pll_locked);
    #(1000);

    read_register(16'h0000, value);
    check($sformatf("ID read through the top (%h)", value), value == 32'h484D_4401);
    write_register(16'h0007, 32'd12);
    write_register(16'h0001, 32'h6);
    check("panel and backlight enables", lpanel_en && rpanel_en && lbacklight_en && rbacklight_en);

    // The frame running at the TEST_VLINES write keeps its 768 lines, the next one has 12.
    #(17_000_000);
    check("scene receiver aligned on the looped panel", dut.rx_locked);
    check_health("");

    // OSCILLATOR STOP
    // A stop of osc_clk unlocks the system PLL, and through clk_pix the output PLL, so clk_mem,
    // clk_warp and clk_pix are reset from their real source. Only the board reset may clear the
    // settings and the counts, and the host port takes a read from the first clk_warp clock after
    // the release.
    write_register(16'h0100, 32'd5);
    write_register(16'h0104, 32'h0a0);
    read_register(16'h0006, fault_count);
    read_register(16'h0005, split_count);
    osc_run = 1'b0;
    #(20_000);
    check("system PLL unlocked by the stop", !dut.system_locked);
    osc_run = 1'b1;
    wait (dut.rst_warp);
    wait (!dut.rst_warp);
    @(posedge dut.clk_warp);
    read_register(16'h0100, value);
    check($sformatf("LAYER_CTRL[0] read in the first clk_warp clock after the release (%h)", value), value == 5);
    read_register(16'h0104, value);
    check($sformatf("ALPHA[0] kept (%h)", value), value == 32'h0a0);
    read_register(16'h0001, value);
    check($sformatf("CONTROL kept (%h)", value), value == 6);
    read_register(16'h0007, value);
    check($sformatf("TEST_VLINES kept (%h)", value), value == 12);
    read_register(16'h0006, value);
    check($sformatf("FAULT_COUNT kept (%h, before %h)", value, fault_count), value == fault_count);
    read_register(16'h0005, value);
    check($sformatf("SPLIT_COUNT kept (%h, before %h)", value, split_count), value == split_count);
    wait (dut.system_locked && dut.output_pll_locked);
    #(3_000_000);
    check("panel and backlight enables after the stop", lpanel_en && rpanel_en && lbacklight_en && rbacklight_en);
    check_health(" after the stop");

    $display("tb_top_smoke: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
