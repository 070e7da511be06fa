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
  logic [17:0] staged_dx, staged_dy;
  logic [1:0]  staged_mismatch;

  hmd_tmr_reg #(.W(18)) u_staged_dx (
    .clk, .rst, .en(bus_wr && host_hit && host_word == 2'd0 && host_node < 10'(NODES)),
    .d(bus_wdata[17:0]), .q(staged_dx), .mismatch(staged_mismatch[0])
  );
  hmd_tmr_reg #(.W(18)) u_staged_dy (
    .clk, .rst, .en(bus_wr && host_hit && host_word == 2'd1 && host_node < 10'(NODES)),
    .d(bus_wdata[17:0]), .q(staged_dy), .mismatch(staged_mismatch[1])
  );

  // HOST NODE WRITE, TWO CLOCKS AFTER THE DZ WORD
  // The node is encoded a clock after the bus write and written the clock after. Strobes and
  // addresses are triplicated, so an upset cannot write a node elsewhere. A flipped data or
  // code bit is stored as a correctable error.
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
  logic [MESH_DATA_W-1:0] host_write_data;
  logic [MESH_CODE_W-1:0] host_write_code, host_encoded;

  assign host_next = '{
    encode: bus_wr && host_hit && host_word == 2'd2 && host_node < 10'(NODES),
    encode_mesh: host_mesh, encode_node: host_node,
    write: host.encode, write_mesh: host.encode_mesh, write_node: host.encode_node
  };

  hmd_tmr_reg #(.W($bits(host_t))) u_host (
    .clk, .rst, .en(1'b1), .d(host_next), .q(host), .mismatch(host_mismatch)
  );

  always_ff @(posedge clk) begin
    host_write_data <= {10'b0, bus_wdata[17:0], staged_dy, staged_dx};
    host_write_code <= host_encoded;
  end

  logic       host_write;
  logic [2:0] host_write_mesh;
  logic [9:0] host_write_node;

  assign host_write      = host.write;
  assign host_write_mesh = host.write_mesh;
  assign host_write_node = host.write_node;

  hmd_secded_enc #(.K(MESH_DATA_W)) u_host_enc (.data(host_write_data), .code(host_encoded));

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
      end else if (scrub_read_req && scrub.mesh == 3'(m)) begin
        ram_re[m]           = 1'b1;
        scrub_grant_mesh[m] = 1'b1;
      end
    end
  end

  assign scrub_granted = |scrub_grant_mesh;

  // WRITE PORT ARBITRATION, HOST FIRST
  logic                   scrub_write_req, scrub_written, scrub_cancel;
  logic                   scrub_offer, scrub_written_q;
  logic [MESH_CODE_W-1:0] scrub_code;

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

  always_comb begin
    scrub_written = 1'b0;
    for (int m = 0; m < 6; m++) begin
      ram_we[m]    = 1'b0;
      ram_waddr[m] = scrub.node;
      ram_wdata[m] = scrub_code;
      if (host_write && host_write_mesh == 3'(m)) begin
        ram_we[m]    = 1'b1;
        ram_waddr[m] = host_write_node;
        ram_wdata[m] = host_write_code;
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

  // HOST READ RETURN
  // The host read is corrected in two stages after the store's output register: the selected
  // code word's syndrome, then the correction of the addressed word.
  localparam int CHECK_W = hmd_pkg::secded_checks(MESH_DATA_W);

  logic [5:0]             host_pick, host_pick_q;
  logic [1:0]             host_word_q, host_word_qq, host_word_q3;
  logic [MESH_CODE_W-1:0] host_code;
  logic [CHECK_W-1:0]     host_syndrome, host_syndrome_q;
  logic [53:0]            host_data_q;
  logic                   host_parity_q, host_check, host_valid_q;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 6; m++)
      host_pick[m] <= host_read && host_mesh == 3'(m) && host_word != 2'd3
                      && host_node < 10'(NODES);
    host_pick_q   <= host_pick;
    host_word_q   <= host_word;
    host_word_qq  <= host_word_q;
    host_word_q3  <= host_word_qq;
    host_check    <= |host_pick_q;
    if (rst) begin
      host_pick   <= '0;
      host_pick_q <= '0;
      host_check  <= 1'b0;
    end
  end

  always_comb begin
    host_code = '0;
    for (int m = 0; m < 6; m++) host_code = host_code | (ram_q[m] & {MESH_CODE_W{host_pick_q[m]}});
  end

  for (genvar c = 0; c < CHECK_W; c++) begin : g_host_syndrome
    localparam logic [127:0] MASK = hmd_pkg::secded_mask(MESH_DATA_W, c);
    assign host_syndrome[c] = host_code[MESH_DATA_W + c]
                              ^ ^(host_code[MESH_DATA_W-1:0] & MASK[MESH_DATA_W-1:0]);
  end

  always_ff @(posedge clk) begin
    host_syndrome_q <= host_syndrome;
    host_parity_q   <= ^host_code;
    host_data_q     <= host_code[53:0];
  end

  logic [53:0] host_corrected;
  logic [17:0] host_answer;

  for (genvar d = 0; d < 54; d++) begin : g_host_correct
    localparam int POSITION = hmd_pkg::secded_position(d);
    assign host_corrected[d] = host_data_q[d]
                               ^ (host_parity_q && host_syndrome_q == CHECK_W'(POSITION));
  end

  always_ff @(posedge clk) begin
    unique case (host_word_q3)
      2'd0:    host_answer <= host_corrected[17:0];
      2'd1:    host_answer <= host_corrected[35:18];
      default: host_answer <= host_corrected[53:36];
    endcase
    host_valid_q <= host_check;
    if (rst) host_valid_q <= 1'b0;
  end

  assign rdata = host_valid_q ? 32'(host_answer) : '0;

  always_ff @(posedge clk) begin
    read_uncorrectable <= (host_check && !host_parity_q && host_syndrome_q != '0)
                          || |pose_double_err;
    if (rst) read_uncorrectable <= 1'b0;
  end

  // SCRUB CHECK
  logic [MESH_CODE_W-1:0] scrub_raw;
  logic [MESH_DATA_W-1:0] scrub_data;
  logic                   scrub_single, scrub_double;

  always_ff @(posedge clk)
    if (scrub.state == SCRUB_COPY) scrub_raw <= ram_q[scrub.mesh];

  hmd_secded_dec #(.K(MESH_DATA_W)) u_scrub_dec (
    .code(scrub_raw), .data(scrub_data), .single_err(scrub_single), .double_err(scrub_double)
  );

  logic [MESH_DATA_W-1:0] scrub_fixed;
  logic                   scrub_single_q, scrub_double_q;

  always_ff @(posedge clk)
    if (scrub.state == SCRUB_DECODE) begin
      scrub_fixed    <= scrub_data;
      scrub_single_q <= scrub_single;
      scrub_double_q <= scrub_double;
    end

  logic [MESH_CODE_W-1:0] scrub_encoded;
  hmd_secded_enc #(.K(MESH_DATA_W)) u_scrub_enc (.data(scrub_fixed), .code(scrub_encoded));

  always_ff @(posedge clk)
    if (scrub.state == SCRUB_CHECK) scrub_code <= scrub_encoded;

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

  assign mismatch = scrub_mismatch || host_mismatch || |staged_mismatch || |count_mismatch;

endmodule
