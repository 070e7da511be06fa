// Unit test of one SDRAM port: tile writes, read-back fills, refresh under load and resets.
`timescale 1ps / 1ps
module tb_sdram_port #(
  parameter real MODEL_TRCD_NS = 20.0   // raised only to see the model's check fire
);

  localparam int NL = 2;
  localparam int NW = 2;
  localparam int INIT_WAIT = 400;
  localparam int RESTART_LIMIT = 48;   // release to the end of the restart, well below INIT_WAIT
  localparam int TILES = 240;

  logic clk = 0, rst = 1;
  always #4166 clk = ~clk;

  // DUT
  logic                 init_done, mismatch;
  logic [NW-1:0]        wr_req_valid, wr_req_ready, wr_urgent, wr_take, wr_done;
  logic [NW-1:0][18:0]  wr_req_addr;
  logic [2:0]           wr_word;
  logic [NW-1:0][31:0]  wr_data;
  logic [NL-1:0]        miss_valid, miss_ready, fill_valid, fill_last;
  logic [NL-1:0][1:0]   miss_buffer, miss_epoch, fill_epoch;
  logic [NL-1:0][7:0]   miss_i, miss_j;
  logic [NL-1:0][10:0]  miss_slot, fill_slot;
  logic [NL-1:0][2:0]   fill_word;
  logic [NL-1:0][31:0]  fill_data;
  logic                 cs_n, ras_n, cas_n, we_n, dqm, drive_en;
  logic [1:0]           ba;
  logic [11:0]          a;
  logic [31:0]          dq_o, dq_oe, dq_i, drive;
  logic                 cs_n_reg, dqm_reg;
  logic [31:0]          dq_oe_reg;

  hmd_sdram_port #(
    .NUM_LAYERS(NL), .NUM_WRITERS(NW), .LAYER_ID({2'd1, 2'd0}), .INIT_WAIT(INIT_WAIT)
  ) dut (
    .clk, .rst, .init_done, .mismatch,
    .wr_req_valid, .wr_req_ready, .wr_req_addr, .wr_urgent, .wr_take, .wr_word, .wr_data, .wr_done,
    .miss_valid, .miss_ready, .miss_buffer, .miss_i, .miss_j, .miss_slot, .miss_epoch,
    .fill_valid, .fill_word, .fill_data, .fill_slot, .fill_epoch, .fill_last,
    .sd_cs_n(cs_n_reg), .sd_ras_n(ras_n), .sd_cas_n(cas_n), .sd_we_n(we_n), .sd_ba(ba), .sd_a(a),
    .sd_dqm(dqm_reg), .sd_dq_o(dq_o), .sd_dq_oe(dq_oe_reg), .sd_dq_i(dq_i)
  );

  // The I/O cells of the top preset CS, DQM and the DQ release asynchronously with the port's reset,
  // so a command still in the pin register when the reset asserts never reaches the part. The bench
  // has no I/O flop behind the pin register, so a command is cut by a reset that asserts in the clock
  // before its pin register edge or in the clock after it, one clock fewer than in the top.
  assign cs_n  = cs_n_reg || rst;
  assign dqm   = dqm_reg || rst;
  assign dq_oe = rst ? '0 : dq_oe_reg;

  sdram_check_model #(.NAME("part"), .POWER_UP(INIT_WAIT - 2), .T_RCD_NS(MODEL_TRCD_NS)) part (
    .clk, .controller_reset(rst), .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq_o, .dq_oe,
    .dq_drive(drive), .dq_drive_en(drive_en)
  );

  assign dq_i = drive_en ? drive : 32'h5a5a_5a5a;

  // TILE SET
  typedef struct packed {
    logic [1:0] layer;
    logic [1:0] buffer;
    logic [7:0] i;
    logic [7:0] j;
  } tile_t;

  function automatic logic [31:0] tile_word(input tile_t t, input int w, input int generation);
    return {t.layer, t.buffer, t.i, t.j, 3'(w), 9'(generation * 37 + w * 5)};
  endfunction

  tile_t tiles [2 * TILES];
  int    generation [tile_t];
  int    errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("%t ERROR %s", $time, what);
  endtask

  initial begin
    int k = 0;
    tile_t t;
    while (k < 2 * TILES) begin
      t.layer  = 2'($urandom_range(0, NL - 1));
      t.buffer = 2'($urandom_range(0, 2));
      t.i      = 8'($urandom);
      t.j      = 8'($urandom_range(0, t.layer == 0 ? 192 : 96));
      if (!generation.exists(t) && !hmd_mem_pkg::tile_part(t.i, t.j)) begin
        generation[t] = 0;
        tiles[k] = t;
        k++;
      end
    end
  end

  // WRITERS
  tile_t write_queue [NW][$];
  tile_t issued      [NW][$];
  int    writes_done = 0;
  int    urgent_mode = 0;

  always_comb
    for (int w = 0; w < NW; w++) begin
      wr_req_valid[w] = write_queue[w].size() > 0;
      wr_req_addr[w]  = wr_req_valid[w] ? hmd_mem_pkg::tile_addr(int'(write_queue[w][0].layer), write_queue[w][0].buffer,
                                                                 write_queue[w][0].i, write_queue[w][0].j) : '0;
      wr_data[w]      = issued[w].size() > 0 ? tile_word(issued[w][0], int'(wr_word), generation[issued[w][0]] + 1)
                                             : 32'hxxxx_xxxx;
    end

  always @(posedge clk) begin
    for (int w = 0; w < NW; w++) begin
      wr_urgent[w] <= urgent_mode == 2 || (urgent_mode == 1 && ($urandom % 4) == 0);
      if (wr_take[w] && issued[w].size() == 0) fail("write data taken with no tile issued");
      if (wr_done[w]) begin
        generation[issued[w][0]]++;
        void'(issued[w].pop_front());
        writes_done++;
      end
      if (wr_req_valid[w] && wr_req_ready[w]) issued[w].push_back(write_queue[w].pop_front());
    end
  end

  // MISSES AND FILLS
  typedef struct {
    tile_t t;
    int    gen;
    logic [10:0] slot;
    logic [1:0] epoch;
  } expect_t;

  tile_t   read_queue [NL][$];
  expect_t expected   [NL][$];
  int      fill_words [NL];
  int      fills_done = 0;
  int      miss_gap = 1;
  logic [10:0] next_slot [NL];

  always @(posedge clk) begin
    for (int l = 0; l < NL; l++) begin
      if (rst) begin
        miss_valid[l] <= miss_valid[l];
        next_slot[l]  <= 11'(l * 100);
      end else begin
        if (miss_valid[l] && miss_ready[l]) begin
          expect_t x;
          x.t     = read_queue[l].pop_front();
          x.gen   = generation[x.t];
          x.slot  = miss_slot[l];
          x.epoch = miss_epoch[l];
          expected[l].push_back(x);
          miss_valid[l] <= 1'b0;
        end else if (!miss_valid[l] && read_queue[l].size() > 0 && ($urandom % miss_gap) == 0) begin
          miss_valid[l]  <= 1'b1;
          miss_buffer[l] <= read_queue[l][0].buffer;
          miss_i[l]      <= read_queue[l][0].i;
          miss_j[l]      <= read_queue[l][0].j;
          miss_slot[l]   <= next_slot[l];
          miss_epoch[l]  <= 2'($urandom);
          next_slot[l]   <= next_slot[l] + 1'b1;
        end
      end

      if (fill_valid[l]) begin
        if (expected[l].size() == 0) fail($sformatf("fill on layer %0d with nothing requested", l));
        else begin
          automatic expect_t x = expected[l][0];
          automatic logic [31:0] want = tile_word(x.t, fill_words[l], x.gen);
          if (fill_word[l] != 3'(fill_words[l])) fail($sformatf("layer %0d fill word %0d, expected %0d", l, fill_word[l], fill_words[l]));
          if (fill_data[l] !== want) fail($sformatf("layer %0d tile %p word %0d: %h, expected %h", l, x.t, fill_words[l], fill_data[l], want));
          if (fill_slot[l] != x.slot || fill_epoch[l] != x.epoch) fail($sformatf("layer %0d slot or epoch out of order", l));
          if (fill_last[l] != (fill_words[l] == 7)) fail("fill_last misplaced");
          if (fill_words[l] == 7) begin
            fill_words[l] = 0;
            void'(expected[l].pop_front());
            fills_done++;
          end else fill_words[l]++;
        end
      end
    end
    if ($countones(fill_valid) > 1) fail("two fill words in one clock");
    if (mismatch) fail("TMR mismatch without an injected fault");
  end

  initial begin
    miss_valid = '0;
    for (int l = 0; l < NL; l++) fill_words[l] = 0;
  end

  // SEQUENCE
  task automatic queue_writes(input int first, input int count);
    for (int k = first; k < first + count; k++) write_queue[k % NW].push_back(tiles[k]);
  endtask

  task automatic queue_reads(input int first, input int count);
    for (int k = first; k < first + count; k++) read_queue[tiles[k].layer].push_back(tiles[k]);
  endtask

  task automatic wait_idle(input int limit);
    int c = 0;
    while (c < limit && (write_queue[0].size() + write_queue[1].size() + issued[0].size() + issued[1].size() +
           read_queue[0].size() + read_queue[1].size() + expected[0].size() + expected[1].size()) != 0) begin
      @(posedge clk);
      c++;
    end
    if (c == limit) fail("traffic did not drain");
  endtask

  // RESET IN TRAFFIC
  // The reset is asserted at a point of the traffic, held for three clocks and released with a miss
  // of every client waiting, which the port must take in the first clock after the release. The
  // restart must end within RESTART_LIMIT clocks, and the part's model checks that the pins are cut,
  // that a bank left open is precharged within the timing rules and that the sequence is complete.
  typedef enum int { AT_RANDOM, AT_ACTIVE, AT_WRITE, AT_READ } cut_t;

  task automatic reset_in_traffic(input cut_t point, input string label);
    int c;
    queue_writes(TILES, TILES);
    queue_reads(0, TILES);
    case (point)
      AT_RANDOM: repeat (700) @(negedge clk);
      AT_ACTIVE: begin
        // an ACTIVE whose column command has not yet been issued
        @(negedge clk);
        while (!(!cs_n && !ras_n && cas_n && we_n)) @(negedge clk);
      end
      AT_WRITE: begin
        // two words into a write burst
        @(negedge clk);
        while (!(!cs_n && ras_n && !cas_n && !we_n)) @(negedge clk);
        repeat (2) @(negedge clk);
      end
      AT_READ: begin
        @(negedge clk);
        while (!(!cs_n && ras_n && !cas_n && we_n)) @(negedge clk);
        @(negedge clk);
      end
    endcase
    rst = 1;
    repeat (3) @(negedge clk);
    for (int w = 0; w < NW; w++) begin
      foreach (issued[w][k]) generation[issued[w][k]] = -100;   // a cut burst leaves the tile unknown
      issued[w].delete();
      write_queue[w].delete();
    end
    for (int l = 0; l < NL; l++) begin
      expected[l].delete();
      read_queue[l].delete();
      fill_words[l] = 0;
    end
    for (int k = 0; k < TILES; k++)
      if (read_queue[tiles[k].layer].size() == 0) begin
        automatic int l = tiles[k].layer;
        read_queue[l].push_back(tiles[k]);
        miss_valid[l]  = 1'b1;
        miss_buffer[l] = tiles[k].buffer;
        miss_i[l]      = tiles[k].i;
        miss_j[l]      = tiles[k].j;
      end
    if (miss_ready != '0) fail($sformatf("%s: miss accepted during reset", label));
    rst = 0;
    #1;
    if (miss_ready != '1) fail($sformatf("%s: miss not accepted at the first clock after reset", label));
    c = 0;
    while (!init_done && c < INIT_WAIT) begin
      @(negedge clk);
      c++;
    end
    if (c > RESTART_LIMIT) fail($sformatf("%s: restart took %0d clocks, limit %0d", label, c, RESTART_LIMIT));
    wait_idle(20000);
    queue_reads(0, 32);
    wait_idle(20000);
    $display("reset %s: restart in %0d clocks, fills %0d", label, c, fills_done);
  endtask

  // START CUT BEFORE LOAD MODE
  // A board reset of 500 ns is asserted a number of clocks after the first start's PRECHARGE ALL has
  // reached the part. A part that has not taken LOAD MODE by then needs the full start again, with
  // INIT_WAIT, and its model refuses a short restart and any ACTIVE. After traffic a second reset must
  // take the short restart, because the completed start has certainly set the mode register.
  localparam int BOARD_RESET = 60;

  task automatic start_cut(input int cut);
    int  c, restart, later;
    bit  loaded;
    repeat (10) @(negedge clk);
    rst = 0;
    c = 0;
    while (!(!cs_n && !ras_n && cas_n && !we_n && a[10])) begin
      @(negedge clk);
      if (++c > 2 * INIT_WAIT) begin
        fail("no PRECHARGE ALL in the first start");
        return;
      end
    end
    repeat (cut) @(negedge clk);
    rst = 1;
    repeat (BOARD_RESET) @(negedge clk);
    loaded = part.mode_loaded;
    rst = 0;
    restart = 0;
    while (!init_done && restart < 2 * INIT_WAIT) begin
      @(negedge clk);
      restart++;
    end
    if (!init_done) fail($sformatf("cut %0d: no start within %0d clocks of the release", cut, 2 * INIT_WAIT));
    if (!loaded && restart < INIT_WAIT)
      fail($sformatf("cut %0d: the part has no mode register, yet the start took %0d clocks, without INIT_WAIT",
                     cut, restart));

    queue_writes(0, 32);
    wait_idle(20000);
    queue_reads(0, 32);
    wait_idle(20000);

    rst = 1;
    repeat (BOARD_RESET) @(negedge clk);
    rst = 0;
    later = 0;
    while (!init_done && later < 2 * INIT_WAIT) begin
      @(negedge clk);
      later++;
    end
    if (later > RESTART_LIMIT) fail($sformatf("cut %0d: restart after a completed start took %0d clocks, limit %0d",
                                              cut, later, RESTART_LIMIT));
    queue_reads(0, 32);
    wait_idle(20000);
    $display("cut %0d: LOAD MODE %0s before the reset, next start %0d clocks, later restart %0d clocks, fills %0d",
             cut, loaded ? "taken" : "not taken", restart, later, fills_done);
  endtask

  longint t0;
  int     violations;
  int     c0, bursts0, bursts, span, refreshes, longest, start;

  initial begin
    int cut;
    if ($value$plusargs("cut=%d", cut)) begin
      start_cut(cut);
      if (part.errors != 0 || errors != 0) begin
        $display("FAIL tb_sdram_port cut %0d: %0d checker errors, %0d timing violations", cut, errors, part.errors);
        $fatal(1);
      end
      $display("PASS tb_sdram_port cut %0d", cut);
      $finish;
    end

    repeat (10) @(negedge clk);
    rst = 0;
    start = 0;
    while (!init_done) begin
      @(negedge clk);
      start++;
    end
    $display("init done at edge %0d, %0d clocks after the release", part.edge_count, start);
    if (start < INIT_WAIT) fail($sformatf("first start after %0d clocks, without the power-up wait of %0d", start, INIT_WAIT));

    // writes alone, then reads alone
    queue_writes(0, TILES);
    wait_idle(20000);
    queue_reads(0, TILES);
    wait_idle(20000);
    $display("phase 1: %0d tile writes, %0d fills", writes_done, fills_done);

    // writes and reads together, with urgent writers part of the time, over several refresh intervals
    c0 = int'(part.edge_count);
    bursts0 = part.count_read + part.count_write;
    for (int round = 0; round < 6; round++) begin
      urgent_mode = round % 3;
      queue_writes(TILES, TILES);
      queue_reads(0, TILES);
      wait_idle(40000);
    end
    bursts = part.count_read + part.count_write - bursts0;
    span = int'(part.edge_count) - c0;
    refreshes = part.count_refresh;
    longest = part.max_refresh_gap;
    $display("phase 2: %0d bursts in %0d clocks (%0d%% of the data bus), %0d refreshes, longest refresh gap %0d",
             bursts, span, 800 * bursts / span, refreshes, longest);
    queue_reads(TILES, TILES);
    wait_idle(20000);

    // resets in traffic
    urgent_mode = 1;
    reset_in_traffic(AT_RANDOM, "in mid traffic");
    reset_in_traffic(AT_ACTIVE, "after an ACTIVE");
    reset_in_traffic(AT_WRITE, "in a write burst");
    reset_in_traffic(AT_READ, "in a read burst");

    violations = part.errors;
    $display("model: %0d ACT, %0d READ, %0d WRITE, %0d REF, %0d violations",
             part.count_act, part.count_read, part.count_write, part.count_refresh, violations);
    if (violations != 0 || errors != 0) begin
      $display("FAIL tb_sdram_port: %0d checker errors, %0d timing violations", errors, violations);
      $fatal(1);
    end
    $display("PASS tb_sdram_port");
    $finish;
  end

endmodule
