// Behavioral SDR SDRAM that checks the timing of every command it receives.
//
// It is clocked by clk_mem and reads the pins as the controller registered them
// at the previous edge, which is where the part's inverted clock samples them.
// Read data is driven from edge CL - 1 after the command for one clock, so the
// controller's input flop takes word k CL + 1 + k clocks after its command edge.
// The part does not see the controller's reset: its banks and bursts go on through it.
module sdram_check_model #(
  parameter string NAME         = "sdram",
  parameter real   TCK_NS       = 8.333,
  parameter int    POWER_UP     = 24000,     // clocks of NOP before the first command after power-up
  parameter real   T_RCD_NS     = 20.0,
  parameter real   T_RP_NS      = 20.0,
  parameter real   T_RC_NS      = 70.0,
  parameter real   T_RAS_NS     = 42.0,
  parameter real   T_RAS_MAX_NS = 100000.0,
  parameter real   T_RRD_NS     = 14.0,
  parameter real   T_WR_NS      = 14.0,
  parameter real   T_RFC_NS     = 70.0,
  parameter int    T_MRD        = 2,
  parameter real   T_REFI_NS    = 15625.0
) (
  input  logic        clk,
  input  logic        controller_reset,     // refresh is not owed while the controller is reset
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic        dqm,
  input  logic [31:0] dq_o,
  input  logic [31:0] dq_oe,
  output logic [31:0] dq_drive,
  output logic        dq_drive_en
);

  localparam int CL = 3;
  localparam int BL = 8;

  function automatic int clocks(input real ns);
    int c = 0;
    while (real'(c) * TCK_NS < ns - 0.001) c++;
    return c;
  endfunction

  localparam int RCD  = clocks(T_RCD_NS);
  localparam int RP   = clocks(T_RP_NS);
  localparam int RC   = clocks(T_RC_NS);
  localparam int RAS  = clocks(T_RAS_NS);
  localparam int RAS_MAX = int'(T_RAS_MAX_NS / TCK_NS);
  localparam int RRD  = clocks(T_RRD_NS);
  localparam int WR   = clocks(T_WR_NS);
  localparam int RFC  = clocks(T_RFC_NS);
  localparam int REFI = int'(T_REFI_NS / TCK_NS);

  // RESULTS
  int errors = 0;
  int count_act = 0, count_read = 0, count_write = 0, count_refresh = 0, count_unwritten = 0;
  int max_refresh_gap = 0;
  longint edge_count = 0;
  bit init_complete = 0;

  logic [31:0] mem [int unsigned];

  function automatic int unsigned index(input int bank, input int row, input int column);
    return (bank << 20) | (row << 8) | column;
  endfunction

  function automatic logic [31:0] peek(input int bank, input int row, input int column);
    int unsigned k = index(bank, row, column);
    return mem.exists(k) ? mem[k] : 32'hxxxx_xxxx;
  endfunction

  function automatic bit written(input int bank, input int row, input int column);
    return mem.exists(index(bank, row, column));
  endfunction

  task automatic violation(input string what);
    errors++;
    if (errors <= 20) $display("%t %s: violation at edge %0d: %s", $time, NAME, edge_count, what);
  endtask

  // BANK STATE
  typedef struct {
    bit     active;
    bit     ras_max_seen;
    int     row;
    longint act_edge;
    longint pre_edge;      // precharge start, idle from pre_edge + RP
    bit     auto_pending;
  } bank_t;

  bank_t  banks [4];
  longint last_act = -1000, last_ref = -1000, last_mode = -1000, last_col = -1000, last_read = -1000;
  longint last_refresh_due_origin = 0;
  bit     refresh_origin_set = 0;
  int     init_refreshes = 0;
  bit     precharged_all = 0;
  bit     power_up_over = 0;
  longint power_up_origin = 0;
  bit     drive_prev = 0;
  bit     reset_prev = 1;
  int     reset_edges = 0;       // consecutive edges with the controller in reset
  bit     pins_known = 0;        // the pins have been through a reset once
  bit     powered = 0;           // the power-up wait has been checked once
  bit     mode_loaded = 0;       // the mode register, kept through every controller reset
  bit     start_again = 0;       // a reset came before the first LOAD MODE, so the whole start is owed

  // data bursts
  bit     burst_write = 0;
  longint burst_edge = -1000;
  int     burst_bank, burst_row, burst_column;
  bit     burst_on = 0;

  // read output queue by edge
  logic [31:0] out_word [longint];

  initial
    for (int b = 0; b < 4; b++) banks[b] = '{active: 0, ras_max_seen: 0, row: 0, act_edge: -1000, pre_edge: -1000, auto_pending: 0};

  function automatic bit bank_idle(input int b, input longint e);
    return !banks[b].active && !banks[b].auto_pending && e >= banks[b].pre_edge + RP;
  endfunction

  function automatic bit all_idle(input longint e);
    for (int b = 0; b < 4; b++) if (!bank_idle(b, e)) return 0;
    return 1;
  endfunction

  always @(posedge clk) begin
    longint e;
    logic [3:0] cmd;
    edge_count++;
    e = edge_count;

    // auto precharge and tRAS max
    for (int b = 0; b < 4; b++) begin
      if (banks[b].auto_pending && e >= banks[b].pre_edge) begin
        banks[b].auto_pending = 0;
        banks[b].active = 0;
      end
      if (banks[b].active && !banks[b].auto_pending && !banks[b].ras_max_seen && e - banks[b].act_edge > RAS_MAX) begin
        violation($sformatf("bank %0d open beyond tRAS max", b));
        banks[b].ras_max_seen = 1;
      end
    end

    // write data and contention; a masked word needs no data and is not written
    if (burst_on && burst_write && e - burst_edge < BL && pins_known) begin
      if (!dqm) begin
        if (dq_oe !== '1) violation("write data word not driven");
        mem[index(burst_bank, burst_row, burst_column + int'(e - burst_edge))] = dq_o;
      end
    end
    if (dq_oe !== '0 && dq_oe !== '1) violation("DQ output enable split or unknown");
    if (dq_drive_en && dq_oe != '0) violation("DQ driven by both the part and the controller");
    if (drive_prev && dq_oe != '0 && !dq_drive_en)
      violation("controller drives DQ in the clock after the part's last read word");
    drive_prev = dq_drive_en;
    if (!reset_prev && (cs_n === 1'bx || (!cs_n && $isunknown({ras_n, cas_n, we_n, ba, a}))))
      violation("unknown command or address");

    // The controller takes its reset a clock after the port, and its pins follow a clock later, so
    // from the third edge of a reset the pins are those that the reset set: no command, DQM high
    // and DQ released. From there the controller's initialization sequence starts again. The
    // power-up wait counts from the first reset only, because the part stays powered and clocked.
    if (controller_reset) begin
      if (reset_edges >= 2) begin
        if (pins_known && (cs_n !== 1'b1 || dqm !== 1'b1 || dq_oe !== '0)) violation("pins not cut by the reset");
        pins_known = 1;
        init_complete = 0;
        precharged_all = 0;
        init_refreshes = 0;
        // A start cut before the part has taken its first LOAD MODE leaves it without a mode register,
        // so the next start must make the power-up wait and the whole sequence again.
        if (!powered || !mode_loaded) begin
          power_up_over = 0;
          power_up_origin = e;
          start_again = powered;
        end
      end
      reset_edges++;
    end else reset_edges = 0;
    if (pins_known && !init_complete && !controller_reset && dqm !== 1'b1)
      violation("DQM low before the mode register is set");

    // refresh rate
    if (controller_reset) refresh_origin_set = 0;
    else if (init_complete) begin
      if (!refresh_origin_set) begin
        refresh_origin_set = 1;
        last_refresh_due_origin = e;
      end
      if (e - last_refresh_due_origin > max_refresh_gap) max_refresh_gap = int'(e - last_refresh_due_origin);
      if (e - last_refresh_due_origin == longint'(REFI) + 1) violation("refresh interval over tREFI");
    end

    cmd = {cs_n, ras_n, cas_n, we_n};
    if (!power_up_over && !cs_n && pins_known && !controller_reset && cmd != 4'b0111) begin
      if (e - power_up_origin <= POWER_UP)
        violation(start_again ? $sformatf("command %b of a short restart before the part has its mode register", cmd)
                              : $sformatf("command %b in the power-up wait", cmd));
      power_up_over = 1;
      powered = 1;
    end

    // Every command reaches the part, also one registered in the clock that the reset begins. The
    // pins are unset only at time zero, before the first reset.
    if (!cs_n && pins_known) case (cmd[2:0])
      3'b011: begin  // ACTIVE
        count_act++;
        if (!mode_loaded) violation("ACTIVE to a part that has never taken LOAD MODE");
        else if (!init_complete) violation("ACTIVE before the mode register is set");
        if (!bank_idle(ba, e)) violation($sformatf("ACTIVE to bank %0d not idle (tRP)", ba));
        if (e - banks[ba].act_edge < RC) violation($sformatf("tRC bank %0d: %0d", ba, e - banks[ba].act_edge));
        if (e - last_act < RRD) violation("tRRD");
        if (e - last_ref < RFC) violation("tRFC before ACTIVE");
        if (e - last_mode < T_MRD) violation("tMRD before ACTIVE");
        banks[ba].active = 1;
        banks[ba].ras_max_seen = 0;
        banks[ba].row = a;
        banks[ba].act_edge = e;
        last_act = e;
      end

      3'b101, 3'b100: begin  // READ, WRITE
        automatic bit write = (cmd[2:0] == 3'b100);
        if (write) count_write++; else count_read++;
        if (!banks[ba].active || banks[ba].auto_pending) violation($sformatf("column command to bank %0d not active", ba));
        if (e - banks[ba].act_edge < RCD) violation($sformatf("tRCD bank %0d: %0d", ba, e - banks[ba].act_edge));
        if (!a[10]) violation("column command without auto precharge");
        if (a[2:0] != 0) violation("burst not aligned");
        if (e - last_col < BL) violation("burst interrupted");
        if (write && e - last_read < CL + BL) violation("WRITE data meets read data");
        if (dqm) violation("DQM high on a data burst");
        banks[ba].auto_pending = 1;
        banks[ba].pre_edge = write ? e + BL - 1 + WR : e + BL;
        if (banks[ba].pre_edge < banks[ba].act_edge + RAS) violation("auto precharge before tRAS");
        burst_on = 1;
        burst_write = write;
        burst_edge = e;
        burst_bank = ba;
        burst_row = banks[ba].row;
        burst_column = a[7:0];
        last_col = e;
        if (write) begin
          mem[index(ba, banks[ba].row, a[7:0])] = dq_o;
          if (dq_oe !== '1) violation("write data word not driven");
        end else begin
          last_read = e;
          for (int k = 0; k < BL; k++) begin
            automatic int unsigned key = index(ba, banks[ba].row, a[7:0] + k);
            if (mem.exists(key)) out_word[e + CL - 1 + k] = mem[key];
            else begin
              out_word[e + CL - 1 + k] = 32'hdead_0000 | k;
              count_unwritten++;
            end
          end
        end
      end

      3'b010: begin  // PRECHARGE
        for (int b = 0; b < 4; b++)
          if ((a[10] || ba == 2'(b)) && banks[b].active && !banks[b].auto_pending && e - banks[b].act_edge < RAS)
            violation($sformatf("PRECHARGE of bank %0d within tRAS", b));
        if (a[10]) begin
          for (int b = 0; b < 4; b++) begin
            if (banks[b].auto_pending) violation("PRECHARGE ALL over an auto precharge");
            banks[b].active = 0;
            banks[b].pre_edge = e;
          end
          precharged_all = 1;
        end else begin
          banks[ba].active = 0;
          banks[ba].pre_edge = e;
        end
        if (e - last_ref < RFC) violation("tRFC before PRECHARGE");
      end

      3'b001: begin  // AUTO REFRESH
        count_refresh++;
        if (!all_idle(e)) violation("AUTO REFRESH with a bank not idle");
        if (e - last_ref < RFC) violation("tRFC before AUTO REFRESH");
        if (e - last_mode < T_MRD) violation("tMRD before AUTO REFRESH");
        if (!init_complete) begin
          if (!precharged_all) violation("AUTO REFRESH before PRECHARGE ALL in initialization");
          init_refreshes++;
        end
        last_ref = e;
        last_refresh_due_origin = e;
      end

      3'b000: begin  // LOAD MODE REGISTER
        if (!all_idle(e)) violation("LOAD MODE with a bank not idle");
        if (e - last_ref < RFC) violation("tRFC before LOAD MODE");
        if (!init_complete && init_refreshes < 2) violation("LOAD MODE before two AUTO REFRESH");
        if (a != 12'h033 || ba != 0) violation($sformatf("mode %h is not burst 8, CL 3", a));
        last_mode = e;
        init_complete = 1;
        mode_loaded = 1;
      end

      default: ;
    endcase

    reset_prev = controller_reset;

    // read data for this clock
    if (out_word.exists(e)) begin
      dq_drive    <= out_word[e];
      dq_drive_en <= 1'b1;
      out_word.delete(e);
    end else begin
      dq_drive    <= 32'hxxxx_xxxx;
      dq_drive_en <= 1'b0;
    end
  end

  initial dq_drive_en = 1'b0;

endmodule
