// Unit test of the memory side: three streams into both parts, read back through fills, loss, return and resets.
`timescale 1ps / 1ps
module tb_mem_system #(
  parameter int INIT_WAIT = 24000
);

  import hmd_pkg::*;

  localparam int NL = 3;
  localparam string LAYER_NAME [NL] = '{"scene", "sensor", "symbology"};

  // +vlines=N sets TEST_VLINES, +quick runs the normal frames only, +corrupt_expect=L spoils the
  // expected texels of layer L to see the read-back checks fail
  int V = 16;
  bit QUICK = 0;
  int CORRUPT = -1;

  initial begin
    void'($value$plusargs("vlines=%d", V));
    QUICK = $test$plusargs("quick");
    void'($value$plusargs("corrupt_expect=%d", CORRUPT));
  end

  // CLOCKS
  // Each source drifts around its own nominal period by up to 1.3%, with periods of a few frames.
  logic          clk_mem = 0, clk_warp = 0;
  logic [NL-1:0] clk_source = '0;
  logic [NL-1:0] source_run = '1;
  logic [NL-1:0] rst_source = '1;
  logic          mem_arst_n = 1, rst_mem;

  localparam real HALF_PERIOD [NL] = '{7692.0, 7650.0, 7741.0};
  localparam real DRIFT_PERIOD [NL] = '{3.1e9, 4.3e9, 2.2e9};

  // The memory reset is driven as at the top, an asynchronous source with a domain synchronizer
  // beside the unit's own ones. The source falls after time zero so the chains see an edge.
  initial #1 mem_arst_n = 0;

  hmd_reset_sync u_mem_reset (.clk(clk_mem), .arst_n(mem_arst_n), .rst(rst_mem));

  always #4166 clk_mem = ~clk_mem;
  always #5555 clk_warp = ~clk_warp;

  for (genvar l = 0; l < NL; l++) begin : g_clock
    initial forever begin
      #(HALF_PERIOD[l] * (1.0 + 0.013 * $sin(6.2832 * $realtime / DRIFT_PERIOD[l])));
      if (source_run[l]) clk_source[l] = ~clk_source[l];
    end
  end

  // DUT
  logic [NL-1:0]              src_de = '0, src_hsync_n = '1, src_vsync_n = '1;
  logic [NL-1:0][23:0]        src_data = '0;
  logic                       rx_locked = 0;
  logic [1:0][NL-1:0]         miss_valid, miss_ready, fill_valid, fill_last;
  logic [1:0][NL-1:0][1:0]    miss_buffer, miss_epoch, fill_epoch;
  logic [1:0][NL-1:0][7:0]    miss_i, miss_j;
  logic [1:0][NL-1:0][10:0]   miss_slot, fill_slot;
  logic [1:0][NL-1:0][2:0]    fill_word;
  logic [1:0][NL-1:0][31:0]   fill_data;
  logic                       latch_req = 0, latch_ack;
  logic [2:0][1:0]            latch_buffer;
  logic [2:0]                 latch_live, layer_live;
  logic                       scene_locked, ecc_corrected, ecc_uncorrectable;
  logic                       mismatch_mem, mismatch_scene, mismatch_sensor, mismatch_symbol;

  logic [1:0]                 cs_n, ras_n, cas_n, we_n, dqm, drive_en;
  logic [1:0][1:0]            ba;
  logic [1:0][11:0]           a;
  logic [1:0][31:0]           dq_o, dq_oe, dq_i, drive;

  hmd_mem_system #(.NUM_LAYERS(NL), .INIT_WAIT(INIT_WAIT)) dut (
    .clk_mem, .arst_mem_n(mem_arst_n), .clk_scene(clk_source[0]), .rst_scene(rst_source[0]),
    .pix_valid(1'b1), .pix_de(src_de[0]), .pix_hsync_n(src_hsync_n[0]), .pix_vsync_n(src_vsync_n[0]),
    .pix_rgb(src_data[0]), .rx_locked, .test_vlines(10'(V)),
    .clk_sensor(clk_source[1]), .rst_sensor(rst_source[1]), .sen_de(src_de[1]), .sen_hsync_n(src_hsync_n[1]),
    .sen_vsync_n(src_vsync_n[1]), .sen_data(src_data[1][7:0]),
    .clk_symbol(clk_source[2]), .rst_symbol(rst_source[2]), .sym_de(src_de[2]), .sym_hsync_n(src_hsync_n[2]),
    .sym_vsync_n(src_vsync_n[2]), .sym_data(src_data[2][3:0]),
    .miss_valid, .miss_ready, .miss_buffer, .miss_i, .miss_j, .miss_slot, .miss_epoch,
    .fill_valid, .fill_word, .fill_data, .fill_slot, .fill_epoch, .fill_last,
    .latch_req, .latch_ack, .latch_buffer, .latch_live,
    .scene_locked, .layer_live, .ecc_corrected, .ecc_uncorrectable,
    .tmr_mismatch_mem(mismatch_mem), .tmr_mismatch_scene(mismatch_scene),
    .tmr_mismatch_sensor(mismatch_sensor), .tmr_mismatch_symbol(mismatch_symbol),
    .sda_cs_n(cs_n[0]), .sda_ras_n(ras_n[0]), .sda_cas_n(cas_n[0]), .sda_we_n(we_n[0]), .sda_ba(ba[0]),
    .sda_a(a[0]), .sda_dqm(dqm[0]), .sda_dq_o(dq_o[0]), .sda_dq_oe(dq_oe[0]), .sda_dq_i(dq_i[0]),
    .sdb_cs_n(cs_n[1]), .sdb_ras_n(ras_n[1]), .sdb_cas_n(cas_n[1]), .sdb_we_n(we_n[1]), .sdb_ba(ba[1]),
    .sdb_a(a[1]), .sdb_dqm(dqm[1]), .sdb_dq_o(dq_o[1]), .sdb_dq_oe(dq_oe[1]), .sdb_dq_i(dq_i[1])
  );

  sdram_check_model #(.NAME("part A"), .POWER_UP(INIT_WAIT - 2)) part_a (
    .clk(clk_mem), .controller_reset(rst_mem), .cs_n(cs_n[0]), .ras_n(ras_n[0]), .cas_n(cas_n[0]), .we_n(we_n[0]),
    .ba(ba[0]), .a(a[0]), .dqm(dqm[0]), .dq_o(dq_o[0]), .dq_oe(dq_oe[0]), .dq_drive(drive[0]), .dq_drive_en(drive_en[0])
  );

  sdram_check_model #(.NAME("part B"), .POWER_UP(INIT_WAIT - 2)) part_b (
    .clk(clk_mem), .controller_reset(rst_mem), .cs_n(cs_n[1]), .ras_n(ras_n[1]), .cas_n(cas_n[1]), .we_n(we_n[1]),
    .ba(ba[1]), .a(a[1]), .dqm(dqm[1]), .dq_o(dq_o[1]), .dq_oe(dq_oe[1]), .dq_drive(drive[1]), .dq_drive_en(drive_en[1])
  );

  assign dq_i[0] = drive_en[0] ? drive[0] : 32'h1234_5678;
  assign dq_i[1] = drive_en[1] ? drive[1] : 32'h8765_4321;

  int errors = 0, map_errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors - map_errors <= 30) $display("%t ERROR %s", $time, what);
  endtask

  task automatic fail_map(input string what);
    errors++;
    map_errors++;
    if (map_errors <= 10) $display("%t ERROR map %s", $time, what);
  endtask

  // SOURCE PICTURES
  function automatic logic [31:0] mix(input logic [31:0] value);
    value = value ^ (value >> 15);
    value = value * 32'h2c1b_3c6d;
    value = value ^ (value >> 12);
    value = value * 32'h297a_2d39;
    return value ^ (value >> 15);
  endfunction

  // Pin value of the source: RGB888 for the scene, 8 and 4 bits for the others.
  function automatic logic [23:0] source_pixel(input int layer, input int frame, input int x, input int y);
    logic [31:0] h = mix(32'(layer * 1000003 + frame * 7919 + y * 1031 + x));
    case (layer)
      0:       return h[23:0];
      1:       return {16'd0, h[7:0]};
      default: return {20'd0, h[3:0]};
    endcase
  endfunction

  // Stored texel (Layers and texels): the scene truncated to RGB565, the others as they arrive.
  function automatic logic [15:0] stored_texel(input int layer, input int frame, input int x, input int y);
    logic [23:0] p = source_pixel(layer, frame, x, y);
    if (layer == 0) return {p[23:19], p[15:10], p[7:3]};
    return p[15:0];
  endfunction

  // SOURCES
  int src_frame [NL] = '{0, 0, 0};
  int src_h [NL] = '{0, 0, 0};
  int src_v [NL] = '{0, 0, 0};
  int short_frame [NL] = '{-1, -1, -1};
  int short_line [NL] = '{0, 0, 0};
  int short_count [NL] = '{0, 0, 0};

  for (genvar l = 0; l < NL; l++) begin : g_source
    always @(posedge clk_source[l]) begin
      bit short_now;
      short_now = src_frame[l] == short_frame[l] && src_v[l] >= short_line[l] &&
                  src_v[l] < short_line[l] + short_count[l];
      src_de[l]      <= src_v[l] < V && src_h[l] < (short_now ? H_ACTIVE - 4 : H_ACTIVE);
      src_hsync_n[l] <= !(src_h[l] >= H_ACTIVE + H_FRONT && src_h[l] < H_ACTIVE + H_FRONT + H_SYNC);
      src_vsync_n[l] <= !(src_v[l] >= V + V_FRONT && src_v[l] < V + V_FRONT + V_SYNC);
      src_data[l]    <= source_pixel(l, src_frame[l], src_h[l], src_v[l]);
      if (src_h[l] == H_TOTAL - 1) begin
        src_h[l] <= 0;
        if (src_v[l] == V + V_BLANK - 1) begin
          src_v[l] <= 0;
          src_frame[l] <= src_frame[l] + 1;
        end else src_v[l] <= src_v[l] + 1;
      end else src_h[l] <= src_h[l] + 1;
    end
  end

  // TILE GEOMETRY (Layers and texels, SDRAM map)
  function automatic int tile_w(input int layer);
    return layer == 0 ? 4 : 8;
  endfunction

  function automatic int tile_h(input int layer);
    return layer == 2 ? 8 : 4;
  endfunction

  function automatic int texel_bits(input int layer);
    return layer == 0 ? 16 : (layer == 1 ? 8 : 4);
  endfunction

  function automatic int tile_part(input int i, input int j);
    return (i + (i >> 2) + j) % 2;
  endfunction

  typedef struct {
    int layer;
    int i;
    int j;
    int buffer;
    int frame;      // -1: order only
    int split;      // a ring buffer holds rows from split on of frame, and the rows above of frame + 1
    bit ring;
    logic [10:0] slot;
  } tile_t;

  function automatic int row_frame(input tile_t t, input int y);
    return y >= t.split ? t.frame : t.frame + 1;
  endfunction

  // Texels outside the source are 0 in a plain buffer. A ring buffer has other rows there, which
  // the cache drops, so they are not compared.
  function automatic logic [31:0] tile_word(input tile_t t, input int w);
    int bits = texel_bits(t.layer);
    int o = (t.i % 4) * tile_h(t.layer) / 4;
    logic [31:0] word = '0;
    int n, x, y;
    logic [15:0] e;
    for (int b = 0; b < 32 / bits; b++) begin
      n = w * (32 / bits) + b;
      x = tile_w(t.layer) * t.i + n % tile_w(t.layer);
      y = tile_h(t.layer) * t.j - o + n / tile_w(t.layer);
      e = (y >= 0 && y < V) ? stored_texel(t.layer, row_frame(t, y), x, y) : 16'h0;
      word |= 32'(e) << (b * bits);
    end
    return word ^ 32'(CORRUPT == t.layer);
  endfunction

  function automatic logic [31:0] outside_mask(input tile_t t, input int w);
    int bits = texel_bits(t.layer);
    int o = (t.i % 4) * tile_h(t.layer) / 4;
    logic [31:0] mask = '0;
    int y;
    for (int b = 0; b < 32 / bits; b++) begin
      y = tile_h(t.layer) * t.j - o + (w * (32 / bits) + b) / tile_w(t.layer);
      if (y < 0 || y >= V) mask |= ((32'd1 << bits) - 1) << (b * bits);
    end
    return mask;
  endfunction

  // Word w of ring tile (i, jr) of a ring buffer with origin R (Ring layout)
  function automatic logic [31:0] ring_word(input tile_t t, input int jr, input int origin, input int w);
    int bits = texel_bits(t.layer);
    int o = (t.i % 4) * tile_h(t.layer) / 4;
    logic [31:0] word = '0;
    int n, x, yr, y;
    for (int b = 0; b < 32 / bits; b++) begin
      n = w * (32 / bits) + b;
      x = tile_w(t.layer) * t.i + n % tile_w(t.layer);
      yr = (tile_h(t.layer) * jr - o + n / tile_w(t.layer) + V) % V;
      y = (yr - origin + V) % V;
      word |= 32'(stored_texel(t.layer, row_frame(t, y), x, y)) << (b * bits);
    end
    return word ^ 32'(CORRUPT == t.layer);
  endfunction

  // SDRAM word of a tile in its part (bank, row, column of the burst)
  function automatic int unsigned map_row(input tile_t t);
    int base [NL] = '{0, 600, 1200};
    int rows [NL] = '{193, 193, 97};
    return base[t.layer] + t.buffer * rows[t.layer] + t.j;
  endfunction

  function automatic int unsigned map_column(input tile_t t);
    int tile_column = t.layer == 0 ? ((t.i >> 4) & 15) * 2 + ((t.i >> 1) & 1)
                                   : ((t.i >> 4) & 7) * 2 + ((t.i >> 1) & 1);
    return tile_column * 8;
  endfunction

  // RING STARTS
  // The frame and source row of the first row stored in a ring buffer, seen as its line message
  // leaves the capture.
  int ring_frame [NL] = '{-1, -1, -1};
  int ring_row [NL] = '{-1, -1, -1};

  `define RING_START(writer, l) \
    always @(posedge clk_source[l]) \
      if (dut.writer.u_capture.message_load && dut.writer.u_capture.message_next[hmd_mem_pkg::line_msg_bits(l) + 1] && \
          dut.writer.u_capture.message_next[9:0] == '0) begin \
        ring_frame[l] = src_frame[l]; \
        ring_row[l] = src_v[l]; \
      end

  `RING_START(u_scene_writer, 0)
  `RING_START(u_sensor_writer, 1)
  `RING_START(u_symbol_writer, 2)

  // PUBLISH TRACKING AND LATCH
  // A publish and a latch in one clock give the latch the published buffer.
  int buffer_frame [NL][3];
  int buffer_split [NL][3];
  int buffer_origin [NL][3];
  int ring_publishes [NL] = '{0, 0, 0};
  realtime ring_publish_time [NL];
  int newest_ready [NL] = '{-1, -1, -1};
  int latch_expect [NL] = '{-1, -1, -1};
  int publishes [NL] = '{0, 0, 0};
  int drops [NL] = '{0, 0, 0};

  initial foreach (buffer_frame[l, b]) begin
    buffer_frame[l][b] = -1;
    buffer_split[l][b] = 0;
    buffer_origin[l][b] = -1;
  end

  for (genvar l = 0; l < NL; l++) begin : g_track
    always @(posedge clk_mem) begin
      if (dut.frame_publish[l]) begin
        for (int b = 0; b < 3; b++)
          if (dut.g_buffers[l].u_buffers.s.state[b] == 2'd1) begin
            buffer_frame[l][b] = dut.frame_ring[l] ? ring_frame[l] : src_frame[l];
            buffer_split[l][b] = dut.frame_ring[l] ? ring_row[l] : 0;
            buffer_origin[l][b] = dut.frame_ring[l] ? (V - ring_row[l]) % V : -1;
            newest_ready[l] = b;
          end
        publishes[l]++;
        if (dut.frame_ring[l]) begin
          ring_publishes[l]++;
          ring_publish_time[l] = $realtime;
        end
      end
      if (dut.frame_drop[l]) drops[l]++;
      if (dut.latch) begin
        if (newest_ready[l] >= 0) latch_expect[l] = newest_ready[l];
        newest_ready[l] = -1;
      end
    end
  end

  // The tilers' queue pointers stay in order: at most four tiles held, and every requested tile
  // committed, every committed tile allocated and every finished tile requested.
  `define QUEUE_CHECK(writer, name) \
    always @(posedge clk_mem) \
      for (int q = 0; q < 2; q++) \
        if (3'(dut.writer.u_tiler.s.pending[q].wptr - dut.writer.u_tiler.s.pending[q].dptr) > 3'd4 || \
            3'(dut.writer.u_tiler.s.pending[q].cptr - dut.writer.u_tiler.s.pending[q].iptr) > \
            3'(dut.writer.u_tiler.s.pending[q].wptr - dut.writer.u_tiler.s.pending[q].iptr) || \
            3'(dut.writer.u_tiler.s.pending[q].iptr - dut.writer.u_tiler.s.pending[q].dptr) > \
            3'(dut.writer.u_tiler.s.pending[q].wptr - dut.writer.u_tiler.s.pending[q].dptr)) \
          fail($sformatf("%s tile queue %0d pointers out of order", name, q));

  `QUEUE_CHECK(u_scene_writer, "scene")
  `QUEUE_CHECK(u_sensor_writer, "sensor")
  `QUEUE_CHECK(u_symbol_writer, "symbology")

  always @(posedge clk_mem) begin
    if (mismatch_mem || mismatch_scene || mismatch_sensor || mismatch_symbol) fail("TMR mismatch without an injected fault");
    if (ecc_uncorrectable) fail("uncorrectable staging word");
    if (ecc_corrected) fail("corrected staging word without an injected fault");
  end

  function automatic bit buffer_writing(input int layer);
    for (int b = 0; b < 3; b++)
      case (layer)
        0:       if (dut.g_buffers[0].u_buffers.s.state[b] == 2'd1) return 1;
        1:       if (dut.g_buffers[1].u_buffers.s.state[b] == 2'd1) return 1;
        default: if (dut.g_buffers[2].u_buffers.s.state[b] == 2'd1) return 1;
      endcase
    return 0;
  endfunction

  // MESSAGE UPSET
  // Flips the last-line bit of one sensor line message in its FIFO entry after the write and before
  // the read, so a line in mid frame claims to end the frame.
  bit         message_upset = 0;
  int         message_upsets = 0;
  logic [1:0] message_wptr = '0;

  always @(negedge clk_source[1]) begin
    logic [1:0] w;
    w = dut.u_sensor_writer.u_messages.wptr;
    if (message_upset && w != message_wptr) begin
      dut.u_sensor_writer.u_messages.mem[1'(w - 1'b1)][13] = !dut.u_sensor_writer.u_messages.mem[1'(w - 1'b1)][13];
      message_upset = 0;
      message_upsets++;
    end
    message_wptr = w;
  end

  // ADDRESS UPSET
  // Flips a row bit of the scene tiler's newest tile address in its queue while the tile is still
  // being cut, so the tile would land in another buffer unless the parity sends it home.
  bit address_upset = 0;
  int address_upsets = 0;

  always @(negedge clk_mem) begin
    logic [1:0] newest;
    newest = 2'(dut.u_scene_writer.u_tiler.s.pending[0].wptr - 1'b1);
    if (address_upset && dut.u_scene_writer.u_tiler.s.pending[0].wptr != dut.u_scene_writer.u_tiler.s.pending[0].cptr) begin
      dut.u_scene_writer.u_tiler.g_part[0].addresses[newest][12] = !dut.u_scene_writer.u_tiler.g_part[0].addresses[newest][12];
      address_upset = 0;
      address_upsets++;
    end
  end

  logic [1:0] ack_sync = '0;
  always @(posedge clk_warp) ack_sync <= {ack_sync[0], latch_ack};

  int latched_buffer [NL] = '{-1, -1, -1};
  int latched_frame [NL] = '{-1, -1, -1};
  int latched_split [NL] = '{0, 0, 0};
  int latched_origin [NL] = '{-1, -1, -1};
  bit latched_live [NL];

  task automatic do_latch();
    @(posedge clk_warp);
    latch_req <= !latch_req;
    @(posedge clk_warp);
    while (ack_sync[1] != latch_req) @(posedge clk_warp);
    for (int l = 0; l < NL; l++) begin
      latched_live[l]   = latch_live[l];
      latched_buffer[l] = latch_buffer[l];
      if (latch_expect[l] >= 0 && latched_buffer[l] != latch_expect[l])
        fail($sformatf("%s latched buffer %0d, newest ready %0d", LAYER_NAME[l], latched_buffer[l], latch_expect[l]));
      latched_frame[l] = buffer_frame[l][latched_buffer[l]];
      latched_split[l] = buffer_split[l][latched_buffer[l]];
      latched_origin[l] = buffer_origin[l][latched_buffer[l]];
      if (latched_live[l] != layer_live[l])
        fail($sformatf("%s latch live %0d against layer live %0d", LAYER_NAME[l], latched_live[l], layer_live[l]));
    end
    $display("%t latch: buffers %0d %0d %0d, frames %0d %0d %0d, live %0d%0d%0d", $time,
             latched_buffer[0], latched_buffer[1], latched_buffer[2], latched_frame[0], latched_frame[1],
             latched_frame[2], latched_live[0], latched_live[1], latched_live[2]);
  endtask

  // CACHE SIDE: misses per part and layer, fills checked word by word
  // Rings per client (part * NL + layer). An array of queues would be simpler, but the simulator
  // in use mixes up the elements of such arrays.
  localparam int RING = 8192;

  tile_t read_ring   [2 * NL][RING];
  tile_t expect_ring [2 * NL][RING];
  int    read_head   [2 * NL], read_tail [2 * NL], expect_head [2 * NL], expect_tail [2 * NL];

  function automatic void push_read(input int client, input tile_t t);
    read_ring[client][read_tail[client] % RING] = t;
    read_tail[client]++;
  endfunction

  function automatic void push_expect(input int client, input tile_t t);
    expect_ring[client][expect_tail[client] % RING] = t;
    expect_tail[client]++;
  endfunction

  function automatic int reads_left(input int client);
    return read_tail[client] - read_head[client];
  endfunction

  function automatic int expects_left(input int client);
    return expect_tail[client] - expect_head[client];
  endfunction

  function automatic void clear_client(input int client);
    read_head[client] = read_tail[client];
    expect_head[client] = expect_tail[client];
  endfunction
  int    fill_count [2][NL];
  int    tiles_read [NL] = '{0, 0, 0};
  int    slot_next  [2][NL];

  initial begin
    miss_valid = '0;
    foreach (read_head[c]) begin
      read_head[c] = 0;
      read_tail[c] = 0;
      expect_head[c] = 0;
      expect_tail[c] = 0;
    end
    foreach (fill_count[p, l]) begin
      fill_count[p][l] = 0;
      slot_next[p][l] = 37 * l + 5 * p;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_part
    for (genvar l = 0; l < NL; l++) begin : g_layer
      always @(posedge clk_mem) begin
        tile_t       t;
        logic [31:0] want;
        if (rst_mem) begin
          miss_valid[p][l] <= miss_valid[p][l];
        end else if (miss_valid[p][l] && miss_ready[p][l]) begin
          t = read_ring[p * NL + l][read_head[p * NL + l] % RING];
          read_head[p * NL + l]++;
          t.slot = miss_slot[p][l];
          push_expect(p * NL + l, t);
          miss_valid[p][l] <= 1'b0;
        end else if (!miss_valid[p][l] && reads_left(p * NL + l) > 0 && ($urandom % 2) == 0) begin
          t = read_ring[p * NL + l][read_head[p * NL + l] % RING];
          miss_valid[p][l]  <= 1'b1;
          miss_buffer[p][l] <= 2'(t.buffer);
          miss_i[p][l]      <= 8'(t.i);
          miss_j[p][l]      <= 8'(t.j);
          miss_slot[p][l]   <= 11'(slot_next[p][l]) & (l == 2 ? 11'h1ff : (l == 1 ? 11'h3ff : 11'h7ff));
          miss_epoch[p][l]  <= 2'd1;
          slot_next[p][l]   <= slot_next[p][l] + 1;
        end

        if (fill_valid[p][l]) begin
          if (expects_left(p * NL + l) == 0) fail($sformatf("part %0d %s fill with nothing requested", p, LAYER_NAME[l]));
          else begin
            t = expect_ring[p * NL + l][expect_head[p * NL + l] % RING];
            want = tile_word(t, fill_count[p][l]);
            if (fill_word[p][l] != 3'(fill_count[p][l])) fail("fill word out of order");
            if (fill_slot[p][l] != t.slot) fail($sformatf("part %0d %s fill slot %0d, requested %0d", p, LAYER_NAME[l], fill_slot[p][l], t.slot));
            if (fill_last[p][l] != (fill_count[p][l] == 7)) fail("fill last flag wrong");
            if (t.ring) want = (want & ~outside_mask(t, fill_count[p][l])) |
                                    (fill_data[p][l] & outside_mask(t, fill_count[p][l]));
            if (t.frame >= 0 && fill_data[p][l] !== want)
              fail($sformatf("part %0d %s tile (%0d,%0d) frame %0d word %0d: %h, expected %h",
                             p, LAYER_NAME[l], t.i, t.j, t.frame, fill_count[p][l], fill_data[p][l], want));
            if (fill_count[p][l] == 7) begin
              fill_count[p][l] = 0;
              expect_head[p * NL + l]++;
              tiles_read[l]++;
            end else fill_count[p][l]++;
          end
        end
      end
    end
  end

  function automatic int outstanding();
    int count = 0;
    for (int p = 0; p < 2; p++)
      for (int l = 0; l < NL; l++) count += reads_left(p * NL + l) + expects_left(p * NL + l);
    return count;
  endfunction

  // Every tile of each live latched layer: through the fills, and straight from the parts at the
  // address of the SDRAM map.
  task automatic read_back();
    int first_read [NL], c = 0, o;
    tile_t t;
    logic [31:0] stored;
    for (int l = 0; l < NL; l++) begin
      first_read[l] = tiles_read[l];
      if (!latched_live[l] || latched_frame[l] < 0) continue;
      for (int i = 0; i < (l == 0 ? 256 : 128); i++) begin
        o = (i % 4) * tile_h(l) / 4;
        for (int j = 0; tile_h(l) * j - o <= V - 1; j++) begin
          t = '{layer: l, i: i, j: j, buffer: latched_buffer[l], frame: latched_frame[l], split: latched_split[l],
                ring: latched_origin[l] >= 0, slot: '0};
          push_read(tile_part(i, j) * NL + l, t);
          // a ring buffer holds tile row j of column i in the part of the column alone
          if (latched_origin[l] >= 0) begin
            if (j < V / tile_h(l))
              for (int w = 0; w < 8; w++) begin
                stored = tile_part(i, 0) == 0 ? part_a.peek((i >> 2) & 3, map_row(t), map_column(t) + w)
                                              : part_b.peek((i >> 2) & 3, map_row(t), map_column(t) + w);
                if (stored !== ring_word(t, j, latched_origin[l], w))
                  fail_map($sformatf("%s ring tile (%0d,%0d) word %0d in part %0d: %h, expected %h", LAYER_NAME[l],
                                     i, j, w, tile_part(i, 0), stored, ring_word(t, j, latched_origin[l], w)));
              end
            continue;
          end
          for (int w = 0; w < 8; w++) begin
            stored = tile_part(i, j) == 0 ? part_a.peek((i >> 2) & 3, map_row(t), map_column(t) + w)
                                                       : part_b.peek((i >> 2) & 3, map_row(t), map_column(t) + w);
            if (stored !== tile_word(t, w))
              fail_map($sformatf("%s tile (%0d,%0d) word %0d in part %0d: %h, expected %h", LAYER_NAME[l], i, j, w,
                             tile_part(i, j), stored, tile_word(t, w)));
          end
        end
      end
    end
    while (c < 400000 && outstanding() != 0) begin
      @(posedge clk_mem);
      c++;
    end
    if (c == 400000) fail("read-back did not finish");
    $display("%t read back %0d %0d %0d tiles", $time, tiles_read[0] - first_read[0], tiles_read[1] - first_read[1],
             tiles_read[2] - first_read[2]);
  endtask

  // SEQUENCE
  task automatic wait_frames(input int layer, input int count);
    int target = src_frame[layer] + count;
    while (src_frame[layer] < target) @(posedge clk_source[layer]);
  endtask

  task automatic wait_line(input int layer, input int line);
    while (!(src_v[layer] == line && src_h[layer] == 0)) @(posedge clk_source[layer]);
  endtask

  task automatic expect_live(input bit [NL-1:0] want, input string when);
    do_latch();
    for (int l = 0; l < NL; l++)
      if (latched_live[l] != want[l]) fail($sformatf("%s: %s live %0d, expected %0d", when, LAYER_NAME[l], latched_live[l], want[l]));
  endtask

  // Each source leaves reset at an edge of its own clock, as from its synchronizer, and sends its
  // raster from the first clock after.
  task automatic release_source(input int layer);
    @(posedge clk_source[layer]);
    rst_source[layer] <= 1'b0;
  endtask

  task automatic all_frames(input int count);
    int target [NL];
    for (int l = 0; l < NL; l++) target[l] = src_frame[l] + count;
    for (int l = 0; l < NL; l++) while (src_frame[l] < target[l]) @(posedge clk_source[l]);
  endtask

  // FAST RETURN
  // The ring buffer of a return is published within a source frame and six lines of the source's
  // return, is latched as the newest buffer and reads back through the map, and its tiles lie in
  // the ring layout in both parts.
  realtime worst_return [NL] = '{0.0, 0.0, 0.0};

  task automatic ring_return(input int l, input realtime back, input int counted, input string what);
    realtime line_time = H_TOTAL * 2.0 * HALF_PERIOD[l];
    realtime limit = (V + V_BLANK + 6) * line_time * 1.013;
    realtime took;
    while (ring_publishes[l] == counted && $realtime - back < 3 * limit) @(posedge clk_mem);
    if (ring_publishes[l] == counted) begin
      fail($sformatf("%s %s: no ring buffer published", LAYER_NAME[l], what));
      return;
    end
    took = ring_publish_time[l] - back;
    if (took > worst_return[l]) worst_return[l] = took;
    $display("%t %s %s: ring buffer published %.1f us after the return, %.2f frames, origin %0d", $time,
             LAYER_NAME[l], what, took / 1e6, took / ((V + V_BLANK) * line_time), (V - ring_row[l]) % V);
    if (took > limit) fail($sformatf("%s %s: ring buffer %.1f us after the return, limit %.1f us", LAYER_NAME[l], what,
                                     took / 1e6, limit / 1e6));
    do_latch();
    if (latched_origin[l] < 0) fail($sformatf("%s %s: the ring buffer was not latched", LAYER_NAME[l], what));
    if (dut.ring_valid[l] !== 1'b1 || int'(dut.ring_origin[l]) != latched_origin[l])
      fail($sformatf("%s %s: buffer manager holds origin %0d (valid %0d), expected %0d", LAYER_NAME[l], what,
                     dut.ring_origin[l], dut.ring_valid[l], latched_origin[l]));
    read_back();
  endtask

  task automatic loss_and_return(input int l);
    bit [NL-1:0] others = ~(NL'(1) << l);
    int counted [NL];
    int rings;
    realtime back;

    // one short line drops that frame only, and the frame before it is published
    wait_line(l, 0);
    counted = publishes;
    short_frame[l] = src_frame[l] + 1;
    short_line[l] = V > 5 ? 5 : V - 1;
    short_count[l] = 1;
    wait_frames(l, 2);
    if (publishes[l] - counted[l] != 1) fail($sformatf("%s: %0d publishes over a frame with one bad line", LAYER_NAME[l], publishes[l] - counted[l]));
    if (dut.input_lost[l]) fail($sformatf("%s: one bad line lost the input", LAYER_NAME[l]));
    expect_live('1, "after one bad line");
    if (latched_frame[l] != short_frame[l] - 1) fail($sformatf("%s: the frame before the bad one was not the newest", LAYER_NAME[l]));
    read_back();

    // two short lines lose the input until a whole frame is written again
    short_frame[l] = src_frame[l] + 1;
    short_line[l] = V > 9 ? 7 : 0;
    short_count[l] = 2;
    wait_frames(l, 1);
    rings = ring_publishes[l];
    wait_line(l, short_line[l] + 2);
    back = $realtime;
    #2us;
    if (!dut.input_lost[l]) fail($sformatf("%s: two bad lines did not lose the input", LAYER_NAME[l]));
    wait_line(l, short_line[l] + 4);
    expect_live(others, "after two bad lines");
    ring_return(l, back, rings, "after two bad lines");
    counted = publishes;
    wait_frames(l, 3);
    for (int k = 0; k < NL; k++)
      if (k != l && publishes[k] == counted[k]) fail($sformatf("%s stopped publishing during the loss of %s", LAYER_NAME[k], LAYER_NAME[l]));
    expect_live('1, "after the return from bad lines");
    read_back();

    // clock stopped for 50 us in mid frame
    wait_line(l, V / 2);
    source_run[l] = 0;
    #50us;
    if (!dut.input_lost[l]) fail($sformatf("%s: stopped clock not detected", LAYER_NAME[l]));
    if (buffer_writing(l)) fail($sformatf("%s: buffer still being written after clock loss", LAYER_NAME[l]));
    expect_live(others, "clock stopped");
    rings = ring_publishes[l];
    source_run[l] = 1;
    ring_return(l, $realtime, rings, "after the clock returned");
    wait_frames(l, 3);
    expect_live('1, "after the clock returned");
    read_back();

    // source reset alone in mid frame, pixels from the first clock after its release
    wait_line(l, V / 2 + 1);
    counted = publishes;
    rst_source[l] = 1;
    #1us;
    if (!dut.input_lost[l]) fail($sformatf("%s: reset did not lose the input", LAYER_NAME[l]));
    rings = ring_publishes[l];
    release_source(l);
    ring_return(l, $realtime, rings, "after a source reset");
    wait_frames(l, 3);
    expect_live('1, "after a source reset");
    read_back();
  endtask

  initial begin
    int counted [NL];
    int counted_drops [NL];
    int upset_frame;
    repeat (5) @(negedge clk_mem);
    mem_arst_n = 1;
    rx_locked = 1;
    for (int l = 0; l < NL; l++) release_source(l);

    // normal frames, latched and read back while the next ones are written
    all_frames(3);
    expect_live('1, "after three frames");
    read_back();
    all_frames(2);
    expect_live('1, "two frames later");
    read_back();

    if (QUICK) report_and_finish();

    // an upset line message drops its frame, and the layer stays live
    wait_line(1, 0);
    counted = publishes;
    counted_drops = drops;
    upset_frame = src_frame[1];
    wait_line(1, V / 2);
    message_upset = 1;
    wait_frames(1, 2);
    if (message_upsets != 1) fail("message upset not made");
    if (drops[1] - counted_drops[1] != 1 || publishes[1] - counted[1] != 1)
      fail($sformatf("sensor: %0d drops and %0d publishes over an upset message and the frame after",
                     drops[1] - counted_drops[1], publishes[1] - counted[1]));
    if (dut.input_lost[1]) fail("sensor: an upset message lost the input");
    expect_live('1, "after an upset message");
    if (latched_frame[1] == upset_frame) fail("sensor: the frame with the upset message was published");
    read_back();

    // an upset tile address drops its frame, and no published buffer is written
    wait_line(0, 0);
    counted = publishes;
    counted_drops = drops;
    upset_frame = src_frame[0];
    wait_line(0, V / 2);
    address_upset = 1;
    wait_frames(0, 2);
    if (address_upsets != 1) fail("address upset not made");
    if (drops[0] - counted_drops[0] != 1 || publishes[0] - counted[0] != 1)
      fail($sformatf("scene: %0d drops and %0d publishes over an upset tile address and the frame after",
                     drops[0] - counted_drops[0], publishes[0] - counted[0]));
    if (dut.input_lost[0]) fail("scene: an upset tile address lost the input");
    expect_live('1, "after an upset tile address");
    if (latched_frame[0] == upset_frame) fail("scene: the frame with the upset tile address was published");
    read_back();

    for (int l = 0; l < NL; l++) loss_and_return(l);

    // scene lock lost for a few lines
    wait_line(0, V > 4 ? 4 : 0);
    rx_locked = 0;
    wait_line(0, V > 10 ? 10 : V - 1);
    rx_locked = 1;
    expect_live(3'b110, "after lock loss");
    wait_frames(0, 3);
    expect_live('1, "after relock");
    read_back();

    // memory reset alone while tiles are written and read, then a miss of every client at its first clock
    wait_line(0, V - 2);
    for (int k = 0; k < 300; k++)
      for (int l = 0; l < NL; l++)
        push_read(tile_part(k % 128, k / 128) * NL + l, '{layer: l, i: k % 128, j: k / 128, buffer: latched_buffer[l],
                                                          frame: latched_frame[l], split: latched_split[l],
                                                          ring: latched_origin[l] >= 0, slot: '0});
    repeat (300) @(negedge clk_mem);
    mem_arst_n = 0;
    repeat (10) @(negedge clk_mem);
    if (miss_ready != '0) fail("miss accepted during the memory reset");
    for (int p = 0; p < 2; p++)
      for (int l = 0; l < NL; l++) begin
        clear_client(p * NL + l);
        fill_count[p][l] = 0;
        // the reset abandoned every buffer, so these fills are checked for order and slot only
        push_read(p * NL + l, '{layer: l, i: p, j: 0, buffer: 0, frame: -1, split: 0, ring: 0, slot: '0});
        miss_buffer[p][l] = '0;
        miss_i[p][l]      = 8'(p);
        miss_j[p][l]      = '0;
        miss_slot[p][l]   = 11'(l);
      end
    newest_ready = '{-1, -1, -1};
    latch_expect = '{-1, -1, -1};
    miss_valid = '1;
    mem_arst_n = 1;
    wait (!rst_mem);
    @(posedge clk_mem);
    #1;
    for (int p = 0; p < 2; p++)
      for (int l = 0; l < NL; l++)
        if (expects_left(p * NL + l) != 1) fail($sformatf("part %0d %s miss not taken at the first clock after the memory reset", p, LAYER_NAME[l]));
    all_frames(3);
    expect_live('1, "after a memory reset");
    read_back();

    report_and_finish();
  end

  task automatic report_and_finish();
    if (part_a.errors != 0 || part_b.errors != 0) fail($sformatf("SDRAM timing: %0d and %0d violations", part_a.errors, part_b.errors));
    for (int l = 0; l < NL; l++)
      $display("%s: publishes %0d (ring %0d), drops %0d, tiles read %0d, slowest return %.1f us", LAYER_NAME[l],
               publishes[l], ring_publishes[l], drops[l], tiles_read[l], worst_return[l] / 1e6);
    $display("SDRAM A %0d/%0d/%0d and B %0d/%0d/%0d ACT/WRITE/REF", part_a.count_act, part_a.count_write,
             part_a.count_refresh, part_b.count_act, part_b.count_write, part_b.count_refresh);
    if (errors != 0) begin
      $display("FAIL tb_mem_system: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_mem_system");
    $finish;
  endtask

  initial begin
    #600ms;
    $display("FAIL tb_mem_system: time-out");
    $fatal(1);
  end

endmodule
