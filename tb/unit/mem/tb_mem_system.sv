// Unit test of the memory side: scene frames into both parts, read back through fills, loss and resets.
`timescale 1ps / 1ps
module tb_mem_system #(
  parameter int INIT_WAIT = 24000
);

  import hmd_pkg::*;

  // +vlines=N sets TEST_VLINES, +quick runs the normal frames only, +corrupt_expect
  // spoils the expected texels to see the read-back check fail
  int V = 16;
  bit QUICK = 0;
  bit CORRUPT = 0;

  initial begin
    void'($value$plusargs("vlines=%d", V));
    QUICK = $test$plusargs("quick");
    CORRUPT = $test$plusargs("corrupt_expect");
  end

  // CLOCKS
  logic clk_mem = 0, clk_scene = 0, clk_warp = 0;
  logic scene_run = 1;
  logic rst_scene = 1, mem_arst_n = 1, rst_mem;

  // The memory reset is driven as at the top, an asynchronous source with a domain synchronizer
  // beside the unit's own ones. The source falls after time zero so the chains see an edge.
  initial #1 mem_arst_n = 0;

  hmd_reset_sync u_mem_reset (.clk(clk_mem), .arst_n(mem_arst_n), .rst(rst_mem));

  always #4166 clk_mem = ~clk_mem;
  always #7692 if (scene_run) clk_scene = ~clk_scene;
  always #5555 clk_warp = ~clk_warp;

  // DUT
  logic                   pix_valid = 0, pix_de = 0, pix_hsync_n = 1, pix_vsync_n = 1, rx_locked = 0;
  logic [23:0]            pix_rgb = '0;
  logic [1:0][0:0]        miss_valid, miss_ready, fill_valid, fill_last;
  logic [1:0][0:0][1:0]   miss_buffer, miss_epoch, fill_epoch;
  logic [1:0][0:0][7:0]   miss_i, miss_j;
  logic [1:0][0:0][10:0]  miss_slot, fill_slot;
  logic [1:0][0:0][2:0]   fill_word;
  logic [1:0][0:0][31:0]  fill_data;
  logic                   latch_req = 0, latch_ack;
  logic [2:0][1:0]        latch_buffer;
  logic [2:0]             latch_live, layer_live;
  logic                   scene_locked, ecc_corrected, ecc_uncorrectable, mismatch_mem, mismatch_scene;

  logic [1:0]             cs_n, ras_n, cas_n, we_n, dqm, drive_en;
  logic [1:0][1:0]        ba;
  logic [1:0][11:0]       a;
  logic [1:0][31:0]       dq_o, dq_oe, dq_i, drive;

  hmd_mem_system #(.NUM_LAYERS(1), .INIT_WAIT(INIT_WAIT)) dut (
    .clk_mem, .arst_mem_n(mem_arst_n), .clk_scene, .rst_scene,
    .pix_valid, .pix_de, .pix_hsync_n, .pix_vsync_n, .pix_rgb, .rx_locked, .test_vlines(10'(V)),
    .miss_valid, .miss_ready, .miss_buffer, .miss_i, .miss_j, .miss_slot, .miss_epoch,
    .fill_valid, .fill_word, .fill_data, .fill_slot, .fill_epoch, .fill_last,
    .latch_req, .latch_ack, .latch_buffer, .latch_live,
    .scene_locked, .layer_live, .ecc_corrected, .ecc_uncorrectable,
    .tmr_mismatch_mem(mismatch_mem), .tmr_mismatch_scene(mismatch_scene),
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

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) $display("%t ERROR %s", $time, what);
  endtask

  // SCENE SOURCE
  function automatic logic [15:0] texel(input int frame, input int x, input int y);
    logic [4:0] r5 = 5'(frame);
    logic [5:0] g6 = 6'(x + 5 * y + 3 * frame);
    logic [4:0] b5 = 5'((x >> 3) ^ y ^ frame);
    return {r5, g6, b5};
  endfunction

  int  src_frame = 0, src_h = 0, src_v = 0;
  int  short_frame = -1, short_line = 0, short_count = 0;

  always @(posedge clk_scene) begin
    logic [15:0] t;
    logic        short_line_now;
    short_line_now = src_frame == short_frame && src_v >= short_line && src_v < short_line + short_count;
    pix_valid   <= 1'b1;
    pix_de      <= src_v < V && src_h < (short_line_now ? H_ACTIVE - 4 : H_ACTIVE);
    pix_hsync_n <= !(src_h >= H_ACTIVE + H_FRONT && src_h < H_ACTIVE + H_FRONT + H_SYNC);
    pix_vsync_n <= !(src_v >= V + V_FRONT && src_v < V + V_FRONT + V_SYNC);
    t = texel(src_frame, src_h, src_v);
    pix_rgb     <= {t[15:11], 3'b101, t[10:5], 2'b10, t[4:0], 3'b011};
    if (src_h == H_TOTAL - 1) begin
      src_h <= 0;
      if (src_v == V + V_BLANK - 1) begin
        src_v <= 0;
        src_frame <= src_frame + 1;
      end else src_v <= src_v + 1;
    end else src_h <= src_h + 1;
  end

  // PUBLISH TRACKING
  int buffer_frame [3] = '{-1, -1, -1};
  int newest_ready = -1;
  int publishes = 0, drops = 0;

  always @(posedge clk_mem) begin
    if (dut.frame_publish) begin
      for (int b = 0; b < 3; b++)
        if (dut.u_scene_buffers.s.state[b] == 2'd1) begin
          buffer_frame[b] = src_frame;
          newest_ready = b;
        end
      publishes++;
    end
    if (dut.frame_drop) drops++;
    for (int q = 0; q < 2; q++)
      if (dut.u_scene_writer.u_tiler.s.pending[q].held !=
          dut.u_scene_writer.u_tiler.s.pending[q].wptr - dut.u_scene_writer.u_tiler.s.pending[q].dptr ||
          dut.u_scene_writer.u_tiler.s.pending[q].ready !=
          dut.u_scene_writer.u_tiler.s.pending[q].cptr - dut.u_scene_writer.u_tiler.s.pending[q].iptr)
        fail($sformatf("tile queue %0d levels disagree with its pointers", q));
    if (mismatch_mem || mismatch_scene) fail("TMR mismatch without an injected fault");
    if (ecc_uncorrectable) fail("uncorrectable staging word");
  end

  // FRAME CONTROL FROM THE WARP SIDE
  logic [1:0] ack_sync = '0;
  always @(posedge clk_warp) ack_sync <= {ack_sync[0], latch_ack};

  int latched_buffer = -1, latched_frame = -1;
  bit latched_live;

  task automatic do_latch();
    int expect_buffer;
    @(posedge clk_warp);
    expect_buffer = newest_ready >= 0 ? newest_ready : latched_buffer;
    latch_req <= !latch_req;
    @(posedge clk_warp);
    while (ack_sync[1] != latch_req) @(posedge clk_warp);
    latched_live   = latch_live[0];
    latched_buffer = latch_buffer[0];
    if (expect_buffer >= 0 && latched_buffer != expect_buffer)
      fail($sformatf("latched buffer %0d, newest ready %0d", latched_buffer, expect_buffer));
    latched_frame = latched_buffer >= 0 ? buffer_frame[latched_buffer] : -1;
    newest_ready  = -1;
    $display("%t latch: buffer %0d, frame %0d, live %0d", $time, latched_buffer, latched_frame, latched_live);
  endtask

  // CACHE SIDE: read every tile of the latched buffer through fills
  typedef struct {
    logic [7:0] i;
    logic [7:0] j;
    int         frame;
  } tile_t;

  tile_t read_queue [2][$];
  tile_t expected   [2][$];
  int    fill_count [2] = '{0, 0};
  int    tiles_read = 0;
  int    miss_slot_next [2] = '{0, 0};

  function automatic logic [31:0] tile_word(input tile_t t, input int w);
    logic [15:0] e [2];
    int o = t.i % 4;
    for (int h = 0; h < 2; h++) begin
      int n = 2 * w + h;
      int y = 4 * t.j - o + n / 4;
      int x = 4 * t.i + n % 4;
      e[h] = (y >= 0 && y < V) ? texel(t.frame, x, y) : 16'h0;
    end
    return {e[1], e[0] ^ 16'(CORRUPT)};
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_cache
    always @(posedge clk_mem) begin
      if (rst_mem) begin
        miss_valid[p] <= miss_valid[p];
      end else if (miss_valid[p] && miss_ready[p]) begin
        expected[p].push_back(read_queue[p].pop_front());
        miss_valid[p] <= 1'b0;
      end else if (!miss_valid[p] && read_queue[p].size() > 0 && ($urandom % 2) == 0) begin
        miss_valid[p]     <= 1'b1;
        miss_buffer[p][0] <= 2'(latched_buffer);
        miss_i[p][0]      <= read_queue[p][0].i;
        miss_j[p][0]      <= read_queue[p][0].j;
        miss_slot[p][0]   <= 11'(miss_slot_next[p]);
        miss_epoch[p][0]  <= 2'd1;
        miss_slot_next[p] <= miss_slot_next[p] + 1;
      end

      if (fill_valid[p]) begin
        if (expected[p].size() == 0) fail($sformatf("part %0d fill with nothing requested", p));
        else begin
          automatic tile_t t = expected[p][0];
          automatic logic [31:0] want = tile_word(t, fill_count[p]);
          if (fill_word[p][0] != 3'(fill_count[p])) fail("fill word out of order");
          if (t.frame >= 0 && fill_data[p][0] !== want)
            fail($sformatf("part %0d tile (%0d,%0d) frame %0d word %0d: %h, expected %h",
                           p, t.i, t.j, t.frame, fill_count[p], fill_data[p][0], want));
          if (fill_count[p] == 7) begin
            fill_count[p] = 0;
            void'(expected[p].pop_front());
            tiles_read++;
          end else fill_count[p]++;
        end
      end
    end
  end

  initial miss_valid = '0;

  task automatic read_back();
    int first_read = tiles_read, count = 0, c = 0;
    if (!latched_live || latched_frame < 0) return;
    for (int j = 0; j <= 192; j++)
      for (int i = 0; i < 256; i++) begin
        automatic int o = i % 4;
        if (4 * j - o <= V - 1 && 4 * j - o + 3 >= 0) begin
          automatic tile_t t = '{i: 8'(i), j: 8'(j), frame: latched_frame};
          read_queue[hmd_mem_pkg::tile_part(8'(i), 8'(j))].push_back(t);
          count++;
        end
      end
    while (c < 200000 && (read_queue[0].size() + read_queue[1].size() + expected[0].size() + expected[1].size()) != 0) begin
      @(posedge clk_mem);
      c++;
    end
    if (c == 200000) fail("read-back did not finish");
    $display("%t read back %0d tiles of frame %0d", $time, tiles_read - first_read, latched_frame);
  endtask

  // SEQUENCE
  task automatic wait_frames(input int count);
    int target = src_frame + count;
    while (src_frame < target) @(posedge clk_scene);
  endtask

  task automatic wait_line(input int line);
    while (!(src_v == line && src_h == 0)) @(posedge clk_scene);
  endtask

  task automatic expect_live(input bit want, input string when);
    do_latch();
    if (latched_live != want) fail($sformatf("%s: layer live %0d, expected %0d", when, latched_live, want));
  endtask

  int publishes_before;
  longint relock_time;

  initial begin
    repeat (5) @(negedge clk_mem);
    mem_arst_n = 1;
    rst_scene = 0;
    rx_locked = 1;

    // normal frames, latched and read back while the next ones are written
    wait_frames(3);
    expect_live(1, "after three frames");
    read_back();
    wait_frames(2);
    expect_live(1, "two frames later");
    read_back();

    if (QUICK) begin
      report_and_finish();
    end

    // one short line drops that frame only
    publishes_before = publishes;
    short_frame = src_frame + 1;
    short_line = 5;
    short_count = 1;
    wait_frames(2);
    if (publishes - publishes_before != 1) fail($sformatf("%0d publishes over a frame with one bad line", publishes - publishes_before));
    if (dut.input_lost) fail("one bad line lost the input");
    expect_live(1, "after one bad line");
    if (latched_frame != short_frame - 1) fail("the frame before the bad one was not the newest");
    read_back();

    // two short lines lose the input until a whole frame is written again
    short_frame = src_frame + 1;
    short_line = 7;
    short_count = 2;
    wait_frames(1);
    wait_line(12);
    if (!dut.input_lost) fail("two bad lines did not lose the input");
    expect_live(0, "after two bad lines");
    wait_frames(3);
    expect_live(1, "after the return from bad lines");
    read_back();

    // lock lost for a few lines
    wait_line(4);
    rx_locked = 0;
    wait_line(10);
    rx_locked = 1;
    relock_time = $time;
    publishes_before = publishes;
    expect_live(0, "after lock loss");
    wait (publishes > publishes_before);
    $display("%t first publish %0.1f source lines after relock at line 10", $time,
             real'($time - relock_time) / (2.0 * 7692.0 * H_TOTAL));
    wait_frames(1);
    expect_live(1, "after relock");
    read_back();

    // scene clock stopped for 50 us in mid frame
    wait_line(6);
    publishes_before = publishes;
    scene_run = 0;
    #50us;
    if (!dut.input_lost) fail("stopped clock not detected");
    for (int b = 0; b < 3; b++) if (dut.u_scene_buffers.s.state[b] == 2'd1) fail("buffer still being written after clock loss");
    expect_live(0, "clock stopped");
    scene_run = 1;
    wait_frames(3);
    expect_live(1, "after the clock returned");
    read_back();

    // scene reset alone in mid frame
    wait_line(9);
    rst_scene = 1;
    #1us;
    rst_scene = 0;
    wait_frames(3);
    expect_live(1, "after a scene reset");
    read_back();

    // memory reset alone while tiles are written and read, then a miss at its first clock
    wait_line(V - 2);
    for (int k = 0; k < 400; k++)
      read_queue[hmd_mem_pkg::tile_part(8'(k % 256), 8'(k / 256))].push_back('{i: 8'(k % 256), j: 8'(k / 256), frame: latched_frame});
    repeat (300) @(negedge clk_mem);
    mem_arst_n = 0;
    repeat (10) @(negedge clk_mem);
    if (miss_ready != '0) fail("miss accepted during the memory reset");
    for (int p = 0; p < 2; p++) begin
      read_queue[p].delete();
      expected[p].delete();
      fill_count[p] = 0;
    end
    newest_ready   = -1;
    latched_buffer = -1;
    // the reset abandoned every buffer, so this fill is checked for order only
    read_queue[0].push_back('{i: 8'd0, j: 8'd0, frame: -1});
    miss_valid       = 2'b01;
    miss_buffer[0]   = '0;
    miss_i[0]        = '0;
    miss_j[0]        = '0;
    miss_slot[0]     = '0;
    mem_arst_n = 1;
    wait (!rst_mem);
    @(posedge clk_mem);
    #1;
    if (expected[0].size() != 1) fail("miss not taken at the first clock after the memory reset");
    wait_frames(3);
    expect_live(1, "after a memory reset");
    read_back();

    report_and_finish();
  end

  task automatic report_and_finish();
    if (part_a.errors != 0 || part_b.errors != 0) fail($sformatf("SDRAM timing: %0d and %0d violations", part_a.errors, part_b.errors));
    $display("publishes %0d, drops %0d, tiles read %0d, SDRAM A %0d/%0d/%0d and B %0d/%0d/%0d ACT/WRITE/REF",
             publishes, drops, tiles_read, part_a.count_act, part_a.count_write, part_a.count_refresh,
             part_b.count_act, part_b.count_write, part_b.count_refresh);
    if (errors != 0) begin
      $display("FAIL tb_mem_system: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_mem_system");
    $finish;
  endtask

  initial begin
    #400ms;
    $display("FAIL tb_mem_system: time-out");
    $fatal(1);
  end

endmodule
