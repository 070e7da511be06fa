// Pose unit of one eye: rotates, projects and interpolates the node rows of a line.
module hmd_warp_pose
  import hmd_warp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   start,
  input  logic [9:0]             line,
  input  logic                   buffer,
  input  logic [8:0][17:0]       pose,        // held for the whole line
  input  logic [15:0]            proj_f,
  input  logic signed [17:0]     proj_cx,
  input  logic signed [17:0]     proj_cy,
  output logic                   busy,
  output logic                   done,

  output logic                   mesh_req,
  output logic [1:0]             mesh_color,
  output logic [9:0]             mesh_node,
  input  logic                   mesh_lost,
  input  logic                   mesh_rvalid,
  input  logic [MESH_CODE_W-1:0] mesh_rdata,
  output logic                   double_err,

  output logic                   point_we,
  output logic [8:0]             point_addr,  // {buffer, pair, color * 33 + column}
  output logic [35:0]            point_data,  // {v, u}
  output logic                   point_valid,
  output logic                   mismatch
);

  typedef struct packed {
    logic       rotated;
    logic       bottom;
    logic [1:0] color;
    logic [5:0] column;
  } item_t;

  // Saturation to 18 bits, judged on the bits above bit 17 rather than by two compares with
  // constants, so it needs no carry chain.
  function automatic logic signed [17:0] clamp18(input logic signed [47:0] value);
    if (!value[47] && value[46:17] != '0) return 18'sd131071;
    if (value[47] && value[46:17] != '1) return -18'sd131072;
    return value[17:0];
  endfunction

  // READ SEQUENCE
  // A read is offered every other clock. The clock after it tells whether the host
  // took the port, and a lost read is offered again. The line ends a fixed time
  // after its last read, so no pipeline upset can hang it.
  localparam int DRAIN = 36;

  typedef struct packed {
    logic       running;
    logic       busy;
    logic       waiting;    // the clock after an offer
    logic [1:0] color;
    logic [5:0] column;
    logic       bottom;
    logic [5:0] drain;
  } seq_t;

  seq_t       seq, seq_next;
  logic [9:0] row_base;
  logic [9:0] node_q;
  logic [4:0] frac_y;
  logic       target;
  logic       issue_last;

  logic       request;    // plain copies of the offer, for the arbiter
  logic [1:0] color_q;

  assign mesh_req   = request;
  assign mesh_color = color_q;
  assign mesh_node  = node_q;
  assign issue_last = seq.color == 2'd2 && seq.column == 6'd32 && seq.bottom;
  assign busy       = seq.busy;
  assign done       = seq.busy && !seq.running && seq.drain == '0;

  always_comb begin
    seq_next = seq;
    if (start) begin
      seq_next = '{running: 1'b1, busy: 1'b1, default: '0};
    end else if (seq.running) begin
      seq_next.waiting = !seq.waiting;
      if (seq.waiting && !mesh_lost) begin
        seq_next.bottom = !seq.bottom;
        if (seq.bottom) begin
          if (seq.column == 6'd32) begin
            seq_next.column = '0;
            seq_next.color  = seq.color + 1'b1;
          end else begin
            seq_next.column = seq.column + 1'b1;
          end
        end
        if (issue_last) begin
          seq_next.running = 1'b0;
          seq_next.drain   = 6'(DRAIN);
        end
      end
    end else if (seq.busy) begin
      if (seq.drain != '0) seq_next.drain = seq.drain - 1'b1;
      else                 seq_next.busy  = 1'b0;
    end
  end

  hmd_tmr_reg #(.W($bits(seq_t))) u_seq (
    .clk, .rst, .en(1'b1), .d(seq_next), .q(seq), .mismatch(mismatch)
  );

  // The node address follows the sequence a clock later, in a plain register.
  always_ff @(posedge clk) begin
    if (start) begin
      row_base <= 10'({line[9:5], 5'b0}) + 10'(line[9:5]);
      frac_y   <= line[4:0];
      target   <= buffer;
    end
    // Down a row for the bottom node, then up a row and one column on.
    if (start)
      node_q <= 10'({line[9:5], 5'b0}) + 10'(line[9:5]);
    else if (seq.running && seq.waiting && !mesh_lost)
      node_q <= !seq.bottom ? node_q + 10'd33 : seq.column == 6'd32 ? row_base : node_q - 10'd32;
    request <= seq_next.running && !seq_next.waiting;
    color_q <= seq_next.color;
    if (rst) request <= 1'b0;
  end

  // NODE DECODE
  item_t read_item, raw_item, node_item;
  logic  raw_valid, node_valid;
  logic [MESH_CODE_W-1:0] raw_code;
  logic [MESH_DATA_W-1:0] node_data;
  logic  node_single, node_double;
  logic signed [17:0] node_d [3];

  assign read_item = '{rotated: 1'b0, bottom: seq.bottom, color: seq.color,
                       column: seq.column};

  item_t granted_item, check_item;
  logic  check_valid;
  logic [MESH_CODE_W-1:0] check_code, recoded;
  logic [6:0]             check_bits;
  logic                   check_parity;

  always_ff @(posedge clk) begin
    if (mesh_req) granted_item <= read_item;
    if (mesh_rvalid) raw_item <= granted_item;
    raw_valid <= mesh_rvalid;
    raw_code  <= mesh_rdata;
    if (rst) raw_valid <= 1'b0;
  end

  // The decode is split over two clocks: check bits and parity, then the correction.
  hmd_secded_enc #(.K(MESH_DATA_W)) u_recode (.data(raw_code[MESH_DATA_W-1:0]), .code(recoded));

  always_ff @(posedge clk) begin
    check_valid  <= raw_valid;
    check_item   <= raw_item;
    check_code   <= raw_code;
    check_bits   <= recoded[MESH_DATA_W +: 7] ^ raw_code[MESH_DATA_W +: 7];
    check_parity <= ^raw_code;
    if (rst) check_valid <= 1'b0;
  end

  always_comb begin
    node_data = check_code[MESH_DATA_W-1:0];
    for (int d = 0; d < MESH_DATA_W; d++)
      if (check_parity && check_bits == 7'(hmd_pkg::secded_position(d)))
        node_data[d] = !check_code[d];
  end

  logic table_double;

  assign node_single = check_parity;
  assign node_double = !check_parity && check_bits != '0;

  always_ff @(posedge clk) begin
    node_valid <= check_valid;
    if (check_valid) node_item <= check_item;
    double_err <= check_valid && node_double || table_double;
    if (check_valid) begin
      node_d[0] <= node_data[17:0];
      node_d[1] <= node_data[35:18];
      node_d[2] <= node_data[53:36];
    end
    if (rst) begin
      node_valid <= 1'b0;
      double_err <= 1'b0;
    end
  end

  // Each node feeds a rotated item and then a fixed item, which uses the identity.
  logic  second;
  logic  rot_valid;
  item_t rot_item;
  logic signed [17:0] mat_a [3][3];
  logic signed [17:0] mat_b [3];

  always_ff @(posedge clk) begin
    second    <= node_valid;
    rot_valid <= node_valid || second;
    rot_item  <= node_item;
    rot_item.rotated <= node_valid;
    for (int a = 0; a < 3; a++) begin
      mat_b[a] <= node_d[a];
      for (int b = 0; b < 3; b++)
        mat_a[a][b] <= node_valid ? pose[3 * a + b] : (a == b ? 18'sh10000 : 18'sh0);
    end
    if (rst) begin
      second    <= 1'b0;
      rot_valid <= 1'b0;
    end
  end

  // ROTATION
  // Each product has its input and output registers in the DSP block and a second output
  // register in the fabric, so the placer can put that one beside the adders.
  logic signed [35:0] product_raw [3][3];
  logic signed [35:0] product [3][3];
  logic signed [36:0] partial [3];
  logic signed [35:0] third [3];
  logic signed [37:0] acc [3];
  logic signed [17:0] s [3];
  logic [5:0]         rot_valid_d;
  logic [5:0]         rot_bottom_d;

  for (genvar a = 0; a < 3; a++) begin : g_row
    for (genvar b = 0; b < 3; b++) begin : g_col
      hmd_warp_mult u_product (.clk, .a(mat_a[a][b]), .b(mat_b[b]), .p(product_raw[a][b]));
    end
  end

  always_ff @(posedge clk) begin
    product <= product_raw;
    for (int a = 0; a < 3; a++) begin
      partial[a] <= 37'(product[a][0]) + 37'(product[a][1]);
      third[a]   <= product[a][2];
      acc[a]     <= 38'(partial[a]) + 38'(third[a]);
      s[a]       <= clamp18(48'((acc[a] + 38'sd32768) >>> 16));
    end
    rot_valid_d   <= {rot_valid_d[4:0], rot_valid};
    rot_bottom_d  <= {rot_bottom_d[4:0], rot_item.bottom};
    if (rst) rot_valid_d <= '0;
  end

  // DELAY RINGS
  // The rotation's first two outputs and the node's item wait beside the reciprocal and the
  // projection in distributed RAM rings, written every clock at one pointer and read a fixed
  // distance back into a register. The pipeline never stalls, so the distances are constants.
  localparam int S_DELAY    = 6;    // s to the projection's input register (q1)
  localparam int ITEM_DELAY = 23;   // rot_item to the point write

  logic [4:0] ring_ptr;

  always_ff @(posedge clk) ring_ptr <= ring_ptr + 1'b1;

  logic [1:0][17:0] s_ring [16];
  logic [8:0]       item_ring [32];    // {rotated, color, column}
  logic [8:0]       point_item;

  always_ff @(posedge clk) begin
    s_ring[ring_ptr[3:0]] <= {s[1], s[0]};
    item_ring[ring_ptr]   <= {rot_item.rotated, rot_item.color, rot_item.column};
    point_item            <= item_ring[5'(ring_ptr - 5'(ITEM_DELAY - 1))];
  end

  // RECIPROCAL
  typedef struct packed {
    logic               bottom;
    logic               node_ok;
    logic [1:0]         shift;
  } proj_t;

  proj_t       p1, p2, p3, p4, p5;
  logic [7:0]  s_index, p1_frac, p2_frac;
  logic [16:0] table_value, p3_value, p4_value;
  logic [8:0]  table_step;
  logic [16:0] p4_product;
  logic [16:0] p5_rm;
  logic [4:0]  p_valid;
  logic [1:0]  s_shift;
  logic [16:0] s_scaled;

  // The table is addressed from the rotation's output, a clock ahead of p1, because its read takes
  // two clocks.
  assign s_shift  = s[2][16] ? 2'd0 : s[2][15] ? 2'd1 : 2'd2;
  assign s_scaled = 17'(s[2]) << s_shift;
  assign s_index  = s_scaled[15:8];

  always_ff @(posedge clk) begin
    p1.bottom  <= rot_bottom_d[5];
    p1.node_ok <= !s[2][17] && s[2][16:14] != '0;
    p1.shift   <= s_shift;
    p1_frac    <= s_scaled[7:0];

    p2      <= p1;
    p2_frac <= p1_frac;

    p3       <= p2;
    p3_value <= table_value;

    // A table word with a double error would project its node far off and send every span
    // beside it across the source, so the node is taken as one that cannot be projected.
    if (table_double) p3.node_ok <= 1'b0;

    p4         <= p3;
    p4_value   <= p3_value;

    p5    <= p4;
    p5_rm <= p4_value - 17'((p4_product + 17'd128) >> 8);

    p_valid <= {p_valid[3:0], rot_valid_d[5]};
    if (rst) p_valid <= '0;
  end

  // A corrected table word needs no count, because the table is never rewritten.
  hmd_warp_recip_rom #(.OUTREG(1'b1)) u_rom (
    .clk, .re(1'b1), .index(s_index), .value(table_value), .step(table_step),
    .single_err(), .double_err(table_double)
  );

  // The step times the fraction, registered in p3 and p4.
  hmd_warp_mult #(.AW(10), .BW(9), .PW(17)) u_step (
    .clk, .a(10'(table_step)), .b(9'(p2_frac)), .p(p4_product)
  );

  // PROJECTION
  // The first two rotated coordinates come from their ring straight into the multipliers'
  // input registers (q1), and the focal length multiplies in c1 and c2 likewise.
  logic signed [1:0][17:0] q1_s;
  logic signed [34:0] q2_product [2];
  logic signed [17:0] q3_q [2];
  logic signed [34:0] c2_product [2];
  logic signed [17:0] c3_c [2];
  logic signed [18:0] c2b_offset [2];
  logic signed [19:0] c2c_sum [2];
  proj_t              q1, q2, q3, c1, c2, c2b, c2c, c3;
  logic [7:0]         q_valid;

  assign q1_s = s_ring[4'(ring_ptr[3:0] - 4'(S_DELAY - 1))];

  for (genvar a = 0; a < 2; a++) begin : g_project
    hmd_warp_mult #(.AW(18), .BW(18), .PW(35)) u_divide (
      .clk, .a(q1_s[a]), .b(18'(p5_rm)), .p(q2_product[a])
    );
    hmd_warp_mult #(.AW(18), .BW(18), .PW(35)) u_scale (
      .clk, .a(18'(proj_f)), .b(q3_q[a]), .p(c2_product[a])
    );
  end

  always_ff @(posedge clk) begin
    q1      <= p5;

    q2 <= q1;

    // Rounding at 16 - shift bits is done as one sum on the product shifted left by shift.
    q3 <= q2;
    for (int a = 0; a < 2; a++) begin
      logic signed [47:0] scaled;
      unique case (q2.shift)
        2'd0:    scaled = 48'(q2_product[a]);
        2'd1:    scaled = 48'(q2_product[a]) <<< 1;
        default: scaled = 48'(q2_product[a]) <<< 2;
      endcase
      q3_q[a] <= clamp18((scaled + 48'sd32768) >>> 16);
    end

    c1   <= q3;

    c2 <= c1;

    c2b <= c2;
    for (int a = 0; a < 2; a++) c2b_offset[a] <= 19'((c2_product[a] + 35'sd32768) >>> 16);

    c2c <= c2b;
    c2c_sum[0] <= 20'(proj_cx) + 20'(c2b_offset[0]);
    c2c_sum[1] <= 20'(proj_cy) + 20'(c2b_offset[1]);

    c3 <= c2c;
    c3_c[0] <= clamp18(48'(c2c_sum[0]));
    c3_c[1] <= clamp18(48'(c2c_sum[1]));

    q_valid <= {q_valid[6:0], p_valid[4]};
    if (rst) q_valid <= '0;
  end

  // VERTICAL INTERPOLATION
  typedef struct packed {
    logic               ok;
    logic signed [17:0] u;
    logic signed [17:0] v;
  } node_xy_t;

  node_xy_t           current, history [2];
  logic [3:0]         v_valid;
  logic [3:0]         v_ok;
  logic signed [17:0] v1_top [2];
  logic signed [18:0] v1_diff [2];
  logic signed [23:0] v2_low [2], v2_high [2], v2_top [2];
  logic signed [23:0] v3_sum [2], v3_top [2];
  logic signed [17:0] v4_point [2];

  assign current = '{ok: c3.node_ok, u: c3_c[0], v: c3_c[1]};

  // The product with the 5-bit weight is a three-level adder tree.
  always_ff @(posedge clk) begin
    if (q_valid[7]) begin
      history[0] <= current;
      history[1] <= history[0];
    end
    v_valid[0] <= q_valid[7] && c3.bottom;
    v_ok[0]    <= current.ok && history[1].ok;
    v1_top[0]  <= history[1].u;
    v1_top[1]  <= history[1].v;
    v1_diff[0] <= 19'(current.u) - 19'(history[1].u);
    v1_diff[1] <= 19'(current.v) - 19'(history[1].v);

    for (int a = 0; a < 2; a++) begin
      v2_low[a]  <= (frac_y[0] ? 24'(v1_diff[a]) : 24'sd0) + (frac_y[1] ? 24'(v1_diff[a]) <<< 1 : 24'sd0);
      v2_high[a] <= (frac_y[2] ? 24'(v1_diff[a]) <<< 2 : 24'sd0) + (frac_y[3] ? 24'(v1_diff[a]) <<< 3 : 24'sd0);
      v2_top[a]  <= (24'(v1_top[a]) <<< 5) + (frac_y[4] ? 24'(v1_diff[a]) <<< 4 : 24'sd0);

      v3_sum[a] <= v2_low[a] + v2_high[a];
      v3_top[a] <= v2_top[a];

      v4_point[a] <= 18'((v3_sum[a] + v3_top[a]) >>> 5);
    end

    for (int i = 1; i < 4; i++) begin
      v_valid[i] <= v_valid[i-1];
      v_ok[i]    <= v_ok[i-1];
    end
    if (rst) v_valid <= '0;
  end

  // POINT WRITE
  assign point_we    = v_valid[3];
  assign point_addr  = {target, point_item[8], 7'({point_item[7:6], 5'b0})
                        + 7'(point_item[7:6]) + 7'(point_item[5:0])};
  assign point_data  = {v4_point[1], v4_point[0]};
  assign point_valid = v_ok[3];

endmodule
