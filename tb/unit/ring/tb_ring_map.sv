// Unit test of the memory-side map of a ring buffer: misses of every layer read back from known SDRAM words.
`timescale 1ps / 1ps
module tb_ring_map #(
  parameter int INIT_WAIT = 24000
);

  import hmd_pkg::*;

  localparam int NL = 3;
  localparam string LAYER_NAME [NL] = '{"scene", "sensor", "symbology"};

  // +vlines=N sets TEST_VLINES (a multiple of 16). +model_fault=N spoils the bench's own model of
  // the map to see its checks fail:
  //   1 seam: the second ring tile after tile row T - 1 taken as row T instead of row 0
  //   2 order: words expected with their index in the ring tile instead of the linear one
  //   3 split: the split taken one tile row too low
  //   4 last: fill_last expected on the last word of the first ring tile
  //   5 part: ring reads expected from the part of the channel, not of the tile column
  //   6 slot: fills expected with the slot of the request before
  //   7 time: a miss expected complete within 4 clocks of its acceptance
  //   8 ready: the last read of a miss expected on the pins before its acceptance
  int V = 768;
  int FAULT = 0;
  bit QUICK = 0;

  initial begin
    void'($value$plusargs("vlines=%d", V));
    void'($value$plusargs("model_fault=%d", FAULT));
    QUICK = $test$plusargs("quick");
  end

  // CLOCKS AND RESET
  logic clk_mem = 0;
  logic mem_arst_n = 1, rst_mem;

  initial #1 mem_arst_n = 0;

  hmd_reset_sync u_mem_reset (.clk(clk_mem), .arst_n(mem_arst_n), .rst(rst_mem));

  always #4166 clk_mem = ~clk_mem;

  longint clock = 0;
  always @(posedge clk_mem) clock <= clock + 1;

  // DUT
  // The sources stay in reset with their clocks stopped, so no writer touches the parts.
  logic [1:0][NL-1:0]         miss_valid, miss_ready, fill_valid, fill_last;
  logic [1:0][NL-1:0][1:0]    miss_buffer, miss_epoch, fill_epoch;
  logic [1:0][NL-1:0][7:0]    miss_i, miss_j;
  logic [1:0][NL-1:0][10:0]   miss_slot, fill_slot;
  logic [1:0][NL-1:0][2:0]    fill_word;
  logic [1:0][NL-1:0][31:0]   fill_data;
  logic [2:0][1:0]            latch_buffer;
  logic [2:0]                 latch_live, layer_live;
  logic                       latch_ack, scene_locked, ecc_corrected, ecc_uncorrectable;
  logic                       mismatch_mem, mismatch_scene, mismatch_sensor, mismatch_symbol;

  logic [1:0]                 cs_n, ras_n, cas_n, we_n, dqm, drive_en;
  logic [1:0][1:0]            ba;
  logic [1:0][11:0]           a;
  logic [1:0][31:0]           dq_o, dq_oe, dq_i, drive;

  hmd_mem_system #(.NUM_LAYERS(NL), .INIT_WAIT(INIT_WAIT)) dut (
    .clk_mem, .arst_mem_n(mem_arst_n), .clk_scene(1'b0), .rst_scene(1'b1),
    .pix_valid(1'b1), .pix_de(1'b0), .pix_hsync_n(1'b1), .pix_vsync_n(1'b1), .pix_rgb(24'd0), .rx_locked(1'b1),
    .test_vlines(10'(V)),
    .clk_sensor(1'b0), .rst_sensor(1'b1), .sen_de(1'b0), .sen_hsync_n(1'b1), .sen_vsync_n(1'b1), .sen_data(8'd0),
    .clk_symbol(1'b0), .rst_symbol(1'b1), .sym_de(1'b0), .sym_hsync_n(1'b1), .sym_vsync_n(1'b1), .sym_data(4'd0),
    .miss_valid, .miss_ready, .miss_buffer, .miss_i, .miss_j, .miss_slot, .miss_epoch,
    .fill_valid, .fill_word, .fill_data, .fill_slot, .fill_epoch, .fill_last,
    .latch_req(1'b0), .latch_ack, .latch_buffer, .latch_live,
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

  // HELD RING STATE
  // The buffer manager's three b>m values are driven by the bench, so any origin can be tried
  // without writing a frame.
  logic [2:0]      ring_valid = '0;
  logic [2:0][1:0] ring_buffer = '0;
  logic [2:0][9:0] ring_origin = '0;

  initial begin
    force dut.ring_valid = ring_valid;
    force dut.ring_buffer = ring_buffer;
    force dut.ring_origin = ring_origin;
  end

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
    if (!rst_mem && (mismatch_mem || ecc_uncorrectable)) fail("status", "TMR mismatch or staging error without a fault");

  // SDRAM WORDS
  // Every word names its own address, so a fill shows where it was read.
  function automatic logic [31:0] sdram_word(input int part, input int bank, input int row, input int column);
    logic [8:0] check = 9'(part * 7 + bank * 13 + row * 31 + column * 17 + 5);
    return {1'(part), 2'(bank), 12'(row), 8'(column), check};
  endfunction

  function automatic string where(input logic [31:0] word);
    if (word[8:0] != 9'(word[31] * 7 + word[30:29] * 13 + word[28:17] * 31 + word[16:9] * 17 + 5))
      return $sformatf("%h (no SDRAM word)", word);
    return $sformatf("%h (part %0d bank %0d row %0d column %0d)", word, word[31], word[30:29], word[28:17], word[16:9]);
  endfunction

  bit loaded [int];

  function automatic void load_row(input int part, input int bank, input int row);
    int key = (part << 16) | (bank << 12) | row;
    if (row < 0 || row > 4095 || loaded.exists(key)) return;
    loaded[key] = 1;
    for (int column = 0; column < 256; column++)
      if (part == 0) part_a.mem[part_a.index(bank, row, column)] = sdram_word(0, bank, row, column);
      else           part_b.mem[part_b.index(bank, row, column)] = sdram_word(1, bank, row, column);
  endfunction

  // MODEL OF THE MAP (SDRAM map and ring layout)
  function automatic int tile_h(input int layer);
    return layer == 2 ? 8 : 4;
  endfunction

  function automatic int row_base(input int layer);
    return layer == 0 ? 0 : (layer == 1 ? 600 : 1200);
  endfunction

  function automatic int buffer_rows(input int layer);
    return layer == 2 ? 97 : 193;
  endfunction

  function automatic int tile_columns(input int layer);
    return layer == 0 ? 256 : 128;
  endfunction

  function automatic int channel_part(input int i, input int j);
    return (i + (i >> 2) + j) % 2;
  endfunction

  function automatic int column_part(input int i);
    return (i + (i >> 2)) % 2;
  endfunction

  function automatic int sdram_column(input int layer, input int i);
    int tile_column = layer == 0 ? ((i >> 4) & 15) * 2 + ((i >> 1) & 1) : ((i >> 4) & 7) * 2 + ((i >> 1) & 1);
    return tile_column * 8;
  endfunction

  typedef struct {
    int part;
    int bank;
    int row;
    int column;
    longint at;           // clock of the command on the pins
  } read_t;

  typedef struct {
    int          layer;
    int          channel;
    int          buffer;
    int          i;
    int          j;
    logic [10:0] slot;
    logic [1:0]  epoch;
    bit          ring;
    int          origin;
    int          reads;
    read_t       read [2];
    int          from [8];        // read of each linear word
    int          word [8];        // word of that read
    int          index [8];       // fill_word expected
    int          last;            // word expected with fill_last
    longint      taken;           // clock of acceptance
    string       name;
  } request_t;

  function automatic request_t map_miss(input int layer, input int channel, input int buffer, input int i,
                                        input int j);
    request_t m;
    int h = tile_h(layer), rows = V / h, d, q, ja, jb, split, part;
    m.layer = layer;
    m.channel = channel;
    m.buffer = buffer;
    m.i = i;
    m.j = j;
    m.ring = ring_valid[layer] && int'(ring_buffer[layer]) == buffer;
    m.origin = m.ring ? int'(ring_origin[layer]) : 0;
    d = m.origin / h;
    q = m.origin % h;
    ja = m.ring ? (j + d) % rows : j;
    jb = FAULT == 1 ? (ja + 1) % (rows + 1) : (ja + 1) % rows;
    split = q * 8 / h;
    if (FAULT == 3 && q > 0) split = (q + 1) * 8 / h;
    part = channel;
    if (m.ring && FAULT != 5) part = column_part(i);
    m.reads = (m.ring && q > 0) ? 2 : 1;
    for (int k = 0; k < m.reads; k++)
      m.read[k] = '{part: part, bank: (i >> 2) & 3, row: row_base(layer) + buffer * buffer_rows(layer) + (k == 0 ? ja : jb),
                    column: sdram_column(layer, i), at: 0};
    for (int w = 0; w < 8; w++) begin
      m.from[w] = (m.reads == 2 && w >= 8 - split) ? 1 : 0;
      m.word[w] = m.from[w] == 1 ? w - (8 - split) : w + (m.reads == 2 ? split : 0);
      m.index[w] = FAULT == 2 ? m.word[w] : w;
    end
    m.last = (FAULT == 4 && m.reads == 2) ? 7 - split : 7;
    m.name = $sformatf("%s %s buffer %0d R %0d tile (%0d,%0d) channel %0d V %0d", LAYER_NAME[layer],
                       m.ring ? "ring" : "plain", buffer, m.origin, i, j, channel, V);
    return m;
  endfunction

  function automatic logic [31:0] expected_word(input request_t m, input int w);
    read_t r = m.read[m.from[w]];
    return sdram_word(r.part, r.bank, r.row, r.column + m.word[w]);
  endfunction

  // READS SEEN ON THE PINS
  // Each part's commands are taken as the model takes them, at the edge after the controller set them.
  localparam int LOG = 16384;

  read_t  read_log   [2][LOG];
  bit     read_taken [2][LOG];
  int     read_count [2] = '{0, 0};
  int     open_row   [2][4];

  for (genvar p = 0; p < 2; p++) begin : g_pins
    always @(posedge clk_mem) begin
      if (!cs_n[p] && !rst_mem) begin
        if ({ras_n[p], cas_n[p], we_n[p]} == 3'b011) open_row[p][ba[p]] = int'(a[p]);
        if ({ras_n[p], cas_n[p], we_n[p]} == 3'b101) begin
          read_log[p][read_count[p] % LOG] = '{part: p, bank: int'(ba[p]), row: open_row[p][ba[p]], column: int'(a[p][7:0]),
                                               at: clock};
          read_taken[p][read_count[p] % LOG] = 0;
          read_count[p]++;
        end
        if ({ras_n[p], cas_n[p], we_n[p]} == 3'b100) fail("read", $sformatf("write command on part %0d", p));
      end
    end
  end

  int read_first [2] = '{0, 0};

  function automatic bit same_read(input read_t x, input read_t y);
    return x.part == y.part && x.bank == y.bank && x.row == y.row && x.column == y.column;
  endfunction

  // The reads of a request are claimed in their order on its part when its last word is back.
  function automatic void claim_reads(input request_t m);
    int p = m.read[0].part, from = read_first[p], k;
    for (int n = 0; n < m.reads; n++) begin
      for (k = from; k < read_count[p]; k++)
        if (!read_taken[p][k % LOG] && same_read(read_log[p][k % LOG], m.read[n])) break;
      if (k >= read_count[p]) begin
        fail("read", $sformatf("%s: read %0d of part %0d bank %0d row %0d column %0d not seen", m.name, n,
                               m.read[n].part, m.read[n].bank, m.read[n].row, m.read[n].column));
        return;
      end
      read_taken[p][k % LOG] = 1;
      from = k + 1;
      // The port takes the last read of a request with miss_ready, so its command follows the acceptance.
      if (n == m.reads - 1 && (read_log[p][k % LOG].at <= m.taken) != (FAULT == 8))
        fail("ready", $sformatf("%s: read %0d on the pins at clock %0d, miss accepted at %0d", m.name, n,
                                read_log[p][k % LOG].at, m.taken));
    end
    while (read_first[p] < read_count[p] && read_taken[p][read_first[p] % LOG]) read_first[p]++;
  endfunction

  function automatic void extra_reads();
    for (int p = 0; p < 2; p++)
      for (int k = read_first[p]; k < read_count[p]; k++)
        if (!read_taken[p][k % LOG])
          fail("read", $sformatf("part %0d read bank %0d row %0d column %0d for no request", p,
                                 read_log[p][k % LOG].bank, read_log[p][k % LOG].row, read_log[p][k % LOG].column));
  endfunction

  // CACHE CHANNELS
  // Requests wait per channel and layer (channel * NL + layer) in fixed rings.
  localparam int RING = 4096;

  request_t waiting  [2 * NL][RING];
  request_t accepted [2 * NL][RING];
  int wait_head [2 * NL], wait_tail [2 * NL], accept_head [2 * NL], accept_tail [2 * NL];
  int fill_count [2 * NL];
  int completed = 0;
  int split_count = 0, seam_count = 0;
  int slot_next = 3;
  logic [10:0] previous_slot [2 * NL];
  bit burst = 0;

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
      previous_slot[c] = '0;
    end
  end

  function automatic int outstanding();
    int count = 0;
    for (int c = 0; c < 2 * NL; c++) count += wait_tail[c] - wait_head[c] + accept_tail[c] - accept_head[c];
    return count;
  endfunction

  function automatic void request(input int layer, input int buffer, input int i, input int j);
    int channel = channel_part(i, j), c = channel * NL + layer;
    request_t m = map_miss(layer, channel, buffer, i, j);
    int slot_mask = layer == 0 ? 11'h7ff : 11'h3ff;
    m.slot = 11'(slot_next) & 11'(slot_mask);
    m.epoch = 2'(slot_next % 3);
    slot_next += 5;
    for (int k = 0; k < m.reads; k++)
      for (int n = -1; n <= 1; n++)
        for (int p = 0; p < 2; p++) load_row(p, m.read[k].bank, m.read[k].row + n);
    load_row(channel, (i >> 2) & 3, row_base(layer) + buffer * buffer_rows(layer) + j);
    if (m.reads == 2) split_count++;
    if (m.reads == 2 && m.read[1].row < m.read[0].row) seam_count++;
    waiting[c][wait_tail[c] % RING] = m;
    wait_tail[c]++;
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_channel
    for (genvar l = 0; l < NL; l++) begin : g_layer
      localparam int C = p * NL + l;

      always @(posedge clk_mem) begin
        request_t    m;
        logic [31:0] want;
        int          w;

        // offer and acceptance
        if (!rst_mem && miss_valid[p][l] && miss_ready[p][l]) begin
          m = waiting[C][wait_head[C] % RING];
          m.taken = clock;
          wait_head[C]++;
          accepted[C][accept_tail[C] % RING] = m;
          accept_tail[C]++;
          miss_valid[p][l] <= 1'b0;
        end else if (!miss_valid[p][l] && wait_tail[C] > wait_head[C] && (!burst || $urandom % 3 == 0)) begin
          m = waiting[C][wait_head[C] % RING];
          miss_valid[p][l]  <= 1'b1;
          miss_buffer[p][l] <= 2'(m.buffer);
          miss_i[p][l]      <= 8'(m.i);
          miss_j[p][l]      <= 8'(m.j);
          miss_slot[p][l]   <= m.slot;
          miss_epoch[p][l]  <= m.epoch;
        end

        // fills, word by word
        if (fill_valid[p][l]) begin
          if (accept_tail[C] == accept_head[C]) fail("word", $sformatf("channel %0d %s fill with nothing accepted", p, LAYER_NAME[l]));
          else begin
            m = accepted[C][accept_head[C] % RING];
            w = fill_count[C];
            want = expected_word(m, w);
            if (int'(fill_word[p][l]) != m.index[w])
              fail("order", $sformatf("%s: word %0d returned with fill_word %0d, expected %0d", m.name, w, fill_word[p][l], m.index[w]));
            if (fill_data[p][l] !== want)
              fail("word", $sformatf("%s: word %0d is %s, expected %s", m.name, w, where(fill_data[p][l]), where(want)));
            if (fill_slot[p][l] != (FAULT == 6 ? previous_slot[C] : m.slot) || fill_epoch[p][l] != m.epoch)
              fail("slot", $sformatf("%s: word %0d slot %0d epoch %0d, expected %0d %0d", m.name, w, fill_slot[p][l],
                                     fill_epoch[p][l], m.slot, m.epoch));
            if (fill_last[p][l] != (w == m.last))
              fail("last", $sformatf("%s: word %0d fill_last %0d", m.name, w, fill_last[p][l]));
            if (w == 7) begin
              fill_count[C] = 0;
              accept_head[C]++;
              previous_slot[C] = m.slot;
              claim_reads(m);
              completed++;
            end else fill_count[C]++;
          end
        end

        // deadline of the oldest accepted request
        if (accept_tail[C] > accept_head[C]) begin
          m = accepted[C][accept_head[C] % RING];
          if (clock - m.taken == (FAULT == 7 ? 4 : 3000))
            fail("time", $sformatf("%s: not complete %0d clocks after its acceptance", m.name, clock - m.taken));
        end
      end
    end
  end

  // SEQUENCE
  task automatic drain(input string what);
    int c = 0;
    while (outstanding() != 0 && c < 200000) begin
      @(posedge clk_mem);
      c++;
    end
    if (c == 200000) fail("time", $sformatf("%s: %0d requests left", what, outstanding()));
    repeat (20) @(posedge clk_mem);
  endtask

  task automatic hold_ring(input int layer, input bit valid, input int buffer, input int origin);
    @(negedge clk_mem);
    ring_valid[layer] = valid;
    ring_buffer[layer] = 2'(buffer);
    ring_origin[layer] = 10'(origin);
  endtask

  // Origins with q = 0, q > 0 of every value, near 0 and near V.
  function automatic void origins(input int layer, output int list [$]);
    int h = tile_h(layer);
    int candidates [$] = '{0, 1, h - 1, h, h + 1, 2 * h + h / 2, V / 2 + 1, V - 2 * h, V - h, V - h + 1, V - 1};
    bit seen;
    for (int q = 0; q < h; q++) candidates.push_back(h * (V / h / 2 - 1) + q);
    list = {};
    foreach (candidates[k]) begin
      seen = 0;
      foreach (list[n]) if (list[n] == candidates[k]) seen = 1;
      if (!seen && candidates[k] >= 0 && candidates[k] < V) list.push_back(candidates[k]);
    end
  endfunction

  // Tile rows at both ends, at the seam of the ring (jA = T - 1, so jB wraps to 0) and just past it.
  function automatic void tile_rows(input int layer, input int i, input int origin, output int list [$]);
    int h = tile_h(layer), rows = V / h, d = origin / h, o = (i % 4) * h / 4, last = o > 0 ? rows : rows - 1;
    int candidates [$] = '{0, 1, rows / 2, rows - 2, rows - 1, rows, (2 * rows - 1 - d) % rows, (rows - d) % rows,
                           (rows - d) % rows + 1, (2 * rows - 2 - d) % rows};
    bit seen;
    list = {};
    foreach (candidates[k]) begin
      seen = 0;
      foreach (list[n]) if (list[n] == candidates[k]) seen = 1;
      if (!seen && candidates[k] >= 0 && candidates[k] <= last) list.push_back(candidates[k]);
    end
  endfunction

  task automatic directed(input int layer);
    int list [$], rows [$], h = tile_h(layer), buffer = 0, count = 0;
    int columns [$] = '{0, 1, 2, 3, 4, 6, 9, 13, 18, 47, tile_columns(layer) - 2, tile_columns(layer) - 1};
    origins(layer, list);
    foreach (list[n]) begin
      hold_ring(layer, 1, buffer, list[n]);
      foreach (columns[k]) begin
        tile_rows(layer, columns[k], list[n], rows);
        foreach (rows[r]) begin
          request(layer, buffer, columns[k], rows[r]);
          count++;
          drain("directed miss");
        end
      end
      // a miss of another buffer while the ring is held is plain
      request(layer, (buffer + 1) % 3, 5, 7);
      drain("plain miss beside the ring");
      buffer = (buffer + 1) % 3;
    end
    // no ring held: the same index is plain
    hold_ring(layer, 0, buffer, V / 2 + 1);
    request(layer, buffer, 6, 3);
    drain("plain miss without a ring");
    $display("%t %s: %0d directed misses", $time, LAYER_NAME[layer], count);
  endtask

  // All six channels at once, each layer on its own ring origin.
  task automatic crowded(input int rounds);
    int h, rows, o, i, j, origin;
    burst = 1;
    for (int round = 0; round < rounds; round++) begin
      for (int l = 0; l < NL; l++) begin
        h = tile_h(l);
        origin = $urandom % V;
        if (round % 4 == 0) origin = (origin / h) * h;
        hold_ring(l, 1, round % 3, origin);
      end
      for (int n = 0; n < 200; n++)
        for (int l = 0; l < NL; l++) begin
          h = tile_h(l);
          rows = V / h;
          i = $urandom % tile_columns(l);
          o = (i % 4) * h / 4;
          j = $urandom % (o > 0 ? rows + 1 : rows);
          request(l, $urandom % 4 == 0 ? (round + 1) % 3 : round % 3, i, j);
        end
      drain("crowded misses");
    end
    burst = 0;
    $display("%t crowded: %0d rounds", $time, rounds);
  endtask

  initial begin
    repeat (5) @(negedge clk_mem);
    mem_arst_n = 1;
    repeat (INIT_WAIT + 200) @(posedge clk_mem);

    for (int l = 0; l < NL; l++) directed(l);
    if (!QUICK) crowded(8);
    extra_reads();

    if (split_count == 0 || seam_count == 0) fail("cover", $sformatf("%0d split and %0d seam misses", split_count, seam_count));
    if (part_a.errors + part_b.errors != 0) fail("sdram", "timing violations in the parts");
    $display("%t %0d misses complete, %0d split, %0d across the seam, reads %0d + %0d", $time, completed,
             split_count, seam_count, read_count[0], read_count[1]);
    if (errors != 0) begin
      foreach (shown[kind]) $display("ERRORS %s: %0d", kind, shown[kind]);
      $display("FAIL tb_ring_map V %0d: %0d errors", V, errors);
      $fatal(1);
    end
    $display("PASS tb_ring_map V %0d", V);
    $finish;
  end

  initial begin
    #2s;
    $display("FAIL tb_ring_map: time-out");
    $fatal(1);
  end

endmodule
