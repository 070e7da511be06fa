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

  hmd_reset_sync mem_reset (.clk(clk_mem), .arst_n(rst_n && system_locked), .rst(rst_mem));

  // The large clk_mem units take their own synchronizers from the same source, so no one voter
  // reaches every flop of the domain.
  logic rst_cache_mem;

  hmd_reset_sync cache_mem_reset (.clk(clk_mem), .arst_n(rst_n && system_locked), .rst(rst_cache_mem));

  hmd_reset_sync warp_reset (.clk(clk_warp), .arst_n(rst_n && system_locked), .rst(rst_warp));

  // The host registers, the counters and the fault latch keep their values over a clk_warp reset,
  // so they take their own synchronizer and only the board reset clears them.
  logic rst_host;

  hmd_reset_sync host_reset (.clk(clk_warp), .arst_n(rst_n && system_locked), .rst(rst_host));
  hmd_reset_sync pix_reset (.clk(clk_pix), .arst_n(rst_n && output_pll_locked), .rst(rst_pix));
  hmd_reset_sync scene_reset (
    .clk(clk_scene), .arst_n(rst_n && scene_pll_locked), .rst(rst_scene)
  );
  hmd_reset_sync warp_scan_reset (
    .clk(clk_warp), .arst_n(rst_n && system_locked && !rst_pix), .rst(rst_warp_scan)
  );
  hmd_reset_sync pix_scan_reset (
    .clk(clk_pix), .arst_n(rst_n && output_pll_locked && !rst_warp), .rst(rst_pix_scan)
  );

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
  logic        run, panel_enable, backlight_enable, host_mismatch;
  logic [9:0]  test_vlines;
  logic        scene_locked_warp, fault_warp;
  logic [2:0]  layer_live_warp;
  logic [15:0] underrun_count [2], corrected_count, uncorrectable_count;
  logic [31:0] split_count;

  hmd_host host (
    .clk(clk_warp), .rst(rst_host), .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso(miso),
    .spi_miso_oe(miso_oe), .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .unit_rdata,
    .scene_locked(scene_locked_warp), .layer_live(layer_live_warp), .fault(fault_warp),
    .underrun_left(underrun_count[0]), .underrun_right(underrun_count[1]), .split_count,
    .corrected_count, .uncorrectable_count,
    .run, .panel_enable, .backlight_enable, .test_vlines, .tmr_mismatch(host_mismatch)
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
  logic [15:0]            mesh_corrected, mesh_uncorrectable;
  logic                   warp_fault, warp_mismatch;

  logic [1:0]                              frag_valid, frag_ready, win_valid, win_ready;
  logic [1:0][2:0][11:0]                   frag_win_x, frag_win_y;
  logic [1:0][2:0]                         frag_win_en, win_masked;
  logic [1:0][hmd_warp_pkg::SIDE_W-1:0]    frag_side, win_side;
  logic [1:0][15:0][15:0]                  win_scene;
  logic [1:0][15:0][7:0]                   win_sensor;
  logic [1:0][15:0][3:0]                   win_symbol;

  hmd_warp warp (
    .clk(clk_warp), .rst(rst_warp), .rst_regs(rst_host),
    .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .bus_rdata(unit_rdata), .active_lines(test_vlines),
    .scan_line, .scan_frame,
    .latch_req, .latch_ack, .latch_buffer, .latch_live, .sweep_start, .sweep_busy,
    .frame_buffer, .frame_live,
    .frag_valid, .frag_ready, .frag_win_x, .frag_win_y, .frag_win_en, .frag_side,
    .win_valid, .win_ready, .win_scene, .win_sensor, .win_symbol, .win_masked, .win_side,
    .lb_we(warp_lb_we), .lb_slot(warp_lb_slot), .lb_x(warp_lb_x), .lb_rgb(warp_lb_rgb),
    .lb_done(warp_lb_done), .lb_line(warp_lb_line),
    .split_count, .pose_serial(), .mesh_corrected, .mesh_uncorrectable, .fault(warp_fault),
    .tmr_mismatch(warp_mismatch),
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
  logic [1:0]       cache_miss_valid, cache_miss_ready, cache_fill_valid, cache_fill_last;
  logic [1:0][1:0]  cache_miss_buffer, cache_miss_epoch, cache_fill_epoch;
  logic [1:0][7:0]  cache_miss_i, cache_miss_j;
  logic [1:0][10:0] cache_miss_slot, cache_fill_slot;
  logic [1:0][2:0]  cache_fill_word;
  logic [1:0][31:0] cache_fill_data;
  logic             cache_parity, cache_corrected, cache_uncorrectable;
  logic             cache_mismatch_warp, cache_mismatch_mem;

  hmd_tile_cache cache (
    .clk_warp, .rst_warp, .clk_mem, .rst_mem(rst_cache_mem),
    .active_lines(test_vlines), .sweep_start, .sweep_busy, .frame_buffer,
    .frag_valid, .frag_ready, .frag_win_x, .frag_win_y, .frag_win_en, .frag_side,
    .win_valid, .win_ready, .win_scene, .win_sensor, .win_symbol, .win_masked, .win_side,
    .miss_valid(cache_miss_valid), .miss_ready(cache_miss_ready), .miss_buffer(cache_miss_buffer),
    .miss_i(cache_miss_i), .miss_j(cache_miss_j), .miss_slot(cache_miss_slot),
    .miss_epoch(cache_miss_epoch),
    .fill_valid(cache_fill_valid), .fill_word(cache_fill_word), .fill_data(cache_fill_data),
    .fill_slot(cache_fill_slot), .fill_epoch(cache_fill_epoch), .fill_last(cache_fill_last),
    .parity_error(cache_parity), .ecc_corrected(cache_corrected),
    .ecc_uncorrectable(cache_uncorrectable), .tmr_mismatch_warp(cache_mismatch_warp),
    .tmr_mismatch_mem(cache_mismatch_mem)
  );

  // SCANOUT
  logic [23:0] panel_rgb [2];
  logic        panel_de, panel_hsync_n, panel_vsync_n, frame_toggle, scan_mismatch;
  logic [1:0]  panel_mismatch;

  hmd_scanout scanout (
    .clk_warp, .warp_rst(rst_warp_scan), .test_vlines, .run, .lb_we, .lb_slot, .lb_x, .lb_rgb,
    .lb_done, .lb_line, .scan_line, .scan_frame, .underrun_count,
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

  // MEMORY SYSTEM
  logic        scene_locked, ecc_corrected, ecc_uncorrectable, mem_mismatch, scene_mismatch;
  logic [2:0]  layer_live;
  logic        sda_cs_c, sda_ras_c, sda_cas_c, sda_we_c, sda_dqm_c;
  logic        sdb_cs_c, sdb_ras_c, sdb_cas_c, sdb_we_c, sdb_dqm_c;
  logic [1:0]  sda_ba_c, sdb_ba_c;
  logic [11:0] sda_a_c, sdb_a_c;
  logic [31:0] sda_dq_o, sda_dq_oe, sda_dq_i, sdb_dq_o, sdb_dq_oe, sdb_dq_i;

  logic [1:0][0:0]       miss_valid, miss_ready, fill_valid, fill_last;
  logic [1:0][0:0][1:0]  miss_buffer, miss_epoch, fill_epoch;
  logic [1:0][0:0][7:0]  miss_i, miss_j;
  logic [1:0][0:0][10:0] miss_slot, fill_slot;
  logic [1:0][0:0][2:0]  fill_word;
  logic [1:0][0:0][31:0] fill_data;

  for (genvar part = 0; part < 2; part++) begin : gen_part
    assign miss_valid[part][0]      = cache_miss_valid[part];
    assign miss_buffer[part][0]     = cache_miss_buffer[part];
    assign miss_i[part][0]          = cache_miss_i[part];
    assign miss_j[part][0]          = cache_miss_j[part];
    assign miss_slot[part][0]       = cache_miss_slot[part];
    assign miss_epoch[part][0]      = cache_miss_epoch[part];
    assign cache_miss_ready[part]   = miss_ready[part][0];
    assign cache_fill_valid[part]   = fill_valid[part][0];
    assign cache_fill_word[part]    = fill_word[part][0];
    assign cache_fill_data[part]    = fill_data[part][0];
    assign cache_fill_slot[part]    = fill_slot[part][0];
    assign cache_fill_epoch[part]   = fill_epoch[part][0];
    assign cache_fill_last[part]    = fill_last[part][0];
  end

  // The I/O cell registers add one clock on the way out and one on the way in.
  hmd_mem_system #(
    .NUM_LAYERS(1), .INIT_WAIT(SDRAM_INIT_WAIT), .CAPTURE_DELAY(6)
  ) mem_system (
    .clk_mem, .arst_mem_n(rst_n && system_locked), .clk_scene, .rst_scene,
    .pix_valid, .pix_de, .pix_hsync_n, .pix_vsync_n, .pix_rgb, .rx_locked, .test_vlines,
    .miss_valid, .miss_ready, .miss_buffer, .miss_i, .miss_j, .miss_slot, .miss_epoch,
    .fill_valid, .fill_word, .fill_data, .fill_slot, .fill_epoch, .fill_last,
    .latch_req, .latch_ack, .latch_buffer, .latch_live,
    .scene_locked, .layer_live, .ecc_corrected, .ecc_uncorrectable,
    .tmr_mismatch_mem(mem_mismatch), .tmr_mismatch_scene(scene_mismatch),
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

  // PARALLEL PORTS
  // Their layers are not built. The monitors keep every pin in the netlist and judge activity.
  (* keep *) logic symbol_live, sensor_live;

  hmd_port_monitor #(.DATA_W(4)) symbol_monitor (
    .port_clk(sym_clk), .port_data(sym_data), .port_hsync_n(sym_hsync_n),
    .port_vsync_n(sym_vsync_n), .port_de(sym_de), .clk(clk_mem), .rst(rst_mem),
    .port_live(symbol_live)
  );
  hmd_port_monitor #(.DATA_W(8)) sensor_monitor (
    .port_clk(sen_clk), .port_data(sen_data), .port_hsync_n(sen_hsync_n),
    .port_vsync_n(sen_vsync_n), .port_de(sen_de), .clk(clk_mem), .rst(rst_mem),
    .port_live(sensor_live)
  );

  // STATUS INTO clk_warp
  hmd_sync2 #(.W(4)) status_sync (
    .clk(clk_warp), .d({scene_locked, layer_live}), .q({scene_locked_warp, layer_live_warp})
  );

  logic [15:0] staging_corrected, staging_uncorrectable, request_corrected, request_uncorrectable;
  logic [15:0] parity_count;
  logic [17:0] corrected_sum, uncorrectable_sum;
  logic [3:0]  counter_mismatch;          // clk_mem
  logic        parity_mismatch;

  hmd_event_count corrected_counter (
    .src_clk(clk_mem), .src_rst(rst_mem), .event_pulse(ecc_corrected),
    .dst_clk(clk_warp), .count(staging_corrected),
    .tmr_mismatch(counter_mismatch[0])
  );
  hmd_event_count uncorrectable_counter (
    .src_clk(clk_mem), .src_rst(rst_mem), .event_pulse(ecc_uncorrectable),
    .dst_clk(clk_warp), .count(staging_uncorrectable),
    .tmr_mismatch(counter_mismatch[1])
  );
  hmd_event_count request_corrected_counter (
    .src_clk(clk_mem), .src_rst(rst_mem), .event_pulse(cache_corrected),
    .dst_clk(clk_warp), .count(request_corrected),
    .tmr_mismatch(counter_mismatch[2])
  );
  hmd_event_count request_uncorrectable_counter (
    .src_clk(clk_mem), .src_rst(rst_mem), .event_pulse(cache_uncorrectable),
    .dst_clk(clk_warp), .count(request_uncorrectable),
    .tmr_mismatch(counter_mismatch[3])
  );

  hmd_tmr_reg #(.W(16)) u_count_parity (
    .clk(clk_warp), .rst(rst_host), .en(cache_parity && parity_count != '1),
    .d(parity_count + 16'd1), .q(parity_count), .mismatch(parity_mismatch)
  );

  // FAULT_COUNT adds the counts of every source, saturating
  assign corrected_sum       = 18'(staging_corrected) + 18'(mesh_corrected) + 18'(request_corrected)
                               + 18'(parity_count);
  assign uncorrectable_sum   = 18'(staging_uncorrectable) + 18'(mesh_uncorrectable)
                               + 18'(request_uncorrectable);
  assign corrected_count     = corrected_sum[17:16] != '0 ? '1 : corrected_sum[15:0];
  assign uncorrectable_count = uncorrectable_sum[17:16] != '0 ? '1 : uncorrectable_sum[15:0];

  // FAULT
  // A TMR copy corrects itself on the next clock, so a disagreement that lasts is a fault.
  logic [3:0] mismatch_warp;
  logic [7:0] mismatch_run;
  logic       fault_q, disagreement, run_mismatch, fault_mismatch;

  hmd_sync2 #(.W(4)) mismatch_sync (
    .clk(clk_warp),
    .d({rx_mismatch || scene_mismatch, scan_mismatch || |panel_mismatch,
        mem_mismatch || |counter_mismatch,
        cache_mismatch_mem}),
    .q(mismatch_warp)
  );

  assign disagreement = |mismatch_warp || host_mismatch || warp_mismatch || cache_mismatch_warp
                        || parity_mismatch || run_mismatch || fault_mismatch;

  hmd_tmr_reg #(.W(8)) u_mismatch_run (
    .clk(clk_warp), .rst(rst_host), .en(!disagreement || mismatch_run != '1),
    .d(disagreement ? mismatch_run + 8'd1 : '0), .q(mismatch_run), .mismatch(run_mismatch)
  );
  hmd_tmr_reg #(.W(1)) u_fault (
    .clk(clk_warp), .rst(rst_host),
    .en(mismatch_run == '1 || uncorrectable_count != '0 || warp_fault), .d(1'b1), .q(fault_q),
    .mismatch(fault_mismatch)
  );

  assign fault_warp = fault_q;

  // BOARD OUTPUTS
  assign fault         = fault_q;
  assign host_irq      = fault_q;
  assign heartbeat     = frame_toggle;
  assign lpanel_en     = panel_enable;
  assign rpanel_en     = panel_enable;
  assign lbacklight_en = backlight_enable;
  assign rbacklight_en = backlight_enable;

endmodule
