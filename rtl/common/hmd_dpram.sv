// Simple dual-port block RAM with a registered read, on one clock or two.
module hmd_dpram #(
  parameter int AW = 10,
  parameter int DW = 18
) (
  input  logic          wclk,
  input  logic          we,
  input  logic [AW-1:0] waddr,
  input  logic [DW-1:0] wdata,
  input  logic          rclk,
  input  logic          re,
  input  logic [AW-1:0] raddr,
  output logic [DW-1:0] rdata
);

  // A read of the word being written returns no defined value, so synthesis adds no
  // bypass around the RAM when both ports share a clock. Users keep such reads apart.
  (* no_rw_check *) logic [DW-1:0] mem [1 << AW];

  always_ff @(posedge wclk)
    if (we) mem[waddr] <= wdata;

  always_ff @(posedge rclk)
    if (re) rdata <= mem[raddr];

endmodule
