// Six mesh stores in SECDED words with host access, pose read ports and a scrubber.
module hmd_warp_mesh
  import hmd_warp_pkg::*;
#(
  parameter int SCRUB_INTERVAL = 16
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        bus_wr,
  input  logic                        bus_rd,
  input  logic [15:0]                 bus_addr,
  input  logic [31:0]                 bus_wdata,
  output logic [31:0]                 rdata,          // four clocks after bus_rd

  // pose read ports, one per eye
  input  logic [1:0]                  pose_req,
  input  logic [1:0][1:0]             pose_color,
  input  logic [1:0][9:0]             pose_node,
  output logic [1:0]                  pose_lost,      // the request of the last clock lost to the host
  output logic [1:0]                  pose_rvalid,
  output logic [1:0][MESH_CODE_W-1:0] pose_rdata,
  input  logic [1:0]                  pose_double_err,

  output logic                        scrub_corrected,      // pulses for the fault monitor
  output logic                        scrub_uncorrectable,
  output logic                        read_uncorrectable,   // double error on a pose or host read
  output logic [15:0]                 corrected_count,
  output logic [15:0]                 uncorrectable_count,
  output logic                        fault,
  output logic                        scrub_wrap,
  output logic                        mismatch
);

  localparam int NODES = 825;

  // HOST DECODE
  logic       host_hit;
  logic [2:0] host_mesh;
  logic [9:0] host_node;
  logic [1:0] host_word;

  assign host_hit  = bus_addr[15:12] >= 4'd1 && bus_addr[15:12] <= 4'd6;
  assign host_mesh = 3'(bus_addr[15:12] - 4'd1);
  assign host_node = bus_addr[11:2];
  assign host_word = bus_addr[1:0];

  // STAGING OF DX AND DY
  // A staged word keeps the check bits of its own part of the node, and the node's code is the
  // sum of the three parts. An upset of a staged bit is then stored as a correctable error.
  localparam int CHECK_W = hmd_pkg::secded_checks(MESH_DATA_W);

  typedef struct packed {
    logic               parity;
    logic [CHECK_W-1:0] check;
    logic [17:0]        data;
  } part_t;

  function automatic part_t part_code(input logic [17:0] value, input int offset);
    part_t part;
    part.check  = CHECK_W'(hmd_pkg::secded_part_checks(128'(value), MESH_DATA_W, offset));
    part.data   = value;
    part.parity = ^{part.check, value};
    return part;
  endfunction

  logic  node_in_range;
  part_t staged_dx, staged_dy, part_dz;

  assign node_in_range = host_hit && host_node < 10'(NODES);
  assign part_dz       = part_code(bus_wdata[17:0], 36);

  always_ff @(posedge clk) begin
    if (bus_wr && node_in_range && host_word == 2'd0) staged_dx <= part_code(bus_wdata[17:0], 0);
    if (bus_wr && node_in_range && host_word == 2'd1) staged_dy <= part_code(bus_wdata[17:0], 18);
    if (rst) begin
      staged_dx <= '0;
      staged_dy <= '0;
    end
  end

  // HOST NODE WRITE, TWO CLOCKS AFTER THE DZ WORD
  // The node's code is summed in the clock of the bus write, held for a clock and written in the
  // next. Strobes and addresses are triplicated, so an upset cannot write a node elsewhere.
  typedef struct packed {
    logic       encode;
    logic [2:0] encode_mesh;
    logic [9:0] encode_node;
    logic       write;
    logic [2:0] write_mesh;
    logic [9:0] write_node;
  } host_t;

  host_t                  host, host_next;
  logic                   host_mismatch;
  logic [MESH_CODE_W-1:0] host_node_code, host_write_code;

  assign host_next = '{
    encode: bus_wr && node_in_range && host_word == 2'd2,
    encode_mesh: host_mesh, encode_node: host_node,
    write: host.encode, write_mesh: host.encode_mesh, write_node: host.encode_node
  };

  hmd_tmr_reg #(.W($bits(host_t))) u_host (
    .clk, .rst, .en(1'b1), .d(host_next), .q(host), .mismatch(host_mismatch)
  );

  always_ff @(posedge clk) begin
    host_node_code  <= {staged_dx.parity ^ staged_dy.parity ^ part_dz.parity,
                        staged_dx.check ^ staged_dy.check ^ part_dz.check,
                        10'b0, part_dz.data, staged_dy.data, staged_dx.data};
    host_write_code <= host_node_code;
  end

  logic       host_write;
  logic [2:0] host_write_mesh;
  logic [9:0] host_write_node;

  assign host_write      = host.write;
  assign host_write_mesh = host.write_mesh;
  assign host_write_node = host.write_node;

  // SCRUBBER STATE
  typedef enum logic [2:0] {
    SCRUB_WAIT, SCRUB_READ, SCRUB_DATA, SCRUB_COPY, SCRUB_DECODE, SCRUB_CHECK, SCRUB_WRITE,
    SCRUB_WROTE
  } scrub_state_t;

  typedef struct packed {
    scrub_state_t state;
    logic [4:0]   timer;
    logic [2:0]   mesh;
    logic [9:0]   node;
  } scrub_t;

  scrub_t scrub, scrub_next;
  logic   scrub_mismatch;

  hmd_tmr_reg #(.W($bits(scrub_t))) u_scrub (
    .clk, .rst, .en(1'b1), .d(scrub_next), .q(scrub), .mismatch(scrub_mismatch)
  );

  // READ PORT ARBITRATION, HOST FIRST, THEN POSE, THEN SCRUB
  logic [5:0]             ram_re;
  logic [5:0][9:0]        ram_raddr;
  logic [5:0][MESH_CODE_W-1:0] ram_rdata;
  logic [5:0]             ram_we;
  logic [5:0][9:0]        ram_waddr;
  logic [5:0][MESH_CODE_W-1:0] ram_wdata;

  logic       host_read;
  logic       scrub_read_req, scrub_granted;
  logic [5:0] scrub_grant_mesh;

  assign host_read      = bus_rd && host_hit;
  // The scrub offer is a plain register copy, and a read lost to the host or a
  // pose unit is seen a clock later and offered again.
  logic scrub_lost;

  always_ff @(posedge clk) begin
    scrub_read_req <= scrub_next.state == SCRUB_READ;
    scrub_lost     <= scrub_read_req && !scrub_granted;
    if (rst) begin
      scrub_read_req <= 1'b0;
      scrub_lost     <= 1'b0;
    end
  end

  logic [1:0] pose_grant;

  always_comb begin
    pose_grant       = '0;
    scrub_grant_mesh = '0;
    for (int m = 0; m < 6; m++) begin
      ram_re[m]    = 1'b0;
      ram_raddr[m] = scrub.node;
      if (host_read && host_mesh == 3'(m)) begin
        ram_re[m]    = 1'b1;
        ram_raddr[m] = host_node;
      end else if (host_write && host_write_mesh == 3'(m)) begin
        // A store being written by the host is not read, so no read meets the write.
      end else if (pose_req[m / 3] && pose_color[m / 3] == 2'(m % 3)) begin
        ram_re[m]            = 1'b1;
        ram_raddr[m]         = pose_node[m / 3];
        pose_grant[m / 3]    = 1'b1;
      end else if (scrub_read_req && scrub.mesh == 3'(m) && !host_read) begin
        ram_re[m]           = 1'b1;
        scrub_grant_mesh[m] = 1'b1;
      end
    end
  end

  assign scrub_granted = |scrub_grant_mesh;

  // WRITE PORT ARBITRATION, HOST FIRST
  // All six stores share one write word and address. A clock with a host write takes no
  // write-back in any store.
  logic                   scrub_write_req, scrub_written, scrub_cancel;
  logic                   scrub_offer, scrub_written_q;
  logic [MESH_CODE_W-1:0] scrub_code, write_code;
  logic [9:0]             write_node;

  // The write-back is offered from a plain register, and the clock after shows
  // whether the store took it.
  assign scrub_write_req = scrub_offer && !scrub_cancel;

  always_ff @(posedge clk) begin
    scrub_offer     <= scrub_next.state == SCRUB_WRITE;
    scrub_written_q <= scrub_written;
    if (rst) begin
      scrub_offer     <= 1'b0;
      scrub_written_q <= 1'b0;
    end
  end

  assign write_code = host_write ? host_write_code : scrub_code;
  assign write_node = host_write ? host_write_node : scrub.node;

  always_comb begin
    scrub_written = 1'b0;
    for (int m = 0; m < 6; m++) begin
      ram_we[m]    = 1'b0;
      ram_waddr[m] = write_node;
      ram_wdata[m] = write_code;
      if (host_write) begin
        ram_we[m] = host_write_mesh == 3'(m);
      end else if (scrub_write_req && scrub.mesh == 3'(m) && !ram_re[m]) begin
        ram_we[m]     = 1'b1;
        scrub_written = 1'b1;
      end
    end
  end

  // STORES
  for (genvar m = 0; m < 6; m++) begin : g_store
    hmd_dpram #(.AW(10), .DW(MESH_CODE_W)) u_ram (
      .wclk(clk), .rclk(clk), .we(ram_we[m]), .waddr(ram_waddr[m]), .wdata(ram_wdata[m]),
      .re(ram_re[m]), .raddr(ram_raddr[m]), .rdata(ram_rdata[m])
    );
  end

  // READ RETURN
  // Every block RAM output is registered next to its RAM, because the output is
  // slow and the six stores lie apart. Pose and scrub reads take that copy.
  logic [5:0][MESH_CODE_W-1:0] ram_q;
  logic [1:0]                  pose_granted;
  logic [1:0][1:0]             pose_color_q, pose_color_qq;

  always_ff @(posedge clk) begin
    ram_q <= ram_rdata;
    for (int e = 0; e < 2; e++) begin
      pose_granted[e]  <= pose_grant[e];
      pose_lost[e]     <= pose_req[e] && !pose_grant[e];
      pose_rvalid[e]   <= pose_granted[e];
      pose_color_q[e]  <= pose_color[e];
      pose_color_qq[e] <= pose_color_q[e];
    end
    if (rst) begin
      pose_granted <= '0;
      pose_lost    <= '0;
      pose_rvalid  <= '0;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_pose_data
    assign pose_rdata[e] = ram_q[3 * e + pose_color_qq[e]];
  end

  // CHECKED READ RETURN
  // Host and scrub reads share one correction path, in two stages after the store's output
  // register: the selected code word's syndrome, then the correction. A scrub read is granted
  // only in a clock without a host read, so the two never meet in the path.
  logic [5:0]             check_pick, check_pick_q;
  logic                   host_pending, host_pending_q, host_check;
  logic [1:0]             host_word_q, host_word_qq, host_word_q3;
  logic [MESH_CODE_W-1:0] check_code, check_code_q;
  logic [CHECK_W-1:0]     check_syndrome, check_syndrome_q;
  logic                   check_parity_q;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 6; m++)
      check_pick[m] <= host_read && host_mesh == 3'(m) && host_word != 2'd3
                       && host_node < 10'(NODES) || scrub_grant_mesh[m];
    host_pending   <= host_read && host_word != 2'd3 && host_node < 10'(NODES);
    host_pending_q <= host_pending;
    host_check     <= host_pending_q;
    check_pick_q   <= check_pick;
    host_word_q    <= host_word;
    host_word_qq   <= host_word_q;
    host_word_q3   <= host_word_qq;
    if (rst) begin
      check_pick     <= '0;
      check_pick_q   <= '0;
      host_pending   <= 1'b0;
      host_pending_q <= 1'b0;
      host_check     <= 1'b0;
    end
  end

  always_comb begin
    check_code = '0;
    for (int m = 0; m < 6; m++)
      check_code = check_code | (ram_q[m] & {MESH_CODE_W{check_pick_q[m]}});
  end

  for (genvar c = 0; c < CHECK_W; c++) begin : g_syndrome
    localparam logic [127:0] MASK = hmd_pkg::secded_mask(MESH_DATA_W, c);
    assign check_syndrome[c] = check_code[MESH_DATA_W + c]
                               ^ ^(check_code[MESH_DATA_W-1:0] & MASK[MESH_DATA_W-1:0]);
  end

  always_ff @(posedge clk) begin
    check_syndrome_q <= check_syndrome;
    check_parity_q   <= ^check_code;
    check_code_q     <= check_code;
  end

  // The whole code word is corrected, check bits included, so the scrub writes it back as it is.
  logic [MESH_CODE_W-1:0] corrected;
  logic                   check_double;

  for (genvar d = 0; d < MESH_DATA_W; d++) begin : g_correct
    localparam int POSITION = hmd_pkg::secded_position(d);
    assign corrected[d] = check_code_q[d]
                          ^ (check_parity_q && check_syndrome_q == CHECK_W'(POSITION));
  end
  for (genvar c = 0; c < CHECK_W; c++) begin : g_correct_check
    assign corrected[MESH_DATA_W + c] = check_code_q[MESH_DATA_W + c]
                                        ^ (check_parity_q && check_syndrome_q == CHECK_W'(1 << c));
  end
  assign corrected[MESH_CODE_W-1] = check_code_q[MESH_CODE_W-1]
                                    ^ (check_parity_q && check_syndrome_q == '0);
  assign check_double = !check_parity_q && check_syndrome_q != '0;

  logic [17:0] host_answer;
  logic        host_valid_q;

  always_ff @(posedge clk) begin
    unique case (host_word_q3)
      2'd0:    host_answer <= corrected[17:0];
      2'd1:    host_answer <= corrected[35:18];
      default: host_answer <= corrected[53:36];
    endcase
    host_valid_q <= host_check;
    if (rst) host_valid_q <= 1'b0;
  end

  assign rdata = host_valid_q ? 32'(host_answer) : '0;

  always_ff @(posedge clk) begin
    read_uncorrectable <= (host_check && check_double) || |pose_double_err;
    if (rst) read_uncorrectable <= 1'b0;
  end

  // SCRUB CHECK
  // The scrub read reaches the correction path in SCRUB_DECODE.
  logic scrub_single_q, scrub_double_q;

  always_ff @(posedge clk)
    if (scrub.state == SCRUB_DECODE) begin
      scrub_code     <= corrected;
      scrub_single_q <= check_parity_q;
      scrub_double_q <= check_double;
    end

  // A host write to the word since the scrub read cancels the write-back.
  logic host_hits_scrub;
  assign host_hits_scrub = host_write && host_write_mesh == scrub.mesh
                           && host_write_node == scrub.node;

  always_ff @(posedge clk) begin
    if (scrub_read_req) scrub_cancel <= host_hits_scrub;
    else                                 scrub_cancel <= scrub_cancel || host_hits_scrub;
    if (rst) scrub_cancel <= 1'b0;
  end

  // SCRUB SEQUENCE
  logic scrub_advance;

  always_comb begin
    scrub_next    = scrub;
    scrub_advance = 1'b0;
    unique case (scrub.state)
      SCRUB_WAIT: begin
        scrub_next.timer = scrub.timer + 1'b1;
        if (scrub.timer == 5'(SCRUB_INTERVAL - 1)) scrub_next.state = SCRUB_READ;
      end
      SCRUB_READ:   scrub_next.state = SCRUB_DATA;
      SCRUB_DATA:   scrub_next.state = scrub_lost ? SCRUB_READ : SCRUB_COPY;
      SCRUB_COPY:   scrub_next.state = SCRUB_DECODE;
      SCRUB_DECODE: scrub_next.state = SCRUB_CHECK;
      SCRUB_CHECK: begin
        if (scrub_single_q && !scrub_double_q) scrub_next.state = SCRUB_WRITE;
        else scrub_advance = 1'b1;
      end
      SCRUB_WRITE: scrub_next.state = SCRUB_WROTE;
      SCRUB_WROTE: begin
        if (scrub_cancel || scrub_written_q) scrub_advance = 1'b1;
        else                                 scrub_next.state = SCRUB_WRITE;
      end
      default:     scrub_next.state = SCRUB_WAIT;
    endcase
    if (scrub_advance) begin
      scrub_next.state = SCRUB_WAIT;
      scrub_next.timer = '0;
      if (scrub.node == 10'(NODES - 1)) begin
        scrub_next.node = '0;
        scrub_next.mesh = scrub.mesh == 3'd5 ? 3'd0 : scrub.mesh + 1'b1;
      end else begin
        scrub_next.node = scrub.node + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    scrub_wrap <= scrub_advance && scrub.node == 10'(NODES - 1) && scrub.mesh == 3'd5;
    if (rst) scrub_wrap <= 1'b0;
  end

  // ERROR COUNTS AND FAULT
  logic count_single, count_double;
  assign count_single = scrub.state == SCRUB_CHECK && scrub_single_q;
  assign count_double = scrub.state == SCRUB_CHECK && scrub_double_q;

  logic [2:0] count_mismatch;

  hmd_tmr_reg #(.W(16)) u_corrected (
    .clk, .rst, .en(count_single && corrected_count != '1),
    .d(corrected_count + 1'b1), .q(corrected_count), .mismatch(count_mismatch[0])
  );
  hmd_tmr_reg #(.W(16)) u_uncorrectable (
    .clk, .rst, .en(count_double && uncorrectable_count != '1),
    .d(uncorrectable_count + 1'b1), .q(uncorrectable_count), .mismatch(count_mismatch[1])
  );
  hmd_tmr_reg #(.W(1)) u_fault (
    .clk, .rst, .en(count_double || |pose_double_err), .d(1'b1), .q(fault),
    .mismatch(count_mismatch[2])
  );

  assign scrub_corrected     = count_single;
  assign scrub_uncorrectable = count_double;

  assign mismatch = scrub_mismatch || host_mismatch || |count_mismatch;

endmodule
