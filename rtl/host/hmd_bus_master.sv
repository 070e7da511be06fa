// Register bus master: decodes SPI frames into bus reads and writes.
module hmd_bus_master (
  input  logic        clk,              // clk_warp
  input  logic        rst,
  input  logic        frame_active,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        byte_parity,
  output logic [7:0]  tx_byte,
  output logic        bus_wr,
  output logic        bus_rd,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,        // taken four clocks after bus_rd
  output logic        refused,          // pulse, a byte or bus word failed its parity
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

  // A command or address byte with bad parity turns the rest of the transfer into an ignored one,
  // and so does a refused bus word, so a pose frame with a refused element does not commit.
  // Every issued word steps the address, and one adder serves the first read and the rest.
  logic        byte_good, header_refused, word_refused;
  logic        issue_read, issue_write;
  logic [15:0] addr_base;

  assign byte_good = ^{byte_data, byte_parity} == 1'b0;
  assign addr_base = frame.index == 3'd2 ? {frame.addr[15:8], byte_data} : frame.addr;

  always_comb begin
    frame_next     = frame;
    issue_read     = 1'b0;
    issue_write    = 1'b0;
    header_refused = 1'b0;
    if (!frame_active) begin
      frame_next = '{index: '0, phase: '0, command: CMD_NONE, addr: '0};
    end else if (byte_valid) begin
      if (frame.index != 3'd4) frame_next.index = frame.index + 3'd1;
      unique case (frame.index)
        3'd0: frame_next.command = !byte_good ? CMD_IGNORE
                                 : byte_data == CMD_WRITE ? CMD_WR
                                 : byte_data == CMD_READ  ? CMD_RD : CMD_IGNORE;
        3'd1: frame_next.addr[15:8] = byte_data;
        3'd2:
          // A read keeps the address of the word after the one being fetched.
          issue_read = frame.command == CMD_RD && byte_good;
        default: begin
          // Byte 3 is the first write byte or the read dummy. Reads then run a word ahead.
          frame_next.phase = frame.phase + 2'd1;
          issue_write      = frame.command == CMD_WR && frame.phase == 2'd3;
          issue_read       = frame.command == CMD_RD && (frame.index == 3'd3 || frame.phase == 2'd3);
          if (issue_read) frame_next.phase = '0;
        end
      endcase
      if (frame.index >= 3'd2) frame_next.addr = addr_base + 16'(issue_read || issue_write);
      if (frame.index inside {3'd0, 3'd1, 3'd2} && !byte_good) begin
        frame_next.command = CMD_IGNORE;
        header_refused     = frame.command != CMD_IGNORE;
      end
    end
    if (frame_active && word_refused) frame_next.command = CMD_IGNORE;
  end

  // BUS STROBES
  // The strobes are triplicated, because a false write strobe would repeat the last write, and
  // a repeated POSE_COMMIT would restart the pose age.
  typedef struct packed {
    logic       wr;
    logic       rd;
    logic [3:0] read_pending;
  } strobe_t;

  strobe_t strobe, strobe_next;
  logic    strobe_mismatch;

  assign strobe_next = '{wr: issue_write, rd: issue_read,
                         read_pending: {strobe.read_pending[2:0], strobe.rd}};

  hmd_tmr_reg #(.W($bits(strobe_t))) strobe_reg (
    .clk, .rst, .en(1'b1), .d(strobe_next), .q(strobe), .mismatch(strobe_mismatch)
  );

  // BUS WORD
  // Address and data carry a parity bit from the SPI samples (data) or from the voted address
  // counter (address) to the bus. The check sits after the registers, so a word upset at any
  // point on the way is refused rather than written.
  logic [23:0] write_shift;
  logic [2:0]  write_parity;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        addr_parity, wdata_parity;

  always_ff @(posedge clk) begin
    if (byte_valid) begin
      write_shift  <= {write_shift[15:0], byte_data};
      write_parity <= {write_parity[1:0], byte_parity};
    end
    if (issue_write || issue_read) begin
      addr_q      <= addr_base;
      addr_parity <= frame.index == 3'd2 ? ^{frame.addr[15:8], byte_parity} : ^frame.addr;
    end
    if (issue_write) begin
      wdata_q      <= {write_shift, byte_data};
      wdata_parity <= ^{write_parity, byte_parity};
    end
    if (rst) begin
      write_shift  <= '0;
      write_parity <= '0;
      addr_q       <= '0;
      addr_parity  <= 1'b0;
      wdata_q      <= '0;
      wdata_parity <= 1'b0;
    end
  end

  logic addr_good, wdata_good;

  assign addr_good    = ^{addr_q, addr_parity} == 1'b0;
  assign wdata_good   = ^{wdata_q, wdata_parity} == 1'b0;
  assign word_refused = strobe.wr && !(addr_good && wdata_good) || strobe.rd && !addr_good;

  assign bus_wr    = strobe.wr && addr_good && wdata_good;
  assign bus_rd    = strobe.rd && addr_good;
  assign bus_addr  = addr_q;
  assign bus_wdata = wdata_q;

  always_ff @(posedge clk) begin
    refused <= header_refused || word_refused;
    if (rst) refused <= 1'b0;
  end

  assign tmr_mismatch = frame_mismatch || strobe_mismatch;

  // READ DATA
  // A word read for the host is used once, so it is not protected.
  logic [31:0] read_next, read_word;

  always_ff @(posedge clk) begin
    if (strobe.read_pending[3])             read_next <= bus_rdata;
    if (issue_read && frame.index != 3'd2) read_word <= read_next;
    if (rst) begin
      read_next <= '0;
      read_word <= '0;
    end
  end

  // The byte that leaves next is chosen from the state after this byte.
  always_comb begin
    tx_byte = '0;
    if (frame.command == CMD_RD && frame.index == 3'd4)
      unique case (frame.phase)
        2'd0: tx_byte = read_word[31:24];
        2'd1: tx_byte = read_word[23:16];
        2'd2: tx_byte = read_word[15:8];
        2'd3: tx_byte = read_word[7:0];
      endcase
  end

endmodule
