// I/O cell registers and clock output of one SDRAM part.
module hmd_sdram_io (
  input  logic        clk,              // clk_mem
  input  logic        rst,              // rst_mem, asserted asynchronously
  // CONTROLLER SIDE
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic        dqm,
  input  logic [31:0] dq_o,
  input  logic [31:0] dq_oe,
  output logic [31:0] dq_i,
  // PINS
  output logic        pad_clk,
  output logic        pad_cs_n,
  output logic        pad_ras_n,
  output logic        pad_cas_n,
  output logic        pad_we_n,
  output logic [1:0]  pad_ba,
  output logic [11:0] pad_a,
  output logic        pad_dqm,
  inout  wire  [31:0] pad_dq
);

  // CLOCK
  // The part's clock is clk_mem inverted, so commands that leave on a rising edge are
  // centred on the part's rising edge and the read data meets the next rising edge here.
  ODDRX1F #(.GSR("DISABLED")) clock_out (
    .SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(pad_clk)
  );

  // I/O CELL REGISTERS
  // Every register here is an instantiated I/O cell flop, one for each pad, so that synthesis
  // neither shares one between pads nor puts logic between the flop and its pad.
  logic [4:0] command_in, command_pad;
  logic [1:0] ba_pad;
  logic [11:0] a_pad;

  assign command_in = {cs_n, ras_n, cas_n, we_n, dqm};
  assign {pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n, pad_dqm} = command_pad;
  assign pad_ba = ba_pad;
  assign pad_a  = a_pad;

  // Chip select and DQM are preset from the assertion of the reset, so the part sees no command
  // and takes no data of a burst that the reset cuts, and sees no command from power-up, when every
  // flop starts at 0, until the controller drives its first inhibit through.
  OFS1P3BX #(.GSR("DISABLED")) select_reg (
    .SCLK(clk), .SP(1'b1), .PD(rst), .D(command_in[4]), .Q(command_pad[4])
  );
  OFS1P3BX #(.GSR("DISABLED")) mask_reg (
    .SCLK(clk), .SP(1'b1), .PD(rst), .D(command_in[0]), .Q(command_pad[0])
  );

  for (genvar bit_index = 1; bit_index < 4; bit_index++) begin : gen_command
    OFS1P3DX #(.GSR("DISABLED")) command_reg (
      .SCLK(clk), .SP(1'b1), .CD(1'b0), .D(command_in[bit_index]), .Q(command_pad[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : gen_ba
    OFS1P3DX #(.GSR("DISABLED")) ba_reg (
      .SCLK(clk), .SP(1'b1), .CD(1'b0), .D(ba[bit_index]), .Q(ba_pad[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : gen_a
    OFS1P3DX #(.GSR("DISABLED")) a_reg (
      .SCLK(clk), .SP(1'b1), .CD(1'b0), .D(a[bit_index]), .Q(a_pad[bit_index])
    );
  end

  // The tristate flop holds 1 for a released pad, as the pad's T input expects, and the reset
  // releases every pad at once. The three flops of a pad share one LSR in the I/O cell, so the
  // data and capture flops are cleared by the same reset.
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_dq
    logic data_q, release_q, pad_in;

    OFS1P3DX #(.GSR("DISABLED")) data_reg (
      .SCLK(clk), .SP(1'b1), .CD(rst), .D(dq_o[bit_index]), .Q(data_q)
    );
    OFS1P3BX #(.GSR("DISABLED")) release_reg (
      .SCLK(clk), .SP(1'b1), .PD(rst), .D(!dq_oe[bit_index]), .Q(release_q)
    );
    BB pad (.I(data_q), .T(release_q), .O(pad_in), .B(pad_dq[bit_index]));
    IFS1P3DX #(.GSR("DISABLED")) capture_reg (
      .SCLK(clk), .SP(1'b1), .CD(rst), .D(pad_in), .Q(dq_i[bit_index])
    );
  end

endmodule
