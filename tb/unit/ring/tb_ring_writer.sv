// Unit test of the tiling writers in ring mode: sources returning at any row, ring layout in the parts and the held ring buffer.
`timescale 1ps / 1ps
module tb_ring_writer #(
  parameter int INIT_WAIT = 24000
);

  import hmd_pkg::*;

  localparam int NL = 3;
  localparam string LAYER_NAME [NL] = '{"scene", "sensor", "symbology"};

  // +vlines=N sets TEST_VLINES (a multiple of 16), +case=N picks the return phases of every layer,
  // +no_reset leaves out the return after a clk_mem reset, and +second_loss replaces the return while the
  // ring is held by a clock stop early in the frame after the ring frame.
  // +model_fault=N spoils the bench's own model to see its checks fail:
  //   1 origin: R expected one row higher
  //   2 layout: ring rows placed without the stagger of their column
  //   3 row0: tile row 0 of a staggered column expected before the last row
  //   4 publish: a staggered column expected to have T + 1 tile rows
  //   5 ring: ring_valid expected in the clock of the publish
  //   6 ring_ok: a ring frame expected on a return while one is held
  //   7 alloc: the frame after a ring frame expected to be a ring frame
  //   8 readback: ring tiles read back as if R were 0
  int V = 32;
  int CASE = 0;
  int FAULT = 0;
  bit TRACE = 0;
  bit NO_RESET = 0;
  bit SECOND_LOSS = 0;

  initial begin
    TRACE = $test$plusargs("trace");
    NO_RESET = $test$plusargs("no_reset");
    SECOND_LOSS = $test$plusargs("second_loss");
    void'($value$plusargs("vlines=%d", V));
    void'($value$plusargs("case=%d", CASE));
    void'($value$plusargs("model_fault=%d", FAULT));
  end

  // CLOCKS AND RESETS
  logic          clk_mem = 0, clk_warp = 0;
  logic [NL-1:0] clk_source = '0;
  logic [NL-1:0] rst_source = '1;
  logic [NL-1:0] source_run = '1;
  logic          mem_arst_n = 1, rst_mem;

  localparam real HALF_PERIOD [NL] = '{7692.0, 7650.0, 7741.0};

  initial #1 mem_arst_n = 0;

  hmd_reset_sync u_mem_reset (.clk(clk_mem), .arst_n(mem_arst_n), .rst(rst_mem));

  always #4166 clk_mem = ~clk_mem;
  always #5555 clk_warp = ~clk_warp;

  for (genvar l = 0; l < NL; l++) begin : g_clock
    initial forever begin
      #(HALF_PERIOD[l]);
      if (source_run[l]) clk_source[l] = ~clk_source[l];
    end
  end

  // DUT
  logic [NL-1:0]              src_de = '0, src_hsync_n = '1, src_vsync_n = '1;
  logic [NL-1:0][23:0]        src_data = '0;
  logic [1:0][NL-1:0]         miss_valid, miss_ready, fill_valid, fill_last;
  logic [1:0][NL-1:0][1:0]    miss_buffer, miss_epoch;
  logic [1:0][NL-1:0][7:0]    miss_i, miss_j;
  logic [1:0][NL-1:0][10:0]   miss_slot;
  logic [1:0][NL-1:0][1:0]    fill_epoch;
  logic [1:0][NL-1:0][10:0]   fill_slot;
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
    .pix_rgb(src_data[0]), .rx_locked(1'b1), .test_vlines(10'(V)),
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

  // ERRORS
  int errors = 0;
  int shown [string];

  function automatic void fail(input string kind, input string what);
    errors++;
    if (!shown.exists(kind)) shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= 12) $display("%t ERROR %s %s", $time, kind, what);
  endfunction

  always @(posedge clk_mem)
    if (!rst_mem && (mismatch_mem || mismatch_scene || mismatch_sensor || mismatch_symbol || ecc_uncorrectable || ecc_corrected))
      fail("status", "TMR mismatch or staging error without a fault");

  // SOURCE PICTURES
  function automatic logic [31:0] mix(input logic [31:0] value);
    value = value ^ (value >> 15);
    value = value * 32'h2c1b_3c6d;
    value = value ^ (value >> 12);
    value = value * 32'h297a_2d39;
    return value ^ (value >> 15);
  endfunction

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
  // A source runs its raster only while it is on. Off, it holds data enable low and both syncs
  // high, which the port sees as a line period without a sync.
  int  src_frame [NL] = '{0, 0, 0};
  int  src_h [NL] = '{0, 0, 0};
  int  src_v [NL] = '{0, 0, 0};
  bit  source_on [NL] = '{0, 0, 0};
  int  start_request [NL] = '{-1, -1, -1};

  // rows watched per layer: first and last ring rows, and the first vertical sync after a start
  int     first_row [NL] = '{-1, -1, -1};
  int     first_frame [NL] = '{-1, -1, -1};
  int     last_row [NL] = '{-1, -1, -1};
  int     last_frame [NL] = '{-1, -1, -1};
  time    last_row_time [NL] = '{0, 0, 0};
  time    vsync_time [NL] = '{0, 0, 0};
  int     origin_frame [NL] = '{-1, -1, -1};
  time    origin_row_time [NL] = '{0, 0, 0};

  function automatic int lines_per_frame();
    return V + V_BLANK;
  endfunction

  for (genvar l = 0; l < NL; l++) begin : g_source
    always @(posedge clk_source[l]) begin
      // a start takes the raster to the sync fall of the line before the first good line
      if (start_request[l] >= 0) begin
        src_v[l] = (start_request[l] + lines_per_frame() - 1) % lines_per_frame();
        src_h[l] = H_ACTIVE + H_FRONT;
        source_on[l] = 1;
        start_request[l] = -1;
      end
      src_de[l]      <= source_on[l] && src_v[l] < V && src_h[l] < H_ACTIVE;
      src_hsync_n[l] <= !source_on[l] || !(src_h[l] >= H_ACTIVE + H_FRONT && src_h[l] < H_ACTIVE + H_FRONT + H_SYNC);
      src_vsync_n[l] <= !source_on[l] || !(src_v[l] >= V + V_FRONT && src_v[l] < V + V_FRONT + V_SYNC);
      src_data[l]    <= source_pixel(l, src_frame[l], src_h[l], src_v[l]);
      if (source_on[l] && src_h[l] == 0 && src_v[l] == V + V_FRONT && vsync_time[l] == 0) vsync_time[l] = $time;
      if (source_on[l] && src_h[l] == 0 && src_v[l] == first_row[l] && first_frame[l] < 0) begin
        first_frame[l] = src_frame[l];
        last_frame[l] = src_frame[l] + (first_row[l] == 0 ? 0 : 1);
        origin_frame[l] = last_frame[l];
      end
      if (source_on[l] && src_h[l] == H_ACTIVE && src_v[l] == last_row[l] && src_frame[l] == last_frame[l])
        last_row_time[l] = $time;
      if (source_on[l] && src_h[l] == H_ACTIVE && src_v[l] == 0 && src_frame[l] == origin_frame[l] && origin_row_time[l] == 0)
        origin_row_time[l] = $time;
      if (src_h[l] == H_TOTAL - 1) begin
        src_h[l] = 0;
        if (src_v[l] == lines_per_frame() - 1) begin
          src_v[l] = 0;
          src_frame[l] = src_frame[l] + 1;
        end else src_v[l] = src_v[l] + 1;
      end else src_h[l] = src_h[l] + 1;
    end
  end

  // GEOMETRY (Layers and texels, SDRAM map, ring layout)
  function automatic int tile_w(input int layer);
    return layer == 0 ? 4 : 8;
  endfunction

  function automatic int tile_h(input int layer);
    return layer == 2 ? 8 : 4;
  endfunction

  function automatic int texel_bits(input int layer);
    return layer == 0 ? 16 : (layer == 1 ? 8 : 4);
  endfunction

  function automatic int tile_columns(input int layer);
    return layer == 0 ? 256 : 128;
  endfunction

  function automatic int row_base(input int layer);
    return layer == 0 ? 0 : (layer == 1 ? 600 : 1200);
  endfunction

  function automatic int buffer_rows(input int layer);
    return layer == 2 ? 97 : 193;
  endfunction

  function automatic int stagger(input int layer, input int i);
    return (i % 4) * tile_h(layer) / 4;
  endfunction

  function automatic int sdram_column(input int layer, input int i);
    int tile_column = layer == 0 ? ((i >> 4) & 15) * 2 + ((i >> 1) & 1) : ((i >> 4) & 7) * 2 + ((i >> 1) & 1);
    return tile_column * 8;
  endfunction

  function automatic bit ring_part(input int i, input int part);
    return part == (i + (i >> 2)) % 2;
  endfunction

  function automatic int layer_of_row(input int row);
    return row < 600 ? 0 : (row < 1200 ? 1 : 2);
  endfunction

  // RING FRAME RECORDS
  typedef struct {
    bit  active;
    int  start_line;      // first good line of the return
    int  first;           // first row stored (source row)
    int  origin;          // R
    int  buffer;
    int  origin_pulses;
    int  origin_seen;
    time alloc_time;
    time origin_time;
    time publish_time;
    bit  published;
    bit  replaced;        // a plain frame was started instead
  } ring_t;

  ring_t ring [NL];

  // Two good lines from the start line, then the next active row.
  function automatic void expect_return(input int layer, input int start_line);
    int next = (start_line + 2) % lines_per_frame();
    ring[layer] = '{active: 1, start_line: start_line, first: next < V ? next : 0, origin: 0, buffer: -1,
                    origin_pulses: 0, origin_seen: -1, alloc_time: 0, origin_time: 0, publish_time: 0, published: 0,
                    replaced: 0};
    ring[layer].origin = ring[layer].first == 0 ? 0 : V - ring[layer].first;
    first_row[layer] = ring[layer].first;
    first_frame[layer] = -1;
    last_row[layer] = (ring[layer].first + V - 1) % V;
    last_frame[layer] = -1;
    last_row_time[layer] = 0;
    origin_frame[layer] = -1;
    origin_row_time[layer] = 0;
  endfunction

  // Source row and frame held by ring row y'.
  function automatic void ring_source(input int layer, input int y_ring, output int frame, output int y);
    int r = ring[layer].origin;
    if (r == 0 || y_ring >= r) begin
      y = (y_ring - r + V) % V;
      frame = first_frame[layer] + (r == 0 ? 0 : 1);
    end else begin
      y = ring[layer].first + y_ring;
      frame = first_frame[layer];
    end
  endfunction

  // Word w of ring tile (i, j') as the layout places it.
  function automatic logic [31:0] ring_word(input int layer, input int i, input int j, input int w);
    int bits = texel_bits(layer), h = tile_h(layer), o = FAULT == 2 ? 0 : stagger(layer, i);
    int n, x, y_ring, frame, y;
    logic [31:0] word = '0;
    for (int b = 0; b < 32 / bits; b++) begin
      n = w * (32 / bits) + b;
      x = tile_w(layer) * i + n % tile_w(layer);
      y_ring = (j * h + n / tile_w(layer) - o + V) % V;
      ring_source(layer, y_ring, frame, y);
      word |= 32'(stored_texel(layer, frame, x, y)) << (b * bits);
    end
    return word;
  endfunction

  // WRITES SEEN ON THE PINS
  typedef struct {
    int  part;
    int  bank;
    int  row;
    int  column;
    time at;
  } write_t;

  localparam int LOG = 65536;

  write_t write_log [NL][LOG];
  int     write_count [NL] = '{0, 0, 0};
  int     open_row [2][4];

  for (genvar p = 0; p < 2; p++) begin : g_pins
    always @(posedge clk_mem) begin
      int l;
      if (!cs_n[p] && !rst_mem) begin
        if ({ras_n[p], cas_n[p], we_n[p]} == 3'b011) open_row[p][ba[p]] = int'(a[p]);
        if ({ras_n[p], cas_n[p], we_n[p]} == 3'b100) begin
          l = layer_of_row(open_row[p][ba[p]]);
          write_log[l][write_count[l] % LOG] = '{part: p, bank: int'(ba[p]), row: open_row[p][ba[p]],
                                                column: int'(a[p][7:0]), at: $time};
          write_count[l]++;
        end
      end
    end
  end

  function automatic int tile_key(input int part, input int bank, input int row, input int column);
    return (part << 24) | (bank << 20) | (row << 8) | column;
  endfunction

  // Tile rows of a column that the ring holds.
  function automatic int ring_tile_rows(input int layer, input int i);
    return V / tile_h(layer) + ((FAULT == 4 && stagger(layer, i) > 0) ? 1 : 0);
  endfunction

  // Writes of the ring frame so far, counted per tile address.
  function automatic void count_writes(input int layer, input time from, input time to, ref int counts [int],
                                       ref time first_at [int]);
    int key;
    counts.delete();
    first_at.delete();
    for (int k = (write_count[layer] > LOG ? write_count[layer] - LOG : 0); k < write_count[layer]; k++) begin
      write_t w = write_log[layer][k % LOG];
      if (w.at < from || w.at > to) continue;
      key = tile_key(w.part, w.bank, w.row, w.column);
      if (!counts.exists(key)) begin
        counts[key] = 0;
        first_at[key] = w.at;
      end
      counts[key]++;
    end
  endfunction

  // At the publish, every tile of the ring must have been written.
  function automatic void check_publish(input int layer);
    int counts [int];
    time first_at [int];
    int absent = 0, row;
    count_writes(layer, ring[layer].alloc_time, $time, counts, first_at);
    for (int i = 0; i < tile_columns(layer); i++)
      for (int j = 0; j < ring_tile_rows(layer, i); j++)
        for (int p = 0; p < 2; p++) begin
          if (!ring_part(i, p)) continue;
          row = row_base(layer) + ring[layer].buffer * buffer_rows(layer) + j;
          if (!counts.exists(tile_key(p, (i >> 2) & 3, row, sdram_column(layer, i)))) begin
            absent++;
            if (absent <= 3) fail("publish", $sformatf("%s ring (start line %0d): tile (%0d,%0d) part %0d not written at the publish",
                                                        LAYER_NAME[layer], ring[layer].start_line, i, j, p));
          end
        end
    if (absent > 3) fail("publish", $sformatf("%s ring: %0d tiles not written at the publish", LAYER_NAME[layer], absent));
  endfunction

  // Tile row of the same column whose word w a wrong word is, if any.
  function automatic string word_source(input int layer, input int i, input int w, input logic [31:0] seen);
    for (int j = 0; j < V / tile_h(layer); j++)
      for (int k = 0; k < 8; k++)
        if (ring_word(layer, i, j, k) === seen) return $sformatf(" (word %0d of tile row %0d)", k, j);
    return "";
  endfunction

  // After the publish: each ring tile once in its parts with the rows of the layout, row 0 of a
  // staggered column after the last row, and nothing else of the layer written.
  function automatic void check_ring(input int layer);
    int counts [int];
    time first_at [int];
    int row, key, o, extra = 0, wrong = 0, total;
    logic [31:0] seen, want;
    string name = $sformatf("%s ring (start line %0d, R %0d, buffer %0d)", LAYER_NAME[layer], ring[layer].start_line,
                            ring[layer].origin, ring[layer].buffer);
    count_writes(layer, ring[layer].alloc_time, ring[layer].publish_time, counts, first_at);
    total = counts.size();
    if (last_row_time[layer] == 0) fail("row0", $sformatf("%s: last row never sent", name));
    for (int i = 0; i < tile_columns(layer); i++) begin
      o = stagger(layer, i);
      for (int j = 0; j < V / tile_h(layer); j++)
        for (int p = 0; p < 2; p++) begin
          if (!ring_part(i, p)) continue;
          row = row_base(layer) + ring[layer].buffer * buffer_rows(layer) + j;
          key = tile_key(p, (i >> 2) & 3, row, sdram_column(layer, i));
          if (j == 0 && o > 0) begin
            if (!counts.exists(key) || counts[key] != 1)
              fail("row0", $sformatf("%s: tile (%0d,0) part %0d written %0d times", name, i, p, counts.exists(key) ? counts[key] : 0));
            else if ((first_at[key] < last_row_time[layer]) != (FAULT == 3))
              fail("row0", $sformatf("%s: tile (%0d,0) part %0d written at %0t, last row sent at %0t", name, i, p,
                                     first_at[key], last_row_time[layer]));
          end else if (counts.exists(key) && counts[key] != 1)
            fail("layout", $sformatf("%s: tile (%0d,%0d) part %0d written %0d times", name, i, j, p, counts[key]));
          if (counts.exists(key)) counts.delete(key);
          for (int w = 0; w < 8; w++) begin
            seen = p == 0 ? part_a.peek((i >> 2) & 3, row, sdram_column(layer, i) + w)
                          : part_b.peek((i >> 2) & 3, row, sdram_column(layer, i) + w);
            want = ring_word(layer, i, j, w);
            if (seen !== want) begin
              wrong++;
              if (wrong <= 8) fail("layout", $sformatf("%s: tile (%0d,%0d) part %0d word %0d is %h, expected %h%s", name, i, j, p, w, seen,
                                                       want, word_source(layer, i, w, seen)));
            end
          end
        end
    end
    if (wrong > 8) fail("layout", $sformatf("%s: %0d words wrong", name, wrong));
    $display("%t %s: first row %0d of frame %0d, %0d origin pulses, %0d tile writes, last row at %0t, published at %0t",
             $time, name, ring[layer].first, first_frame[layer], ring[layer].origin_pulses, total,
             last_row_time[layer], ring[layer].publish_time);
    foreach (counts[k]) begin
      extra++;
      if (extra <= 4) fail("layout", $sformatf("%s: write to part %0d bank %0d row %0d column %0d outside the ring", name,
                                               k >> 24, (k >> 20) & 3, (k >> 8) & 4095, k & 255));
    end
  endfunction

  // READ-BACK THROUGH THE MAP
  // Linear tile (i, j) of a ring buffer is read on its channel as the cache asks for it. Its row r
  // is source row y = h j - o + r, which the ring holds at y' = (y + R) mod V.
  function automatic logic [31:0] linear_word(input int layer, input int i, input int j, input int w);
    int bits = texel_bits(layer), h = tile_h(layer), o = stagger(layer, i), origin = FAULT == 8 ? 0 : ring[layer].origin;
    int n, x, y_ring, frame, y;
    logic [31:0] word = '0;
    for (int b = 0; b < 32 / bits; b++) begin
      n = w * (32 / bits) + b;
      x = tile_w(layer) * i + n % tile_w(layer);
      y_ring = ((j * h + n / tile_w(layer) - o + origin) % V + V) % V;
      ring_source(layer, y_ring, frame, y);
      word |= 32'(stored_texel(layer, frame, x, y)) << (b * bits);
    end
    return word;
  endfunction

  typedef struct {
    int          i;
    int          j;
    logic [10:0] slot;
  } miss_t;

  localparam int QUEUE = 4096;

  miss_t waiting  [2 * NL][QUEUE];
  miss_t accepted [2 * NL][QUEUE];
  int    wait_head [2 * NL], wait_tail [2 * NL], accept_head [2 * NL], accept_tail [2 * NL], fill_count [2 * NL];
  int    read_buffer [NL];
  int    tiles_read = 0;

  initial begin
    miss_valid = '0;
    miss_buffer = '0;
    miss_i = '0;
    miss_j = '0;
    miss_slot = '0;
    miss_epoch = '0;
    for (int c = 0; c < 2 * NL; c++) begin
      wait_head[c] = 0;
      wait_tail[c] = 0;
      accept_head[c] = 0;
      accept_tail[c] = 0;
      fill_count[c] = 0;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_channel
    for (genvar l = 0; l < NL; l++) begin : g_layer
      localparam int C = p * NL + l;

      always @(posedge clk_mem) begin
        miss_t       m;
        logic [31:0] want;
        if (miss_valid[p][l] && miss_ready[p][l]) begin
          accepted[C][accept_tail[C] % QUEUE] = waiting[C][wait_head[C] % QUEUE];
          accept_tail[C]++;
          wait_head[C]++;
          miss_valid[p][l] <= 1'b0;
        end else if (!miss_valid[p][l] && wait_tail[C] > wait_head[C] && $urandom % 2 == 0) begin
          m = waiting[C][wait_head[C] % QUEUE];
          miss_valid[p][l]  <= 1'b1;
          miss_buffer[p][l] <= 2'(read_buffer[l]);
          miss_i[p][l]      <= 8'(m.i);
          miss_j[p][l]      <= 8'(m.j);
          miss_slot[p][l]   <= m.slot;
          miss_epoch[p][l]  <= 2'd2;
        end
        if (fill_valid[p][l]) begin
          if (accept_tail[C] == accept_head[C]) fail("readback", $sformatf("channel %0d %s fill with nothing accepted", p, LAYER_NAME[l]));
          else begin
            m = accepted[C][accept_head[C] % QUEUE];
            want = linear_word(l, m.i, m.j, fill_count[C]);
            if (int'(fill_word[p][l]) != fill_count[C] || fill_slot[p][l] != m.slot || fill_last[p][l] != (fill_count[C] == 7) ||
                fill_data[p][l] !== want)
              fail("readback", $sformatf("%s ring (R %0d) tile (%0d,%0d) channel %0d word %0d: index %0d slot %0d last %0d data %h, expected %h",
                                         LAYER_NAME[l], ring[l].origin, m.i, m.j, p, fill_count[C], fill_word[p][l],
                                         fill_slot[p][l], fill_last[p][l], fill_data[p][l], want));
            if (fill_count[C] == 7) begin
              fill_count[C] = 0;
              accept_head[C]++;
              tiles_read++;
            end else fill_count[C]++;
          end
        end
      end
    end
  end

  // Every linear tile of the held ring buffer, each on the channel of its part.
  task automatic read_ring(input int layer);
    int rows = V / tile_h(layer), c, left, count = 0;
    if (hold[layer] == NONE || ring[layer].replaced) return;
    read_buffer[layer] = ring[layer].buffer;
    for (int i = 0; i < tile_columns(layer); i++)
      for (int j = 0; j <= (stagger(layer, i) > 0 ? rows : rows - 1); j++) begin
        c = ((i + (i >> 2) + j) % 2) * NL + layer;
        waiting[c][wait_tail[c] % QUEUE] = '{i: i, j: j, slot: 11'(count)};
        wait_tail[c]++;
        count++;
      end
    left = 1;
    for (int k = 0; k < 400000 && left != 0; k++) begin
      @(posedge clk_mem);
      left = wait_tail[layer] - accept_head[layer] + wait_tail[NL + layer] - accept_head[NL + layer];
    end
    if (left != 0) fail("readback", $sformatf("%s ring: %0d tiles not read back", LAYER_NAME[layer], left));
  endtask

  // FRAME EVENTS AND HELD RING
  // The expected ring state is compared in every clock. A latch may change it between its
  // request and the clock after its answer, so that span is not compared.
  typedef enum {NONE, READY, READING} hold_t;

  hold_t hold [NL] = '{NONE, NONE, NONE};
  int    hold_buffer [NL], hold_origin [NL];
  bit    newer_ready [NL] = '{0, 0, 0};
  bit    frame_is_ring [NL] = '{0, 0, 0};
  int    frame_buffer_index [NL] = '{-1, -1, -1};
  time   frame_alloc_time [NL] = '{0, 0, 0};
  int    ring_frames [NL] = '{0, 0, 0}, plain_frames [NL] = '{0, 0, 0};
  int    ring_publishes [NL] = '{0, 0, 0}, plain_publishes [NL] = '{0, 0, 0};
  int    drops [NL] = '{0, 0, 0};
  bit    expect_ring_frame [NL] = '{0, 0, 0};
  bit    in_latch = 0;
  bit    input_lost_seen [NL] = '{1, 1, 1};
  bit    ring_mismatch [NL] = '{0, 0, 0};
  bit    held_return_made [NL] = '{0, 0, 0};

  for (genvar l = 0; l < NL; l++) begin : g_events
    always @(posedge clk_mem) begin
      bit held;
      if (!rst_mem) begin
        if (FAULT == 5 && dut.frame_publish[l] && frame_is_ring[l] && hold[l] == NONE) begin
          hold[l] = READY;
          hold_buffer[l] = frame_buffer_index[l];
          hold_origin[l] = ring[l].origin;
        end

        // held ring as the table gives it
        held = hold[l] != NONE;
        if (dut.ring_ok[l] != !dut.ring_valid[l]) fail("ring", $sformatf("%s: ring_ok %0d with ring_valid %0d", LAYER_NAME[l],
                                                                         dut.ring_ok[l], dut.ring_valid[l]));
        // A mismatch is reported once, when it begins.
        if (!in_latch) begin
          if (dut.ring_valid[l] != held ||
              (held && (int'(dut.ring_buffer[l]) != hold_buffer[l] || int'(dut.ring_origin[l]) != hold_origin[l]))) begin
            if (!ring_mismatch[l])
              fail("ring", $sformatf("%s: ring_valid %0d buffer %0d origin %0d, expected %0d %0d %0d", LAYER_NAME[l],
                                     dut.ring_valid[l], dut.ring_buffer[l], dut.ring_origin[l], held, hold_buffer[l], hold_origin[l]));
            ring_mismatch[l] = 1;
          end else ring_mismatch[l] = 0;
        end

        // frame requests
        if (TRACE && (dut.frame_alloc[l] || dut.frame_origin_valid[l] || dut.frame_publish[l] || dut.frame_drop[l] ||
                      dut.input_lost[l] != input_lost_seen[l]))
          $display("%t %s: alloc %0d ring %0d buffer %0d, origin %0d %0d, publish %0d, drop %0d, lost %0d, alloc_ok %0d ring_ok %0d, source line %0d",
                   $time, LAYER_NAME[l], dut.frame_alloc[l], dut.frame_ring[l], dut.frame_buffer[l], dut.frame_origin_valid[l],
                   dut.frame_origin[l], dut.frame_publish[l], dut.frame_drop[l], dut.input_lost[l], dut.alloc_ok[l], dut.ring_ok[l], src_v[l]);
        input_lost_seen[l] = dut.input_lost[l];
        if (dut.frame_alloc[l]) begin
          frame_is_ring[l] = dut.frame_ring[l];
          frame_buffer_index[l] = int'(dut.frame_buffer[l]);
          frame_alloc_time[l] = $time;
          if (dut.frame_ring[l]) ring_frames[l]++;
          else plain_frames[l]++;
          if (dut.frame_ring[l] != expect_ring_frame[l])
            fail(held_return_made[l] ? "ring_ok" : "alloc", $sformatf("%s: frame with frame_ring %0d started, expected %0d (ring held %0d)",
                                                                   LAYER_NAME[l], dut.frame_ring[l], expect_ring_frame[l], hold[l] != NONE));
          if (!dut.frame_ring[l] && expect_ring_frame[l] && ring[l].active) ring[l].replaced = 1;
          if (dut.frame_ring[l] && ring[l].active) begin
            ring[l].buffer = frame_buffer_index[l];
            ring[l].alloc_time = $time;
          end
          expect_ring_frame[l] = FAULT == 7;
          held_return_made[l] = 0;
        end

        if (dut.frame_origin_valid[l]) begin
          if (!frame_is_ring[l] || !ring[l].active)
            fail("origin", $sformatf("%s: frame_origin_valid outside a ring frame", LAYER_NAME[l]));
          ring[l].origin_pulses++;
          ring[l].origin_seen = int'(dut.frame_origin[l]);
          ring[l].origin_time = $time;
        end

        if (dut.frame_drop[l]) drops[l]++;

        if (dut.frame_publish[l]) begin
          if (frame_is_ring[l] && ring[l].active) begin
            ring_publishes[l]++;
            ring[l].publish_time = $time;
            ring[l].published = 1;
            check_publish(l);
            check_origin(l);
            if (hold[l] == NONE) begin
              hold[l] = READY;
              hold_buffer[l] = frame_buffer_index[l];
              hold_origin[l] = (ring[l].origin + (FAULT == 1 ? 1 : 0)) % V;
            end
          end else begin
            plain_publishes[l]++;
            if (hold[l] == READING) newer_ready[l] = 1;
            // An older ready buffer is freed by the publish of a newer one.
            if (hold[l] == READY) hold[l] = NONE;
            if (ring[l].active && ring[l].replaced) ring[l].published = 1;
          end
        end
      end
    end
  end

  function automatic void check_origin(input int layer);
    int want = (ring[layer].origin + (FAULT == 1 ? 1 : 0)) % V;
    string name = $sformatf("%s ring (start line %0d)", LAYER_NAME[layer], ring[layer].start_line);
    if (ring[layer].origin_pulses > 1)
      fail("origin", $sformatf("%s: %0d origin pulses", name, ring[layer].origin_pulses));
    if (ring[layer].origin_pulses == 0 && want != 0)
      fail("origin", $sformatf("%s: no origin given, expected R %0d", name, want));
    // The tiler takes the origin row at most four lines after the capture sent it.
    if (ring[layer].origin_pulses == 1 &&
        (origin_row_time[layer] == 0 || ring[layer].origin_time < origin_row_time[layer] ||
         ring[layer].origin_time > origin_row_time[layer] + 5 * H_TOTAL * time'(2 * HALF_PERIOD[layer])))
      fail("origin", $sformatf("%s: origin given at %0t, origin row sent at %0t", name, ring[layer].origin_time,
                               origin_row_time[layer]));
    if (ring[layer].origin_pulses == 1 && ring[layer].origin_seen != want)
      fail("origin", $sformatf("%s: frame_origin %0d, expected R %0d", name, ring[layer].origin_seen, want));
  endfunction

  // LATCH
  logic [1:0] ack_sync = '0;
  always @(posedge clk_warp) ack_sync <= {ack_sync[0], latch_ack};

  task automatic do_latch();
    @(posedge clk_warp);
    in_latch = 1;
    latch_req <= !latch_req;
    @(posedge clk_warp);
    while (ack_sync[1] != latch_req) @(posedge clk_warp);
    // the manager's answer has settled two clocks before the answer crossed
    for (int l = 0; l < NL; l++) begin
      if (hold[l] == READY) hold[l] = READING;
      else if (hold[l] == READING && newer_ready[l]) hold[l] = NONE;
      newer_ready[l] = 0;
    end
    @(posedge clk_mem);
    in_latch = 0;
  endtask

  // SEQUENCE
  function automatic int frame_clocks();
    return lines_per_frame() * H_TOTAL;
  endfunction

  task automatic source_clocks(input int layer, input int count);
    repeat (count) @(posedge clk_source[layer]);
  endtask

  // A return at first good line k: the source sends no sync, or stops its clock, for four line
  // periods, so the port is lost, and starts again at the sync fall of line k - 1.
  task automatic return_at(input int layer, input int start_line, input bit ring_expected, input bit stop_clock);
    source_on[layer] = 0;
    if (stop_clock) begin
      source_run[layer] = 0;
      #(4 * H_TOTAL * 2 * HALF_PERIOD[layer]);
    end else source_clocks(layer, 4 * H_TOTAL);
    expect_ring_frame[layer] = ring_expected != (FAULT == 6 && hold[layer] != NONE);
    held_return_made[layer] = !ring_expected;
    if (ring_expected) expect_return(layer, start_line);
    vsync_time[layer] = 0;
    start_request[layer] = start_line;
    source_run[layer] = 1;
    source_clocks(layer, 2);
  endtask

  task automatic wait_ring_publish(input int layer);
    int c = 0;
    while (!ring[layer].published && c < 4 * frame_clocks()) begin
      @(posedge clk_source[layer]);
      c++;
    end
    if (!ring[layer].published)
      fail("publish", $sformatf("%s ring (start line %0d) not published", LAYER_NAME[layer], ring[layer].start_line));
    repeat (200) @(posedge clk_mem);
    if (ring[layer].published && !ring[layer].replaced) check_ring(layer);
    ring[layer].active = 0;
  endtask

  task automatic wait_plain_publish(input int layer, input int count);
    int c = 0, target = plain_publishes[layer] + count;
    while (plain_publishes[layer] < target && c < 4 * frame_clocks()) begin
      @(posedge clk_source[layer]);
      c++;
    end
    if (plain_publishes[layer] < target) fail("publish", $sformatf("%s: plain frame not published", LAYER_NAME[layer]));
  endtask

  // First good lines of the returns: around the vertical sync, at both ends of the frame and between.
  function automatic int phase(input int n);
    int n_lines = lines_per_frame();
    int list [10] = '{V - 3, V + 1, V + 2, n_lines - 2, n_lines - 1, 0, V / 2 + 1, V - 10, V - 7, 1};
    return list[n % 10];
  endfunction

  // A ring frame lost halfway is dropped unpublished, and the next return makes a new one.
  task automatic first_return(input int l);
    int frames = ring_frames[l] + plain_frames[l], dropped = drops[l], published = ring_publishes[l];
    return_at(l, phase(2 * CASE + 3 * l + 7), 1, 0);
    for (int c = 0; c < 3 * frame_clocks() && ring_frames[l] + plain_frames[l] == frames; c++) @(posedge clk_source[l]);
    if (ring_frames[l] + plain_frames[l] == frames)
      fail("alloc", $sformatf("%s: no frame started after a return at line %0d", LAYER_NAME[l], phase(2 * CASE + 3 * l + 7)));
    source_clocks(l, (V / 2) * H_TOTAL);
    return_at(l, phase(2 * CASE + 3 * l), 1, 0);
    if (drops[l] == dropped || ring_publishes[l] != published)
      fail("publish", $sformatf("%s: ring frame lost halfway gave %0d drops and %0d publishes", LAYER_NAME[l],
                                drops[l] - dropped, ring_publishes[l] - published));
    wait_ring_publish(l);
  endtask

  task automatic held_return(input int l);
    int second = phase(2 * CASE + 3 * l + 1);
    int rings_before = ring_frames[l];

    if (hold[l] == NONE) begin
      $display("%t %s: no ring buffer held, return while held not made", $time, LAYER_NAME[l]);
      untested++;
      return;
    end

    // the plain frame after the ring, lost in mid frame, and a return while the ring is held
    wait (plain_frames[l] > 0);
    source_clocks(l, (V / 2) * H_TOTAL);
    return_at(l, second, 0, 0);
    wait_plain_publish(l, 1);
    if (ring_frames[l] != rings_before && FAULT != 6)
      fail("ring_ok", $sformatf("%s: ring frame started while a ring buffer is held", LAYER_NAME[l]));
    if (vsync_time[l] == 0 || frame_alloc_time[l] < vsync_time[l])
      fail("ring_ok", $sformatf("%s: frame after a return with the ring held started at %0t, vertical sync at %0t",
                                LAYER_NAME[l], frame_alloc_time[l], vsync_time[l]));
  endtask

  // A clk_mem reset with the scene running, the other sources off. The reset ends 18 clocks before
  // the sync fall of line k, so the line period that ends there is the first good one.
  task automatic memory_reset_return();
    int start = phase(2 * CASE + 4);
    source_on[1] = 0;
    source_on[2] = 0;
    source_clocks(0, 4 * H_TOTAL);
    while (!(src_v[0] == start && src_h[0] == H_ACTIVE + H_FRONT - 148)) @(posedge clk_source[0]);
    mem_arst_n = 0;
    source_clocks(0, 130);
    for (int l = 0; l < NL; l++) begin
      hold[l] = NONE;
      newer_ready[l] = 0;
    end
    expect_ring_frame[0] = 1;
    held_return_made[0] = 0;
    expect_return(0, start);
    mem_arst_n = 1;
    wait_ring_publish(0);
  endtask

  task automatic free_return(input int l);
    int third = phase(2 * CASE + 3 * l + 5);
    return_at(l, third, 1, CASE % 2 == 1);
    wait_ring_publish(l);
  endtask

  // The first return has published its ring buffer, and the source clock stops for 3 to 13 us at
  // line 4 to 16 of the plain frame after it. The ring is still held, so the next frame starts plain
  // at the next vertical sync and is published within two source frames of the restart.
  task automatic second_loss(input int l);
    int  line = 4 + (5 * CASE + 4 * l) % 13;
    int  stop_us = 3 + (3 * CASE + 4 * l) % 11;
    int  frame, target;
    time restart, frame_time = time'(lines_per_frame() * H_TOTAL) * time'(2 * HALF_PERIOD[l]), waited;

    if (hold[l] == NONE) begin
      $display("%t %s: no ring buffer held, second loss not made", $time, LAYER_NAME[l]);
      untested++;
      return;
    end
    wait (plain_frames[l] > 0);
    frame = src_frame[l];
    while (!(src_v[l] == line && src_h[l] == H_ACTIVE / 2)) @(posedge clk_source[l]);
    // The ring stays held until the next latch, so a stop a frame later tests the same rule.
    if (src_frame[l] != frame)
      $display("%t %s: line %0d of the frame after the ring had passed, stop made a frame later", $time, LAYER_NAME[l], line);
    source_run[l] = 0;
    #(stop_us * 1000000);
    expect_ring_frame[l] = FAULT == 6;
    held_return_made[l] = 1;
    vsync_time[l] = 0;
    target = plain_publishes[l] + 1;
    source_run[l] = 1;
    restart = $time;
    while (plain_publishes[l] < target && $time - restart < 4 * frame_time) @(posedge clk_source[l]);
    waited = $time - restart;
    $display("%t %s: clock stopped %0d us at line %0d, next frame published %0.3f source frames after the restart",
             $time, LAYER_NAME[l], stop_us, line, real'(waited) / real'(frame_time));
    if (plain_publishes[l] < target || waited > 2 * frame_time)
      fail("second", $sformatf("%s: clock stopped %0d us at line %0d, no frame published within two source frames",
                               LAYER_NAME[l], stop_us, line));
    if (vsync_time[l] == 0 || frame_alloc_time[l] < vsync_time[l] || frame_alloc_time[l] > vsync_time[l] + frame_time)
      fail("second", $sformatf("%s: frame after the restart started at %0t, first vertical sync at %0t", LAYER_NAME[l],
                               frame_alloc_time[l], vsync_time[l]));
  endtask

  // Each layer runs its own returns, and the latches between them are made for all layers at once.
  int step = 0;
  int untested = 0;
  int steps_done [NL] = '{0, 0, 0};

  for (genvar l = 0; l < NL; l++) begin : g_sequence
    initial begin
      wait (step == 1);
      first_return(l);
      steps_done[l] = 1;
      wait (step == 2);
      read_ring(l);
      if (SECOND_LOSS) second_loss(l);
      else held_return(l);
      steps_done[l] = 2;
      wait (step == 3);
      free_return(l);
      steps_done[l] = 3;
    end
  end

  task automatic next_step();
    step++;
    wait (steps_done[0] == step && steps_done[1] == step && steps_done[2] == step);
  endtask

  initial begin
    if (V % 16 != 0) begin
      $display("FAIL tb_ring_writer: TEST_VLINES %0d is not a multiple of 16", V);
      $fatal(1);
    end
    repeat (5) @(negedge clk_mem);
    mem_arst_n = 1;
    for (int l = 0; l < NL; l++) begin
      @(posedge clk_source[l]);
      rst_source[l] <= 1'b0;
    end
    repeat (INIT_WAIT + 100) @(posedge clk_mem);

    // a ring frame per layer from its own phase, then the ring latched
    next_step();
    do_latch();
    for (int l = 0; l < NL; l++)
      if (!ring[l].replaced && (latch_buffer[l] != 2'(ring[l].buffer) || !latch_live[l]))
        fail("ring", $sformatf("%s: latched buffer %0d live %0d, ring buffer %0d", LAYER_NAME[l], latch_buffer[l],
                               latch_live[l], ring[l].buffer));

    // returns while the rings are held start plain at the vertical sync
    next_step();

    // a latch of the newer frames frees the rings, and a return starts a ring frame again
    do_latch();
    for (int l = 0; l < NL; l++)
      if (dut.ring_valid[l]) fail("ring", $sformatf("%s: ring still held after the latch of a newer frame", LAYER_NAME[l]));
    next_step();

    // return after a clk_mem reset
    if (!NO_RESET) memory_reset_return();

    for (int l = 0; l < NL; l++)
      $display("%t %s: %0d ring and %0d plain frames started, %0d and %0d published", $time, LAYER_NAME[l],
               ring_frames[l], plain_frames[l], ring_publishes[l], plain_publishes[l]);
    if (part_a.errors + part_b.errors != 0) fail("sdram", "timing violations in the parts");
    if (errors != 0) begin
      foreach (shown[kind]) $display("ERRORS %s: %0d", kind, shown[kind]);
      $display("FAIL tb_ring_writer case %0d V %0d: %0d errors", CASE, V, errors);
      $fatal(1);
    end
    $display("%t %0d ring tiles read back, %0d returns while held not made", $time, tiles_read, untested);
    $display("PASS tb_ring_writer case %0d V %0d", CASE, V);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL tb_ring_writer: time-out");
    $fatal(1);
  end

endmodule
