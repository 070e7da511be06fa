// Alert layer store in SECDED words with host access, a lane read port and a scrubber.
module hmd_alert_store #(
  parameter int CLIENTS        = 4,
  parameter int SCRUB_INTERVAL = 1024     // clk_warp clocks between scrub reads
) (
  input  logic                     clk,             // clk_warp
  input  logic                     rst,

  input  logic                     bus_wr,
  input  logic                     bus_rd,
  input  logic [15:0]              bus_addr,
  input  logic [31:0]              bus_wdata,
  output logic [31:0]              rdata,           // four clocks after bus_rd

  // lane read port: a request is taken in one clock, granted in the next and answered three
  // clocks after the grant
  input  logic [CLIENTS-1:0]       rd_req,
  input  logic [CLIENTS-1:0][10:0] rd_addr,
  output logic [CLIENTS-1:0]       rd_grant,
  output logic [CLIENTS-1:0]       rd_valid,
  output logic [63:0]              rd_data,

  output logic                     uncorrectable,        // double error on a lane or host read
  output logic                     scrub_corrected,      // scrub found and rewrote a single error
  output logic                     scrub_uncorrectable,  // scrub found a double error
  output logic                     mismatch
);

  localparam int WORDS   = 1536;
  localparam int DATA_W  = 64;
  localparam int CHECK_W = hmd_pkg::secded_checks(DATA_W);
  localparam int CODE_W  = hmd_pkg::secded_width(DATA_W);
  localparam int TIMER_W = $clog2(SCRUB_INTERVAL) + 1;

  // HOST DECODE
  logic        host_hit, host_high;
  logic [10:0] host_word;

  assign host_hit  = bus_addr[15:12] == 4'h8 && bus_addr[11:0] < 12'(2 * WORDS);
  assign host_word = bus_addr[11:1];
  assign host_high = bus_addr[0];

  // LOW HALF STAGING
  // The low half is staged with the check bits of its own half of the word, and the word's code
  // is the sum of both halves' parts. An upset of a staged bit is then stored as a correctable
  // error instead of being encoded into the word.
  typedef struct packed {
    logic               parity;
    logic [CHECK_W-1:0] check;
    logic [31:0]        data;
  } part_t;

  function automatic part_t part_code(input logic [31:0] value, input int offset);
    part_t part;
    part.check  = CHECK_W'(hmd_pkg::secded_part_checks(128'(value), DATA_W, offset));
    part.data   = value;
    part.parity = ^{part.check, value};
    return part;
  endfunction

  part_t staged_low, part_high;
  logic [4:0] mismatches;

  assign part_high = part_code(bus_wdata, 32);

  always_ff @(posedge clk) begin
    if (bus_wr && host_hit && !host_high) staged_low <= part_code(bus_wdata, 0);
    if (rst) staged_low <= '0;
  end

  // HOST WORD WRITE
  // The word's code is summed in the clock of the high half and held until the clock after next,
  // in which it is written. The strobes are triplicated. The address carries a parity bit, and a
  // word whose address fails it is refused and reported rather than written elsewhere.
  typedef struct packed {
    logic encode;
    logic write;
  } host_t;

  host_t             host, host_next;
  logic [CODE_W-1:0] write_code;
  logic [10:0]       write_addr;
  logic              write_addr_parity, high_write;

  assign high_write = bus_wr && host_hit && host_high;
  assign host_next  = '{encode: high_write, write: host.encode};

  hmd_tmr_reg #(.W($bits(host_t))) u_host (
    .clk, .rst, .en(1'b1), .d(host_next), .q(host), .mismatch(mismatches[0])
  );

  // One code register serves both writers. A host code is loaded in the clock of its high half
  // and a scrub code when the corrected word leaves the read pipeline, unless a host code is
  // waiting then. The bus holds a word for far longer than the two clocks to the store, so the
  // host code is not shifted along.
  logic              scrub_capture;
  logic [CODE_W-1:0] corrected;        // read word, from the read pipeline below

  always_ff @(posedge clk)
    if (high_write) begin
      write_code        <= {staged_low.parity ^ part_high.parity, staged_low.check ^ part_high.check,
                            part_high.data, staged_low.data};
      write_addr        <= host_word;
      write_addr_parity <= ^host_word;
    end else if (scrub_capture) begin
      write_code        <= corrected;
    end

  logic host_write, host_refused;
  assign host_write   = host.write && ^{write_addr, write_addr_parity} == 1'b0;
  assign host_refused = host.write && !host_write;

  // SCRUB STATE
  // The interval timer is a single register. An upset there moves one scrub read by at most
  // SCRUB_INTERVAL clocks, which the pass time has far more than in hand.
  typedef enum logic [1:0] {SCRUB_WAIT, SCRUB_READ, SCRUB_PENDING, SCRUB_WRITE} scrub_state_t;

  typedef struct packed {
    scrub_state_t state;
    logic         cancel;           // host wrote the word since the scrub read
    logic [10:0]  addr;
  } scrub_t;

  scrub_t             scrub, scrub_next;
  logic [TIMER_W-1:0] scrub_timer;
  logic               scrub_done;

  hmd_tmr_reg #(.W($bits(scrub_t))) u_scrub (
    .clk, .rst, .en(1'b1), .d(scrub_next), .q(scrub), .mismatch(mismatches[2])
  );

  always_ff @(posedge clk) begin
    if (scrub.state == SCRUB_WAIT) scrub_timer <= scrub_timer + 1'b1;
    if (scrub_done || rst)         scrub_timer <= '0;
  end

  // PORT ARBITRATION
  // Order: host write, host read, scrub write-back, scrub read, lanes in turn. A clock that
  // writes reads nothing, so no read meets a write of the same word.
  logic scrub_write, scrub_read, port_free;

  assign scrub_write = scrub.state == SCRUB_WRITE && !scrub.cancel && !host.write
                       && !(bus_rd && host_hit);
  assign scrub_read  = scrub.state == SCRUB_READ && !host.write && !(bus_rd && host_hit);
  assign port_free   = !host.write && !(bus_rd && host_hit) && !scrub_write
                       && scrub.state != SCRUB_READ;

  // The lanes after the last one taken come first, then the others, lowest first. The pick
  // is one-hot, so the address is an AND-OR of the requests. The grant leaves from the tag
  // register a clock after the take, so a lane offers a request for one clock, and one left up
  // in the clock of its grant is taken again.
  logic [CLIENTS-1:0] after_last, open, masked, pick, taken;
  logic               lane_read;
  logic [10:0]        lane_addr;

  always_comb begin
    open      = rd_req;
    masked    = open & after_last;
    pick      = masked != '0 ? masked & (~masked + 1'b1) : open & (~open + 1'b1);
    lane_read = port_free && open != '0;
    taken     = port_free ? pick : '0;
    lane_addr = '0;
    for (int client = 0; client < CLIENTS; client++)
      lane_addr = lane_addr | (rd_addr[client] & {11{pick[client]}});
  end

  hmd_tmr_reg #(.W(CLIENTS)) u_after_last (
    .clk, .rst, .en(lane_read), .d(~(pick | (pick - 1'b1))), .q(after_last),
    .mismatch(mismatches[3])
  );

  logic        read_enable;
  logic [10:0] read_addr;

  always_comb begin
    read_enable = 1'b1;
    read_addr   = lane_addr;
    if (bus_rd && host_hit) read_addr = host_word;
    else if (scrub_read)    read_addr = scrub.addr;
    else if (!lane_read)    read_enable = 1'b0;
  end

  // STORE
  // One store of 2048 words in eight block RAMs of the 2048 x 9 shape, so the read needs no bank
  // multiplexer.
  logic [10:0]       store_write_addr;
  logic [CODE_W-1:0] store_rdata;

  assign store_write_addr = host.write ? write_addr : scrub.addr;

  hmd_dpram #(.AW(11), .DW(CODE_W)) u_ram (
    .wclk(clk), .we(host_write || scrub_write), .waddr(store_write_addr), .wdata(write_code),
    .rclk(clk), .re(read_enable), .raddr(read_addr), .rdata(store_rdata)
  );

  // READ PIPELINE TAGS
  // The lane and scrub tags are triplicated. The host tags only steer a word onto the bus for
  // the host, which is not protected on its way back, so they are single registers.
  typedef struct packed {
    logic [CLIENTS-1:0] lane;
    logic               scrub;
  } tag_t;

  tag_t       tag_issue;
  tag_t [4:1] tag;
  logic [3:1] tag_host, tag_high;

  assign tag_issue = '{lane: taken, scrub: scrub_read};

  hmd_tmr_reg #(.W(4 * $bits(tag_t))) u_tags (
    .clk, .rst, .en(1'b1), .d({tag[3:1], tag_issue}), .q(tag), .mismatch(mismatches[4])
  );

  always_ff @(posedge clk) begin
    tag_host <= {tag_host[2:1], bus_rd && host_hit};
    tag_high <= {tag_high[2:1], host_high};
    if (rst) tag_host <= '0;
  end

  // READ PIPELINE DATA
  // The block RAM output is registered before the syndrome, and the syndrome before the
  // correction, so each stage is a short logic tree at the warp clock.
  logic [CODE_W-1:0]  code_q, code_qq;
  logic [CHECK_W-1:0] syndrome, syndrome_q;
  logic               parity_q;

  always_ff @(posedge clk) code_q <= store_rdata;

  for (genvar c = 0; c < CHECK_W; c++) begin : g_syndrome
    localparam logic [127:0] MASK = hmd_pkg::secded_mask(DATA_W, c);
    assign syndrome[c] = code_q[DATA_W + c] ^ ^(code_q[DATA_W-1:0] & MASK[DATA_W-1:0]);
  end

  always_ff @(posedge clk) begin
    code_qq    <= code_q;
    syndrome_q <= syndrome;
    parity_q   <= ^code_q;
  end

  // The whole code word is corrected, check bits included, so the scrub writes it back as it is.
  // The syndrome is decoded in two halves, so each code bit takes one LUT for its correction.
  function automatic int code_position(input int b);
    return b < DATA_W ? hmd_pkg::secded_position(b) : b < CODE_W - 1 ? 1 << (b - DATA_W) : 0;
  endfunction

  logic [15:0]       syndrome_low;
  logic [7:0]        syndrome_high;     // with the overall parity
  logic              double_q;

  always_comb
    for (int v = 0; v < 16; v++) syndrome_low[v] = syndrome_q[3:0] == 4'(v);
  always_comb
    for (int v = 0; v < 8; v++) syndrome_high[v] = parity_q && syndrome_q[CHECK_W-1:4] == 3'(v);

  for (genvar b = 0; b < CODE_W; b++) begin : g_correct
    localparam int POSITION = code_position(b);
    assign corrected[b] = code_qq[b] ^ (syndrome_low[POSITION % 16] && syndrome_high[POSITION / 16]);
  end

  assign double_q = !parity_q && syndrome_q != '0;

  // The host half is chosen as it is registered, so the bus answer leaves from a flop.
  logic [31:0]       host_half;
  logic [DATA_W-1:0] lane_word;
  logic              word_single, word_double, host_read_q;

  always_ff @(posedge clk) begin
    host_half   <= !tag_host[3] ? '0 : tag_high[3] ? corrected[63:32] : corrected[31:0];
    lane_word   <= double_q ? '0 : corrected[DATA_W-1:0];
    word_single <= parity_q;
    word_double <= double_q;
    host_read_q <= tag_host[3];
  end

  // ANSWERS
  assign rd_grant = tag[1].lane;
  assign rd_valid = tag[4].lane;
  assign rd_data  = lane_word;
  assign rdata    = host_half;

  assign uncorrectable       = (|tag[4].lane || host_read_q) && word_double;
  assign scrub_corrected     = scrub_write;
  assign scrub_uncorrectable = tag[4].scrub && word_double;

  // SCRUB SEQUENCE
  // A single error is written back corrected. A double error is left for the host to rewrite.
  // A host word arriving after the scrub read takes the code register, so the write-back is
  // given up and the word is corrected on the next pass. The count is taken at the write-back.
  logic host_hits_scrub, host_takes_code;

  assign host_hits_scrub = host_write && write_addr == scrub.addr;
  assign scrub_capture   = tag[3].scrub && !high_write && !host.encode;
  assign host_takes_code = high_write && scrub.state inside {SCRUB_PENDING, SCRUB_WRITE}
                           || tag[3].scrub && !scrub_capture;

  always_comb begin
    scrub_next = scrub;
    scrub_done = 1'b0;
    if (host_hits_scrub || host_takes_code) scrub_next.cancel = 1'b1;
    unique case (scrub.state)
      SCRUB_WAIT:
        if (scrub_timer == TIMER_W'(SCRUB_INTERVAL - 1)) scrub_next.state = SCRUB_READ;
      SCRUB_READ:
        if (scrub_read) begin
          scrub_next.state  = SCRUB_PENDING;
          scrub_next.cancel = 1'b0;
        end
      SCRUB_PENDING:
        if (tag[4].scrub) begin
          if (word_single) scrub_next.state = SCRUB_WRITE;
          else             scrub_done = 1'b1;
        end
      SCRUB_WRITE:
        if (scrub.cancel || scrub_write) scrub_done = 1'b1;
      default: scrub_next.state = SCRUB_WAIT;
    endcase
    if (scrub_done) begin
      scrub_next.state = SCRUB_WAIT;
      scrub_next.addr  = scrub.addr == 11'(WORDS - 1) ? '0 : scrub.addr + 1'b1;
    end
  end

  // REFUSED WORDS
  // A refused word is reported as a disagreement that outlasts the fault monitor's 16-clock
  // limit, so it is counted as uncorrectable and sets the fault bit.
  localparam int REPORT_CLOCKS = 20;

  logic [4:0] report;

  hmd_tmr_reg #(.W(5)) u_report (
    .clk, .rst, .en(1'b1),
    .d(host_refused ? 5'(REPORT_CLOCKS) : report != '0 ? report - 5'd1 : '0),
    .q(report), .mismatch(mismatches[1])
  );

  assign mismatch = |mismatches || report != '0;

endmodule
