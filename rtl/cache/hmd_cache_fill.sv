// Memory side of one stored layer's cache: decoded misses out, fills into both eyes' banks, completion counts back.
module hmd_cache_fill #(
  parameter int TEXEL_W   = 16,
  parameter int TILE_W    = 4,
  parameter int TILE_H    = 4,
  parameter int SLOT_W    = 10,
  parameter int WAY_W     = 2,
  parameter int BANK_AW   = 10,
  parameter int FILL_LOG2 = 6,      // fill words buffered per part
  localparam int CODE_W   = hmd_pkg::secded_width(40)
) (
  input  logic                          clk_mem,
  input  logic                          rst,            // mem side of the cache in reset
  input  logic                          rst_mem,        // clk_mem reset alone, clears the epoch

  // MISS FIFOS (read side)
  input  logic [1:0]                    req_valid,
  output logic [1:0]                    req_ready,
  input  logic [1:0][CODE_W-1:0]        req_code,

  // SDRAM PORTS
  output logic [1:0]                    miss_valid,
  input  logic [1:0]                    miss_ready,
  output logic [1:0][1:0]               miss_buffer,
  output logic [1:0][7:0]               miss_i,
  output logic [1:0][7:0]               miss_j,
  output logic [1:0][SLOT_W-1:0]        miss_slot,
  output logic [1:0][1:0]               miss_epoch,
  input  logic [1:0]                    fill_valid,
  input  logic [1:0][2:0]               fill_word,
  input  logic [1:0][31:0]              fill_data,
  input  logic [1:0][SLOT_W-1:0]        fill_slot,
  input  logic [1:0][1:0]               fill_epoch,
  input  logic [1:0]                    fill_last,

  // BANK WRITES, shared by both eyes' stores
  output logic [15:0]                   bank_we,
  output logic [15:0][BANK_AW-1:0]      bank_waddr,
  output logic [15:0][TEXEL_W:0]        bank_wdata,

  // COUNTS AND EPOCH TOWARDS clk_warp
  output logic [1:0][7:0]               count_gray,
  output logic [1:0]                    epoch_gray,

  output logic                          ecc_corrected,
  output logic                          ecc_uncorrectable,
  output logic                          tmr_mismatch
);

  localparam int WB       = $clog2(TILE_W);
  localparam int HB       = $clog2(TILE_H);
  localparam int TPW      = 32 / TEXEL_W;            // texels per fill word
  localparam int FILL_D   = 1 << FILL_LOG2;
  localparam int OUT_MAX  = FILL_D / 8 - 1;          // accepted requests not yet filled
  localparam int OUT_W    = $clog2(OUT_MAX + 1) + 1;

  // Each texel of a fill word must land in its own bank column.
  if (TPW > 4 || TILE_W % 4 != 0 || TILE_H % 4 != 0) begin : g_shape_check
    $error("hmd_cache_fill: unsupported tile shape or texel width");
  end

  // EPOCH
  // Advanced in the first clock of every reset of the mem side, so it is settled long before the
  // directory leaves its reset and takes it. A clk_mem reset clears it together with the port.
  logic [1:0] epoch;
  logic       rst_seen;
  logic [1:0] tmr_flags;

  hmd_tmr_reg #(.W(1)) u_rst_seen (
    .clk(clk_mem), .rst(1'b0), .en(1'b1), .d(rst), .q(rst_seen), .mismatch(tmr_flags[0])
  );
  hmd_tmr_reg #(.W(2)) u_epoch (
    .clk(clk_mem), .rst(rst_mem), .en(rst && !rst_seen), .d(epoch + 2'd1), .q(epoch),
    .mismatch(tmr_flags[1])
  );

  always_ff @(posedge clk_mem) epoch_gray <= epoch ^ (epoch >> 1);

  // PER PART
  // Texel parity is added as a word enters the buffer.
  typedef struct packed {
    logic [SLOT_W-1:0]             slot;
    logic [2:0]                    word;
    logic [TPW-1:0][TEXEL_W:0]     data;
    logic                          last;
  } fill_t;

  function automatic logic [TPW-1:0][TEXEL_W:0] with_parity(input logic [31:0] word);
    for (int k = 0; k < TPW; k++)
      with_parity[k] = {^word[k*TEXEL_W +: TEXEL_W], word[k*TEXEL_W +: TEXEL_W]};
  endfunction

  typedef struct packed {
    logic [15:0]                   target;
    logic [15:0][BANK_AW-1:0]      addr;
    logic [15:0][TEXEL_W:0]        data;
    logic                          last;
  } staged_t;

  staged_t [1:0] staged, fresh;
  logic    [1:0] staged_valid, stage_load, write;

  fill_t [1:0]      head;
  logic  [1:0]      head_valid, head_take, count_inc;
  logic  [1:0][7:0] count;
  logic  [1:0]      corrected, uncorrectable;
  logic  [1:0][4:0] part_mismatch;

  for (genvar p = 0; p < 2; p++) begin : g_part

    // REQUEST DECODE
    // The word is taken from the FIFO into a register and decoded into a second one, so neither
    // the FIFO read nor the decoder lies on the port's handshake.
    logic [39:0] word, decoded;
    logic        single_err, double_err, current, credit, drop;
    logic [OUT_W-1:0]      outstanding;
    logic [FILL_LOG2:0]    wptr, rptr, used;
    logic [CODE_W-1:0]     code;
    logic                  code_valid, word_valid, word_single, word_double, word_take, code_take;

    // Each stage loads only when empty. Misses are far apart, so the lost clock costs nothing.
    assign code_take    = code_valid && !word_valid;
    assign req_ready[p] = !rst && !code_valid;

    always_ff @(posedge clk_mem) begin
      if (req_valid[p] && req_ready[p]) code <= req_code[p];
      if (req_valid[p] && req_ready[p]) code_valid <= 1'b1;
      else if (code_take) code_valid <= 1'b0;
      if (code_take) begin
        word        <= decoded;
        word_single <= single_err;
        word_double <= double_err;
        current     <= decoded[30:29] == epoch;
      end
      if (code_take) word_valid <= 1'b1;
      else if (word_take) word_valid <= 1'b0;
      if (rst) begin
        code_valid <= 1'b0;
        word_valid <= 1'b0;
      end
    end

    hmd_secded_dec #(.K(40)) u_dec (
      .code, .data(decoded), .single_err, .double_err
    );

    // slot (11), i (8), j (8), buffer (2), epoch (2), eyes (2), spare (7)
    // The epoch is compared as the word is decoded. It changes only in reset, which empties the stage.
    assign used    = wptr - rptr;
    // Room for eight words of every accepted request and of this one, so fills need no back-pressure.
    // The credit is registered with room for one more request, which covers the acceptance in the
    // clock it takes to update.
    always_ff @(posedge clk_mem)
      credit <= outstanding < OUT_W'(OUT_MAX - 1) && 32'(used) + 32'(outstanding + 2'd2) * 8 <= FILL_D;
    assign drop      = word_valid && (word_double || !current);
    assign word_take = !rst && (drop || (word_valid && credit && miss_ready[p]));

    assign miss_valid[p]  = !rst && word_valid && !drop && credit;
    assign miss_slot[p]   = word[SLOT_W-1:0];
    assign miss_i[p]      = word[18:11];
    assign miss_j[p]      = word[26:19];
    assign miss_buffer[p] = word[28:27];
    assign miss_epoch[p]  = word[30:29];

    assign corrected[p]     = word_take && word_single;
    assign uncorrectable[p] = word_take && word_double;

    // FILL BUFFER
    logic  fill_ok, accept, fill_done;
    // Distributed RAM, so the registered read below stays in the fabric. In block RAM its clock to
    // output time alone took half the clk_mem period.
    (* ram_style = "distributed" *) fill_t fills [FILL_D];

    // Fill words of an older epoch, or arriving in reset, are dropped whole.
    assign fill_ok   = !rst && fill_valid[p] && fill_epoch[p] == epoch && outstanding != '0;
    assign accept    = miss_valid[p] && miss_ready[p];
    assign fill_done = fill_ok && fill_last[p];

    hmd_tmr_reg #(.W(OUT_W)) u_outstanding (
      .clk(clk_mem), .rst, .en(accept != fill_done),
      .d(accept ? outstanding + 1'b1 : outstanding - 1'b1), .q(outstanding),
      .mismatch(part_mismatch[p][0])
    );
    hmd_tmr_reg #(.W(FILL_LOG2 + 1)) u_wptr (
      .clk(clk_mem), .rst, .en(fill_ok), .d(wptr + 1'b1), .q(wptr), .mismatch(part_mismatch[p][1])
    );
    hmd_tmr_reg #(.W(FILL_LOG2 + 1)) u_rptr (
      .clk(clk_mem), .rst, .en(head_take[p]), .d(rptr + 1'b1), .q(rptr),
      .mismatch(part_mismatch[p][2])
    );

    always_ff @(posedge clk_mem)
      if (fill_ok)
        fills[wptr[FILL_LOG2-1:0]] <= '{slot: fill_slot[p], word: fill_word[p],
                                         data: with_parity(fill_data[p]), last: fill_last[p]};

    // The oldest word is read into a register before its bank targets are worked out.
    fill_t next_word;
    logic  next_valid;

    assign head_take[p] = !rst && used != '0 && (!next_valid || stage_load[p]);

    always_ff @(posedge clk_mem)
      if (head_take[p]) next_word <= fills[rptr[FILL_LOG2-1:0]];

    hmd_tmr_reg #(.W(1)) u_next_valid (
      .clk(clk_mem), .rst, .en(1'b1), .d(head_take[p] || (next_valid && !stage_load[p])), .q(next_valid),
      .mismatch(part_mismatch[p][4])
    );

    assign head[p]       = next_word;
    assign head_valid[p] = next_valid;

    // COMPLETION COUNT
    // Counted in the clock after the last word reaches the banks.
    always_ff @(posedge clk_mem) count_inc[p] <= !rst && write[p] && staged[p].last;

    hmd_tmr_reg #(.W(8)) u_count (
      .clk(clk_mem), .rst, .en(count_inc[p]), .d(count[p] + 8'd1), .q(count[p]),
      .mismatch(part_mismatch[p][3])
    );

    always_ff @(posedge clk_mem) count_gray[p] <= count[p] ^ (count[p] >> 1);
  end

  // STAGING
  // Each part's oldest word waits in a register with its bank targets worked out, so the merge
  // below only compares two masks.
  // Word w holds elements w*TPW and on of its tile. Tile column i starts its rows
  // (i mod 4) * TILE_H/4 lower, so row r lies in bank row (r - that) mod 4.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [1:0] i_low;
      logic [HB-1:0] r;
      logic [WB-1:0] c;
      logic [1:0] by;
      int n;
      fresh[p] = '0;
      fresh[p].last = head[p].last;
      // i[0] is the tag bank's column bit, i[1] the low bit of the set (the set function keeps it)
      i_low = {head[p].slot[WAY_W], head[p].slot[SLOT_W-2]};
      for (int k = 0; k < TPW; k++) begin
        n = int'(head[p].word) * TPW + k;
        r = HB'(n >> WB);
        c = WB'(n);
        by = 2'(int'(r) - int'(i_low) * (TILE_H / 4));
        fresh[p].target[{by, c[1:0]}] = 1'b1;
        fresh[p].addr[{by, c[1:0]}]   = BANK_AW'(32'(head[p].slot) * (TILE_H / 4) * (TILE_W / 4)
                                                 + 32'(r >> 2) * (TILE_W / 4) + 32'(c >> 2));
        fresh[p].data[{by, c[1:0]}]   = head[p].data[k];
      end
    end
  end

  // WRITE MERGE
  // Both parts write in the same clock unless their banks collide, then they take turns.
  logic       turn, collide;

  assign collide  = &staged_valid && |(staged[0].target & staged[1].target);
  assign write[0] = staged_valid[0] && (!collide || !turn);
  assign write[1] = staged_valid[1] && (!collide || turn);

  always_comb
    for (int p = 0; p < 2; p++) begin
      stage_load[p] = head_valid[p] && (!staged_valid[p] || write[p]);
    end

  always_ff @(posedge clk_mem) begin
    for (int p = 0; p < 2; p++) begin
      if (stage_load[p]) staged[p] <= fresh[p];
      if (write[p] && !stage_load[p]) staged_valid[p] <= 1'b0;
      if (stage_load[p]) staged_valid[p] <= 1'b1;
    end
    if (collide) turn <= !turn;
    if (rst) begin
      staged_valid <= '0;
      turn         <= 1'b0;
    end
  end

  always_ff @(posedge clk_mem) begin
    bank_we <= '0;
    for (int b = 0; b < 16; b++)
      if (write[0] && staged[0].target[b]) begin
        bank_we[b]    <= !rst;
        bank_waddr[b] <= staged[0].addr[b];
        bank_wdata[b] <= staged[0].data[b];
      end else if (write[1] && staged[1].target[b]) begin
        bank_we[b]    <= !rst;
        bank_waddr[b] <= staged[1].addr[b];
        bank_wdata[b] <= staged[1].data[b];
      end
  end

  // FAULTS
  always_ff @(posedge clk_mem) begin
    ecc_corrected     <= |corrected;
    ecc_uncorrectable <= |uncorrectable;
    tmr_mismatch      <= |{tmr_flags[1:0], part_mismatch};
  end

endmodule
