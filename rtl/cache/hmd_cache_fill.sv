// Memory side of one stored layer's cache: decoded misses out, whole tiles with parity towards clk_warp.
module hmd_cache_fill
  import hmd_cache_pkg::*;
#(
  parameter int LAYER    = 0,
  localparam int TW      = texel_w(LAYER),
  localparam int TEXELS  = tile_texels(LAYER),
  localparam int TILE_W  = 1 + 1 + 11 + TEXELS * (TW + 1),   // marker, part, slot, texels
  localparam int CODE_W  = hmd_pkg::secded_width(40),
  localparam int DEPTH   = 16
) (
  input  logic                      clk_mem,
  input  logic                      rst,            // mem side of the cache in reset
  input  logic                      rst_mem,        // clk_mem reset alone, clears the epoch

  // MISS FIFOS (read side)
  input  logic [1:0]                req_valid,
  output logic [1:0]                req_ready,
  input  logic [1:0][CODE_W-1:0]    req_code,

  // SDRAM PORTS
  output logic [1:0]                miss_valid,
  input  logic [1:0]                miss_ready,
  output logic [1:0][1:0]           miss_buffer,
  output logic [1:0][7:0]           miss_i,
  output logic [1:0][7:0]           miss_j,
  output logic [1:0][10:0]          miss_slot,
  output logic [1:0][1:0]           miss_epoch,
  input  logic [1:0]                fill_valid,
  input  logic [1:0][2:0]           fill_word,
  input  logic [1:0][31:0]          fill_data,
  input  logic [1:0][10:0]          fill_slot,
  input  logic [1:0][1:0]           fill_epoch,
  input  logic [1:0]                fill_last,

  // TILE FIFO (write side)
  output logic                      tile_push,
  output logic [TILE_W-1:0]         tile_data,
  input  logic [4:0]                tile_used,

  output logic [1:0]                epoch_gray,
  output logic                      ecc_corrected,
  output logic                      ecc_uncorrectable,
  output logic                      tmr_mismatch
);

  localparam int TPW    = 32 / TW;      // texels per fill word
  localparam int RB     = band_rb(LAYER);
  localparam int WRITES = write_clocks(LAYER);

  // EPOCH
  // Advanced in the first clock of every reset of the mem side, so it is settled long before the
  // directory leaves its reset and takes it. A clk_mem reset clears it together with the port.
  logic [1:0] epoch;
  logic       rst_seen;
  logic [1:0] epoch_mismatch;

  hmd_tmr_reg #(.W(1)) u_rst_seen (
    .clk(clk_mem), .rst(1'b0), .en(1'b1), .d(rst), .q(rst_seen), .mismatch(epoch_mismatch[0])
  );
  hmd_tmr_reg #(.W(2)) u_epoch (
    .clk(clk_mem), .rst(rst_mem), .en(rst && !rst_seen), .d(epoch + 2'd1), .q(epoch),
    .mismatch(epoch_mismatch[1])
  );

  always_ff @(posedge clk_mem) epoch_gray <= epoch ^ (epoch >> 1);

  // The reset reaches the handshakes through a register of its own, one clock late, because the
  // reset net is slow. The FIFOs behind them are held by the same register, and a request
  // accepted in that clock after a clk_warp reset carries the old epoch and its fill is dropped.
  // The raw rst_mem closes miss_valid in the last gate, so no request is offered to the SDRAM
  // side while it is in reset.
  // Kept apart from the reset-seen copies, which load the same value, so that it drives only
  // the handshakes, and held once for each part, so that each copy drives one part's.

  // TILES
  // A tile is assembled in store order, [write clock][bank], so the writer in clk_warp needs no
  // multiplexer for the bank rows that turn with the tile column. Each texel of a fill word has a
  // fixed lane, and only the word that loads a bank depends on the column (i mod 4).
  typedef logic [WRITES-1:0][15:0][TW:0] texels_t;

  function automatic logic [TPW-1:0][TW:0] with_parity(input logic [31:0] word);
    for (int k = 0; k < TPW; k++)
      with_parity[k] = {^word[k*TW +: TW], word[k*TW +: TW]};
  endfunction

  function automatic int lane_of(input int k, input int n);
    return int'(write_element(LAYER, 11'd0, k, n)) % TPW;
  endfunction

  function automatic logic [2:0] word_of(input int column, input int k, input int n);
    return 3'(int'(write_element(LAYER, 11'(column << RB), k, n)) / TPW);
  endfunction

  texels_t [1:0]     assembly;
  logic    [1:0]     done_valid, done_marker, done_take, done_d;
  logic    [1:0][10:0] done_slot;
  texels_t           held_texels;
  logic    [1:0]     corrected, uncorrectable;
  logic    [1:0][2:0] part_mismatch;
  logic    [1:0][4:0] outstanding;
  logic              credit;

  localparam int CHECKS = hmd_pkg::secded_checks(40);

  for (genvar p = 0; p < 2; p++) begin : g_part

    // REQUEST DECODE
    // The word is taken from the FIFO into a register and decoded into a third one, so neither
    // the FIFO read nor the decoder lies on the port's handshake. The decode of hmd_secded_dec is
    // split over two clocks to keep each short: the syndrome is formed with the encoder's check
    // bits and registered with the data, then the flagged bit is flipped.
    logic [CODE_W-1:0] code, recoded;
    logic [39:0]       received, repaired, word;
    logic [CHECKS-1:0] syndrome;
    logic              odd, current;
    logic              code_valid, mid_valid, word_valid, word_single, word_double, word_take;
    logic              code_take, mid_take;
    logic              drop, lost, marker_go, live, offer, held;

    (* keep *) always_ff @(posedge clk_mem) held <= rst;

    assign code_take    = code_valid && !mid_valid;
    assign mid_take     = mid_valid && !word_valid;
    assign req_ready[p] = !held && !code_valid;

    hmd_secded_enc #(.K(40)) u_check (.data(code[39:0]), .code(recoded));

    always_comb
      for (int d = 0; d < 40; d++)
        repaired[d] = received[d] ^ (odd && syndrome == CHECKS'(hmd_pkg::secded_position(d)));

    always_ff @(posedge clk_mem) begin
      if (req_valid[p] && req_ready[p]) code <= req_code[p];
      if (req_valid[p] && req_ready[p]) code_valid <= 1'b1;
      else if (code_take) code_valid <= 1'b0;
      if (code_take) begin
        received <= code[39:0];
        syndrome <= code[40 +: CHECKS] ^ recoded[40 +: CHECKS];
        odd      <= ^code;
      end
      if (code_take) mid_valid <= 1'b1;
      else if (mid_take) mid_valid <= 1'b0;
      if (mid_take) begin
        word        <= repaired;
        word_single <= odd;
        word_double <= !odd && syndrome != '0;
        current     <= repaired[30:29] == epoch;
      end
      if (mid_take) word_valid <= 1'b1;
      else if (word_take) word_valid <= 1'b0;
      if (rst) begin
        code_valid <= 1'b0;
        mid_valid  <= 1'b0;
        word_valid <= 1'b0;
      end
    end

    // slot (11), i (8), j (8), buffer (2), epoch (2), spare (9)
    // A word of an older epoch is dropped. A word with a double error cannot be trusted for its
    // slot or its epoch. It is held until every earlier request of the part has its fill and then
    // completes as an empty marker tile, so the completion count of the part stays in step.
    // The epoch is compared as the corrected word is registered. It changes only in reset, which
    // empties the stage.
    assign drop      = word_valid && !word_double && !current;
    assign lost      = word_valid && word_double;
    assign marker_go = lost && !live && !done_valid[p];
    assign word_take = !held && (drop || marker_go || (offer && miss_ready[p]));

    assign offer          = !held && word_valid && !word_double && current && credit;
    assign miss_valid[p]  = offer && !rst_mem;
    assign miss_slot[p]   = word[10:0];
    assign miss_i[p]      = word[18:11];
    assign miss_j[p]      = word[26:19];
    assign miss_buffer[p] = word[28:27];
    assign miss_epoch[p]  = word[30:29];

    assign corrected[p]     = word_take && word_single && !word_double;
    assign uncorrectable[p] = word_take && word_double;

    // FILL WORDS
    // The port's words are registered first. Words of an older epoch, or arriving in reset, are
    // dropped whole, and the tile is assembled from that register without waiting for the check.
    logic        in_valid, in_last;
    logic [2:0]  in_word;
    logic [31:0] in_data;
    logic [10:0] in_slot;
    logic        in_current;
    logic        fill_ok, accept, fill_done;

    always_ff @(posedge clk_mem) begin
      in_valid <= fill_valid[p] && !rst;
      in_last  <= fill_last[p];
      in_word  <= fill_word[p];
      in_data  <= fill_data[p];
      in_slot  <= fill_slot[p];
      in_current <= fill_epoch[p] == epoch;
    end

    assign fill_ok   = !held && in_valid && in_current && live;
    assign accept    = offer && miss_ready[p];
    assign fill_done = fill_ok && in_last;

    // Whether a request is outstanding is registered, a clock late. A fill word never follows
    // its request's acceptance that closely, and a marker only waits a clock longer.
    always_ff @(posedge clk_mem) live <= outstanding[p] != '0;

    // Both steps of the count are formed from its registers, and the handshake only selects.
    logic [4:0] outstanding_up, outstanding_down;
    assign outstanding_up   = outstanding[p] + 1'b1;
    assign outstanding_down = outstanding[p] - 1'b1;

    hmd_tmr_reg #(.W(5)) u_outstanding (
      .clk(clk_mem), .rst, .en(1'b1),
      .d(accept == fill_done ? outstanding[p] : accept ? outstanding_up : outstanding_down),
      .q(outstanding[p]), .mismatch(part_mismatch[p][0])
    );

    logic [TPW-1:0][TW:0] in_texels;
    assign in_texels = with_parity(in_data);

    always_ff @(posedge clk_mem)
      for (int k = 0; k < WRITES; k++)
        for (int n = 0; n < 16; n++)
          for (int column = 0; column < 4; column++)
            if (in_valid && in_slot[RB+1:RB] == 2'(column) && in_word == word_of(column, k, n))
              assembly[p][k][n] <= in_texels[lane_of(k, n)];

    // The tile is taken in the clock after its last word entered the assembly.
    logic finish;
    always_ff @(posedge clk_mem) finish <= fill_done;

    // Part 0's tile is written into the FIFO straight from its assembly in the clock after the
    // last word, so only part 1's tile and the markers wait in a register of their own.
    logic done_next;
    if (p == 0) begin : g_direct
      assign done_next = marker_go || (done_valid[p] && !done_take[p]);
    end else begin : g_held
      assign done_next = finish || marker_go || (done_valid[p] && !done_take[p]);
    end
    assign done_d[p] = done_next;

    hmd_tmr_reg #(.W(1)) u_done_valid (
      .clk(clk_mem), .rst, .en(1'b1), .d(done_next), .q(done_valid[p]), .mismatch(part_mismatch[p][1])
    );

    // A marker carries no texels. The next tile's first word can enter the assembly in the clock
    // the tile is written, and the assembly still holds the old word at that edge.
    always_ff @(posedge clk_mem) begin
      if (fill_done) done_slot[p] <= in_slot;
      if (finish || marker_go) done_marker[p] <= marker_go;
    end

    if (p == 1) begin : g_texels
      always_ff @(posedge clk_mem)
        if (finish) held_texels <= assembly[p];
    end

    assign part_mismatch[p][2] = 1'b0;
  end

  // MERGE INTO THE TILE FIFO
  // Part 0's tile goes first, in the clock after its last word, then a waiting marker of part 0,
  // then part 1's tile or marker. The next tile of a part needs eight more words, so a waiting
  // entry is always written in time. The write enable and the select are registered from the
  // next state, so both leave one voter for the many distributed RAM cells they drive, and an
  // upset can neither add nor lose a completion.
  // The select is voted in four copies, each driving a quarter of the word, to share out its
  // load. The copies take the same next state, so they agree whenever their votes do.
  localparam int TEXEL_BITS = $bits(texels_t);

  logic                  direct, merge_mismatch, direct_take, push_take, take_mismatch;
  logic [3:0]            direct_copy, select_mismatch;
  logic [TEXEL_BITS-1:0] texels_direct, texels_held, texels_in;

  assign texels_direct = assembly[0];
  assign texels_held   = held_texels;

  hmd_tmr_reg #(.W(2)) u_merge (
    .clk(clk_mem), .rst, .en(1'b1), .d({g_part[0].fill_done, g_part[0].fill_done || done_d[0] || done_d[1]}),
    .q({direct, tile_push}), .mismatch(merge_mismatch)
  );

  // A second voted copy of both flags drives the part handshakes, so the FIFO's write enable and
  // its load stay off the path into the next state.
  hmd_tmr_reg #(.W(2)) u_merge_take (
    .clk(clk_mem), .rst, .en(1'b1),
    .d({g_part[0].fill_done, g_part[0].fill_done || done_d[0] || done_d[1]}),
    .q({direct_take, push_take}), .mismatch(take_mismatch)
  );

  for (genvar q = 0; q < 4; q++) begin : g_select
    hmd_tmr_reg #(.W(1)) u_direct (
      .clk(clk_mem), .rst, .en(1'b1), .d(g_part[0].fill_done), .q(direct_copy[q]),
      .mismatch(select_mismatch[q])
    );
  end

  always_comb
    for (int i = 0; i < TEXEL_BITS; i++)
      texels_in[i] = direct_copy[i * 4 / TEXEL_BITS] ? texels_direct[i] : texels_held[i];

  assign done_take[0] = push_take && !direct_take && done_valid[0];
  assign done_take[1] = push_take && !direct_take && !done_valid[0] && done_valid[1];

  assign tile_data = direct        ? {1'b0, 1'b0, done_slot[0], texels_in}
                   : done_valid[0] ? {1'b1, 1'b0, done_slot[1], texels_in}
                                   : {done_marker[1], 1'b1, done_slot[1], texels_in};

  // CREDIT
  // Room for every accepted request and for two more, judged a clock late against the FIFO as
  // its write side sees it, so a tile always finds a free entry.
  // The sum is formed as two halves side by side. The tiles between the fill and the FIFO are
  // counted from their next state into a register of their own, off the voted write enable and
  // its load. Like the credit, the count is single: an upset lets at most one request more in
  // for a clock, which the spare entries hold.
  logic [5:0] used_sum, part_sum;
  logic [1:0] in_flight;

  always_ff @(posedge clk_mem)
    in_flight <= rst ? 2'd0 : 2'(g_part[0].fill_done || done_d[0] || done_d[1]) + 2'(done_d[0]) + 2'(done_d[1]);

  assign used_sum = 6'(tile_used) + 6'(outstanding[0]);
  assign part_sum = 6'(outstanding[1]) + 6'(in_flight);

  always_ff @(posedge clk_mem)
    credit <= 7'(used_sum) + 7'(part_sum) < 7'(DEPTH - 3);

  // FAULTS
  always_ff @(posedge clk_mem) begin
    ecc_corrected     <= |corrected;
    ecc_uncorrectable <= |uncorrectable;
    tmr_mismatch      <= |{epoch_mismatch, part_mismatch, merge_mismatch, take_mismatch, select_mismatch};
  end

endmodule
