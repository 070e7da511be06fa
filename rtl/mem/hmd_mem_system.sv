// Memory side: both SDRAM ports, the tiling writers and the frame buffers of the three stored layers.
module hmd_mem_system #(
  parameter int NUM_LAYERS       = 3,       // cache clients per part, stored layers from 0
  parameter int INIT_WAIT        = 24000,
  parameter int REFRESH_INTERVAL = 1800,
  parameter int CAPTURE_DELAY    = 4,
  parameter int ACTIVITY_TIMEOUT = 128
) (
  input  logic                                clk_mem,
  input  logic                                arst_mem_n,   // asynchronous source of the clk_mem reset
  input  logic                                clk_scene,
  input  logic                                rst_scene,

  // SCENE STREAM (clk_scene)
  input  logic                                pix_valid,
  input  logic                                pix_de,
  input  logic                                pix_hsync_n,
  input  logic                                pix_vsync_n,
  input  logic [23:0]                         pix_rgb,
  input  logic                                rx_locked,
  input  logic [9:0]                          test_vlines,   // quasi-static, taken by every source

  // SENSOR STREAM (clk_sensor, registered at the pins)
  input  logic                                clk_sensor,
  input  logic                                rst_sensor,
  input  logic                                sen_de,
  input  logic                                sen_hsync_n,
  input  logic                                sen_vsync_n,
  input  logic [7:0]                          sen_data,

  // SYMBOLOGY STREAM (clk_symbol, registered at the pins)
  input  logic                                clk_symbol,
  input  logic                                rst_symbol,
  input  logic                                sym_de,
  input  logic                                sym_hsync_n,
  input  logic                                sym_vsync_n,
  input  logic [3:0]                          sym_data,

  // CACHES, per part and layer (clk_mem)
  input  logic [1:0][NUM_LAYERS-1:0]          miss_valid,
  output logic [1:0][NUM_LAYERS-1:0]          miss_ready,
  input  logic [1:0][NUM_LAYERS-1:0][1:0]     miss_buffer,
  input  logic [1:0][NUM_LAYERS-1:0][7:0]     miss_i,
  input  logic [1:0][NUM_LAYERS-1:0][7:0]     miss_j,
  input  logic [1:0][NUM_LAYERS-1:0][10:0]    miss_slot,
  input  logic [1:0][NUM_LAYERS-1:0][1:0]     miss_epoch,
  output logic [1:0][NUM_LAYERS-1:0]          fill_valid,
  output logic [1:0][NUM_LAYERS-1:0][2:0]     fill_word,
  output logic [1:0][NUM_LAYERS-1:0][31:0]    fill_data,
  output logic [1:0][NUM_LAYERS-1:0][10:0]    fill_slot,
  output logic [1:0][NUM_LAYERS-1:0][1:0]     fill_epoch,
  output logic [1:0][NUM_LAYERS-1:0]          fill_last,

  // FRAME CONTROL (latch_req from clk_warp, the rest in clk_mem)
  input  logic                                latch_req,
  output logic                                latch_ack,
  output logic [2:0][1:0]                     latch_buffer,
  output logic [2:0]                          latch_live,

  // STATUS (clk_mem unless named)
  output logic                                scene_locked,
  output logic [2:0]                          layer_live,
  output logic                                ecc_corrected,
  output logic                                ecc_uncorrectable,
  output logic                                tmr_mismatch_mem,
  output logic                                tmr_mismatch_scene,
  output logic                                tmr_mismatch_sensor,
  output logic                                tmr_mismatch_symbol,

  // SDRAM A (part 0) and B (part 1). Each part's clock is clk_mem inverted,
  // sent by the top through an ODDRX1F with D0 = 0 and D1 = 1.
  output logic                                sda_cs_n,
  output logic                                sda_ras_n,
  output logic                                sda_cas_n,
  output logic                                sda_we_n,
  output logic [1:0]                          sda_ba,
  output logic [11:0]                         sda_a,
  output logic                                sda_dqm,
  output logic [31:0]                         sda_dq_o,
  output logic [31:0]                         sda_dq_oe,
  input  logic [31:0]                         sda_dq_i,
  output logic                                sdb_cs_n,
  output logic                                sdb_ras_n,
  output logic                                sdb_cas_n,
  output logic                                sdb_we_n,
  output logic [1:0]                          sdb_ba,
  output logic [11:0]                         sdb_a,
  output logic                                sdb_dqm,
  output logic [31:0]                         sdb_dq_o,
  output logic [31:0]                         sdb_dq_oe,
  input  logic [31:0]                         sdb_dq_i
);

  localparam logic [NUM_LAYERS-1:0][1:0] LAYER_ID = layer_ids();

  function automatic logic [NUM_LAYERS-1:0][1:0] layer_ids();
    logic [NUM_LAYERS-1:0][1:0] ids;
    for (int l = 0; l < NUM_LAYERS; l++) ids[l] = 2'(l);
    return ids;
  endfunction

  // WRITERS, one per stored layer
  logic [2:0]            frame_alloc, alloc_ok, frame_publish, frame_drop, input_lost;
  logic [2:0][1:0]       alloc_buffer, frame_buffer;
  logic [2:0]            frame_ring, frame_origin_valid, ring_ok, ring_valid;
  logic [2:0][9:0]       frame_origin, ring_origin;
  logic [2:0][1:0]       ring_buffer;
  logic [2:0]            writer_corrected, writer_uncorrectable, writer_mismatch;
  logic [1:0][2:0]       wr_req_valid, wr_req_ready, wr_urgent, wr_done;
  logic [1:0][2:0][18:0] wr_req_addr;
  logic [1:0][2:0]       wr_word;
  logic [1:0][2:0][31:0] wr_data;
  logic [2:0][1:0]       layer_req_valid, layer_req_ready, layer_urgent, layer_done;
  logic [2:0][1:0][18:0] layer_req_addr;
  logic [2:0][1:0][31:0] layer_data;

  hmd_layer_writer #(.LAYER(0), .ACTIVITY_TIMEOUT(ACTIVITY_TIMEOUT)) u_scene_writer (
    .clk_source(clk_scene), .rst_source(rst_scene), .clk_mem, .arst_mem_n,
    .pix_valid, .pix_de, .pix_hsync_n, .pix_vsync_n, .pix_data(pix_rgb), .rx_locked, .test_vlines,
    .frame_alloc(frame_alloc[0]), .frame_buffer(frame_buffer[0]), .alloc_ok(alloc_ok[0]),
    .alloc_buffer(alloc_buffer[0]), .frame_ring(frame_ring[0]), .frame_origin_valid(frame_origin_valid[0]),
    .frame_origin(frame_origin[0]), .ring_ok(ring_ok[0]),
    .frame_publish(frame_publish[0]), .frame_drop(frame_drop[0]), .input_lost(input_lost[0]), .locked(scene_locked),
    .wr_req_valid(layer_req_valid[0]), .wr_req_ready(layer_req_ready[0]), .wr_req_addr(layer_req_addr[0]),
    .wr_urgent(layer_urgent[0]), .wr_word, .wr_data(layer_data[0]), .wr_done(layer_done[0]),
    .ecc_corrected(writer_corrected[0]), .ecc_uncorrectable(writer_uncorrectable[0]),
    .mismatch_source(tmr_mismatch_scene), .mismatch_mem(writer_mismatch[0])
  );

  hmd_layer_writer #(.LAYER(1), .ACTIVITY_TIMEOUT(ACTIVITY_TIMEOUT)) u_sensor_writer (
    .clk_source(clk_sensor), .rst_source(rst_sensor), .clk_mem, .arst_mem_n,
    .pix_valid(1'b1), .pix_de(sen_de), .pix_hsync_n(sen_hsync_n), .pix_vsync_n(sen_vsync_n),
    .pix_data({16'd0, sen_data}), .rx_locked(1'b1), .test_vlines,
    .frame_alloc(frame_alloc[1]), .frame_buffer(frame_buffer[1]), .alloc_ok(alloc_ok[1]),
    .alloc_buffer(alloc_buffer[1]), .frame_ring(frame_ring[1]), .frame_origin_valid(frame_origin_valid[1]),
    .frame_origin(frame_origin[1]), .ring_ok(ring_ok[1]),
    .frame_publish(frame_publish[1]), .frame_drop(frame_drop[1]), .input_lost(input_lost[1]), .locked(),
    .wr_req_valid(layer_req_valid[1]), .wr_req_ready(layer_req_ready[1]), .wr_req_addr(layer_req_addr[1]),
    .wr_urgent(layer_urgent[1]), .wr_word, .wr_data(layer_data[1]), .wr_done(layer_done[1]),
    .ecc_corrected(writer_corrected[1]), .ecc_uncorrectable(writer_uncorrectable[1]),
    .mismatch_source(tmr_mismatch_sensor), .mismatch_mem(writer_mismatch[1])
  );

  hmd_layer_writer #(.LAYER(2), .ACTIVITY_TIMEOUT(ACTIVITY_TIMEOUT)) u_symbol_writer (
    .clk_source(clk_symbol), .rst_source(rst_symbol), .clk_mem, .arst_mem_n,
    .pix_valid(1'b1), .pix_de(sym_de), .pix_hsync_n(sym_hsync_n), .pix_vsync_n(sym_vsync_n),
    .pix_data({20'd0, sym_data}), .rx_locked(1'b1), .test_vlines,
    .frame_alloc(frame_alloc[2]), .frame_buffer(frame_buffer[2]), .alloc_ok(alloc_ok[2]),
    .alloc_buffer(alloc_buffer[2]), .frame_ring(frame_ring[2]), .frame_origin_valid(frame_origin_valid[2]),
    .frame_origin(frame_origin[2]), .ring_ok(ring_ok[2]),
    .frame_publish(frame_publish[2]), .frame_drop(frame_drop[2]), .input_lost(input_lost[2]), .locked(),
    .wr_req_valid(layer_req_valid[2]), .wr_req_ready(layer_req_ready[2]), .wr_req_addr(layer_req_addr[2]),
    .wr_urgent(layer_urgent[2]), .wr_word, .wr_data(layer_data[2]), .wr_done(layer_done[2]),
    .ecc_corrected(writer_corrected[2]), .ecc_uncorrectable(writer_uncorrectable[2]),
    .mismatch_source(tmr_mismatch_symbol), .mismatch_mem(writer_mismatch[2])
  );

  // Events of two writers in one clock are counted once.
  assign ecc_corrected     = writer_corrected != '0;
  assign ecc_uncorrectable = writer_uncorrectable != '0;

  // writer channels regrouped per part
  always_comb
    for (int part = 0; part < 2; part++)
      for (int layer = 0; layer < 3; layer++) begin
        wr_req_valid[part][layer]       = layer_req_valid[layer][part];
        wr_req_addr[part][layer]        = layer_req_addr[layer][part];
        wr_urgent[part][layer]          = layer_urgent[layer][part];
        wr_data[part][layer]            = layer_data[layer][part];
        layer_req_ready[layer][part]    = wr_req_ready[part][layer];
        layer_done[layer][part]         = wr_done[part][layer];
      end

  // FRAME BUFFERS AND LATCH HANDSHAKE
  logic       rst_buffers, latch_req_mem, latch, handshake_mismatch;
  logic [2:0] buffers_mismatch;
  logic [4:0] sync_mismatch;      // reset and level chains apart

  hmd_reset_sync u_rst_buffers (
    .clk(clk_mem), .arst_n(arst_mem_n), .rst(rst_buffers), .mismatch(sync_mismatch[0])
  );

  hmd_sync2_tmr u_sync_latch (.clk(clk_mem), .d(latch_req), .q(latch_req_mem), .mismatch(sync_mismatch[1]));

  typedef struct packed {
    logic ack;
    logic answering;
  } handshake_t;

  handshake_t h, h_next;

  // The answer toggles one clock after the latched values settle.
  always_comb begin
    h_next = h;
    latch  = 1'b0;
    if (h.answering) begin
      h_next.ack       = !h.ack;
      h_next.answering = 1'b0;
    end else if (latch_req_mem != h.ack) begin
      latch            = 1'b1;
      h_next.answering = 1'b1;
    end
  end

  hmd_tmr_reg #(.W($bits(handshake_t))) u_handshake (
    .clk(clk_mem), .rst(rst_buffers), .en(1'b1), .d(h_next), .q(h), .mismatch(handshake_mismatch)
  );

  assign latch_ack = h.ack;

  // Both eyes take one latch answer, so every layer is latched in the same clock.
  for (genvar layer = 0; layer < 3; layer++) begin : g_buffers
    hmd_frame_buffers u_buffers (
      .clk(clk_mem), .rst(rst_buffers),
      .frame_alloc(frame_alloc[layer]), .frame_buffer(frame_buffer[layer]), .alloc_ok(alloc_ok[layer]),
      .alloc_buffer(alloc_buffer[layer]), .frame_publish(frame_publish[layer]), .frame_drop(frame_drop[layer]),
      .input_lost(input_lost[layer]), .frame_ring(frame_ring[layer]),
      .frame_origin_valid(frame_origin_valid[layer]), .frame_origin(frame_origin[layer]), .ring_ok(ring_ok[layer]),
      .ring_valid(ring_valid[layer]), .ring_buffer(ring_buffer[layer]), .ring_origin(ring_origin[layer]),
      .latch, .latch_buffer(latch_buffer[layer]), .latch_live(latch_live[layer]),
      .live(layer_live[layer]), .mismatch(buffers_mismatch[layer])
    );
  end

  // RING MAP
  // A miss on a ring buffer is mapped to the ring layout before a port takes it. Ring tiles lie in
  // the part of their column, so a miss may go to the other part than the cache asked. When the
  // origin is not a multiple of h the linear tile lies in two ring tiles, read one after the
  // other, and their words are returned in linear order. The cache's miss is taken with the first
  // read, because the cache may withdraw a miss it offers, and the second is sent from a copy.
  // Each port serves one cache channel of a layer at a time and each channel reads from one port
  // at a time, switching only when the reads in flight are back, so fills need no reordering and
  // never meet.
  logic [7:0]                         vrows;        // V / 4, quasi-static
  logic [1:0][NUM_LAYERS-1:0]         port_miss_valid, port_miss_ready, port_fill_valid, port_fill_last;
  logic [1:0][NUM_LAYERS-1:0][1:0]    port_miss_buffer, port_miss_epoch, port_fill_epoch;
  logic [1:0][NUM_LAYERS-1:0][7:0]    port_miss_i, port_miss_j;
  logic [1:0][NUM_LAYERS-1:0][10:0]   port_miss_slot, port_fill_slot;
  logic [1:0][NUM_LAYERS-1:0][2:0]    port_fill_word;
  logic [1:0][NUM_LAYERS-1:0][31:0]   port_fill_data;
  logic [NUM_LAYERS-1:0]              map_mismatch;

  hmd_sync2_tmr #(.W(8)) u_sync_rows (
    .clk(clk_mem), .d(test_vlines[9:2]), .q(vrows), .mismatch(sync_mismatch[2])
  );

  for (genvar layer = 0; layer < NUM_LAYERS; layer++) begin : g_map
    localparam int L  = int'(LAYER_ID[layer]);
    localparam int H  = hmd_mem_pkg::tile_height(L);
    localparam int HB = $clog2(H);

    typedef struct packed {
      logic [1:0]          src;          // cache channel that each port serves
      logic [1:0][4:0]     out;          // reads in flight per port
      logic [1:0][HB-1:0]  q;            // row offset of a port's reads in flight, 0 when not split
      logic [1:0]          second;       // the port's next tile is the second read of a pair
      logic [1:0]          first_taken;  // per channel, the first read of its pair is taken, the second is due
    } map_t;

    // The second read of a pair, held from the first read's take until its own (data).
    typedef struct packed {
      logic        target;
      logic [1:0]  buffer;
      logic [7:0]  i;
      logic [7:0]  j;
      logic [10:0] slot;
      logic [1:0]  epoch;
    } second_t;

    second_t second_read [2];

    localparam map_t MAP_RESET = '{src: 2'b10, default: '0};

    map_t m, m_next;

    logic [7:0]         tile_rows, d;
    logic [HB-1:0]      q [2];
    logic [1:0]         ring, split, target, allowed, take, fill_end, sel, valid;
    logic [1:0][1:0]    want;            // want[port][channel]
    logic [7:0]         j_a [2], j_b [2];

    assign tile_rows = (H == 8) ? {1'b0, vrows[7:1]} : vrows;
    assign d         = 8'(ring_origin[L] >> HB);

    // REQUESTS
    for (genvar c = 0; c < 2; c++) begin : g_channel
      logic [8:0] j_sum;
      logic       other_busy, yield;

      assign ring[c]   = ring_valid[L] && miss_buffer[c][layer] == ring_buffer[L];
      assign split[c]  = ring[c] && ring_origin[L][HB-1:0] != '0;
      assign valid[c]  = miss_valid[c][layer] || m.first_taken[c];
      assign q[c]      = m.first_taken[c] ? m.q[second_read[c].target] : ring[c] ? ring_origin[L][HB-1:0] : '0;
      assign target[c] = m.first_taken[c] ? second_read[c].target :
                         ring[c] ? miss_i[c][layer][0] ^ miss_i[c][layer][2] : 1'(c);
      assign j_sum     = 9'(miss_j[c][layer]) + (ring[c] ? 9'(d) : 9'd0);
      assign j_a[c]    = (ring[c] && j_sum >= 9'(tile_rows)) ? 8'(j_sum - 9'(tile_rows)) : 8'(j_sum);
      assign j_b[c]    = (j_a[c] + 8'd1 == tile_rows) ? 8'd0 : j_a[c] + 8'd1;

      // A channel stops adding to a port that the other channel waits for, outside a pair.
      assign other_busy = m.out[!target[c]] != '0 && m.src[!target[c]] == 1'(c);
      assign yield      = valid[!c] && target[!c] == target[c] && m.src[target[c]] == 1'(c) &&
                          !m.first_taken[c];
      assign allowed[c] = valid[c] && !other_busy &&
                          (m.out[target[c]] == '0 ||
                           (m.src[target[c]] == 1'(c) && m.q[target[c]] == q[c] && !yield));
    end

    for (genvar x = 0; x < 2; x++) begin : g_port
      for (genvar c = 0; c < 2; c++) begin : g_want
        assign want[x][c] = allowed[c] && target[c] == 1'(x);
      end

      // Both channels are let in only onto an idle port, and then the one not served last goes first.
      assign sel[x] = (want[x][0] && want[x][1]) ? !m.src[x] : want[x][1];

      assign port_miss_valid[x][layer]  = want[x] != '0;
      always_comb
        if (m.first_taken[sel[x]]) begin
          port_miss_buffer[x][layer] = second_read[sel[x]].buffer;
          port_miss_i[x][layer]      = second_read[sel[x]].i;
          port_miss_j[x][layer]      = second_read[sel[x]].j;
          port_miss_slot[x][layer]   = second_read[sel[x]].slot;
          port_miss_epoch[x][layer]  = second_read[sel[x]].epoch;
        end else begin
          port_miss_buffer[x][layer] = miss_buffer[sel[x]][layer];
          port_miss_i[x][layer]      = miss_i[sel[x]][layer];
          port_miss_j[x][layer]      = j_a[sel[x]];
          port_miss_slot[x][layer]   = miss_slot[sel[x]][layer];
          port_miss_epoch[x][layer]  = miss_epoch[sel[x]][layer];
        end
      assign take[x]     = port_miss_valid[x][layer] && port_miss_ready[x][layer];
      assign fill_end[x] = port_fill_valid[x][layer] && port_fill_last[x][layer];
    end

    for (genvar c = 0; c < 2; c++) begin : g_ready
      assign miss_ready[c][layer] = port_miss_ready[target[c]][layer] && want[target[c]][c] &&
                                    sel[target[c]] == 1'(c) && !m.first_taken[c];

      always_ff @(posedge clk_mem)
        if (miss_ready[c][layer] && miss_valid[c][layer] && split[c])
          second_read[c] <= '{target: target[c], buffer: miss_buffer[c][layer], i: miss_i[c][layer], j: j_b[c],
                              slot: miss_slot[c][layer], epoch: miss_epoch[c][layer]};
    end

    always_comb begin
      m_next = m;
      for (int x = 0; x < 2; x++) begin
        if (take[x]) begin
          m_next.src[x] = sel[x];
          m_next.q[x]   = q[sel[x]];
          if (m.first_taken[sel[x]]) m_next.first_taken[sel[x]] = 1'b0;
          else if (split[sel[x]])    m_next.first_taken[sel[x]] = 1'b1;
        end
        if (take[x] != fill_end[x]) m_next.out[x] = take[x] ? m.out[x] + 1'b1 : m.out[x] - 1'b1;
        if (fill_end[x] && m.q[x] != '0) m_next.second[x] = !m.second[x];
      end
    end

    hmd_tmr_reg #(.W($bits(map_t)), .INIT(MAP_RESET)) u_map (
      .clk(clk_mem), .rst(rst_buffers), .en(1'b1), .d(m_next), .q(m), .mismatch(map_mismatch[layer])
    );

    // FILLS
    // Words of the first read from row q on come first, then the second read's rows above q.
    for (genvar c = 0; c < 2; c++) begin : g_fill
      logic       x;
      logic [3:0] words, word;
      logic       mine;

      assign x     = (m.src[1] == 1'(c) && m.out[1] != '0) ? 1'b1 :
                     (m.src[0] == 1'(c) && m.out[0] != '0) ? 1'b0 : 1'(c);
      assign mine  = port_fill_valid[x][layer] && m.src[x] == 1'(c);
      assign words = 4'(m.q[x]) * 4'(8 / H);
      assign word  = m.second[x] ? 4'(port_fill_word[x][layer]) + 4'd8 - words
                                 : 4'(port_fill_word[x][layer]) - words;

      always_comb begin
        fill_data[c][layer]  = port_fill_data[x][layer];
        fill_slot[c][layer]  = port_fill_slot[x][layer];
        fill_epoch[c][layer] = port_fill_epoch[x][layer];
        if (m.q[x] == '0) begin
          fill_valid[c][layer] = mine;
          fill_word[c][layer]  = port_fill_word[x][layer];
          fill_last[c][layer]  = port_fill_last[x][layer];
        end else begin
          fill_valid[c][layer] = mine && (m.second[x] ? 4'(port_fill_word[x][layer]) < words
                                                       : 4'(port_fill_word[x][layer]) >= words);
          fill_word[c][layer]  = word[2:0];
          fill_last[c][layer]  = m.second[x] && 4'(port_fill_word[x][layer]) == words - 4'd1;
        end
      end
    end

`ifndef SYNTHESIS
    // A channel's fills come from one port.
    always_ff @(posedge clk_mem)
      if (!rst_buffers)
        assert (!(m.out[0] != '0 && m.out[1] != '0 && m.src[0] == m.src[1]))
          else $error("hmd_mem_system: layer %0d channel reads from both ports", layer);
`endif
  end

  // PORTS
  logic [1:0] rst_port, port_mismatch;

  hmd_reset_sync u_rst_port_a (
    .clk(clk_mem), .arst_n(arst_mem_n), .rst(rst_port[0]), .mismatch(sync_mismatch[3])
  );
  hmd_reset_sync u_rst_port_b (
    .clk(clk_mem), .arst_n(arst_mem_n), .rst(rst_port[1]), .mismatch(sync_mismatch[4])
  );

  hmd_sdram_port #(
    .NUM_LAYERS(NUM_LAYERS), .NUM_WRITERS(3), .LAYER_ID(LAYER_ID), .INIT_WAIT(INIT_WAIT),
    .REFRESH_INTERVAL(REFRESH_INTERVAL), .CAPTURE_DELAY(CAPTURE_DELAY)
  ) u_port_a (
    .clk(clk_mem), .rst(rst_port[0]), .init_done(), .mismatch(port_mismatch[0]),
    .wr_req_valid(wr_req_valid[0]), .wr_req_ready(wr_req_ready[0]), .wr_req_addr(wr_req_addr[0]),
    .wr_urgent(wr_urgent[0]), .wr_take(), .wr_word(wr_word[0]), .wr_data(wr_data[0]), .wr_done(wr_done[0]),
    .miss_valid(port_miss_valid[0]), .miss_ready(port_miss_ready[0]), .miss_buffer(port_miss_buffer[0]),
    .miss_i(port_miss_i[0]), .miss_j(port_miss_j[0]), .miss_slot(port_miss_slot[0]),
    .miss_epoch(port_miss_epoch[0]), .fill_valid(port_fill_valid[0]), .fill_word(port_fill_word[0]),
    .fill_data(port_fill_data[0]), .fill_slot(port_fill_slot[0]), .fill_epoch(port_fill_epoch[0]),
    .fill_last(port_fill_last[0]),
    .sd_cs_n(sda_cs_n), .sd_ras_n(sda_ras_n), .sd_cas_n(sda_cas_n), .sd_we_n(sda_we_n), .sd_ba(sda_ba),
    .sd_a(sda_a), .sd_dqm(sda_dqm), .sd_dq_o(sda_dq_o), .sd_dq_oe(sda_dq_oe), .sd_dq_i(sda_dq_i)
  );

  hmd_sdram_port #(
    .NUM_LAYERS(NUM_LAYERS), .NUM_WRITERS(3), .LAYER_ID(LAYER_ID), .INIT_WAIT(INIT_WAIT),
    .REFRESH_INTERVAL(REFRESH_INTERVAL), .CAPTURE_DELAY(CAPTURE_DELAY)
  ) u_port_b (
    .clk(clk_mem), .rst(rst_port[1]), .init_done(), .mismatch(port_mismatch[1]),
    .wr_req_valid(wr_req_valid[1]), .wr_req_ready(wr_req_ready[1]), .wr_req_addr(wr_req_addr[1]),
    .wr_urgent(wr_urgent[1]), .wr_take(), .wr_word(wr_word[1]), .wr_data(wr_data[1]), .wr_done(wr_done[1]),
    .miss_valid(port_miss_valid[1]), .miss_ready(port_miss_ready[1]), .miss_buffer(port_miss_buffer[1]),
    .miss_i(port_miss_i[1]), .miss_j(port_miss_j[1]), .miss_slot(port_miss_slot[1]),
    .miss_epoch(port_miss_epoch[1]), .fill_valid(port_fill_valid[1]), .fill_word(port_fill_word[1]),
    .fill_data(port_fill_data[1]), .fill_slot(port_fill_slot[1]), .fill_epoch(port_fill_epoch[1]),
    .fill_last(port_fill_last[1]),
    .sd_cs_n(sdb_cs_n), .sd_ras_n(sdb_ras_n), .sd_cas_n(sdb_cas_n), .sd_we_n(sdb_we_n), .sd_ba(sdb_ba),
    .sd_a(sdb_a), .sd_dqm(sdb_dqm), .sd_dq_o(sdb_dq_o), .sd_dq_oe(sdb_dq_oe), .sd_dq_i(sdb_dq_i)
  );

  assign tmr_mismatch_mem = (writer_mismatch != '0) || (buffers_mismatch != '0) || handshake_mismatch ||
                            (port_mismatch != '0) || (map_mismatch != '0) || (sync_mismatch != '0);

endmodule
