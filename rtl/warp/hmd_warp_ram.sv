// Simple dual-port block RAM in one clock, with no bypass for a read of the word being written.
module hmd_warp_ram #(
  parameter int AW = 9,
  parameter int DW = 36
) (
  input  logic          clk,
  input  logic          we,
  input  logic [AW-1:0] waddr,
  input  logic [DW-1:0] wdata,
  input  logic          re,
  input  logic [AW-1:0] raddr,
  output logic [DW-1:0] rdata
);

  // A read of the word being written returns no defined value, so synthesis adds
  // no bypass around the RAM. The arbiters keep such reads apart.
  (* no_rw_check *) logic [DW-1:0] mem [1 << AW];

  always_ff @(posedge clk)
    if (we) mem[waddr] <= wdata;

  always_ff @(posedge clk)
    if (re) rdata <= mem[raddr];

endmodule
