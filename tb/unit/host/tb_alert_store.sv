// Alert store on its register bus and lane read port: loads, readback, upsets, scrub and races.
`timescale 1ns / 1ps
module tb_alert_store;

  localparam int CLIENTS = 4;
  localparam int LATENCY = 4;            // bus answer, and lane answer after the take, clocks

  integer errors = 0;
  integer checks = 0;
  longint cycle = 0;

  logic clk = 1'b0;
  always #(5.556) clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT WITH A SHORT SCRUB INTERVAL
  logic                     rst;
  logic                     bus_wr = 1'b0, bus_rd = 1'b0;
  logic [15:0]              bus_addr = '0;
  logic [31:0]              bus_wdata = '0, rdata;
  logic [CLIENTS-1:0]       rd_req = '0, rd_grant, rd_valid;
  logic [CLIENTS-1:0][10:0] rd_addr = '0;
  logic [63:0]              rd_data;
  logic                     uncorrectable, scrub_corrected, scrub_uncorrectable, mismatch;

  hmd_alert_store #(.CLIENTS(CLIENTS), .SCRUB_INTERVAL(16)) dut (
    .clk, .rst, .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .rdata,
    .rd_req, .rd_addr, .rd_grant, .rd_valid, .rd_data,
    .uncorrectable, .scrub_corrected, .scrub_uncorrectable, .mismatch
  );

  // DUT WITH THE PRODUCT SCRUB INTERVAL, FOR THE PASS TIME
  logic        slow_wr = 1'b0, slow_corrected;
  logic [15:0] slow_addr = '0;
  logic [31:0] slow_wdata = '0;

  hmd_alert_store #(.CLIENTS(1)) slow (
    .clk, .rst, .bus_wr(slow_wr), .bus_rd(1'b0), .bus_addr(slow_addr), .bus_wdata(slow_wdata),
    .rdata(), .rd_req(1'b0), .rd_addr(11'h0), .rd_grant(), .rd_valid(), .rd_data(),
    .uncorrectable(), .scrub_corrected(slow_corrected), .scrub_uncorrectable(), .mismatch()
  );

  // CHECK HELPERS
  task automatic check(input string what, input logic ok);
    checks = checks + 1;
    if (!ok) begin
      errors = errors + 1;
      $display("FAIL: %s (cycle %0d)", what, cycle);
    end
  endtask

  // Words of the saturation case hold their own address.
  function automatic logic [63:0] lane_value(input int word);
    return {32'(word) ^ 32'h5a5a_0000, ~32'(word)};
  endfunction

  // SECDED REFERENCE
  // The extended Hamming code of doc/formats.rst, written out here: data bits at the Hamming
  // positions from 3 upward that are not powers of two, check bit c over the positions with bit
  // c set, then the overall parity.
  function automatic logic [71:0] encode(input logic [63:0] data);
    logic [6:0] check_bits = '0;
    int         position = 2;
    for (int d = 0; d < 64; d++) begin
      position++;
      if ((position & (position - 1)) == 0) position++;
      for (int c = 0; c < 7; c++)
        if ((position >> c) & 1) check_bits[c] ^= data[d];
    end
    return {^{check_bits, data}, check_bits, data};
  endfunction

  // UPSETS AND STORED CODES
  // An upset is planted by a host write whose code word is overwritten, in the register ahead
  // of the store, with the encoded data with some bits flipped. The stored code is seen on the read pipeline's
  // first register two clocks after a host read.
  task automatic write_upset(input int word, input logic [63:0] data, input logic [71:0] flips,
                             input bit product = 1'b0);
    if (!product) begin
      bus_write(16'h8000 + 16'(2 * word), data[31:0]);
      @(negedge clk);
      bus_wr = 1'b1;
      bus_addr = 16'h8000 + 16'(2 * word + 1);
      bus_wdata = data[63:32];
      @(negedge clk);
      bus_wr = 1'b0;
      @(negedge clk);
      dut.write_code = encode(data) ^ flips;
      @(negedge clk);
    end else begin
      @(negedge clk);
      slow_wr = 1'b1;
      slow_addr = 16'h8000 + 16'(2 * word);
      slow_wdata = data[31:0];
      @(negedge clk);
      slow_addr = 16'h8000 + 16'(2 * word + 1);
      slow_wdata = data[63:32];
      @(negedge clk);
      slow_wr = 1'b0;
      @(negedge clk);
      slow.write_code = encode(data) ^ flips;
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic stored(input int word, output logic [71:0] code);
    @(negedge clk);
    bus_rd = 1'b1;
    bus_addr = 16'h8000 + 16'(2 * word);
    @(negedge clk);
    bus_rd = 1'b0;
    @(negedge clk);
    code = dut.code_q;
    repeat (4) @(negedge clk);
  endtask

  // BUS
  task automatic bus_write(input logic [15:0] addr, input logic [31:0] data);
    @(negedge clk);
    bus_wr = 1'b1;
    bus_addr = addr;
    bus_wdata = data;
    @(negedge clk);
    bus_wr = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic write_word(input int word, input logic [63:0] data);
    bus_write(16'h8000 + 16'(2 * word), data[31:0]);
    bus_write(16'h8000 + 16'(2 * word + 1), data[63:32]);
  endtask

  // The answer is taken exactly LATENCY clocks after the clock of bus_rd, and the clocks
  // around it must be zero.
  task automatic bus_read(input logic [15:0] addr, output logic [31:0] data);
    logic [31:0] early, late;
    @(negedge clk);
    bus_rd = 1'b1;
    bus_addr = addr;
    @(negedge clk);
    bus_rd = 1'b0;
    repeat (LATENCY - 2) @(negedge clk);
    early = rdata;
    @(negedge clk);
    data = rdata;
    @(negedge clk);
    late = rdata;
    check($sformatf("read of %h answers in one clock only", addr), early == 0 && late == 0);
  endtask

  task automatic read_word(input int word, output logic [63:0] data);
    logic [31:0] low, high;
    bus_read(16'h8000 + 16'(2 * word), low);
    bus_read(16'h8000 + 16'(2 * word + 1), high);
    data = {high, low};
  endtask

  // LANE READS
  // Inputs change at the falling edge, and outputs are sampled just after it, so a sample shows
  // what the next rising edge takes. A client offers a request for one clock and sees in the
  // next clock, from rd_grant, whether it was taken. A refused request is offered again two
  // clocks after its last offer, as an eye's channel does while its other channel is offered.
  task automatic offer(input int client, input int word, output longint granted);
    int offers = 0;
    forever begin
      @(negedge clk);
      rd_req[client]  = 1'b1;
      rd_addr[client] = 11'(word);
      offers++;
      @(negedge clk);
      rd_req[client] = 1'b0;
      #1;
      if (rd_grant[client] || offers == 64) break;
      @(negedge clk);
    end
    check($sformatf("lane %0d granted within 64 offers", client), rd_grant[client]);
    granted = cycle;
  endtask

  task automatic lane_read(input int client, input int word, output logic [63:0] data,
                           output logic double_seen);
    longint granted;
    offer(client, word, granted);
    for (int t = 0; t < 8 && !rd_valid[client]; t++) begin
      @(negedge clk);
      #1;
    end
    data        = rd_data;
    double_seen = uncorrectable;
    check($sformatf("lane %0d answer %0d clocks after its grant", client, cycle - granted),
          cycle - granted == LATENCY - 1);
  endtask

  task automatic wait_scrub_pulse(output longint at, input int limit = 20000);
    int waited = 0;
    do begin
      @(negedge clk);
      #1;
      waited++;
    end while (!scrub_corrected && waited < limit);
    at = cycle;
    check("scrub pulse seen", scrub_corrected);
  endtask

  task automatic reset_dut;
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
  endtask

  // COUNT PULSES
  integer corrected_pulses = 0, double_pulses = 0, read_double_pulses = 0;
  always @(posedge clk) begin
    if (scrub_corrected) corrected_pulses <= corrected_pulses + 1;
    if (scrub_uncorrectable) double_pulses <= double_pulses + 1;
    if (uncorrectable) read_double_pulses <= read_double_pulses + 1;
  end

  // PORT MONITOR
  // Every clock: a grant answers an offer of the clock before, at most one client is granted,
  // and rd_valid follows each grant three clocks later and at no other time.
  logic [CLIENTS-1:0]      offered_q = '0;
  logic [3:1][CLIENTS-1:0] grant_age = '0;
  integer                  unoffered_grants = 0, multiple_grants = 0, stray_answers = 0;

  always @(posedge clk) offered_q <= rd_req;

  always @(negedge clk) begin
    #2;
    if ((rd_grant & ~offered_q) != '0) unoffered_grants++;
    if ($countones(rd_grant) > 1)      multiple_grants++;
    if (rd_valid != grant_age[3])      stray_answers++;
    grant_age = {grant_age[2:1], rd_grant};
  end

  task automatic port_checks(input string when);
    check($sformatf("%s: every grant answers an offer of the clock before (%0d clocks without)",
                    when, unoffered_grants), unoffered_grants == 0);
    check($sformatf("%s: at most one grant a clock (%0d clocks with more)", when, multiple_grants),
          multiple_grants == 0);
    check($sformatf("%s: rd_valid three clocks after each grant and at no other time (%0d clocks wrong)",
                    when, stray_answers), stray_answers == 0);
  endtask

  initial begin
    logic [63:0] word, expected;
    logic [31:0] half;
    logic [71:0] code;
    logic        double_seen;
    longint      pulse_at, first_pass, second_pass;
    int          count_before;

    // The stores start at zero, which is the code word of zero data.
    rst = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // HOST LOAD AND READBACK
    write_word(0, 64'h0123_4567_89ab_cdef);
    write_word(1535, 64'hfedc_ba98_7654_3210);
    write_word(700, 64'h5555_aaaa_0f0f_f0f0);
    read_word(0, word);
    check("word 0 reads back", word == 64'h0123_4567_89ab_cdef);
    read_word(1535, word);
    check("word 1535 reads back", word == 64'hfedc_ba98_7654_3210);
    read_word(700, word);
    check("word 700 reads back", word == 64'h5555_aaaa_0f0f_f0f0);
    stored(700, code);
    check("word 700 stored with its check bits", code == encode(64'h5555_aaaa_0f0f_f0f0));

    // a low half alone stores nothing, the high half stores it with the last low half
    bus_write(16'h8000 + 16'(2 * 5), 32'h1111_2222);
    read_word(5, word);
    check("low half alone stores nothing", word == 64'h0);
    bus_write(16'h8000 + 16'(2 * 6), 32'h3333_4444);
    bus_write(16'h8000 + 16'(2 * 5 + 1), 32'h5555_6666);
    read_word(5, word);
    check($sformatf("high half stores the last low half written (%h)", word), word == 64'h5555_6666_3333_4444);

    // beyond the store
    bus_write(16'h8C00, 32'hffff_ffff);
    bus_write(16'h8C01, 32'hffff_ffff);
    bus_read(16'h8C00, half);
    check("0x8C00 reads 0", half == 0);
    bus_read(16'h8C01, half);
    check("0x8C01 reads 0", half == 0);
    bus_read(16'h7FFF, half);
    check("0x7FFF reads 0", half == 0);
    read_word(0, word);
    check("writes beyond the store leave word 0", word == 64'h0123_4567_89ab_cdef);

    // LANE PORT
    // Each case but the first starts from a reset, so no scrub read takes the port in its first
    // 16 clocks.
    lane_read(2, 700, word, double_seen);
    check("lane read data", word == 64'h5555_aaaa_0f0f_f0f0 && !double_seen);

    // a request offered for one clock on a free port is taken, granted once in the next clock
    // and answered three clocks after the grant
    begin
      int grants = 0, answers = 0;
      reset_dut();
      @(negedge clk);
      rd_req[2]  = 1'b1;
      rd_addr[2] = 11'd700;
      @(negedge clk);
      rd_req[2] = 1'b0;
      #1;
      check("a one-clock offer is granted in the next clock", rd_grant == 4'b0100);
      for (int t = 0; t < 8; t++) begin
        grants += $countones(rd_grant);
        if (rd_valid[2]) begin
          answers++;
          check("one-clock offer answered with its word", rd_data == 64'h5555_aaaa_0f0f_f0f0);
        end
        @(negedge clk);
        #1;
      end
      check($sformatf("a one-clock offer is granted once (%0d grants)", grants), grants == 1);
      check($sformatf("a one-clock offer is answered once (%0d answers)", answers), answers == 1);
    end

    // an offer in the clock of a host read is refused, is not kept by the store, and is taken
    // when offered again
    begin
      int grants = 0;
      logic [31:0] host_answer;
      reset_dut();
      @(negedge clk);
      bus_rd     = 1'b1;
      bus_addr   = 16'h8000 + 16'(2 * 700);
      rd_req[0]  = 1'b1;
      rd_addr[0] = 11'd0;
      @(negedge clk);
      bus_rd    = 1'b0;
      rd_req[0] = 1'b0;
      #1;
      check("an offer in the clock of a host read is refused", rd_grant == '0);
      for (int t = 0; t < 6; t++) begin
        grants += $countones(rd_grant);
        if (t == 3) host_answer = rdata;
        @(negedge clk);
        #1;
      end
      check("the host read beside the refused offer is answered", host_answer == 32'h0f0f_f0f0);
      check($sformatf("a refused offer is not taken later (%0d grants)", grants), grants == 0);
      lane_read(0, 0, word, double_seen);
      check("the offer made again is taken and answered",
            word == 64'h0123_4567_89ab_cdef && !double_seen);
    end

    // A request left up in the clock of its grant is taken again and read twice.
    begin
      int grants = 0, answers = 0;
      reset_dut();
      @(negedge clk);
      rd_req[1]  = 1'b1;
      rd_addr[1] = 11'd700;
      @(negedge clk);
      #1;
      grants += rd_grant[1];
      @(negedge clk);
      rd_req[1] = 1'b0;
      #1;
      for (int t = 0; t < 8; t++) begin
        grants += rd_grant[1];
        if (rd_valid[1]) begin
          answers++;
          check("each read of the held request answers its word", rd_data == 64'h5555_aaaa_0f0f_f0f0);
        end
        @(negedge clk);
        #1;
      end
      check($sformatf("a request held through its grant clock is granted twice (%0d)", grants), grants == 2);
      check($sformatf("a request held through its grant clock is read twice (%0d)", answers), answers == 2);
    end

    // SATURATION
    // Every client offers from two channels in turn and keeps both full, so every client offers
    // in every clock. Grants must follow the clients in turn, and every request must be answered
    // with its own word, in the order of the grants.
    begin
      localparam int PER_CLIENT = 40;
      int     pending [CLIENTS][$], granted_words [CLIENTS][$];
      int     channel_word [CLIENTS][2];
      longint first_offer [CLIENTS][2], last_grant [CLIENTS];
      logic   busy [CLIENTS][2];
      logic [CLIENTS-1:0] offered_before;
      int     grants [CLIENTS];
      int     previous, last, expected, out_of_turn, wrong_words, longest_wait, longest_gap;
      int     outstanding;

      for (int w = 0; w < CLIENTS * PER_CLIENT; w++) write_word(100 + w, lane_value(100 + w));
      reset_dut();
      for (int c = 0; c < CLIENTS; c++) begin
        for (int k = 0; k < PER_CLIENT; k++) pending[c].push_back(100 + c * PER_CLIENT + k);
        busy[c]       = '{1'b0, 1'b0};
        grants[c]     = 0;
        last_grant[c] = cycle;
      end
      offered_before = '0;
      previous       = 1;
      last           = CLIENTS - 1;
      out_of_turn    = 0;
      wrong_words    = 0;
      longest_wait   = 0;
      longest_gap    = 0;
      outstanding    = CLIENTS * PER_CLIENT;

      for (int t = 0; t < 40 * PER_CLIENT && outstanding > 0; t++) begin
        @(negedge clk);
        #1;

        // the grant seen now answers the offers of the clock before, made by channel previous
        if (rd_grant != '0) begin
          expected = -1;
          for (int k = 1; k <= CLIENTS && expected < 0; k++)
            if (offered_before[(last + k) % CLIENTS]) expected = (last + k) % CLIENTS;
          for (int c = 0; c < CLIENTS; c++)
            if (rd_grant[c]) begin
              if (c != expected) out_of_turn++;
              last = c;
            end
        end
        for (int c = 0; c < CLIENTS; c++)
          if (offered_before[c] && rd_grant[c]) begin
            granted_words[c].push_back(channel_word[c][previous]);
            busy[c][previous] = 1'b0;
            grants[c]++;
            longest_wait = longest_wait > int'(cycle - first_offer[c][previous])
                           ? longest_wait : int'(cycle - first_offer[c][previous]);
            longest_gap  = longest_gap > int'(cycle - last_grant[c])
                           ? longest_gap : int'(cycle - last_grant[c]);
            last_grant[c] = cycle;
          end

        // answers, in the order of the grants
        for (int c = 0; c < CLIENTS; c++)
          if (rd_valid[c]) begin
            if (granted_words[c].size() == 0 || rd_data != lane_value(granted_words[c][0]))
              wrong_words++;
            if (granted_words[c].size() != 0) void'(granted_words[c].pop_front());
            outstanding--;
          end

        // this clock's offers, from the other channel
        previous = !previous;
        for (int c = 0; c < CLIENTS; c++) begin
          if (!busy[c][previous] && pending[c].size() != 0) begin
            channel_word[c][previous] = pending[c].pop_front();
            busy[c][previous]         = 1'b1;
            first_offer[c][previous]  = cycle;
          end
          rd_req[c]  = busy[c][previous];
          rd_addr[c] = 11'(channel_word[c][previous]);
        end
        offered_before = rd_req;
      end
      rd_req = '0;

      check($sformatf("saturation: every request answered (%0d left)", outstanding), outstanding == 0);
      check($sformatf("saturation: each client served in turn (%0d grants out of turn)", out_of_turn),
            out_of_turn == 0);
      check($sformatf("saturation: every answer is the granted word, in grant order (%0d wrong)", wrong_words),
            wrong_words == 0);
      for (int c = 0; c < CLIENTS; c++)
        check($sformatf("saturation: client %0d granted all its %0d requests (%0d)", c, PER_CLIENT, grants[c]),
              grants[c] == PER_CLIENT);
      // While it offers, a client waits for at most one grant of every other client and one
      // scrub read. One request can wait longer: the turn of a client comes every CLIENTS clocks,
      // so always on the clocks of the same channel, and the other channel's request waits until
      // a scrub read shifts the turn by a clock, one scrub period at most (about 22 clocks here).
      check($sformatf("saturation: no client waits more than %0d clocks between grants (%0d)",
                      CLIENTS + 1, longest_gap), longest_gap <= CLIENTS + 1);
      check($sformatf("saturation: no request waits more than %0d clocks (%0d)", 32, longest_wait),
            longest_wait <= 32);
      $display("tb_alert_store: saturation, longest wait of one request %0d clocks, of one client %0d",
               longest_wait, longest_gap);
    end

    // HOST WRITE AGAINST LANE READ
    // The high half of a host word is taken in clock T and the word is written in clock T + 2,
    // when the port takes no lane read. A read taken in T + 1 or before returns the old word, one
    // taken in T + 3 or later the new one. One offer is made in each clock from T - 1 to T + 4 in
    // turn, each on a fresh reset.
    for (int offset = -1; offset <= 4; offset++) begin
      longint high_at, granted;
      logic [63:0] answer;
      write_word(41, 64'h0000_0000_cccc_cccc);
      reset_dut();
      bus_write(16'h8000 + 16'(2 * 41), 32'hdddd_dddd);
      fork
        begin
          repeat (2) @(negedge clk);
          bus_wr    = 1'b1;
          bus_addr  = 16'h8000 + 16'(2 * 41 + 1);
          bus_wdata = 32'h2;
          high_at   = cycle;
          @(negedge clk);
          bus_wr = 1'b0;
        end
        begin
          repeat (offset + 1) @(negedge clk);
          offer(3, 41, granted);
          for (int t = 0; t < 8 && !rd_valid[3]; t++) begin
            @(negedge clk);
            #1;
          end
          answer = rd_data;
        end
      join
      // granted holds the clock after the take
      if (offset == 2)
        check("a lane offer in the clock the host word is written is refused", granted - 1 != high_at + 2);
      if (granted - 1 <= high_at + 1)
        check($sformatf("read taken %0d clocks after the host high half returns the old word",
                        granted - 1 - high_at), answer == 64'h0000_0000_cccc_cccc);
      else
        check($sformatf("read taken %0d clocks after the host high half returns the new word",
                        granted - 1 - high_at), answer == 64'h0000_0002_dddd_dddd);
    end

    port_checks("lane cases");

    // SINGLE ERROR
    write_upset(3, 64'h0f0f_0f0f_1234_5678, 72'h1 << 17);
    reset_dut();
    count_before = corrected_pulses;
    stored(3, code);
    check("planted single error", code == (encode(64'h0f0f_0f0f_1234_5678) ^ (72'h1 << 17)));
    read_word(3, word);
    check("host readback of a single error is corrected", word == 64'h0f0f_0f0f_1234_5678);
    lane_read(0, 3, word, double_seen);
    check("lane read of a single error is corrected",
          word == 64'h0f0f_0f0f_1234_5678 && !double_seen);
    wait_scrub_pulse(pulse_at);
    repeat (10) @(negedge clk);
    stored(3, code);
    check("scrub rewrote the corrected word", code == encode(64'h0f0f_0f0f_1234_5678));
    check("one corrected pulse for the single error", corrected_pulses == count_before + 1);

    // an error in a check bit is rewritten too
    write_upset(4, 64'h0, 72'h1 << 66);
    reset_dut();
    wait_scrub_pulse(pulse_at);
    repeat (10) @(negedge clk);
    stored(4, code);
    check("scrub rewrote a check-bit error", code == encode(64'h0));

    // DOUBLE ERROR
    count_before = double_pulses;
    write_upset(9, 64'h7777_8888_9999_aaaa, (72'h1 << 2) | (72'h1 << 40));
    lane_read(1, 9, word, double_seen);
    check("lane read of a double error returns zero texels", word == 64'h0);
    check("lane read of a double error pulses uncorrectable", double_seen);
    read_word(9, word);
    check("host read of a double error returns the stored data bits",
          word == (64'h7777_8888_9999_aaaa ^ (64'h1 << 2) ^ (64'h1 << 40)));
    begin
      int waited = 0;
      while (double_pulses == count_before && waited < 40000) begin
        @(negedge clk);
        waited++;
      end
    end
    repeat (10) @(negedge clk);
    check("scrub reports the double error", double_pulses == count_before + 1);
    stored(9, code);
    check("scrub leaves a double error in place",
          code == (encode(64'h7777_8888_9999_aaaa) ^ (72'h1 << 2) ^ (72'h1 << 40)));
    lane_read(3, 10, word, double_seen);
    check("the port still answers after a double error", word == 64'h0 && !double_seen);
    write_word(9, 64'h1);
    read_word(9, word);
    stored(9, code);
    check("a host rewrite clears the double error", word == 64'h1 && code == encode(64'h1));

    // SCRUB AGAINST HOST WRITE (L5)
    // Calibrate: after a reset the scrub reaches word 12 at a fixed clock. Then, for every clock
    // offset around its read and write-back, a host write of word 12 must stand.
    write_upset(12, 64'h0, 72'h1 << 5);
    reset_dut();
    first_pass = cycle;
    wait_scrub_pulse(pulse_at);
    pulse_at = pulse_at - first_pass;
    repeat (40) @(negedge clk);
    stored(12, code);
    check("calibration word corrected", code == encode(64'h0));
    for (int offset = -12; offset <= 6; offset++) begin
      logic [63:0] host_value;
      host_value = 64'hab00_0000_0000_0000 | 64'(offset + 100);
      write_upset(12, 64'h0, 72'h1 << 5);
      reset_dut();
      first_pass = cycle;
      bus_write(16'h8000 + 16'(2 * 12), host_value[31:0]);
      // the high half is taken at the rising edge that ends clock first_pass + pulse_at + offset
      while (cycle < first_pass + pulse_at + offset) @(negedge clk);
      bus_wr = 1'b1;
      bus_addr = 16'h8000 + 16'(2 * 12 + 1);
      bus_wdata = host_value[63:32];
      @(negedge clk);
      bus_wr = 1'b0;
      repeat (40) @(negedge clk);
      read_word(12, word);
      stored(12, code);
      check($sformatf("host write %0d clocks from the scrub pulse stands", offset),
            word == host_value && code == encode(host_value));
    end

    // LANE READS DURING THE SCRUB DO NOT STOP IT
    write_upset(20, 64'h0, 72'h1 << 33);
    reset_dut();
    for (int k = 0; k < 600; k++) lane_read(k % CLIENTS, k % 1536, word, double_seen);
    repeat (800) @(negedge clk);
    stored(20, code);
    check("scrub reaches word 20 while the lanes read", code == encode(64'h0));

    // PASS TIME
    // A single error in word 0 of the product-size store is found once a pass, so two finds
    // a pass apart measure the pass.
    write_upset(0, 64'h0, 72'h1, 1'b1);
    while (!slow_corrected) @(negedge clk);
    first_pass = cycle;
    repeat (20) @(negedge clk);
    write_upset(0, 64'h0, 72'h1, 1'b1);
    while (!slow_corrected) @(negedge clk);
    second_pass = cycle;
    $display("tb_alert_store: scrub pass %0d clk_warp clocks, %.2f ms at 90 MHz",
             second_pass - first_pass, (second_pass - first_pass) / 90.0e3);
    check("scrub pass under one second", second_pass - first_pass < 90_000_000);

    port_checks("whole run");
    check("no TMR disagreement", !mismatch);
    $display("tb_alert_store: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
