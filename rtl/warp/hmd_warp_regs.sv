// Layer, projection and pose registers of the warp domain.
module hmd_warp_regs
  import hmd_warp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_regs,     // board reset only: settings and pose survive a clk_warp reset

  input  logic                      bus_wr,
  input  logic                      bus_rd,
  input  logic [15:0]               bus_addr,
  input  logic [31:0]               bus_wdata,
  output logic [31:0]               rdata,        // four clocks after bus_rd

  output logic [3:0][2:0]           layer_ctrl,
  output logic [3:0][8:0]           alpha,
  output logic [3:0][2:0][8:0]      tint,         // [layer][color]
  output logic [15:0]               proj_f,
  output logic signed [17:0]        proj_cx,
  output logic signed [17:0]        proj_cy,
  output logic [8:0][17:0]          pose,         // committed
  output logic [7:0]                pose_serial,
  output logic [AGE_W-1:0]          pose_age,
  output logic                      mismatch
);

  localparam logic [17:0] ONE = 18'h10000;
  localparam logic [26:0] TINT_INIT = {9'd256, 9'd256, 9'd256};

  // DECODE
  logic in_range;
  logic [7:0] offset;
  assign in_range = bus_addr[15:8] == 8'h01;
  assign offset   = bus_addr[7:0];

  logic commit;
  assign commit = bus_wr && in_range && offset == 8'h29;

  logic [26:0] mismatches;

  // Weights above 256 are stored as 256.
  function automatic logic [8:0] weight(input logic [8:0] value);
    return value > 9'd256 ? 9'd256 : value;
  endfunction

  // LAYER REGISTERS
  for (genvar l = 0; l < 4; l++) begin : g_layer
    localparam logic [2:0] CTRL_MASK = l == hmd_pkg::LAYER_ALERT ? 3'b101 : 3'b111;
    logic [26:0] tint_q;

    hmd_tmr_reg #(.W(3), .INIT(l == 0 ? 3'h3 : 3'h0)) u_ctrl (
      .clk, .rst(rst_regs), .en(bus_wr && in_range && offset == 8'h00 + 8'(l)),
      .d(bus_wdata[2:0] & CTRL_MASK), .q(layer_ctrl[l]), .mismatch(mismatches[l])
    );
    hmd_tmr_reg #(.W(9), .INIT(9'd256)) u_alpha (
      .clk, .rst(rst_regs), .en(bus_wr && in_range && offset == 8'h04 + 8'(l)),
      .d(weight(bus_wdata[8:0])), .q(alpha[l]), .mismatch(mismatches[4 + l])
    );
    hmd_tmr_reg #(.W(27), .INIT(TINT_INIT)) u_tint (
      .clk, .rst(rst_regs), .en(bus_wr && in_range && offset == 8'h08 + 8'(l)),
      .d({weight(bus_wdata[26:18]), weight(bus_wdata[17:9]), weight(bus_wdata[8:0])}),
      .q(tint_q), .mismatch(mismatches[8 + l])
    );
    assign tint[l] = {tint_q[26:18], tint_q[17:9], tint_q[8:0]};
  end

  // PROJECTION
  hmd_tmr_reg #(.W(16), .INIT(16'h4000)) u_proj_f (
    .clk, .rst(rst_regs), .en(bus_wr && in_range && offset == 8'h10),
    .d(bus_wdata[15:0]), .q(proj_f), .mismatch(mismatches[12])
  );
  hmd_tmr_reg #(.W(18), .INIT(18'(512 * 64))) u_proj_cx (
    .clk, .rst(rst_regs), .en(bus_wr && in_range && offset == 8'h11),
    .d(bus_wdata[17:0]), .q(proj_cx), .mismatch(mismatches[13])
  );
  hmd_tmr_reg #(.W(18), .INIT(18'(384 * 64))) u_proj_cy (
    .clk, .rst(rst_regs), .en(bus_wr && in_range && offset == 8'h12),
    .d(bus_wdata[17:0]), .q(proj_cy), .mismatch(mismatches[14])
  );

  // POSE STAGING AND COMMIT
  logic [8:0][17:0] staged;
  logic [8:0]       staged_mismatch, pose_mismatch;

  for (genvar k = 0; k < 9; k++) begin : g_pose
    localparam logic [17:0] INIT = (k % 4 == 0) ? ONE : 18'h0;
    hmd_tmr_reg #(.W(18), .INIT(INIT)) u_staged (
      .clk, .rst(rst_regs), .en(bus_wr && in_range && offset == 8'h20 + 8'(k)),
      .d(bus_wdata[17:0]), .q(staged[k]), .mismatch(staged_mismatch[k])
    );
    hmd_tmr_reg #(.W(18), .INIT(INIT)) u_pose (
      .clk, .rst(rst_regs), .en(commit), .d(staged[k]), .q(pose[k]), .mismatch(pose_mismatch[k])
    );
  end

  hmd_tmr_reg #(.W(8)) u_serial (
    .clk, .rst(rst_regs), .en(commit), .d(pose_serial + 8'd1), .q(pose_serial), .mismatch(mismatches[15])
  );

  // Every reset saturates the age, so world layers stay masked until the first commit.
  logic [AGE_W-1:0] age_next;
  always_comb begin
    age_next = pose_age;
    if (commit) age_next = '0;
    else if (pose_age != '1) age_next = pose_age + 1'b1;
  end

  hmd_tmr_reg #(.W(AGE_W), .INIT('1)) u_age (
    .clk, .rst, .en(1'b1), .d(age_next), .q(pose_age), .mismatch(mismatches[16])
  );

  assign mismatches[26:17] = '0;
  assign mismatch = |mismatches || |staged_mismatch || |pose_mismatch;

  // READ BACK
  logic [31:0] read_value;
  always_comb begin
    read_value = '0;
    if (in_range) begin
      unique casez (offset)
        8'b0000_00??: read_value = 32'(layer_ctrl[offset[1:0]]);
        8'b0000_01??: read_value = 32'(alpha[offset[1:0]]);
        8'b0000_10??: read_value = 32'({tint[offset[1:0]][2], tint[offset[1:0]][1],
                                         tint[offset[1:0]][0]});
        8'h10:        read_value = 32'(proj_f);
        8'h11:        read_value = {14'b0, proj_cx};
        8'h12:        read_value = {14'b0, proj_cy};
        8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27, 8'h28:
                      read_value = 32'(staged[offset[3:0]]);
        8'h29:        read_value = 32'(pose_serial);
        default:      read_value = '0;
      endcase
    end
  end

  logic [2:0][31:0] read_stage;
  always_ff @(posedge clk) begin
    read_stage <= {read_stage[1:0], bus_rd ? read_value : '0};
    rdata      <= read_stage[2];
    if (rst) begin
      read_stage <= '0;
      rdata      <= '0;
    end
  end

endmodule
