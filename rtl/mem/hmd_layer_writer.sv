// Tiling writer of one stored layer: capture in the source clock, staging, tile cutting in clk_mem and input loss.
module hmd_layer_writer #(
  parameter int LAYER            = 0,
  parameter int ACTIVITY_TIMEOUT = 128   // clk_mem clocks without a source clock toggle
) (
  input  logic             clk_source,
  input  logic             rst_source,
  input  logic             clk_mem,
  input  logic             arst_mem_n,     // asynchronous source of the clk_mem reset

  // PIXEL STREAM (clk_source)
  input  logic             pix_valid,
  input  logic             pix_de,
  input  logic             pix_hsync_n,
  input  logic             pix_vsync_n,
  input  logic [23:0]      pix_data,       // RGB888 for the scene, texel in the low bits otherwise
  input  logic             rx_locked,
  input  logic [9:0]       test_vlines,    // quasi-static register value

  // FRAME BUFFER MANAGER (clk_mem)
  output logic             frame_alloc,
  output logic [1:0]       frame_buffer,
  input  logic             alloc_ok,
  input  logic [1:0]       alloc_buffer,
  output logic             frame_ring,
  output logic             frame_origin_valid,
  output logic [9:0]       frame_origin,
  input  logic             ring_ok,
  output logic             frame_publish,
  output logic             frame_drop,
  output logic             input_lost,
  output logic             locked,

  // TILE WRITES PER PART (clk_mem)
  output logic [1:0]       wr_req_valid,
  input  logic [1:0]       wr_req_ready,
  output logic [1:0][18:0] wr_req_addr,
  output logic [1:0]       wr_urgent,
  input  logic [1:0][2:0]  wr_word,
  output logic [1:0][31:0] wr_data,
  input  logic [1:0]       wr_done,

  output logic             ecc_corrected,
  output logic             ecc_uncorrectable,
  output logic             mismatch_source,
  output logic             mismatch_mem
);

  localparam int STAGE_AW = hmd_mem_pkg::staging_addr_bits(LAYER);
  localparam int MSG_W    = hmd_mem_pkg::line_msg_bits(LAYER) + 2;

  // RESETS
  // The clk_mem side takes its own synchronizer so that the voted release stays local to the unit.
  // The source side takes the clk_mem reset from it, so it sees every reset of the back end.
  logic       rst_mem, rst_mem_at_source, rst_source_at_mem;
  logic [4:0] source_sync_mismatch;
  logic [3:0] mem_sync_mismatch;    // crossings, each side

  hmd_reset_sync u_rst_mem (
    .clk(clk_mem), .arst_n(arst_mem_n), .rst(rst_mem), .mismatch(mem_sync_mismatch[0])
  );
  hmd_reset_sync u_rst_mem_at_source (
    .clk(clk_source), .arst_n(!rst_mem), .rst(rst_mem_at_source), .mismatch(source_sync_mismatch[0])
  );
  hmd_reset_sync u_rst_source_at_mem (
    .clk(clk_mem), .arst_n(!rst_source), .rst(rst_source_at_mem), .mismatch(mem_sync_mismatch[1])
  );

  // FRONT END
  logic [9:0]          vlines;
  logic                stage_we, stage_re;
  logic [STAGE_AW-1:0] stage_waddr, stage_raddr;
  logic [71:0]         stage_wdata, stage_rdata;
  logic                msg_w_valid, msg_w_ready, msg_r_valid, msg_r_ready;
  logic [MSG_W:0]      msg_w_data, msg_r_data;
  logic                front_lost, activity, capture_mismatch, loss_toggle, loss_toggle_source;

  // TEST_VLINES changes only while the input is idle, so per-bit synchronizers suffice.
  hmd_sync2_tmr #(.W(10)) u_sync_vlines (
    .clk(clk_source), .d(test_vlines), .q(vlines), .mismatch(source_sync_mismatch[1])
  );

  hmd_sync2_tmr #(.W(1)) u_sync_loss (
    .clk(clk_source), .d(loss_toggle), .q(loss_toggle_source), .mismatch(source_sync_mismatch[2])
  );

  // The capture starts a ring frame only while no ring buffer is held, which the tiler requires
  // too, so a return that finds one held waits for the vertical sync and a plain frame.
  logic ring_free_source;

  hmd_sync2_tmr #(.W(1)) u_sync_ring (
    .clk(clk_source), .d(ring_ok), .q(ring_free_source), .mismatch(source_sync_mismatch[4])
  );

  hmd_video_capture #(.LAYER(LAYER), .MSG_W(MSG_W)) u_capture (
    .clk(clk_source), .rst(rst_source),
    .pix_valid, .pix_de, .pix_hsync_n, .pix_vsync_n, .pix_data, .rx_locked, .vlines,
    .loss_toggle(loss_toggle_source), .mem_reset(rst_mem_at_source), .ring_free(ring_free_source),
    .stage_we, .stage_addr(stage_waddr), .stage_data(stage_wdata),
    .msg_valid(msg_w_valid), .msg_ready(msg_w_ready), .msg_data(msg_w_data),
    .lost(front_lost), .activity, .mismatch(capture_mismatch)
  );

  assign mismatch_source = capture_mismatch || source_sync_mismatch != '0;

  // STAGING AND MESSAGES
  hmd_dpram #(.AW(STAGE_AW), .DW(72)) u_staging (
    .wclk(clk_source), .we(stage_we), .waddr(stage_waddr), .wdata(stage_wdata),
    .rclk(clk_mem), .re(stage_re), .raddr(stage_raddr), .rdata(stage_rdata)
  );

  // Each message carries even parity from the capture through the FIFO, and the tiler takes a bad
  // one as an abort.
  // Two entries make the capture abort the frame at the end of the line that overwrites a staging
  // row the tiler has not yet read: the tiler holds the line it cuts and the next message, the FIFO
  // two more and the capture one, so a fifth line that cannot be sent is the one that wrote over the
  // oldest row of the cut. A deeper FIFO would let that frame be published.
  hmd_async_fifo #(.W(MSG_W + 1), .DEPTH_LOG2(1)) u_messages (
    .wclk(clk_source), .wrst(rst_source || rst_mem_at_source),
    .w_valid(msg_w_valid), .w_ready(msg_w_ready), .w_data(msg_w_data),
    .rclk(clk_mem), .rrst(rst_mem || rst_source_at_mem),
    .r_valid(msg_r_valid), .r_ready(msg_r_ready), .r_data(msg_r_data),
    .tmr_mismatch_w(source_sync_mismatch[3]), .tmr_mismatch_r(mem_sync_mismatch[2])
  );

  // LOSS OF INPUT
  logic front_lost_mem, locked_mem, activity_mem, monitor_mismatch;

  // The clock toggle comes from an unprotected counter, where an upset only moves its phase.
  hmd_sync2_tmr #(.W(2)) u_sync_status (
    .clk(clk_mem), .d({front_lost, rx_locked}), .q({front_lost_mem, locked_mem}),
    .mismatch(mem_sync_mismatch[3])
  );
  hmd_sync2 u_sync_activity (.clk(clk_mem), .d(activity), .q(activity_mem));

  typedef struct packed {
    logic                                  activity_prev;
    logic [$clog2(ACTIVITY_TIMEOUT+1)-1:0] idle_count;
    logic                                  stopped;
    logic                                  lost;
    logic                                  loss_toggle;   // flips at every rise of lost
  } monitor_t;

  localparam monitor_t MONITOR_RESET = '{lost: 1'b1, default: '0};

  monitor_t m, m_next;

  always_comb begin
    m_next = m;
    m_next.activity_prev = activity_mem;
    if (activity_mem != m.activity_prev) begin
      m_next.idle_count = '0;
      m_next.stopped    = 1'b0;
    end else if (m.idle_count == $bits(m.idle_count)'(ACTIVITY_TIMEOUT)) begin
      m_next.stopped = 1'b1;
    end else begin
      m_next.idle_count = m.idle_count + 1'b1;
    end
    m_next.lost = front_lost_mem || !locked_mem || m_next.stopped || rst_source_at_mem;
    m_next.loss_toggle = m.loss_toggle ^ (m_next.lost && !m.lost);
  end

  // The loss is registered to keep it off the tiler's line start, and reads as lost in the first clock after
  // a reset. A stopped clock counts in the clock its flag is set, the other causes one clock after their
  // synchronizers.
  hmd_tmr_reg #(.W($bits(monitor_t)), .INIT(MONITOR_RESET)) u_monitor (
    .clk(clk_mem), .rst(rst_mem), .en(1'b1), .d(m_next), .q(m), .mismatch(monitor_mismatch)
  );

  assign input_lost  = m.lost;
  assign loss_toggle = m.loss_toggle;
  assign locked     = locked_mem;

  // RETURN HOLDING STORE
  // Staging words of the first tile row of a ring buffer, kept with their check bits until the
  // last rows arrive.
  logic        hold_we, hold_re;
  logic [8:0]  hold_waddr, hold_raddr;
  logic [71:0] hold_wdata, hold_rdata;

  hmd_dpram #(.AW(9), .DW(72)) u_holding (
    .wclk(clk_mem), .we(hold_we), .waddr(hold_waddr), .wdata(hold_wdata),
    .rclk(clk_mem), .re(hold_re), .raddr(hold_raddr), .rdata(hold_rdata)
  );

  // BACK END
  logic tiler_mismatch;

  hmd_tiler #(.LAYER(LAYER), .MSG_W(MSG_W)) u_tiler (
    .clk(clk_mem), .rst(rst_mem), .input_lost,
    .msg_valid(msg_r_valid), .msg_ready(msg_r_ready), .msg_data(msg_r_data),
    .stage_re, .stage_addr(stage_raddr), .stage_data(stage_rdata),
    .hold_we, .hold_waddr, .hold_wdata, .hold_re, .hold_raddr, .hold_rdata,
    .frame_alloc, .frame_buffer, .alloc_ok, .alloc_buffer, .frame_ring, .frame_origin_valid, .frame_origin,
    .ring_ok, .frame_publish, .frame_drop,
    .wr_req_valid, .wr_req_ready, .wr_req_addr, .wr_urgent, .wr_word, .wr_data, .wr_done,
    .ecc_corrected, .ecc_uncorrectable, .mismatch(tiler_mismatch)
  );

  assign mismatch_mem = tiler_mismatch || monitor_mismatch || mem_sync_mismatch != '0;

endmodule
