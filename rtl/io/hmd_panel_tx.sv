// Panel LVDS transmitter: pixel packing and five 7:1 gearboxes.
module hmd_panel_tx (
  input  logic        clk_pix,          // CLKDIVF output
  input  logic        eclk_tx,          // ECLKSYNCB output of the panel's bank
  input  logic        rst,
  input  logic [23:0] rgb,              // {R, G, B}
  input  logic        de,
  input  logic        hsync_n,
  input  logic        vsync_n,
  output logic        clock_pad,
  output logic [3:0]  data_pad
);

  localparam logic [6:0] CLOCK_PATTERN = 7'b1100011;

  // PACK
  logic [6:0] words [5];
  logic [7:0] r, g, b;
  assign {r, g, b} = rgb;

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      words[0] <= CLOCK_PATTERN;
      words[1] <= '0;
      words[2] <= '0;
      words[3] <= 7'b0110000;
      words[4] <= '0;
    end else begin
      words[0] <= CLOCK_PATTERN;
      words[1] <= {g[0], r[5:0]};
      words[2] <= {b[1:0], g[5:1]};
      words[3] <= {de, vsync_n, hsync_n, b[5:2]};
      words[4] <= {1'b0, b[7:6], g[7:6], r[7:6]};
    end
  end

  // GEARBOXES
  logic [4:0] pads;

  for (genvar lane = 0; lane < 5; lane++) begin : gen_lane
    ODDR71B #(.GSR("DISABLED")) gearbox (
      .SCLK(clk_pix), .ECLK(eclk_tx), .RST(1'b0),
      .D0(words[lane][6]), .D1(words[lane][5]), .D2(words[lane][4]), .D3(words[lane][3]),
      .D4(words[lane][2]), .D5(words[lane][1]), .D6(words[lane][0]),
      .Q(pads[lane])
    );
  end

  assign {data_pad, clock_pad} = pads;

endmodule
