// Scene LVDS receiver: five 1:7 gearboxes and the word aligner.
module hmd_scene_rx (
  input  logic        clk_scene,        // CLKDIVF output
  input  logic        eclk_rx,          // ECLKSYNCB output
  input  logic        rst,
  input  logic        pll_locked,
  input  logic        clock_pad,        // sampled copy of the scene clock pair
  input  logic [3:0]  data_pad,
  output logic        pix_valid,
  output logic        pix_de,
  output logic        pix_hsync_n,
  output logic        pix_vsync_n,
  output logic [23:0] pix_rgb,
  output logic        rx_locked,
  output logic        tmr_mismatch
);

  logic [4:0] pads;
  logic [6:0] words [5];
  logic       alignwd;

  assign pads = {data_pad, clock_pad};

  // GEARBOXES
  for (genvar lane = 0; lane < 5; lane++) begin : gen_lane
    IDDR71B #(.GSR("DISABLED")) gearbox (
      .D(pads[lane]), .SCLK(clk_scene), .ECLK(eclk_rx), .RST(1'b0), .ALIGNWD(alignwd),
      .Q0(words[lane][6]), .Q1(words[lane][5]), .Q2(words[lane][4]), .Q3(words[lane][3]),
      .Q4(words[lane][2]), .Q5(words[lane][1]), .Q6(words[lane][0])
    );
  end

  // ALIGNMENT
  logic [6:0] data_words [4];
  assign data_words = '{words[1], words[2], words[3], words[4]};

  hmd_scene_align align (
    .clk(clk_scene), .rst, .pll_locked,
    .clock_word(words[0]), .data_word(data_words), .alignwd,
    .pix_valid, .pix_de, .pix_hsync_n, .pix_vsync_n, .pix_rgb, .rx_locked, .tmr_mismatch
  );

endmodule
