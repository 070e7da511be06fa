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
  output logic [3:0]  data_pad,
  output logic        tmr_mismatch
);

  localparam logic [6:0] CLOCK_PATTERN = 7'b1100011;

  // PACK
  // The pixel bits pass once, so an upset spoils one pixel. The control bits of word 3 are voted,
  // because a panel in sync mode takes a false sync pulse as the start of a new line or frame.
  logic [6:0] words [5];
  logic [2:0] control;                  // {de, vsync_n, hsync_n}
  logic [7:0] r, g, b;
  assign {r, g, b} = rgb;

  always_ff @(posedge clk_pix) begin
    if (rst) begin
      words[0] <= CLOCK_PATTERN;
      words[1] <= '0;
      words[2] <= '0;
      words[3] <= '0;
      words[4] <= '0;
    end else begin
      words[0] <= CLOCK_PATTERN;
      words[1] <= {g[0], r[5:0]};
      words[2] <= {b[1:0], g[5:1]};
      words[3] <= {3'b000, b[5:2]};
      words[4] <= {1'b0, b[7:6], g[7:6], r[7:6]};
    end
  end

  hmd_tmr_reg #(.W(3), .INIT(3'b011)) u_control (
    .clk(clk_pix), .rst, .en(1'b1), .d({de, vsync_n, hsync_n}), .q(control),
    .mismatch(tmr_mismatch)
  );

  logic [6:0] lane_words [5];

  always_comb begin
    lane_words    = words;
    lane_words[3] = {control, words[3][3:0]};
  end

  // GEARBOXES
  logic [4:0] pads;

  for (genvar lane = 0; lane < 5; lane++) begin : gen_lane
    ODDR71B #(.GSR("DISABLED")) gearbox (
      .SCLK(clk_pix), .ECLK(eclk_tx), .RST(1'b0),
      .D0(lane_words[lane][6]), .D1(lane_words[lane][5]), .D2(lane_words[lane][4]),
      .D3(lane_words[lane][3]), .D4(lane_words[lane][2]), .D5(lane_words[lane][1]),
      .D6(lane_words[lane][0]),
      .Q(pads[lane])
    );
  end

  assign {data_pad, clock_pad} = pads;

endmodule
