// One SDRAM part with its controller and the arbiter between tile writers and cache fills.
module hmd_sdram_port #(
  parameter int NUM_LAYERS  = 1,
  parameter int NUM_WRITERS = 1,
  parameter logic [NUM_LAYERS-1:0][1:0] LAYER_ID = '0,  // stored layer of each fill client
  parameter int INIT_WAIT        = 24000,
  parameter int REFRESH_INTERVAL = 1800,
  parameter int CAPTURE_DELAY    = 4
) (
  input  logic                            clk,
  input  logic                            rst,
  output logic                            init_done,
  output logic                            mismatch,

  // TILE WRITERS
  input  logic [NUM_WRITERS-1:0]          wr_req_valid,
  output logic [NUM_WRITERS-1:0]          wr_req_ready,
  input  logic [NUM_WRITERS-1:0][18:0]    wr_req_addr,
  input  logic [NUM_WRITERS-1:0]          wr_urgent,     // staging above its watermark
  output logic [NUM_WRITERS-1:0]          wr_take,       // word wr_word of the oldest issued tile
  output logic [2:0]                      wr_word,
  input  logic [NUM_WRITERS-1:0][31:0]    wr_data,
  output logic [NUM_WRITERS-1:0]          wr_done,       // last word of that tile taken

  // CACHE MISSES AND FILLS, per layer
  input  logic [NUM_LAYERS-1:0]           miss_valid,
  output logic [NUM_LAYERS-1:0]           miss_ready,
  input  logic [NUM_LAYERS-1:0][1:0]      miss_buffer,
  input  logic [NUM_LAYERS-1:0][7:0]      miss_i,
  input  logic [NUM_LAYERS-1:0][7:0]      miss_j,
  input  logic [NUM_LAYERS-1:0][10:0]     miss_slot,     // top bits zero for smaller stores
  input  logic [NUM_LAYERS-1:0][1:0]      miss_epoch,
  output logic [NUM_LAYERS-1:0]           fill_valid,
  output logic [NUM_LAYERS-1:0][2:0]      fill_word,
  output logic [NUM_LAYERS-1:0][31:0]     fill_data,
  output logic [NUM_LAYERS-1:0][10:0]     fill_slot,
  output logic [NUM_LAYERS-1:0][1:0]      fill_epoch,
  output logic [NUM_LAYERS-1:0]           fill_last,

  // PINS
  output logic                            sd_cs_n,
  output logic                            sd_ras_n,
  output logic                            sd_cas_n,
  output logic                            sd_we_n,
  output logic [1:0]                      sd_ba,
  output logic [11:0]                     sd_a,
  output logic                            sd_dqm,
  output logic [31:0]                     sd_dq_o,
  output logic [31:0]                     sd_dq_oe,
  input  logic [31:0]                     sd_dq_i
);

  localparam int CLIENT_W = (NUM_LAYERS > NUM_WRITERS) ? $clog2(NUM_LAYERS + 1) : $clog2(NUM_WRITERS + 1);
  localparam int CLIENTS  = (NUM_LAYERS > NUM_WRITERS) ? NUM_LAYERS : NUM_WRITERS;

  typedef struct packed {
    logic                fill;
    logic [CLIENT_W-1:0] client;
    logic [10:0]         slot;
    logic [1:0]          epoch;
  } tag_t;

  typedef struct packed {
    logic [18:0] addr;
    logic [10:0] slot;
    logic [1:0]  epoch;
  } miss_t;

  // Control state, cleared by the reset
  typedef struct packed {
    logic [NUM_LAYERS-1:0]  miss;          // a miss is held
    logic [NUM_WRITERS-1:0] write;         // a write request stood in the last clock
    logic [NUM_WRITERS-1:0] done;          // the writer's last word is taken in this clock
    logic                pick_valid;       // the arbiter's choice for the grant register
    logic                grant_valid;      // the arbiter's choice, waiting for the controller
  } state_t;

  // Payload, read only under a flag of the control state. The round robin may start anywhere.
  typedef struct packed {
    logic [CLIENT_W-1:0] last_fill;
    logic [CLIENT_W-1:0] last_writer;
    miss_t [NUM_LAYERS-1:0] miss;
    logic [NUM_WRITERS-1:0] urgent;
    logic                pick_fill;
    logic [CLIENT_W-1:0] pick_client;
    logic [CLIENTS-1:0]  pick_select;      // the pick's client, one-hot for the selects
    logic                grant_write;
    logic [18:0]         grant_addr;
    tag_t                grant_tag;
  } payload_t;

  state_t   s, n;
  payload_t p, np;
  logic     state_mismatch, payload_mismatch, ctrl_mismatch;

  hmd_tmr_reg #(.W($bits(state_t))) u_state (
    .clk, .rst, .en(1'b1), .d(n), .q(s), .mismatch(state_mismatch)
  );

  hmd_tmr_reg #(.W($bits(payload_t))) u_payload (
    .clk, .rst(1'b0), .en(1'b1), .d(np), .q(p), .mismatch(payload_mismatch)
  );

  assign mismatch = state_mismatch || payload_mismatch || ctrl_mismatch;

  // CONTROLLER
  logic        req_valid, req_ready, req_write;
  logic [18:0] req_addr;
  tag_t        req_tag, wr_tag, rd_tag;
  logic        wr_valid, wr_last, rd_valid;
  logic [2:0]  rd_word;
  logic [31:0] rd_data, wr_word_data;

  hmd_sdram_ctrl #(
    .TAG_W($bits(tag_t)), .INIT_WAIT(INIT_WAIT), .REFRESH_INTERVAL(REFRESH_INTERVAL),
    .CAPTURE_DELAY(CAPTURE_DELAY)
  ) u_ctrl (
    .clk, .rst, .init_done,
    .req_valid, .req_ready, .req_write, .req_addr, .req_tag,
    .wr_valid, .wr_word, .wr_tag, .wr_last, .wr_data(wr_word_data),
    .rd_valid, .rd_word, .rd_tag, .rd_data,
    .mismatch(ctrl_mismatch),
    .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm, .sd_dq_o, .sd_dq_oe, .sd_dq_i
  );

  // ARBITER
  // Urgent writers first, then fills, then the other writers, round robin within each group. Misses
  // are taken into registers. A writer keeps its request and address until the grant takes them, so
  // only its flag and urgency are registered here, and no path runs from one writer through the
  // arbiter into another. The choice is registered and made a clock ahead from the held requests,
  // less the one granted in this clock, so a request that arrives waits one more clock and a
  // registered choice always names a held request.
  logic                   pick_fill, pick_any, next_fill;
  logic [CLIENT_W-1:0]    pick_client;
  logic                   grant_open, grant_load, grant_take;
  logic [CLIENT_W:0]      choice;
  logic [CLIENTS-1:0]     choice_select, pick_select;

  assign pick_any    = s.pick_valid;
  assign pick_fill   = p.pick_fill;
  assign pick_client = p.pick_client;
  assign pick_select = p.pick_select;

  // first candidate above the last grant, else the first candidate
  function automatic logic [CLIENT_W:0] round_robin(input logic [15:0] candidates,
                                                    input logic [CLIENT_W-1:0] last);
    logic [CLIENT_W:0] first, above;
    first = '0;
    above = '0;
    for (int idx = 15; idx >= 0; idx--)
      if (candidates[idx]) begin
        first = {1'b1, CLIENT_W'(idx)};
        if (idx > int'(last)) above = {1'b1, CLIENT_W'(idx)};
      end
    return above[CLIENT_W] ? above : first;
  endfunction

  // the same choice, one-hot
  function automatic logic [CLIENTS-1:0] round_robin_select(input logic [CLIENTS-1:0] candidates,
                                                            input logic [CLIENT_W-1:0] last);
    logic [CLIENTS-1:0] first, above;
    first = '0;
    above = '0;
    for (int idx = CLIENTS - 1; idx >= 0; idx--)
      if (candidates[idx]) begin
        first = CLIENTS'(1) << idx;
        if (idx > int'(last)) above = CLIENTS'(1) << idx;
      end
    return (above != '0) ? above : first;
  endfunction

  typedef struct packed {
    logic [CLIENT_W:0]  choice;
    logic [CLIENTS-1:0] select;
    logic               fill;
  } choice_t;

  function automatic choice_t arbitrate(input logic [NUM_WRITERS-1:0] writes, input logic [NUM_LAYERS-1:0] misses,
                                        input logic [CLIENT_W-1:0] last_writer, input logic [CLIENT_W-1:0] last_fill);
    choice_t result;
    logic [NUM_WRITERS-1:0] urgent;
    urgent = writes & p.urgent;
    result = '0;
    if (urgent != '0) begin
      result.choice = round_robin(16'(urgent), last_writer);
      result.select = round_robin_select(CLIENTS'(urgent), last_writer);
    end else if (misses != '0) begin
      result.choice = round_robin(16'(misses), last_fill);
      result.select = round_robin_select(CLIENTS'(misses), last_fill);
      result.fill   = 1'b1;
    end else if (writes != '0) begin
      result.choice = round_robin(16'(writes), last_writer);
      result.select = round_robin_select(CLIENTS'(writes), last_writer);
    end
    return result;
  endfunction

  // The choice is made twice, once as if this clock's pick is granted (its request gone and the
  // round robin turned past it) and once as if not, and the grant selects one. The grant waits on
  // the controller's ready, so it joins the choice at the last step.
  always_comb begin
    choice_t taken, kept;
    logic [NUM_WRITERS-1:0] pick_write;
    logic [NUM_LAYERS-1:0]  pick_miss;
    pick_write = pick_fill ? '0 : pick_select[NUM_WRITERS-1:0];
    pick_miss  = pick_fill ? pick_select[NUM_LAYERS-1:0] : '0;
    taken = arbitrate(s.write & ~pick_write, s.miss & ~pick_miss, pick_fill ? p.last_writer : pick_client,
                      pick_fill ? pick_client : p.last_fill);
    kept  = arbitrate(s.write, s.miss, p.last_writer, p.last_fill);
    {choice, choice_select, next_fill} = grant_load ? taken : kept;
  end

  tag_t  pick_tag;

  // The grant fields follow the pick whenever the register is open, so only the valid bit waits for a candidate.
  // A write is granted only while its writer still asks, which a writer in reset may not. The
  // reset clears the pick and the grant, so it stays out of these terms and off the arbiter's paths.
  assign grant_open = !s.grant_valid || req_ready;
  assign grant_load = pick_any && grant_open;
  assign grant_take = grant_load && (pick_fill || (wr_req_valid & pick_select[NUM_WRITERS-1:0]) != '0);

  // The pick's fields are selected by its one-hot copy, which saves the decode of the client number.
  logic [18:0] pick_addr;

  always_comb begin
    pick_tag        = '0;
    pick_tag.fill   = pick_fill;
    pick_tag.client = pick_client;
    pick_addr       = '0;
    if (pick_fill) begin
      for (int l = 0; l < NUM_LAYERS; l++)
        if (pick_select[l]) begin
          pick_tag.slot  = pick_tag.slot | p.miss[l].slot;
          pick_tag.epoch = pick_tag.epoch | p.miss[l].epoch;
          pick_addr      = pick_addr | p.miss[l].addr;
        end
    end else begin
      for (int w = 0; w < NUM_WRITERS; w++)
        if (pick_select[w]) pick_addr = pick_addr | wr_req_addr[w];
    end
  end

  assign req_valid = s.grant_valid;
  assign req_write = p.grant_write;
  assign req_addr  = p.grant_addr;
  assign req_tag   = p.grant_tag;

  // The ready waits neither for the request nor for the reset, so no path runs from a writer back
  // into it and the reset net stays off the writers' pointers. A writer offers nothing in reset,
  // and the writers and ports share their asynchronous reset.
  always_comb
    for (int w = 0; w < NUM_WRITERS; w++)
      wr_req_ready[w] = pick_any && grant_open && !pick_fill && pick_select[w];

  // WRITE DATA
  always_comb begin
    wr_word_data = wr_data[wr_tag.client];
    for (int w = 0; w < NUM_WRITERS; w++) begin
      wr_take[w] = wr_valid && (wr_tag.client == CLIENT_W'(w));
      wr_done[w] = s.done[w];
    end
  end

`ifndef SYNTHESIS
  // PREDICTION CHECKS
  always_ff @(posedge clk)
    if (!rst) begin
      for (int w = 0; w < NUM_WRITERS; w++)
        assert (s.done[w] == (wr_last && wr_tag.client == CLIENT_W'(w)))
          else $error("hmd_sdram_port: last write word of writer %0d not predicted", w);
      assert (!s.pick_valid || pick_select == CLIENTS'(1) << pick_client)
        else $error("hmd_sdram_port: one-hot pick differs from the client number");
    end
`endif

  // MISS INTAKE AND FILL RETURN
  always_comb begin
    n  = s;
    np = p;

    for (int l = 0; l < NUM_LAYERS; l++) begin
      miss_ready[l] = !rst && !s.miss[l];
      if (miss_valid[l] && miss_ready[l]) begin
        n.miss[l]        = 1'b1;
        np.miss[l].addr  = hmd_mem_pkg::tile_addr(int'(LAYER_ID[l]), miss_buffer[l], miss_i[l], miss_j[l]);
        np.miss[l].slot  = miss_slot[l];
        np.miss[l].epoch = miss_epoch[l];
      end
    end

    // A burst's words are taken in consecutive clocks, so word 6 marks the last word a clock ahead.
    // Only a burst under way counts past word 0, so the word alone tells that one is.
    np.urgent = wr_urgent;
    for (int w = 0; w < NUM_WRITERS; w++)
      n.done[w] = wr_word == 3'd6 && (wr_tag.client == CLIENT_W'(w));
    for (int w = 0; w < NUM_WRITERS; w++)
      n.write[w] = wr_req_valid[w] && !wr_req_ready[w];

    if (req_valid && req_ready) n.grant_valid = 1'b0;
    if (grant_open) begin
      np.grant_write = !pick_fill;
      np.grant_addr  = pick_addr;
      np.grant_tag   = pick_tag;
    end
    n.pick_valid   = choice[CLIENT_W];
    np.pick_fill   = next_fill;
    np.pick_client = choice[CLIENT_W-1:0];
    np.pick_select = choice_select;

    if (grant_take) n.grant_valid = 1'b1;
    if (grant_load) begin
      if (pick_fill) begin
        n.miss        = n.miss & ~pick_select[NUM_LAYERS-1:0];
        np.last_fill  = pick_client;
      end else begin
        np.last_writer = pick_client;
      end
    end

  end

  // The controller's return is registered and voted, so the fills leave from it directly.
  always_comb
    for (int l = 0; l < NUM_LAYERS; l++) begin
      fill_valid[l] = rd_valid && rd_tag.fill && (rd_tag.client == CLIENT_W'(l));
      fill_word[l]  = rd_word;
      fill_data[l]  = rd_data;
      fill_slot[l]  = rd_tag.slot;
      fill_epoch[l] = rd_tag.epoch;
      fill_last[l]  = rd_word == 3'd7;
    end

endmodule
