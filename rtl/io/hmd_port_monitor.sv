// Activity and line-length monitor of a parallel video port whose layer is not built.
module hmd_port_monitor #(
  parameter int DATA_W = 8
) (
  input  logic              port_clk,
  input  logic [DATA_W-1:0] port_data,
  input  logic              port_hsync_n,
  input  logic              port_vsync_n,
  input  logic              port_de,
  input  logic              clk,        // clk_mem
  input  logic              rst,
  output logic              port_live   // clock running and every data pin seen at both levels
);

  // CAPTURE (port_clk)
  logic [DATA_W-1:0] data_q;
  logic              hsync_q, vsync_q, de_q;
  // This domain has no reset, so its registers start from their initial values.
  logic [DATA_W-1:0] seen_high = '0, seen_low = '0;
  logic              vsync_last = 1'b1, frame_ok = 1'b0, clock_toggle = 1'b0;
  logic [10:0]       de_run = '0;
  logic              line_ok = 1'b0;

  always_ff @(posedge port_clk) begin
    {data_q, hsync_q, vsync_q, de_q} <= {port_data, port_hsync_n, port_vsync_n, port_de};
    clock_toggle <= !clock_toggle;
    vsync_last   <= vsync_q;

    if (de_q) de_run <= de_run + 11'd1;
    else      de_run <= '0;
    if (de_run != '0 && !de_q) line_ok <= de_run == 11'd1024 && hsync_q;

    // The data pins are judged once a frame, so a stuck pin is reported with the frame.
    if (vsync_last && !vsync_q) begin
      frame_ok  <= &seen_high && &seen_low && line_ok;
      seen_high <= '0;
      seen_low  <= '0;
    end else if (de_q) begin
      seen_high <= seen_high | data_q;
      seen_low  <= seen_low | ~data_q;
    end
  end

  // ACTIVITY (clk_mem)
  logic [1:0] toggle_sync;
  logic       toggle_last = 1'b0, frame_ok_sync;
  logic [8:0] idle;

  hmd_sync2 #(.W(2)) port_sync (.clk, .d({clock_toggle, frame_ok}), .q(toggle_sync));
  assign frame_ok_sync = toggle_sync[1];

  always_ff @(posedge clk) begin
    toggle_last <= toggle_sync[0];
    if (rst) begin
      idle      <= '1;
      port_live <= 1'b0;
    end else begin
      if (toggle_sync[0] != toggle_last) idle <= '0;
      else if (idle != '1)               idle <= idle + 9'd1;
      port_live <= idle < 9'd64 && frame_ok_sync;
    end
  end

endmodule
