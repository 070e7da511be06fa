// I/O cell registers and clock output of one SDRAM part.
module hmd_sdram_io (
  input  logic        clk,              // clk_mem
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

  // OUTPUT REGISTERS
  // Every register below must be packed into its I/O cell, so each pad has its own copy and
  // synthesis must not share one between pads.
  (* syn_useioff = 1, keep = 1 *) logic        cs_q, ras_q, cas_q, we_q, dqm_q;
  (* syn_useioff = 1, keep = 1 *) logic [1:0]  ba_q;
  (* syn_useioff = 1, keep = 1 *) logic [11:0] a_q;
  (* syn_useioff = 1, keep = 1 *) logic [31:0] dq_q;
  (* syn_useioff = 1, keep = 1 *) logic [31:0] tristate_q;   // 1 releases the pad
  (* syn_useioff = 1, keep = 1 *) logic [31:0] dq_in_q;

  always_ff @(posedge clk) begin
    {cs_q, ras_q, cas_q, we_q} <= {cs_n, ras_n, cas_n, we_n};
    ba_q       <= ba;
    a_q        <= a;
    dqm_q      <= dqm;
    dq_q       <= dq_o;
    tristate_q <= ~dq_oe;
    dq_in_q    <= pad_dq;
  end

  assign {pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n} = {cs_q, ras_q, cas_q, we_q};
  assign pad_ba  = ba_q;
  assign pad_a   = a_q;
  assign pad_dqm = dqm_q;
  assign dq_i    = dq_in_q;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_dq
    assign pad_dq[bit_index] = tristate_q[bit_index] ? 1'bz : dq_q[bit_index];
  end

endmodule
