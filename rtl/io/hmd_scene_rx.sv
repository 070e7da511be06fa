// Scene LVDS receiver: four 1:7 gearboxes on the data pairs and the word aligner.
module hmd_scene_rx (
  input  logic        clk_scene,        // CLKDIVF output
  input  logic        eclk_rx,          // ECLKSYNCB output
  input  logic        rst,
  input  logic        pll_locked,
  input  logic [3:0]  data_pad,         // Y0 to Y3
  output logic        pix_valid,
  output logic        pix_de,
  output logic        pix_hsync_n,
  output logic        pix_vsync_n,
  output logic [23:0] pix_rgb,
  output logic        rx_locked,
  output logic        tmr_mismatch
);

  logic [6:0] words [4];
  logic       alignwd;

  // GEARBOXES
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    IDDR71B #(.GSR("DISABLED")) gearbox (
      .D(data_pad[lane]), .SCLK(clk_scene), .ECLK(eclk_rx), .RST(1'b0), .ALIGNWD(alignwd),
      .Q0(words[lane][6]), .Q1(words[lane][5]), .Q2(words[lane][4]), .Q3(words[lane][3]),
      .Q4(words[lane][2]), .Q5(words[lane][1]), .Q6(words[lane][0])
    );
  end

  // ALIGNMENT
  hmd_scene_align align (
    .clk(clk_scene), .rst, .pll_locked, .data_word(words), .alignwd,
    .pix_valid, .pix_de, .pix_hsync_n, .pix_vsync_n, .pix_rgb, .rx_locked, .tmr_mismatch
  );

endmodule
