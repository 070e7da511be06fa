// Scene tiling writer: capture in clk_scene, staging, tile cutting in clk_mem and input loss.
module hmd_scene_writer #(
  parameter int ACTIVITY_TIMEOUT = 128   // clk_mem clocks without a clk_scene toggle
) (
  input  logic             clk_scene,
  input  logic             rst_scene,
  input  logic             clk_mem,
  input  logic             arst_mem_n,     // asynchronous source of the clk_mem reset

  // PIXEL STREAM (clk_scene)
  input  logic             pix_valid,
  input  logic             pix_de,
  input  logic             pix_hsync_n,
  input  logic             pix_vsync_n,
  input  logic [23:0]      pix_rgb,
  input  logic             rx_locked,
  input  logic [9:0]       test_vlines,    // quasi-static register value

  // FRAME BUFFER MANAGER (clk_mem)
  output logic             frame_alloc,
  output logic [1:0]       frame_buffer,
  input  logic             alloc_ok,
  input  logic [1:0]       alloc_buffer,
  output logic             frame_publish,
  output logic             frame_drop,
  output logic             input_lost,
  output logic             scene_locked,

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
  output logic             mismatch_scene,
  output logic             mismatch_mem
);

  // RESETS
  // The clk_mem side takes its own synchronizer so that the voted release stays local to the unit.
  logic rst_mem, rst_mem_at_scene, rst_scene_at_mem;

  hmd_reset_sync u_rst_mem (.clk(clk_mem), .arst_n(arst_mem_n), .rst(rst_mem));
  hmd_reset_sync u_rst_mem_at_scene (.clk(clk_scene), .arst_n(arst_mem_n), .rst(rst_mem_at_scene));
  hmd_reset_sync u_rst_scene_at_mem (.clk(clk_mem),   .arst_n(!rst_scene), .rst(rst_scene_at_mem));

  // FRONT END
  logic [9:0]  vlines;
  logic        stage_we, stage_re;
  logic [10:0] stage_waddr, stage_raddr;
  logic [71:0] stage_wdata, stage_rdata;
  logic        msg_w_valid, msg_w_ready, msg_r_valid, msg_r_ready;
  logic [15:0] msg_w_data, msg_r_data;
  logic        front_lost, activity, capture_mismatch;

  // TEST_VLINES changes only while the input is idle, so per-bit synchronizers suffice.
  hmd_sync2 #(.W(10)) u_sync_vlines (.clk(clk_scene), .d(test_vlines), .q(vlines));

  hmd_scene_capture u_capture (
    .clk(clk_scene), .rst(rst_scene),
    .pix_valid, .pix_de, .pix_hsync_n, .pix_vsync_n, .pix_rgb, .rx_locked, .vlines,
    .stage_we, .stage_addr(stage_waddr), .stage_data(stage_wdata),
    .msg_valid(msg_w_valid), .msg_ready(msg_w_ready), .msg_data(msg_w_data),
    .lost(front_lost), .activity, .mismatch(capture_mismatch)
  );

  assign mismatch_scene = capture_mismatch;

  // STAGING AND MESSAGES
  hmd_dpram #(.AW(11), .DW(72)) u_staging (
    .wclk(clk_scene), .we(stage_we), .waddr(stage_waddr), .wdata(stage_wdata),
    .rclk(clk_mem), .re(stage_re), .raddr(stage_raddr), .rdata(stage_rdata)
  );

  hmd_async_fifo #(.W(16), .DEPTH_LOG2(3)) u_messages (
    .wclk(clk_scene), .wrst(rst_scene || rst_mem_at_scene),
    .w_valid(msg_w_valid), .w_ready(msg_w_ready), .w_data(msg_w_data),
    .rclk(clk_mem), .rrst(rst_mem || rst_scene_at_mem),
    .r_valid(msg_r_valid), .r_ready(msg_r_ready), .r_data(msg_r_data)
  );

  // LOSS OF INPUT
  logic front_lost_mem, locked_mem, activity_mem, monitor_mismatch;

  hmd_sync2 #(.W(3)) u_sync_status (
    .clk(clk_mem), .d({front_lost, rx_locked, activity}), .q({front_lost_mem, locked_mem, activity_mem})
  );

  typedef struct packed {
    logic                                  activity_prev;
    logic [$clog2(ACTIVITY_TIMEOUT+1)-1:0] idle_count;
    logic                                  stopped;
    logic                                  lost;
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
    m_next.lost = front_lost_mem || !locked_mem || m_next.stopped || rst_scene_at_mem;
  end

  // The loss is registered to keep it off the tiler's line start, and reads as lost in the first clock after
  // a reset. A stopped clock counts in the clock its flag is set, the other causes one clock after their
  // synchronizers.
  hmd_tmr_reg #(.W($bits(monitor_t)), .INIT(MONITOR_RESET)) u_monitor (
    .clk(clk_mem), .rst(rst_mem), .en(1'b1), .d(m_next), .q(m), .mismatch(monitor_mismatch)
  );

  assign input_lost   = m.lost;
  assign scene_locked = locked_mem;

  // BACK END
  logic tiler_mismatch;

  hmd_scene_tiler u_tiler (
    .clk(clk_mem), .rst(rst_mem), .input_lost,
    .msg_valid(msg_r_valid), .msg_ready(msg_r_ready), .msg_data(msg_r_data),
    .stage_re, .stage_addr(stage_raddr), .stage_data(stage_rdata),
    .frame_alloc, .frame_buffer, .alloc_ok, .alloc_buffer, .frame_publish, .frame_drop,
    .wr_req_valid, .wr_req_ready, .wr_req_addr, .wr_urgent, .wr_word, .wr_data, .wr_done,
    .ecc_corrected, .ecc_uncorrectable, .mismatch(tiler_mismatch)
  );

  assign mismatch_mem = tiler_mismatch || monitor_mismatch;

endmodule
