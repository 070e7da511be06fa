// Global registers at 0x0000-0x00FF.
module hmd_host_regs (
  input  logic        clk,              // clk_warp
  input  logic        rst,
  input  logic        bus_wr,
  input  logic        bus_rd,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,        // from the clock after bus_rd up to the next read
  // STATUS SOURCES (clk_warp)
  input  logic        scene_locked,
  input  logic [2:0]  layer_live,
  input  logic        fault,
  input  logic [15:0] underrun_left,
  input  logic [15:0] underrun_right,
  input  logic [31:0] split_count,
  input  logic [15:0] corrected_count,
  input  logic [15:0] uncorrectable_count,
  // CONTROLS
  output logic        run,
  output logic        panel_enable,
  output logic        backlight_enable,
  output logic [9:0]  test_vlines,
  output logic        host_irq,
  output logic        heartbeat,
  output logic        tmr_mismatch
);

  localparam logic [31:0] ID = 32'h484D_4401;

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CONTROL        = 8'h01;
  localparam logic [7:0] ADDR_STATUS         = 8'h02;
  localparam logic [7:0] ADDR_UNDERRUN_LEFT  = 8'h03;
  localparam logic [7:0] ADDR_UNDERRUN_RIGHT = 8'h04;
  localparam logic [7:0] ADDR_SPLIT_COUNT    = 8'h05;
  localparam logic [7:0] ADDR_FAULT_COUNT    = 8'h06;
  localparam logic [7:0] ADDR_TEST_VLINES    = 8'h07;

  logic selected;
  assign selected = bus_addr[15:8] == 8'h00;

  // CONTROL REGISTERS
  logic [2:0] control;
  logic [3:0] mismatch;

  hmd_tmr_reg #(.W(3)) control_reg (
    .clk, .rst, .en(bus_wr && selected && bus_addr[7:0] == ADDR_CONTROL),
    .d(bus_wdata[2:0]), .q(control), .mismatch(mismatch[0])
  );
  hmd_tmr_reg #(.W(10), .INIT(10'd768)) vlines_reg (
    .clk, .rst, .en(bus_wr && selected && bus_addr[7:0] == ADDR_TEST_VLINES),
    .d(bus_wdata[9:0]), .q(test_vlines), .mismatch(mismatch[1])
  );

  assign {backlight_enable, panel_enable, run} = control;

  // INTERRUPT
  // The line stays high while the fault bit is set or the status differs from the last value read.
  logic [31:0] status;
  logic [3:0]  status_seen;
  logic        status_read;

  assign status      = {23'd0, fault, 1'b0, layer_live, 3'd0, scene_locked};
  assign status_read = bus_rd && selected && bus_addr[7:0] == ADDR_STATUS;

  hmd_tmr_reg #(.W(4)) seen_reg (
    .clk, .rst, .en(status_read), .d({layer_live, scene_locked}), .q(status_seen),
    .mismatch(mismatch[2])
  );

  always_ff @(posedge clk) begin
    host_irq <= fault || {layer_live, scene_locked} != status_seen;
    if (rst) host_irq <= 1'b0;
  end

  // HEARTBEAT
  // The low 20 bits are a plain counter and only the top four are triplicated. An upset in the
  // low bits moves one toggle by at most 2^20 clocks (11.7 ms) and changes nothing else.
  logic [19:0] beat_low;
  logic        beat_carry;
  logic [3:0]  beat;

  always_ff @(posedge clk) begin
    {beat_carry, beat_low} <= 21'(beat_low) + 21'd1;
    if (rst) {beat_carry, beat_low} <= '0;
  end

  hmd_tmr_reg #(.W(4)) beat_reg (
    .clk, .rst, .en(beat_carry), .d(beat + 4'd1), .q(beat), .mismatch(mismatch[3])
  );

  assign heartbeat    = beat[3];
  assign tmr_mismatch = |mismatch;

  // READ
  // The word is taken in the clock of the read, so a counter reads as it stood then, and held
  // for the master, which takes it four clocks after bus_rd.
  logic [31:0] read_mux;

  always_comb begin
    unique case (bus_addr[7:0])
      ADDR_ID:             read_mux = ID;
      ADDR_CONTROL:        read_mux = {29'd0, control};
      ADDR_STATUS:         read_mux = status;
      ADDR_UNDERRUN_LEFT:  read_mux = {16'd0, underrun_left};
      ADDR_UNDERRUN_RIGHT: read_mux = {16'd0, underrun_right};
      ADDR_SPLIT_COUNT:    read_mux = split_count;
      ADDR_FAULT_COUNT:    read_mux = {uncorrectable_count, corrected_count};
      ADDR_TEST_VLINES:    read_mux = {22'd0, test_vlines};
      default:             read_mux = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (bus_rd)                          bus_rdata <= read_mux;
    if (rst || bus_rd && !selected)      bus_rdata <= '0;
  end

endmodule
