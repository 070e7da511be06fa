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

  // Settings 0-3 LAYER_CTRL, 4-7 ALPHA, 8-11 TINT, 12 PROJ_F, 13 PROJ_CX, 14 PROJ_CY.
  localparam int SETTINGS = 15;

  function automatic int setting_width(input int k);
    return k < 4 ? 3 : k < 8 ? 9 : k < 12 ? 27 : k == 12 ? 16 : 18;
  endfunction

  function automatic logic [7:0] setting_offset(input int k);
    return k < 12 ? 8'(k) : 8'h10 + 8'(k - 12);
  endfunction

  function automatic logic [26:0] setting_init(input int k);
    return k == 0 ? 27'h3 : k < 4 ? 27'h0 : k < 8 ? 27'd256
         : k < 12 ? {9'd256, 9'd256, 9'd256} : k == 12 ? 27'h4000
         : k == 13 ? 27'(512 * 64) : 27'(384 * 64);
  endfunction

  // Weights above 256 are stored as 256.
  function automatic logic [8:0] weight(input logic [8:0] value);
    return value > 9'd256 ? 9'd256 : value;
  endfunction

  // DECODE
  logic in_range;
  logic [7:0] offset;
  assign in_range = bus_addr[15:8] == 8'h01;
  assign offset   = bus_addr[7:0];

  logic commit_write;
  assign commit_write = bus_wr && in_range && offset == 8'h29;

  logic [3:0] mismatches;

  // SETTINGS
  // Each setting is held twice, each copy with its own parity bit, and the output takes the
  // first copy unless its parity fails. Both copies load together, from a host write or from a
  // repair that writes the output value back, so one upset is masked and then removed.
  logic [31:0]               source;         // host word, or the value read back for a repair
  logic [SETTINGS-1:0]       setting_load, setting_bad, setting_lost;
  logic [SETTINGS-1:0][26:0] setting;

  for (genvar k = 0; k < SETTINGS; k++) begin : g_setting
    localparam int          W    = setting_width(k);
    localparam logic [W-1:0] INIT = W'(setting_init(k));

    logic [W-1:0] value;
    logic [W:0]   first, second;              // {parity, value}
    logic         first_good, second_good;

    if (k >= 4 && k < 8) begin : g_alpha
      assign value = weight(source[8:0]);
    end else if (k >= 8 && k < 12) begin : g_tint
      assign value = {weight(source[26:18]), weight(source[17:9]), weight(source[8:0])};
    end else if (k == 3) begin : g_alert_ctrl
      assign value = source[2:0] & 3'b101;
    end else begin : g_plain
      assign value = source[W-1:0];
    end

    always_ff @(posedge clk) begin
      if (setting_load[k]) begin
        first  <= {^value, value};
        second <= {^value, value};
      end
      if (rst_regs) begin
        first  <= {^INIT, INIT};
        second <= {^INIT, INIT};
      end
    end

    assign first_good     = ^first == 1'b0;
    assign second_good    = ^second == 1'b0;
    assign setting[k]     = 27'(first_good ? first[W-1:0] : second[W-1:0]);
    assign setting_bad[k]  = !first_good || !second_good;
    assign setting_lost[k] = !first_good && !second_good;
  end

  for (genvar l = 0; l < 4; l++) begin : g_layer
    assign layer_ctrl[l] = setting[l][2:0];
    assign alpha[l]      = setting[4 + l][8:0];
    assign tint[l]       = {setting[8 + l][26:18], setting[8 + l][17:9], setting[8 + l][8:0]};
  end

  assign proj_f  = setting[12][15:0];
  assign proj_cx = setting[13][17:0];
  assign proj_cy = setting[14][17:0];

  // REPAIR
  // The lowest setting with a failing copy is read through the read-back multiplexer in a free
  // bus clock and written back in the next, unless the host writes then. The value read carries
  // a parity bit across that clock, and a repair whose value fails it is dropped and tried again.
  logic [SETTINGS-1:0] bad_q;
  logic [3:0]          repair_index, repair_index_q;
  logic                repair_read, repair_pending;
  logic [31:0]         repair_value;
  logic                repair_parity, repair_write;
  logic [31:0]         read_value;

  always_comb begin
    repair_index = '0;
    for (int k = SETTINGS - 1; k >= 0; k--)
      if (bad_q[k]) repair_index = 4'(k);
  end

  assign repair_read  = bad_q != '0 && !bus_wr && !bus_rd && !repair_pending;
  assign repair_write = repair_pending && !bus_wr && ^{repair_value, repair_parity} == 1'b0;

  always_ff @(posedge clk) begin
    bad_q          <= setting_bad;
    repair_pending <= repair_read;
    if (repair_read) begin
      repair_index_q <= repair_index;
      repair_value   <= read_value;
      repair_parity  <= ^read_value;
    end
    if (rst_regs) begin
      bad_q          <= '0;
      repair_pending <= 1'b0;
    end
  end

  assign source = repair_write ? repair_value : bus_wdata;

  for (genvar k = 0; k < SETTINGS; k++) begin : g_load
    assign setting_load[k] = bus_wr && in_range && offset == setting_offset(k)
                             || repair_write && repair_index_q == 4'(k);
  end

  // POSE STAGING
  // Each staged element is held twice with a parity bit a copy, and the commit takes the copy
  // whose parity holds, so a single upset is masked. Only an element with both copies failing
  // refuses the commit, which is reported, and the committed pose, serial and age stay.
  logic [8:0][18:0] staged, staged_twin;     // {parity, element}
  logic [8:0]       staged_good, twin_good;
  logic [8:0][17:0] staged_element;

  for (genvar k = 0; k < 9; k++) begin : g_staged
    localparam logic [17:0] INIT = (k % 4 == 0) ? ONE : 18'h0;

    always_ff @(posedge clk) begin
      if (bus_wr && in_range && offset == 8'h20 + 8'(k)) begin
        staged[k]      <= {^bus_wdata[17:0], bus_wdata[17:0]};
        staged_twin[k] <= {^bus_wdata[17:0], bus_wdata[17:0]};
      end
      if (rst_regs) begin
        staged[k]      <= {^INIT, INIT};
        staged_twin[k] <= {^INIT, INIT};
      end
    end

    assign staged_good[k]    = ^staged[k] == 1'b0;
    assign twin_good[k]      = ^staged_twin[k] == 1'b0;
    assign staged_element[k] = staged_good[k] ? staged[k][17:0] : staged_twin[k][17:0];
  end

  logic commit, commit_refused;
  assign commit         = commit_write && &(staged_good | twin_good);
  assign commit_refused = commit_write && !(&(staged_good | twin_good));

  // COMMITTED POSE
  logic [8:0] pose_mismatch;

  for (genvar k = 0; k < 9; k++) begin : g_pose
    localparam logic [17:0] INIT = (k % 4 == 0) ? ONE : 18'h0;
    hmd_tmr_reg #(.W(18), .INIT(INIT)) u_pose (
      .clk, .rst(rst_regs), .en(commit), .d(staged_element[k]), .q(pose[k]),
      .mismatch(pose_mismatch[k])
    );
  end

  hmd_tmr_reg #(.W(8)) u_serial (
    .clk, .rst(rst_regs), .en(commit), .d(pose_serial + 8'd1), .q(pose_serial), .mismatch(mismatches[0])
  );

  // Every reset saturates the age, so world layers stay masked until the first commit.
  logic [AGE_W-1:0] age_next;
  always_comb begin
    age_next = pose_age;
    if (commit) age_next = '0;
    else if (pose_age != '1) age_next = pose_age + 1'b1;
  end

  hmd_tmr_reg #(.W(AGE_W), .INIT('1)) u_age (
    .clk, .rst, .en(1'b1), .d(age_next), .q(pose_age), .mismatch(mismatches[1])
  );

  // UNCORRECTABLE EVENTS
  // A refused commit, or a setting with both copies failing, is reported as a disagreement that
  // outlasts the fault monitor's 16-clock limit, so it is counted as uncorrectable and sets the
  // fault bit. The repair then rewrites the second copy's value into both.
  localparam int REPORT_CLOCKS = 20;

  logic [4:0] report;

  hmd_tmr_reg #(.W(5)) u_report (
    .clk, .rst, .en(1'b1),
    .d(commit_refused || setting_lost != '0 ? 5'(REPORT_CLOCKS) : report != '0 ? report - 5'd1 : '0),
    .q(report), .mismatch(mismatches[2])
  );

  assign mismatches[3] = report != '0 || setting_bad != '0;
  assign mismatch      = |mismatches || |pose_mismatch;

  // READ BACK
  // A repair takes the multiplexer in a clock without a bus read.
  logic [7:0] read_offset;
  assign read_offset = repair_read ? setting_offset(int'(repair_index)) : offset;

  always_comb begin
    read_value = '0;
    if (in_range || repair_read) begin
      unique casez (read_offset)
        8'b0000_00??: read_value = 32'(setting[read_offset[1:0]][2:0]);
        8'b0000_01??: read_value = 32'(setting[{2'b01, read_offset[1:0]}][8:0]);
        8'b0000_10??: read_value = 32'(setting[{2'b10, read_offset[1:0]}]);
        8'h10:        read_value = 32'(setting[12][15:0]);
        8'h11:        read_value = 32'(setting[13][17:0]);
        8'h12:        read_value = 32'(setting[14][17:0]);
        8'h20, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27, 8'h28:
                      read_value = 32'(staged_element[read_offset[3:0]]);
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
