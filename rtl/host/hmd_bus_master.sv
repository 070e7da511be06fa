// Register bus master: decodes SPI frames into bus reads and writes.
module hmd_bus_master (
  input  logic        clk,              // clk_warp
  input  logic        rst,
  input  logic        frame_active,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  output logic [7:0]  tx_byte,
  output logic        bus_wr,
  output logic        bus_rd,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,        // four clocks after bus_rd
  output logic        tmr_mismatch
);

  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ  = 8'h02;

  typedef enum logic [1:0] {CMD_NONE, CMD_WR, CMD_RD, CMD_IGNORE} command_t;

  typedef struct packed {
    logic [2:0]  index;                 // bytes received, saturating at 4
    logic [1:0]  phase;                 // byte within the data word
    command_t    command;
    logic [15:0] addr;                  // address of the next word
  } frame_t;

  // FRAME STATE
  frame_t frame, frame_next;

  logic frame_mismatch;

  hmd_tmr_reg #(.W($bits(frame_t))) frame_reg (
    .clk, .rst, .en(1'b1), .d(frame_next), .q(frame), .mismatch(frame_mismatch)
  );

  logic issue_read, issue_write;

  always_comb begin
    frame_next  = frame;
    issue_read  = 1'b0;
    issue_write = 1'b0;
    if (!frame_active) begin
      frame_next = '{index: '0, phase: '0, command: CMD_NONE, addr: '0};
    end else if (byte_valid) begin
      if (frame.index != 3'd4) frame_next.index = frame.index + 3'd1;
      unique case (frame.index)
        3'd0: frame_next.command = byte_data == CMD_WRITE ? CMD_WR
                                 : byte_data == CMD_READ  ? CMD_RD : CMD_IGNORE;
        3'd1: frame_next.addr[15:8] = byte_data;
        3'd2: begin
          // A read keeps the address of the word after the one being fetched.
          frame_next.addr = {frame.addr[15:8], byte_data};
          if (frame.command == CMD_RD) begin
            issue_read      = 1'b1;
            frame_next.addr = {frame.addr[15:8], byte_data} + 16'd1;
          end
        end
        default: begin
          // Byte 3 is the first write byte or the read dummy. Reads then run a word ahead.
          frame_next.phase = frame.phase + 2'd1;
          if (frame.command == CMD_WR && frame.phase == 2'd3) begin
            issue_write     = 1'b1;
            frame_next.addr = frame.addr + 16'd1;
          end
          if (frame.command == CMD_RD && (frame.index == 3'd3 || frame.phase == 2'd3)) begin
            issue_read       = 1'b1;
            frame_next.phase = '0;
            frame_next.addr  = frame.addr + 16'd1;
          end
        end
      endcase
    end
  end

  // BUS
  // The bus registers are triplicated as well, because a false write strobe would repeat the
  // last write, and a repeated POSE_COMMIT would restart the pose age.
  typedef struct packed {
    logic        wr;
    logic        rd;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [23:0] write_shift;
    logic [3:0]  read_pending;
    logic [31:0] read_next;
    logic [31:0] read_word;
  } bus_t;

  bus_t bus, bus_next;
  logic bus_mismatch;

  always_comb begin
    bus_next              = bus;
    bus_next.wr           = issue_write;
    bus_next.rd           = issue_read;
    bus_next.read_pending = {bus.read_pending[2:0], bus.rd};
    if (byte_valid) bus_next.write_shift = {bus.write_shift[15:0], byte_data};
    if (issue_write) begin
      bus_next.addr  = frame.addr;
      bus_next.wdata = {bus.write_shift, byte_data};
    end else if (issue_read) begin
      bus_next.addr = frame.index == 3'd2 ? {frame.addr[15:8], byte_data} : frame.addr;
    end
    if (bus.read_pending[3]) bus_next.read_next = bus_rdata;
    if (issue_read && frame.index != 3'd2) bus_next.read_word = bus.read_next;
  end

  hmd_tmr_reg #(.W($bits(bus_t))) bus_reg (
    .clk, .rst, .en(1'b1), .d(bus_next), .q(bus), .mismatch(bus_mismatch)
  );

  assign bus_wr    = bus.wr;
  assign bus_rd    = bus.rd;
  assign bus_addr  = bus.addr;
  assign bus_wdata = bus.wdata;
  assign tmr_mismatch = frame_mismatch || bus_mismatch;

  // The byte that leaves next is chosen from the state after this byte.
  always_comb begin
    tx_byte = '0;
    if (frame.command == CMD_RD && frame.index == 3'd4)
      unique case (frame.phase)
        2'd0: tx_byte = bus.read_word[31:24];
        2'd1: tx_byte = bus.read_word[23:16];
        2'd2: tx_byte = bus.read_word[15:8];
        2'd3: tx_byte = bus.read_word[7:0];
      endcase
  end

endmodule
