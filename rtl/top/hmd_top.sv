// Top level of the helmet display processor: pins, clocks, resets and the units.
module hmd_top #(
  parameter int SDRAM_INIT_WAIT = 24000   // clk_mem cycles, shortened in simulation
) (
  // BOARD
  input  wire        osc_clk,
  input  wire        rst_n,
  output wire        fault,
  output wire        heartbeat,
  output wire        lpanel_en,
  output wire        rpanel_en,
  output wire        lbacklight_en,
  output wire        rbacklight_en,
  // SCENE INPUT
  input  wire        scene_clk_p,
  input  wire [3:0]  scene_data_p,
  // PANELS
  output wire        lpanel_clk_p,
  output wire [3:0]  lpanel_data_p,
  output wire        rpanel_clk_p,
  output wire [3:0]  rpanel_data_p,
  // HOST
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  inout  wire        spi_miso,
  output wire        host_irq,
  // SDRAM A
  output wire        sda_clk,
  output wire        sda_cs_n,
  output wire        sda_ras_n,
  output wire        sda_cas_n,
  output wire        sda_we_n,
  output wire [1:0]  sda_ba,
  output wire [11:0] sda_a,
  output wire        sda_dqm,
  inout  wire [31:0] sda_dq,
  // SDRAM B
  output wire        sdb_clk,
  output wire        sdb_cs_n,
  output wire        sdb_ras_n,
  output wire        sdb_cas_n,
  output wire        sdb_we_n,
  output wire [1:0]  sdb_ba,
  output wire [11:0] sdb_a,
  output wire        sdb_dqm,
  inout  wire [31:0] sdb_dq,
  // SYMBOLOGY PORT
  input  wire        sym_clk,
  input  wire [3:0]  sym_data,
  input  wire        sym_hsync_n,
  input  wire        sym_vsync_n,
  input  wire        sym_de,
  // SENSOR PORT
  input  wire        sen_clk,
  input  wire [7:0]  sen_data,
  input  wire        sen_hsync_n,
  input  wire        sen_vsync_n,
  input  wire        sen_de
);

  // SYSTEM PLL
  // 65 MHz / 13 x 24 gives a 720 MHz VCO, divided by 6 for clk_mem and by 8 for clk_warp.
  logic clk_mem, clk_warp, system_locked;

  EHXPLLL #(
    .CLKI_DIV(13), .CLKFB_DIV(24), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_DIV(8), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED")
  ) system_pll (
    .CLKI(osc_clk), .CLKFB(clk_mem), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_mem), .CLKOS(clk_warp), .CLKOS2(), .CLKOS3(), .LOCK(system_locked), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  // SCENE PLL
  // x3.5 to 227.5 MHz with a 682.5 MHz VCO. CLKOP closes the loop, and CLKOS, a quarter of its
  // period later, clocks the gearboxes so that both edges fall in the middle of a bit.
  logic eclk_rx_feedback, eclk_rx_pll, eclk_rx, clk_scene, scene_pll_locked;

  EHXPLLL #(
    .CLKI_DIV(2), .CLKFB_DIV(7), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_DIV(3), .CLKOS_CPHASE(2), .CLKOS_FPHASE(6), .CLKOS_ENABLE("ENABLED")
  ) scene_pll (
    .CLKI(scene_clk_p), .CLKFB(eclk_rx_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_rx_feedback), .CLKOS(eclk_rx_pll), .CLKOS2(), .CLKOS3(), .LOCK(scene_pll_locked),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  ECLKSYNCB scene_eclk (.ECLKI(eclk_rx_pll), .STOP(1'b0), .ECLKO(eclk_rx));
  CLKDIVF #(.DIV("3.5")) scene_divider (
    .CLKI(eclk_rx), .RST(!scene_pll_locked), .ALIGNWD(1'b0), .CDIVX(clk_scene)
  );

  // OUTPUT PLL
  // One PLL output feeds an edge clock in each right bank. clk_pix is divided from the bank 2
  // edge clock, because the bank 3 divider shares its site with the scene divider.
  logic eclk_tx_pll, eclk_tx_left, eclk_tx_right, clk_pix, output_pll_locked;

  EHXPLLL #(
    .CLKI_DIV(2), .CLKFB_DIV(7), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
  ) output_pll (
    .CLKI(osc_clk), .CLKFB(eclk_tx_pll), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_tx_pll), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(output_pll_locked), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  ECLKSYNCB left_eclk (.ECLKI(eclk_tx_pll), .STOP(1'b0), .ECLKO(eclk_tx_left));
  ECLKSYNCB right_eclk (.ECLKI(eclk_tx_pll), .STOP(1'b0), .ECLKO(eclk_tx_right));
  CLKDIVF #(.DIV("3.5")) pixel_divider (
    .CLKI(eclk_tx_left), .RST(!output_pll_locked), .ALIGNWD(1'b0), .CDIVX(clk_pix)
  );

  // RESETS
  // Each domain has its own reset. Where two domains exchange data, each side is also held
  // while the other is in reset.
  logic rst_mem, rst_warp, rst_pix, rst_scene, rst_warp_scan, rst_pix_scan;
  logic [10:0] reset_mismatch;    // chains apart, in the synchronizer's own clock

  hmd_reset_sync mem_reset (
    .clk(clk_mem), .arst_n(rst_n && system_locked), .rst(rst_mem), .mismatch(reset_mismatch[0])
  );

  // The large clk_mem units take their own synchronizers from the same source, so no one voter
  // reaches every flop of the domain.
  logic rst_cache_mem;

  hmd_reset_sync cache_mem_reset (
    .clk(clk_mem), .arst_n(rst_n && system_locked), .rst(rst_cache_mem), .mismatch(reset_mismatch[1])
  );

  hmd_reset_sync warp_reset (
    .clk(clk_warp), .arst_n(rst_n && system_locked), .rst(rst_warp), .mismatch(reset_mismatch[2])
  );

  // The host registers, the committed pose, the counters and the fault latch keep their values
  // over a clk_warp or clk_pix reset, an unlock of either PLL included, so they take synchronizers
  // of their own from the board reset alone.
  logic rst_host, rst_pix_count;

  hmd_reset_sync host_reset (
    .clk(clk_warp), .arst_n(rst_n), .rst(rst_host), .mismatch(reset_mismatch[3])
  );
  hmd_reset_sync pix_reset (
    .clk(clk_pix), .arst_n(rst_n && output_pll_locked), .rst(rst_pix), .mismatch(reset_mismatch[5])
  );
  hmd_reset_sync pix_count_reset (
    .clk(clk_pix), .arst_n(rst_n), .rst(rst_pix_count), .mismatch(reset_mismatch[10])
  );
  hmd_reset_sync scene_reset (
    .clk(clk_scene), .arst_n(rst_n && scene_pll_locked), .rst(rst_scene), .mismatch(reset_mismatch[7])
  );

  // Each side of the scanout is also held while the other is in reset. The partner's reset
  // takes a synchronizer of its own and is joined after the vote.
  logic rst_pix_at_warp, rst_warp_at_pix;

  hmd_reset_sync warp_scan_reset (
    .clk(clk_warp), .arst_n(!rst_pix), .rst(rst_pix_at_warp), .mismatch(reset_mismatch[4])
  );
  hmd_reset_sync pix_scan_reset (
    .clk(clk_pix), .arst_n(!rst_warp), .rst(rst_warp_at_pix), .mismatch(reset_mismatch[6])
  );
  assign rst_warp_scan = rst_warp || rst_pix_at_warp;
  assign rst_pix_scan  = rst_pix || rst_warp_at_pix;

  // The parallel ports run on their own clocks, each with its own reset.
  logic rst_sensor, rst_symbol;

  hmd_reset_sync sensor_reset (.clk(sen_clk), .arst_n(rst_n), .rst(rst_sensor), .mismatch(reset_mismatch[8]));
  hmd_reset_sync symbol_reset (.clk(sym_clk), .arst_n(rst_n), .rst(rst_symbol), .mismatch(reset_mismatch[9]));

  // SCENE RECEIVER
  logic        pix_valid, pix_de, pix_hsync_n, pix_vsync_n, rx_locked, rx_mismatch;
  logic [23:0] pix_rgb;

  hmd_scene_rx scene_rx (
    .clk_scene, .eclk_rx, .rst(rst_scene), .pll_locked(scene_pll_locked), .data_pad(scene_data_p),
    .pix_valid, .pix_de, .pix_hsync_n, .pix_vsync_n, .pix_rgb, .rx_locked,
    .tmr_mismatch(rx_mismatch)
  );

  // HOST PORT
  logic        bus_wr, bus_rd, miso, miso_oe;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, unit_rdata;
  logic        run, frame_run, panel_enable, backlight_enable, host_mismatch;
  logic [9:0]  test_vlines;
  logic        scene_locked_warp, fault_warp;
  logic [2:0]  layer_live_warp;
  logic [15:0] underrun_count [2], corrected_count, uncorrectable_count;
  logic [31:0] split_count;
  logic        host_irq_q, heartbeat_q;

  // The SPI port and the bus master reset with the clk_warp units behind them, the registers
  // with the board alone.
  hmd_host host (
    .clk(clk_warp), .rst(rst_host), .rst_port(rst_warp), .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso(miso),
    .spi_miso_oe(miso_oe), .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .unit_rdata,
    .scene_locked(scene_locked_warp), .layer_live(layer_live_warp), .fault(fault_warp),
    .underrun_left(underrun_count[0]), .underrun_right(underrun_count[1]), .split_count,
    .corrected_count, .uncorrectable_count,
    .run, .panel_enable, .backlight_enable, .test_vlines, .host_irq(host_irq_q),
    .heartbeat(heartbeat_q), .tmr_mismatch(host_mismatch)
  );

  assign spi_miso = miso_oe ? miso : 1'bz;

  // WARP
  logic [1:0]             warp_lb_we, warp_lb_done;
  logic [1:0][1:0]        warp_lb_slot;
  logic [1:0][9:0]        warp_lb_x, warp_lb_line;
  logic [1:0][23:0]       warp_lb_rgb;
  logic [9:0]             scan_line;
  logic                   scan_frame, latch_req, latch_ack;
  logic [2:0][1:0]        latch_buffer, frame_buffer;
  logic [2:0]             latch_live, frame_live, sweep_start, sweep_busy;
  logic                   warp_mismatch, mesh_scrub_corrected, mesh_scrub_uncorrectable;
  logic                   mesh_read_uncorrectable, alert_uncorrectable, alert_scrub_corrected;
  logic                   alert_scrub_uncorrectable;

  logic [1:0]                              frag_valid, frag_ready, win_valid, win_ready;
  logic [1:0][2:0][11:0]                   frag_win_x, frag_win_y;
  logic [1:0][2:0]                         frag_win_en, win_masked;
  logic [1:0][hmd_warp_pkg::SIDE_W-1:0]    frag_side, win_side;
  logic [1:0]                              frag_warm;
  logic [1:0][15:0][15:0]                  win_scene;
  logic [1:0][15:0][7:0]                   win_sensor;
  logic [1:0][15:0][3:0]                   win_symbol;

  hmd_warp warp (
    .clk(clk_warp), .rst(rst_warp), .rst_regs(rst_host),
    .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .bus_rdata(unit_rdata), .active_lines(test_vlines),
    .run, .frame_run,
    .scan_line, .scan_frame,
    .latch_req, .latch_ack, .latch_buffer, .latch_live, .layer_live(layer_live_warp), .sweep_start,
    .sweep_busy, .frame_buffer, .frame_live,
    .frag_valid, .frag_ready, .frag_warm, .frag_win_x, .frag_win_y, .frag_win_en, .frag_side,
    .win_valid, .win_ready, .win_scene, .win_sensor, .win_symbol, .win_masked, .win_side,
    .lb_we(warp_lb_we), .lb_slot(warp_lb_slot), .lb_x(warp_lb_x), .lb_rgb(warp_lb_rgb),
    .lb_done(warp_lb_done), .lb_line(warp_lb_line),
    .split_count, .pose_serial(), .mesh_corrected(), .mesh_uncorrectable(), .fault(),
    .tmr_mismatch(warp_mismatch), .alert_wait(),
    .mesh_scrub_corrected, .mesh_scrub_uncorrectable, .mesh_read_uncorrectable,
    .alert_uncorrectable, .alert_scrub_corrected, .alert_scrub_uncorrectable,
    .sched_valid(), .sched_line(), .sched_serial(), .sched_world_masked(), .sched_layer_mask()
  );

  logic        lb_we [2], lb_done [2];
  logic [1:0]  lb_slot [2];
  logic [9:0]  lb_x [2], lb_line [2];
  logic [23:0] lb_rgb [2];

  for (genvar eye = 0; eye < 2; eye++) begin : gen_lb
    assign lb_we[eye]   = warp_lb_we[eye];
    assign lb_done[eye] = warp_lb_done[eye];
    assign lb_slot[eye] = warp_lb_slot[eye];
    assign lb_x[eye]    = warp_lb_x[eye];
    assign lb_line[eye] = warp_lb_line[eye];
    assign lb_rgb[eye]  = warp_lb_rgb[eye];
  end

  // TILE CACHE
  logic [1:0][2:0]        miss_valid, miss_ready, fill_valid, fill_last;
  logic [1:0][2:0][1:0]   miss_buffer, miss_epoch, fill_epoch;
  logic [1:0][2:0][7:0]   miss_i, miss_j;
  logic [1:0][2:0][10:0]  miss_slot, fill_slot;
  logic [1:0][2:0][2:0]   fill_word;
  logic [1:0][2:0][31:0]  fill_data;
  logic                   cache_parity, cache_released, cache_corrected, cache_uncorrectable;
  logic                   cache_mismatch_warp, cache_mismatch_mem;

  hmd_tile_cache cache (
    .clk_warp, .rst_warp, .clk_mem, .rst_mem(rst_cache_mem),
    .active_lines(test_vlines), .sweep_start, .sweep_busy, .frame_buffer,
    .frag_valid, .frag_ready, .frag_warm, .frag_win_x, .frag_win_y, .frag_win_en, .frag_side,
    .win_valid, .win_ready, .win_scene, .win_sensor, .win_symbol, .win_masked, .win_side,
    .miss_valid, .miss_ready, .miss_buffer, .miss_i, .miss_j, .miss_slot, .miss_epoch,
    .fill_valid, .fill_word, .fill_data, .fill_slot, .fill_epoch, .fill_last,
    .parity_error(cache_parity), .queue_released(cache_released), .ecc_corrected(cache_corrected),
    .ecc_uncorrectable(cache_uncorrectable), .tmr_mismatch_warp(cache_mismatch_warp),
    .tmr_mismatch_mem(cache_mismatch_mem)
  );

  // SCANOUT
  logic [23:0] panel_rgb [2];
  logic        panel_de, panel_hsync_n, panel_vsync_n, frame_toggle, scan_mismatch;
  logic        scan_mismatch_warp;
  logic [1:0]  panel_mismatch;

  hmd_scanout scanout (
    .clk_warp, .warp_rst(rst_warp_scan), .test_vlines, .run(frame_run), .lb_we, .lb_slot, .lb_x, .lb_rgb,
    .lb_done, .lb_line, .scan_line, .scan_frame, .underrun_count, .count_rst(rst_pix_count),
    .tmr_mismatch_warp(scan_mismatch_warp),
    .clk_pix, .pix_rst(rst_pix), .read_rst(rst_pix_scan), .panel_rgb, .panel_de, .panel_hsync_n, .panel_vsync_n,
    .frame_toggle, .tmr_mismatch(scan_mismatch)
  );

  hmd_panel_tx left_panel (
    .clk_pix, .eclk_tx(eclk_tx_left), .rst(rst_pix), .rgb(panel_rgb[0]), .de(panel_de),
    .hsync_n(panel_hsync_n), .vsync_n(panel_vsync_n),
    .clock_pad(lpanel_clk_p), .data_pad(lpanel_data_p), .tmr_mismatch(panel_mismatch[0])
  );
  hmd_panel_tx right_panel (
    .clk_pix, .eclk_tx(eclk_tx_right), .rst(rst_pix), .rgb(panel_rgb[1]), .de(panel_de),
    .hsync_n(panel_hsync_n), .vsync_n(panel_vsync_n),
    .clock_pad(rpanel_clk_p), .data_pad(rpanel_data_p), .tmr_mismatch(panel_mismatch[1])
  );

  // PARALLEL PORTS
  // Every pin is taken by an instantiated input flop of its I/O cell on the port's own clock, so
  // the sampling point is fixed by the cell and not by placement.
  logic       sen_de_q, sen_hsync_q, sen_vsync_q, sym_de_q, sym_hsync_q, sym_vsync_q;
  logic [7:0] sen_data_q;
  logic [3:0] sym_data_q;
  logic [10:0] sen_pins, sen_pins_q;
  logic [6:0]  sym_pins, sym_pins_q;

  assign sen_pins = {sen_de, sen_hsync_n, sen_vsync_n, sen_data};
  assign sym_pins = {sym_de, sym_hsync_n, sym_vsync_n, sym_data};
  assign {sen_de_q, sen_hsync_q, sen_vsync_q, sen_data_q} = sen_pins_q;
  assign {sym_de_q, sym_hsync_q, sym_vsync_q, sym_data_q} = sym_pins_q;

  for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : gen_sensor_pin
    IFS1P3DX #(.GSR("DISABLED")) capture_reg (
      .SCLK(sen_clk), .SP(1'b1), .CD(1'b0), .D(sen_pins[bit_index]), .Q(sen_pins_q[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : gen_symbol_pin
    IFS1P3DX #(.GSR("DISABLED")) capture_reg (
      .SCLK(sym_clk), .SP(1'b1), .CD(1'b0), .D(sym_pins[bit_index]), .Q(sym_pins_q[bit_index])
    );
  end

  // MEMORY SYSTEM
  logic        scene_locked, ecc_corrected, ecc_uncorrectable, mem_mismatch, scene_mismatch;
  logic        sensor_mismatch, symbol_mismatch;
  logic [2:0]  layer_live;
  logic        sda_cs_c, sda_ras_c, sda_cas_c, sda_we_c, sda_dqm_c;
  logic        sdb_cs_c, sdb_ras_c, sdb_cas_c, sdb_we_c, sdb_dqm_c;
  logic [1:0]  sda_ba_c, sdb_ba_c;
  logic [11:0] sda_a_c, sdb_a_c;
  logic [31:0] sda_dq_o, sda_dq_oe, sda_dq_i, sdb_dq_o, sdb_dq_oe, sdb_dq_i;

  // The I/O cell registers add one clock on the way out and one on the way in.
  hmd_mem_system #(
    .NUM_LAYERS(3), .INIT_WAIT(SDRAM_INIT_WAIT), .CAPTURE_DELAY(6)
  ) mem_system (
    .clk_mem, .arst_mem_n(rst_n && system_locked), .clk_scene, .rst_scene,
    .pix_valid, .pix_de, .pix_hsync_n, .pix_vsync_n, .pix_rgb, .rx_locked, .test_vlines,
    .clk_sensor(sen_clk), .rst_sensor, .sen_de(sen_de_q), .sen_hsync_n(sen_hsync_q),
    .sen_vsync_n(sen_vsync_q), .sen_data(sen_data_q),
    .clk_symbol(sym_clk), .rst_symbol, .sym_de(sym_de_q), .sym_hsync_n(sym_hsync_q),
    .sym_vsync_n(sym_vsync_q), .sym_data(sym_data_q),
    .miss_valid, .miss_ready, .miss_buffer, .miss_i, .miss_j, .miss_slot, .miss_epoch,
    .fill_valid, .fill_word, .fill_data, .fill_slot, .fill_epoch, .fill_last,
    .latch_req, .latch_ack, .latch_buffer, .latch_live,
    .scene_locked, .layer_live, .ecc_corrected, .ecc_uncorrectable,
    .tmr_mismatch_mem(mem_mismatch), .tmr_mismatch_scene(scene_mismatch),
    .tmr_mismatch_sensor(sensor_mismatch), .tmr_mismatch_symbol(symbol_mismatch),
    .sda_cs_n(sda_cs_c), .sda_ras_n(sda_ras_c), .sda_cas_n(sda_cas_c), .sda_we_n(sda_we_c),
    .sda_ba(sda_ba_c), .sda_a(sda_a_c), .sda_dqm(sda_dqm_c),
    .sda_dq_o, .sda_dq_oe, .sda_dq_i,
    .sdb_cs_n(sdb_cs_c), .sdb_ras_n(sdb_ras_c), .sdb_cas_n(sdb_cas_c), .sdb_we_n(sdb_we_c),
    .sdb_ba(sdb_ba_c), .sdb_a(sdb_a_c), .sdb_dqm(sdb_dqm_c),
    .sdb_dq_o, .sdb_dq_oe, .sdb_dq_i
  );

  hmd_sdram_io sdram_a (
    .clk(clk_mem), .rst(rst_mem), .cs_n(sda_cs_c), .ras_n(sda_ras_c), .cas_n(sda_cas_c), .we_n(sda_we_c),
    .ba(sda_ba_c), .a(sda_a_c), .dqm(sda_dqm_c), .dq_o(sda_dq_o), .dq_oe(sda_dq_oe),
    .dq_i(sda_dq_i),
    .pad_clk(sda_clk), .pad_cs_n(sda_cs_n), .pad_ras_n(sda_ras_n), .pad_cas_n(sda_cas_n),
    .pad_we_n(sda_we_n), .pad_ba(sda_ba), .pad_a(sda_a), .pad_dqm(sda_dqm), .pad_dq(sda_dq)
  );
  hmd_sdram_io sdram_b (
    .clk(clk_mem), .rst(rst_mem), .cs_n(sdb_cs_c), .ras_n(sdb_ras_c), .cas_n(sdb_cas_c), .we_n(sdb_we_c),
    .ba(sdb_ba_c), .a(sdb_a_c), .dqm(sdb_dqm_c), .dq_o(sdb_dq_o), .dq_oe(sdb_dq_oe),
    .dq_i(sdb_dq_i),
    .pad_clk(sdb_clk), .pad_cs_n(sdb_cs_n), .pad_ras_n(sdb_ras_n), .pad_cas_n(sdb_cas_n),
    .pad_we_n(sdb_we_n), .pad_ba(sdb_ba), .pad_a(sdb_a), .pad_dqm(sdb_dqm), .pad_dq(sdb_dq)
  );

  // STATUS INTO clk_warp
  logic status_mismatch;

  hmd_sync2_tmr #(.W(4)) status_sync (
    .clk(clk_warp), .d({scene_locked, layer_live}), .q({scene_locked_warp, layer_live_warp}),
    .mismatch(status_mismatch)
  );

  // FAULTS
  // One-clock disagreements and check-bit events of every domain are counted, and a disagreement
  // that lasts sets the fault latch. Domains: clk_mem, clk_scene, clk_pix, clk_sensor, clk_symbol.
  logic fault_q;

  hmd_fault_monitor #(.DOMAINS(5), .EVENTS(2), .WARP_EVENTS(3)) fault_monitor (
    .arst_n(rst_n),
    .clk_warp,
    .warp_mismatch(host_mismatch || warp_mismatch || cache_mismatch_warp || scan_mismatch_warp
                   || status_mismatch || |reset_mismatch[4:2]),
    .warp_corrected({alert_scrub_corrected, mesh_scrub_corrected, cache_parity}),
    .warp_uncorrectable({alert_scrub_uncorrectable, mesh_scrub_uncorrectable, cache_released}),
    .warp_detected({1'b0, alert_uncorrectable, mesh_read_uncorrectable}),
    .domain_clk({sym_clk, sen_clk, clk_pix, clk_scene, clk_mem}),
    .domain_mismatch({symbol_mismatch || reset_mismatch[9], sensor_mismatch || reset_mismatch[8],
                      scan_mismatch || |panel_mismatch || |reset_mismatch[6:5] || reset_mismatch[10],
                      rx_mismatch || scene_mismatch || reset_mismatch[7],
                      mem_mismatch || cache_mismatch_mem || |reset_mismatch[1:0]}),
    .domain_corrected({2'b00, 2'b00, 2'b00, 2'b00, {cache_corrected, ecc_corrected}}),
    .domain_uncorrectable({2'b00, 2'b00, 2'b00, 2'b00, {cache_uncorrectable, ecc_uncorrectable}}),
    .corrected_count, .uncorrectable_count, .fault(fault_q)
  );

  assign fault_warp = fault_q;

  // BOARD OUTPUTS
  assign fault         = fault_q;
  assign host_irq      = host_irq_q;
  assign heartbeat     = heartbeat_q;
  assign lpanel_en     = panel_enable;
  assign rpanel_en     = panel_enable;
  assign lbacklight_en = backlight_enable;
  assign rbacklight_en = backlight_enable;

endmodule
