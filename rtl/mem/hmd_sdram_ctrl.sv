// SDR SDRAM controller for one 32-bit part: burst 8 with auto precharge, CAS latency 3.
module hmd_sdram_ctrl #(
  parameter int TAG_W = 8,

  // Part timing in clocks of clk_mem at 120 MHz. Assumed figures of a 128 Mb x32
  // part of the 143 MHz grade (tRCD 20 ns, tRP 20 ns, tRC 70 ns, tRAS 42 ns,
  // tRRD 14 ns, tWR 14 ns, tRFC 70 ns), not taken from a chosen data sheet.
  parameter int T_RCD = 3,
  parameter int T_RP  = 3,
  parameter int T_RC  = 9,
  parameter int T_RAS = 6,
  parameter int T_RRD = 2,
  parameter int T_WR  = 2,
  parameter int T_RFC = 9,
  parameter int T_MRD = 2,

  parameter int INIT_WAIT        = 24000,  // 200 us, after configuration only
  parameter int REFRESH_INTERVAL = 1800,   // under 15.625 us less the longest wait for idle banks

  // Clocks from the edge that registers a READ to the edge whose input flop holds
  // word 0. CL + 1 assumes the part's clock is clk_mem inverted through the ODDR
  // (rising at the part about one clk_mem period after the command leaves).
  parameter int CAPTURE_DELAY = 4
) (
  input  logic             clk,
  input  logic             rst,
  output logic             init_done,

  // REQUESTS
  input  logic             req_valid,
  output logic             req_ready,
  input  logic             req_write,
  input  logic [18:0]      req_addr,       // hmd_mem_pkg::tile_addr_t
  input  logic [TAG_W-1:0] req_tag,

  // WRITE DATA, word wr_word of the burst tagged wr_tag, taken the same clock
  output logic             wr_valid,
  output logic [2:0]       wr_word,
  output logic [TAG_W-1:0] wr_tag,
  output logic             wr_last,
  input  logic [31:0]      wr_data,

  // READ DATA
  output logic             rd_valid,
  output logic [2:0]       rd_word,
  output logic [TAG_W-1:0] rd_tag,
  output logic [31:0]      rd_data,

  output logic             mismatch,

  // PINS, every one from or into an I/O flop
  output logic             sd_cs_n,
  output logic             sd_ras_n,
  output logic             sd_cas_n,
  output logic             sd_we_n,
  output logic [1:0]       sd_ba,
  output logic [11:0]      sd_a,
  output logic             sd_dqm,
  output logic [31:0]      sd_dq_o,
  output logic [31:0]      sd_dq_oe,
  input  logic [31:0]      sd_dq_i
);

  localparam int CL = 3;
  localparam int BL = 8;

  // Distances in clocks between command edges
  localparam int READ_TO_ACT   = BL + T_RP;            // auto precharge starts BL after READ
  localparam int WRITE_TO_ACT  = BL + T_WR + T_RP;     // one clock over tWR after the last word
  localparam int READ_TO_WRITE = CL + BL + 1;          // one idle clock on DQ
  localparam logic [11:0] MODE = 12'b00_0_00_011_0_011;  // burst 8, sequential, CL 3

  // A reset after the first initialization finds the part powered, clocked and set up, so the
  // restart waits only for the longest command that the reset may have cut: a WRITE with auto
  // precharge keeps its bank busy for its 8 words, tWR and tRP.
  localparam int RESTART_WAIT = WRITE_TO_ACT;

  localparam int WAIT_W  = 4;
  localparam int POWER_W = $clog2(INIT_WAIT + 1);
  localparam int REF_W   = $clog2(REFRESH_INTERVAL + 1);

  typedef enum logic [2:0] {
    PH_START, PH_WAIT, PH_REFRESH, PH_MODE, PH_RUN
  } phase_t;

  // Control state, cleared by the reset
  typedef struct packed {
    phase_t                phase;
    logic [WAIT_W-1:0]     wait_count;     // all banks: restart, tRP, tRFC, tMRD
    logic [POWER_W-1:0]    power_count;    // power-up wait
    logic                  init_second;
    logic [3:0]            mode_sent;      // LOAD MODE decided, one bit a clock after
    logic [REF_W-1:0]      refresh_count;
    logic                  refresh_due;

    logic                  a_valid;        // activate stage
    logic                  c_valid;        // column stage
    logic [1:0]            c_rcd;

    logic [3:0][3:0]       bank_wait;
    logic [2:0]            col_wait;
    logic [3:0]            turn_wait;      // READ to WRITE

    // data phase of the last column command
    logic                  burst_active;
    logic [2:0]            burst_word;

    // read return: a valid mark per clock of delay and the word count
    logic [CAPTURE_DELAY:0] mark;
    logic [2:0]            rd_count;

    // decisions of this clock and counters at zero, predicted a clock ahead to keep paths short
    logic                  col_go;
    logic                  act_go;
    logic                  ref_go;
    logic                  refresh_hit;    // refresh_count at its last value
    logic                  accept;         // a request can be taken
    logic                  run;
    logic [3:0]            bank_free;
    logic                  wait_free;
    logic                  wait_low;       // wait_count at most 1
    logic                  power_free;
    logic                  power_low;      // power_count at most 1
    logic                  write_on;
    logic [2:0]            write_word;
  } state_t;

  // Payload of the stages, read only under a valid flag of the control state
  typedef struct packed {
    logic                  a_write;
    logic [18:0]           a_addr;
    logic [TAG_W-1:0]      a_tag;
    logic                  c_write;
    logic [1:0]            c_bank;
    logic [4:0]            c_column;
    logic [TAG_W-1:0]      c_tag;
    logic                  burst_write;
    logic [TAG_W-1:0]      burst_tag;
    logic [TAG_W-1:0]      rd_held_tag;    // tag of the burst whose words arrive once the next has begun
  } payload_t;

  localparam state_t RESET_STATE = '{
    phase: PH_START, wait_free: 1'b1, wait_low: 1'b1, power_free: 1'b1, power_low: 1'b1, default: '0
  };

  // LOCAL RESET
  // The port's reset is registered in three voted copies beside the controller, so the state and
  // the pin registers hang on a net of their own. It asserts and releases a clock after the port's.
  logic rst_a, rst_b, rst_c, rst_local;

  (* keep *) always_ff @(posedge clk) rst_a <= rst;
  (* keep *) always_ff @(posedge clk) rst_b <= rst;
  (* keep *) always_ff @(posedge clk) rst_c <= rst;
  assign rst_local = (rst_a & rst_b) | (rst_b & rst_c) | (rst_a & rst_c);

  // STATE
  state_t   s, n;
  payload_t p, np;
  logic     state_mismatch, payload_mismatch;

  hmd_tmr_reg #(.W($bits(state_t)), .INIT(RESET_STATE)) u_state (
    .clk, .rst(rst_local), .en(1'b1), .d(n), .q(s), .mismatch(state_mismatch)
  );

  hmd_tmr_reg #(.W($bits(payload_t))) u_payload (
    .clk, .rst(1'b0), .en(1'b1), .d(np), .q(p), .mismatch(payload_mismatch)
  );


  // WARM START
  // Set once the part has taken the first LOAD MODE after configuration and kept over every later
  // reset, so that only the first start makes the power-up wait. Every flop starts at 0 at
  // configuration. The flag is triplicated, and each copy is set again from the vote.
  // LOAD MODE reaches the pin register a clock after it is decided, the I/O flop a clock later,
  // and the part samples it half a clock after that on the inverted clock. The I/O preset of CS
  // can cut it until then, so the flag waits for a reset seen low at the fourth edge, one and a
  // half clocks after the sample, which also covers skew between the two reset nets.
  logic warm_a = 1'b0, warm_b = 1'b0, warm_c = 1'b0;
  logic warm, warm_set;

  assign warm     = (warm_a & warm_b) | (warm_b & warm_c) | (warm_a & warm_c);
  assign warm_set = !rst_local && s.mode_sent[3];

  (* keep *) always_ff @(posedge clk) warm_a <= warm || warm_set;
  (* keep *) always_ff @(posedge clk) warm_b <= warm || warm_set;
  (* keep *) always_ff @(posedge clk) warm_c <= warm || warm_set;

  // The hand-built copies report with the registers, so their one-clock upsets are counted too.
  assign mismatch = state_mismatch || payload_mismatch || rst_a != rst_b || rst_b != rst_c
                    || warm_a != warm_b || warm_b != warm_c;

  // DECISIONS
  // The column command needs an open row and ACTIVE and AUTO REFRESH need none, so the three exclude each other.
  // tRRD needs no timer: the next ACTIVE waits for the column command, at least tRCD after the last one.
  hmd_mem_pkg::tile_addr_t a_view;
  logic col_now, act_now, ref_now;

  assign a_view  = p.a_addr;
  assign col_now = s.col_go;
  assign act_now = s.act_go;
  assign ref_now = s.ref_go;

  assign req_ready = s.accept;          // cleared by the reset, so the reset net stays off the arbiter
  assign init_done = (s.phase == PH_RUN);

  // WRITE DATA REQUEST
  assign wr_valid = (col_now && p.c_write) || s.write_on;
  assign wr_word  = s.write_word;
  assign wr_tag   = s.write_on ? p.burst_tag : p.c_tag;
  assign wr_last  = s.write_on && s.write_word == 3'd7;

  // READ DATA RETURN
  // The input flop's word is registered once more in the fabric before it leaves the part's port.
  // Word 0 returns before the next column command can load burst_tag, so it takes that tag, and
  // the others take the copy made with word 0.
  logic [31:0] dq_in, dq_word;

  always_ff @(posedge clk) begin
    dq_in   <= sd_dq_i;
    dq_word <= dq_in;
  end

  assign rd_valid = s.mark[CAPTURE_DELAY];
  assign rd_word  = s.rd_count;
  assign rd_tag   = (s.rd_count == '0) ? p.burst_tag : p.rd_held_tag;
  assign rd_data  = dq_word;

  // NEXT STATE AND COMMAND
  typedef enum logic [3:0] {
    CMD_INHIBIT   = 4'b1111,
    CMD_NOP       = 4'b0111,
    CMD_ACTIVE    = 4'b0011,
    CMD_READ      = 4'b0101,
    CMD_WRITE     = 4'b0100,
    CMD_PRECHARGE = 4'b0010,
    CMD_REFRESH   = 4'b0001,
    CMD_MODE      = 4'b0000
  } cmd_t;

  cmd_t        cmd;
  logic [1:0]  cmd_ba;
  logic [11:0] cmd_a;

  always_comb begin
    logic                  wait_load;
    logic [WAIT_W-1:0]     wait_value;

    n          = s;
    np         = p;
    cmd        = CMD_NOP;
    cmd_ba     = '0;
    cmd_a      = '0;
    wait_load  = 1'b0;
    wait_value = '0;

    // timers
    n.mode_sent = {s.mode_sent[2:0], 1'b0};
    if (!s.wait_free)       n.wait_count  = s.wait_count - 1'b1;
    if (!s.power_free)      n.power_count = s.power_count - 1'b1;
    if (s.col_wait != '0)   n.col_wait   = s.col_wait - 1'b1;
    if (s.turn_wait != '0)  n.turn_wait  = s.turn_wait - 1'b1;
    if (s.c_rcd != '0)      n.c_rcd      = s.c_rcd - 1'b1;
    for (int b = 0; b < 4; b++)
      if (s.bank_wait[b] != '0) n.bank_wait[b] = s.bank_wait[b] - 1'b1;

    // data phase
    if (s.burst_active) begin
      n.burst_word = s.burst_word + 1'b1;
      if (s.burst_word == 3'd7) n.burst_active = 1'b0;
    end

    // read capture markers
    for (int k = CAPTURE_DELAY; k > 0; k--) n.mark[k] = s.mark[k-1];
    n.mark[0] = s.burst_active && !p.burst_write;
    if (rd_valid) n.rd_count = s.rd_count + 1'b1;
    if (rd_valid && s.rd_count == '0) np.rd_held_tag = p.burst_tag;

    case (s.phase)
      // First clock after the reset: the restart wait, and the power-up wait once after configuration.
      // The long count has a counter of its own, so the short timers stay four bits wide.
      PH_START: begin
        cmd        = CMD_INHIBIT;
        n.phase    = PH_WAIT;
        wait_load  = 1'b1;
        wait_value = WAIT_W'(RESTART_WAIT - 1);
        if (!warm) begin
          n.power_count = POWER_W'(INIT_WAIT - 1);
          n.power_free  = 1'b0;
          n.power_low   = (INIT_WAIT <= 2);
        end
      end

      PH_WAIT: begin
        cmd = CMD_INHIBIT;
        if (s.wait_free && s.power_free) begin
          cmd          = CMD_PRECHARGE;
          cmd_a[10]    = 1'b1;
          n.phase      = PH_REFRESH;
          wait_load    = 1'b1;
          wait_value   = WAIT_W'(T_RP - 1);
        end
      end

      PH_REFRESH: begin
        if (s.wait_free) begin
          cmd           = CMD_REFRESH;
          wait_load     = 1'b1;
          wait_value    = WAIT_W'(T_RFC - 1);
          n.init_second = 1'b1;
          if (s.init_second) n.phase = PH_MODE;
        end
      end

      PH_MODE: begin
        if (s.wait_free) begin
          cmd          = CMD_MODE;
          cmd_a        = MODE;
          n.mode_sent[0] = 1'b1;
          n.phase      = PH_RUN;
          wait_load    = 1'b1;
          wait_value   = WAIT_W'(T_MRD - 1);
        end
      end

      PH_RUN: begin
        // refresh request
        if (s.refresh_hit) begin
          n.refresh_count = '0;
          n.refresh_due   = 1'b1;
        end else begin
          n.refresh_count = s.refresh_count + 1'b1;
        end
      end

      default: n.phase = PH_START;
    endcase

    // Commands and request intake, which the decisions and the request flag allow only in PH_RUN
    if (col_now) begin
      cmd      = p.c_write ? CMD_WRITE : CMD_READ;
      cmd_ba   = p.c_bank;
      cmd_a    = {1'b0, 1'b1, 2'b00, p.c_column, 3'b000};
      n.c_valid      = 1'b0;
      n.col_wait     = 3'(BL - 1);
      n.burst_active = 1'b1;
      n.burst_word   = '0;
      np.burst_write = p.c_write;
      np.burst_tag   = p.c_tag;
      if (!p.c_write) n.turn_wait = 4'(READ_TO_WRITE - 1);
      for (int b = 0; b < 4; b++)
        if (p.c_bank == 2'(b)) begin
          if (p.c_write) begin
            if (s.bank_wait[b] < 4'(WRITE_TO_ACT - 1)) n.bank_wait[b] = 4'(WRITE_TO_ACT - 1);
          end else begin
            if (s.bank_wait[b] < 4'(READ_TO_ACT - 1)) n.bank_wait[b] = 4'(READ_TO_ACT - 1);
          end
        end
    end

    if (ref_now) begin
      cmd           = CMD_REFRESH;
      n.refresh_due = 1'b0;
      wait_load     = 1'b1;
      wait_value    = WAIT_W'(T_RFC - 1);
    end

    if (act_now) begin
      cmd         = CMD_ACTIVE;
      cmd_ba      = a_view.bank;
      cmd_a       = a_view.row;
      n.a_valid   = 1'b0;
      n.c_valid   = 1'b1;
      n.c_rcd     = 2'(T_RCD - 1);
      np.c_write  = p.a_write;
      np.c_bank   = a_view.bank;
      np.c_column = a_view.column;
      np.c_tag    = p.a_tag;
      n.bank_wait[a_view.bank] = 4'(T_RC - 1);
    end

    if (req_valid && req_ready) begin
      n.a_valid  = 1'b1;
      np.a_write = req_write;
      np.a_addr  = req_addr;
      np.a_tag   = req_tag;
    end

    if (wait_load) n.wait_count = wait_value;

    // counters that reach zero next clock, predicted from this clock's loads
    n.run         = n.phase == PH_RUN;
    n.accept      = n.run && !n.a_valid;
    n.refresh_hit = s.run && s.refresh_count == REF_W'(REFRESH_INTERVAL - 2);
    n.wait_free   = wait_load ? (wait_value == '0) : s.wait_low;
    n.wait_low    = wait_load ? (wait_value <= WAIT_W'(1)) : (s.wait_count <= WAIT_W'(2));
    if (s.phase != PH_START) begin
      n.power_free = s.power_low;
      n.power_low  = s.power_count <= POWER_W'(2);
    end
    for (int b = 0; b < 4; b++)
      n.bank_free[b] = !(col_now && p.c_bank == 2'(b)) && !(act_now && a_view.bank == 2'(b)) &&
                       (s.bank_wait[b] <= 4'd1);

    // Next clock's column command: the stage holds a tile that is not issued now and its timers run out.
    // An ACTIVE now leaves tRCD to run, so it needs no term.
    n.col_go = s.c_valid && !col_now && (s.c_rcd <= 2'd1) && (s.col_wait <= 3'd1) &&
               (!p.c_write || s.turn_wait <= 4'd1);

    // Next clock's ACTIVE: the column stage empties now or stays empty, no refresh is due or about to be
    // (a refresh now leaves tRFC), and the bank of the tile held since the last clock is free. A request
    // taken now waits a clock more, which keeps the request and its address off this path. While
    // bursts follow each other the next request is taken well before the column command it waits for.
    n.act_go = s.run && !s.refresh_hit && !s.refresh_due && s.wait_low && s.a_valid && !act_now &&
               (col_now || !s.c_valid) && !(col_now && p.c_bank == a_view.bank) &&
               (s.bank_wait[a_view.bank] <= 4'd1);

    // Next clock's AUTO REFRESH, on the same terms with every bank free
    n.ref_go = s.run && !ref_now && (s.refresh_hit || s.refresh_due) && s.wait_low &&
               (col_now || (!s.c_valid && !act_now)) && (&n.bank_free);
    n.write_on   = n.burst_active && np.burst_write && n.burst_word != 3'd7;
    n.write_word = n.write_on ? n.burst_word + 3'd1 : 3'd0;
  end

  // PIN REGISTERS
  // DQM is held high until the mode register is set, then low for the life of the part.
  always_ff @(posedge clk) begin
    if (rst_local) begin
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_INHIBIT;
      sd_ba    <= '0;
      sd_a     <= '0;
      sd_dqm   <= 1'b1;
      sd_dq_oe <= '0;
    end else begin
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= cmd;
      sd_ba    <= cmd_ba;
      sd_a     <= cmd_a;
      sd_dqm   <= (s.phase != PH_RUN);
      sd_dq_oe <= {32{wr_valid}};
    end
  end

  always_ff @(posedge clk) sd_dq_o <= wr_data;

`ifndef SYNTHESIS
  // PREDICTION CHECKS
  // Each predicted decision and flag must equal its value computed from the counters in the same clock.
  // The state holds its reset values only after a first reset, so nothing is checked before one.
  logic reset_seen = 1'b0;
  logic taken_last;

  always_ff @(posedge clk) if (rst_local) reset_seen <= 1'b1;
  always_ff @(posedge clk) taken_last <= req_valid && req_ready;

  always_ff @(posedge clk)
    if (!rst_local && reset_seen) begin
      assert (col_now == (s.run && s.c_valid && s.c_rcd == '0 && s.col_wait == '0 &&
                          (!p.c_write || s.turn_wait == '0)))
        else $error("hmd_sdram_ctrl: predicted column command differs");
      assert (act_now == (s.run && !s.refresh_due && s.a_valid && !s.c_valid && s.bank_free[a_view.bank] &&
                          s.wait_free && !taken_last))
        else $error("hmd_sdram_ctrl: predicted ACTIVE differs");
      assert (ref_now == (s.run && s.refresh_due && !s.c_valid && (&s.bank_free) && s.wait_free))
        else $error("hmd_sdram_ctrl: predicted AUTO REFRESH differs");
      assert (s.wait_free == (s.wait_count == '0))
        else $error("hmd_sdram_ctrl: wait flag differs");
      assert (s.refresh_hit == (s.run && s.refresh_count == REF_W'(REFRESH_INTERVAL - 1)))
        else $error("hmd_sdram_ctrl: predicted refresh count differs");
      assert (!(col_now || act_now || ref_now || s.accept) || s.phase == PH_RUN)
        else $error("hmd_sdram_ctrl: command decided outside PH_RUN");
      assert (s.accept == (s.run && !s.a_valid))
        else $error("hmd_sdram_ctrl: request flag differs");
      assert (s.wait_low == (s.wait_count <= WAIT_W'(1)))
        else $error("hmd_sdram_ctrl: predicted wait flag differs");
      assert (s.power_free == (s.power_count == '0) && s.power_low == (s.power_count <= POWER_W'(1)))
        else $error("hmd_sdram_ctrl: predicted power-up flag differs");
    end
`endif

  // Timing parameters the counters can hold
  initial begin
    if (T_RCD < 2 || T_RCD > 4 || T_RC < 2 || T_RRD > T_RCD + 1 || T_RFC < 2 || WRITE_TO_ACT > 16 || T_RC > 16 ||
        READ_TO_WRITE > 16 || REFRESH_INTERVAL < 2 || INIT_WAIT < RESTART_WAIT || RESTART_WAIT > 16 ||
        T_RP > 16 || T_MRD > 16)
      $fatal(1, "hmd_sdram_ctrl: timing parameter out of range");
    if (T_RAS > T_RCD + BL)
      $fatal(1, "hmd_sdram_ctrl: tRAS not covered by the auto precharge distance");
    if (CAPTURE_DELAY < 1 || CAPTURE_DELAY + 1 >= BL)
      $fatal(1, "hmd_sdram_ctrl: word 0 must return before the next burst's tag is loaded");
  end

endmodule
