// One eye of the warp: pose unit, point buffers, fragment generator, alert sampling and pixel datapath.
module hmd_warp_eye
  import hmd_warp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // line schedule
  input  logic                   node_start,
  input  logic                   node_warm,
  input  logic [9:0]             node_line,
  input  logic                   node_parity,
  input  logic [8:0][17:0]       line_pose,
  input  line_info_t [3:0]       line_table,
  input  logic [9:0]             scan_line,
  input  logic signed [10:0]     scan_rel,
  input  logic                   scan_parity,
  output logic                   ready,

  input  logic [3:0][2:0]        layer_ctrl,
  input  logic [3:0][8:0]        alpha,
  input  logic [3:0][2:0][8:0]   tint,
  input  logic [15:0]            proj_f,
  input  logic signed [17:0]     proj_cx,
  input  logic signed [17:0]     proj_cy,

  output logic                   mesh_req,
  output logic [1:0]             mesh_color,
  output logic [9:0]             mesh_node,
  input  logic                   mesh_lost,
  input  logic                   mesh_rvalid,
  input  logic [MESH_CODE_W-1:0] mesh_rdata,
  output logic                   double_err,

  output logic                   frag_valid,
  input  logic                   frag_ready,
  output logic                   frag_warm,
  output logic [2:0][11:0]       frag_win_x,
  output logic [2:0][11:0]       frag_win_y,
  output logic [2:0]             frag_win_en,
  output logic [SIDE_W-1:0]      frag_side,
  input  logic                   win_valid,
  output logic                   win_ready,
  input  logic [15:0][15:0]      win_scene,
  input  logic [15:0][7:0]       win_sensor,
  input  logic [15:0][3:0]       win_symbol,
  input  logic [2:0]             win_masked,
  input  logic [SIDE_W-1:0]      win_side,

  output logic                   alert_rd_req,
  output logic [10:0]            alert_rd_addr,
  input  logic                   alert_rd_grant,
  input  logic                   alert_rd_valid,
  input  logic [63:0]            alert_rd_data,
  output logic                   alert_wait,

  output logic                   lb_we,
  output logic [1:0]             lb_slot,
  output logic [9:0]             lb_x,
  output logic [23:0]            lb_rgb,
  output logic                   lb_done,
  output logic [9:0]             lb_line,

  output logic                   split,
  output logic                   mismatch
);

  // BUFFER OWNERSHIP
  typedef struct packed {
    logic [1:0]      owned;
    logic            write_ptr;
    logic            read_ptr;
    logic [1:0][9:0] line;
    logic [1:0]      parity;
    logic [1:0]      warm;         // a warm-up line, which writes no pixels
    logic            computing;    // buffer !write_ptr is being computed
  } buffers_t;

  buffers_t buffers, buffers_next;

  logic [3:0] mismatches;

  hmd_tmr_reg #(.W($bits(buffers_t))) u_buffers (
    .clk, .rst, .en(1'b1), .d(buffers_next), .q(buffers), .mismatch(mismatches[0])
  );

  assign mismatch = |mismatches;

  logic pose_busy, pose_done;
  logic frag_busy, line_read;
  logic head_ready, head_late, head_allowed, line_go, line_skip;
  logic [9:0] head_line;
  logic       head_warm;

  assign ready     = !pose_busy && !buffers.owned[buffers.write_ptr];
  assign head_line = buffers.line[buffers.read_ptr];
  assign head_warm = buffers.warm[buffers.read_ptr];

  // The head decisions are registered and used once the buffers have been steady
  // for two clocks.
  logic [1:0] changed;
  logic       settled;

  always_ff @(posedge clk) begin
    head_ready   <= buffers.owned[buffers.read_ptr]
                    && !(buffers.computing && buffers.read_ptr != buffers.write_ptr);
    head_late    <= buffers.parity[buffers.read_ptr] == scan_parity && scan_line >= head_line;
    head_allowed <= head_line == '0 || head_warm
                    || $signed({2'b0, head_line}) <= 12'(scan_rel) + 12'(SCAN_AHEAD);
    changed      <= {changed[0], node_start || pose_done || line_read || line_skip};
    if (rst) changed <= '1;
  end

  assign settled   = changed == '0;
  assign line_skip = settled && head_ready && !frag_busy && !line_read && head_late;
  assign line_go   = settled && head_ready && !frag_busy && !line_read && !head_late
                     && head_allowed;

  always_comb begin
    buffers_next = buffers;
    if (pose_done) buffers_next.computing = 1'b0;
    if (node_start) begin
      buffers_next.computing                 = 1'b1;
      buffers_next.owned[buffers.write_ptr]  = 1'b1;
      buffers_next.line[buffers.write_ptr]   = node_line;
      buffers_next.parity[buffers.write_ptr] = node_parity;
      buffers_next.warm[buffers.write_ptr]   = node_warm;
      buffers_next.write_ptr                 = !buffers.write_ptr;
    end
    if (line_read || line_skip) begin
      buffers_next.owned[buffers.read_ptr] = 1'b0;
      buffers_next.read_ptr                = !buffers.read_ptr;
    end
  end

  // SLOT TABLE FOR THE DATAPATH
  logic [3:0][9:0] slot_line;
  logic [3:0][3:0] slot_active;
  logic [3:0][2:0] slot_world;

  always_ff @(posedge clk)
    if (line_go && !head_warm) begin
      slot_line[head_line[1:0]]   <= head_line;
      slot_active[head_line[1:0]] <= line_table[head_line[1:0]].active;
      slot_world[head_line[1:0]]  <= line_table[head_line[1:0]].world;
    end

  // POSE UNIT AND POINT BUFFERS
  logic        point_we, point_wvalid, point_re, point_rvalid;
  logic [8:0]  point_waddr, point_raddr;
  logic [35:0] point_wdata, point_rdata;

  hmd_warp_pose u_pose (
    .clk, .rst,
    .start(node_start), .line(node_line), .buffer(buffers.write_ptr), .pose(line_pose),
    .proj_f, .proj_cx, .proj_cy, .busy(pose_busy), .done(pose_done),
    .mesh_req, .mesh_color, .mesh_node, .mesh_lost, .mesh_rvalid, .mesh_rdata, .double_err,
    .point_we, .point_addr(point_waddr), .point_data(point_wdata), .point_valid(point_wvalid),
    .mismatch(mismatches[1])
  );

  // The generator never reads the buffer the pose unit is writing.
  hmd_dpram #(.AW(9), .DW(36)) u_points (
    .wclk(clk), .rclk(clk), .we(point_we), .waddr(point_waddr), .wdata(point_wdata),
    .re(point_re), .raddr(point_raddr), .rdata(point_rdata)
  );

  hmd_dpram #(.AW(9), .DW(1)) u_points_ok (
    .wclk(clk), .rclk(clk), .we(point_we), .waddr(point_waddr), .wdata(point_wvalid),
    .re(point_re), .raddr(point_raddr), .rdata(point_rvalid)
  );

  // FRAGMENTS
  logic                  gen_valid, gen_ready;
  logic [2:0][11:0]      gen_win_x, gen_win_y;
  logic [2:0]            gen_win_en;
  logic [SIDE_W-1:0]     gen_side;
  alert_pos_t [1:0]      gen_alert;
  logic                  gen_warm;

  hmd_warp_frag u_frag (
    .clk, .rst,
    .line_start(line_go), .line_warm(head_warm), .line(head_line), .buffer(buffers.read_ptr),
    .info(line_table[head_line[1:0]]), .busy(frag_busy), .line_read,
    .point_re, .point_addr(point_raddr), .point_data(point_rdata), .point_valid(point_rvalid),
    .frag_valid(gen_valid), .frag_ready(gen_ready), .frag_win_x(gen_win_x),
    .frag_win_y(gen_win_y), .frag_win_en(gen_win_en), .frag_side(gen_side),
    .frag_alert(gen_alert), .frag_warm(gen_warm), .split, .mismatch(mismatches[2])
  );

  // ALERTS
  hmd_warp_alert u_alert (
    .clk, .rst,
    .in_valid(gen_valid), .in_ready(gen_ready), .in_win_x(gen_win_x), .in_win_y(gen_win_y),
    .in_win_en(gen_win_en), .in_side(gen_side), .in_alert(gen_alert), .in_warm(gen_warm),
    .frag_valid, .frag_ready, .frag_warm, .frag_win_x, .frag_win_y, .frag_win_en, .frag_side,
    .rd_req(alert_rd_req), .rd_addr(alert_rd_addr), .rd_grant(alert_rd_grant),
    .rd_valid(alert_rd_valid), .rd_data(alert_rd_data), .waiting(alert_wait),
    .mismatch(mismatches[3])
  );

  // PIXELS
  hmd_warp_datapath u_datapath (
    .clk, .rst,
    .win_valid, .win_ready, .win_scene, .win_sensor, .win_symbol, .win_masked, .win_side,
    .slot_line, .slot_active, .slot_world, .layer_ctrl, .alpha, .tint,
    .lb_we, .lb_slot, .lb_x, .lb_rgb, .lb_done, .lb_line
  );

endmodule
