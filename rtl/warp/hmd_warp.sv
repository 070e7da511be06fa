// Warp domain of both eyes: registers, meshes, alert store, frame control and the two picture paths.
module hmd_warp
  import hmd_warp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_regs,     // board reset only, for the register file

  // register bus
  input  logic                        bus_wr,
  input  logic                        bus_rd,
  input  logic [15:0]                 bus_addr,
  input  logic [31:0]                 bus_wdata,
  output logic [31:0]                 bus_rdata,
  input  logic [9:0]                  active_lines,   // TEST_VLINES
  input  logic                        run = 1'b1,     // CONTROL bit 0, held running while unconnected
  output logic                        frame_run,      // run as latched for the frame, to the scanout

  // scanout position, synchronized from clk_pix
  input  logic [9:0]                  scan_line,
  input  logic                        scan_frame,

  // frame buffer managers and caches
  output logic                        latch_req,
  input  logic                        latch_ack,
  input  logic [2:0][1:0]             latch_buffer,
  input  logic [2:0]                  latch_live,
  input  logic [2:0]                  layer_live = '1,   // synchronized, held live while unconnected
  output logic [2:0]                  sweep_start,
  input  logic [2:0]                  sweep_busy,
  output logic [2:0][1:0]             frame_buffer,
  output logic [2:0]                  frame_live,

  // cache ports per eye
  output logic [1:0]                  frag_valid,
  input  logic [1:0]                  frag_ready,
  output logic [1:0]                  frag_warm,      // warm-up fragment: tags only
  output logic [1:0][2:0][11:0]       frag_win_x,
  output logic [1:0][2:0][11:0]       frag_win_y,
  output logic [1:0][2:0]             frag_win_en,
  output logic [1:0][SIDE_W-1:0]      frag_side,
  input  logic [1:0]                  win_valid,
  output logic [1:0]                  win_ready,
  input  logic [1:0][15:0][15:0]      win_scene,
  input  logic [1:0][15:0][7:0]       win_sensor,
  input  logic [1:0][15:0][3:0]       win_symbol,
  input  logic [1:0][2:0]             win_masked,
  input  logic [1:0][SIDE_W-1:0]      win_side,

  // line buffer writes per eye
  output logic [1:0]                  lb_we,
  output logic [1:0][1:0]             lb_slot,
  output logic [1:0][9:0]             lb_x,
  output logic [1:0][23:0]            lb_rgb,
  output logic [1:0]                  lb_done,
  output logic [1:0][9:0]             lb_line,

  // status
  output logic [31:0]                 split_count,
  output logic [7:0]                  pose_serial,
  output logic [15:0]                 mesh_corrected,
  output logic [15:0]                 mesh_uncorrectable,
  output logic                        fault,
  output logic                        tmr_mismatch,
  output logic [1:0]                  alert_wait,     // an eye's fragment waits for alert words

  // check-bit events for the fault monitor
  output logic                        mesh_scrub_corrected,
  output logic                        mesh_scrub_uncorrectable,
  output logic                        mesh_read_uncorrectable,
  output logic                        alert_uncorrectable,
  output logic                        alert_scrub_corrected,
  output logic                        alert_scrub_uncorrectable,

  output logic                        sched_valid,
  output logic [9:0]                  sched_line,
  output logic [7:0]                  sched_serial,
  output logic                        sched_world_masked,
  output logic [3:0]                  sched_layer_mask
);

  // REGISTERS
  logic [3:0][2:0]      layer_ctrl;
  logic [3:0][8:0]      alpha;
  logic [3:0][2:0][8:0] tint;
  logic [15:0]          proj_f;
  logic signed [17:0]   proj_cx, proj_cy;
  logic [8:0][17:0]     pose;
  logic [AGE_W-1:0]     pose_age;
  logic [31:0]          regs_rdata, mesh_rdata, alert_rdata;
  logic [5:0]           mismatches;

  hmd_warp_regs u_regs (
    .clk, .rst, .rst_regs, .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .rdata(regs_rdata),
    .layer_ctrl, .alpha, .tint, .proj_f, .proj_cx, .proj_cy, .pose, .pose_serial, .pose_age,
    .mismatch(mismatches[0])
  );

  assign bus_rdata = regs_rdata | mesh_rdata | alert_rdata;

  // MESHES
  logic [1:0]                  mesh_req, mesh_lost, mesh_rvalid, double_err;
  logic [1:0][1:0]             mesh_color;
  logic [1:0][9:0]             mesh_node;
  logic [1:0][MESH_CODE_W-1:0] mesh_code;

  hmd_warp_mesh u_mesh (
    .clk, .rst, .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .rdata(mesh_rdata),
    .pose_req(mesh_req), .pose_color(mesh_color), .pose_node(mesh_node),
    .pose_lost(mesh_lost), .pose_rvalid(mesh_rvalid), .pose_rdata(mesh_code),
    .pose_double_err(double_err),
    .scrub_corrected(mesh_scrub_corrected), .scrub_uncorrectable(mesh_scrub_uncorrectable),
    .read_uncorrectable(mesh_read_uncorrectable),
    .corrected_count(mesh_corrected), .uncorrectable_count(mesh_uncorrectable), .fault,
    .scrub_wrap(), .mismatch(mismatches[1])
  );

  // ALERT STORE
  logic [1:0]       alert_rd_req, alert_rd_grant, alert_rd_valid;
  logic [1:0][10:0] alert_rd_addr;
  logic [63:0]      alert_rd_data;

  hmd_alert_store #(.CLIENTS(2)) u_alerts (
    .clk, .rst, .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .rdata(alert_rdata),
    .rd_req(alert_rd_req), .rd_addr(alert_rd_addr), .rd_grant(alert_rd_grant),
    .rd_valid(alert_rd_valid), .rd_data(alert_rd_data),
    .uncorrectable(alert_uncorrectable), .scrub_corrected(alert_scrub_corrected),
    .scrub_uncorrectable(alert_scrub_uncorrectable), .mismatch(mismatches[5])
  );

  // FRAME CONTROL
  logic [3:0][2:0]        frame_ctrl;
  logic [3:0][8:0]        frame_alpha;
  logic [3:0][2:0][8:0]   frame_tint;
  logic [15:0]            frame_proj_f;
  logic signed [17:0]     frame_proj_cx, frame_proj_cy;
  logic [1:0]             eye_ready;
  logic                   node_start, node_warm, node_parity, scan_parity;
  logic [9:0]             node_line;
  logic [8:0][17:0]       line_pose;
  line_info_t [3:0]       line_table;
  logic signed [10:0]     scan_rel;

  hmd_warp_frame u_frame (
    .clk, .rst, .active_lines, .scan_line, .scan_frame,
    .latch_req, .latch_ack, .latch_buffer, .latch_live, .layer_live, .sweep_start,
    .sweep_busy, .frame_buffer, .frame_live, .run, .frame_run, .layer_ctrl, .alpha, .tint, .proj_f, .proj_cx, .proj_cy,
    .frame_ctrl, .frame_alpha, .frame_tint, .frame_proj_f, .frame_proj_cx, .frame_proj_cy,
    .pose, .pose_serial, .pose_age,
    .eye_ready, .node_start, .node_warm, .node_line, .node_parity, .line_pose, .line_table,
    .scan_rel, .scan_parity,
    .sched_valid, .sched_line, .sched_serial, .sched_world_masked, .sched_layer_mask,
    .mismatch(mismatches[2])
  );

  // EYES
  logic [1:0] split;

  for (genvar e = 0; e < 2; e++) begin : g_eye
    hmd_warp_eye u_eye (
      .clk, .rst,
      .node_start, .node_warm, .node_line, .node_parity, .line_pose, .line_table,
      .scan_line, .scan_rel, .scan_parity, .ready(eye_ready[e]),
      .layer_ctrl(frame_ctrl), .alpha(frame_alpha), .tint(frame_tint), .proj_f(frame_proj_f),
      .proj_cx(frame_proj_cx), .proj_cy(frame_proj_cy),
      .mesh_req(mesh_req[e]), .mesh_color(mesh_color[e]), .mesh_node(mesh_node[e]),
      .mesh_lost(mesh_lost[e]), .mesh_rvalid(mesh_rvalid[e]), .mesh_rdata(mesh_code[e]),
      .double_err(double_err[e]),
      .frag_valid(frag_valid[e]), .frag_ready(frag_ready[e]), .frag_warm(frag_warm[e]),
      .frag_win_x(frag_win_x[e]), .frag_win_y(frag_win_y[e]), .frag_win_en(frag_win_en[e]),
      .frag_side(frag_side[e]),
      .win_valid(win_valid[e]), .win_ready(win_ready[e]), .win_scene(win_scene[e]),
      .win_sensor(win_sensor[e]), .win_symbol(win_symbol[e]), .win_masked(win_masked[e]),
      .win_side(win_side[e]),
      .alert_rd_req(alert_rd_req[e]), .alert_rd_addr(alert_rd_addr[e]),
      .alert_rd_grant(alert_rd_grant[e]), .alert_rd_valid(alert_rd_valid[e]),
      .alert_rd_data, .alert_wait(alert_wait[e]),
      .lb_we(lb_we[e]), .lb_slot(lb_slot[e]), .lb_x(lb_x[e]), .lb_rgb(lb_rgb[e]),
      .lb_done(lb_done[e]), .lb_line(lb_line[e]),
      .split(split[e]), .mismatch(mismatches[3 + e])
    );
  end

  // SPLIT COUNT
  // Cleared by the board reset alone, as the other counters.
  logic [32:0] split_sum;
  logic        split_mismatch;
  assign split_sum = 33'(split_count) + 33'(split[0]) + 33'(split[1]);

  hmd_tmr_reg #(.W(32)) u_split (
    .clk, .rst(rst_regs), .en(|split), .d(split_sum[32] ? '1 : split_sum[31:0]), .q(split_count),
    .mismatch(split_mismatch)
  );

  assign tmr_mismatch = |mismatches || split_mismatch;

endmodule
