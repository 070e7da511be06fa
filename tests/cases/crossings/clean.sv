// Every crossing kind the check accepts: FIFO, voted chains, reset, memory, held data, one chain.
module crossings_clean (
  input  logic        osc_clk,
  input  logic        rst_n,
  input  logic        sen_clk,
  input  logic [7:0]  sen_data,
  input  logic        sen_valid,
  input  logic [3:0]  level_in,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [7:0]  fifo_data,
  output logic        fifo_valid,
  output logic [3:0]  level_warp,
  output logic        clock_seen,
  output logic [17:0] memory_data,
  output logic [7:0]  held_warp,
  output logic        rst_warp
);

  logic clk_mem, clk_warp, locked, rst_mem, rst_sensor;

  crossings_clocks clocks (.osc_clk, .clk_mem, .clk_warp, .locked);

  // RESETS
  hmd_reset_sync mem_reset (.clk(clk_mem), .arst_n(rst_n && locked), .rst(rst_mem));
  hmd_reset_sync warp_reset (.clk(clk_warp), .arst_n(!rst_mem), .rst(rst_warp));
  hmd_reset_sync sensor_reset (.clk(sen_clk), .arst_n(rst_n), .rst(rst_sensor));

  // PORT WORDS THROUGH THE FIFO
  logic [7:0] fifo_word;
  logic       fifo_word_valid;

  hmd_async_fifo #(.W(8), .DEPTH_LOG2(2)) u_fifo (
    .wclk(sen_clk), .wrst(rst_sensor), .w_valid(sen_valid), .w_ready(), .w_data(sen_data),
    .rclk(clk_mem), .rrst(rst_mem), .r_valid(fifo_word_valid), .r_ready(1'b1), .r_data(fifo_word)
  );

  always_ff @(posedge clk_mem) begin
    fifo_valid <= fifo_word_valid;
    fifo_data  <= fifo_word;
  end

  // PORT CLOCK DIVIDED, ONE CHAIN
  logic [3:0] divider;
  always_ff @(posedge sen_clk) divider <= divider + 4'd1;
  hmd_sync2 u_activity (.clk(clk_mem), .d(divider[3]), .q(clock_seen));

  // TMR LEVEL, THREE CHAINS
  logic [3:0] level_mem;
  hmd_tmr_reg #(.W(4)) u_level (.clk(clk_mem), .rst(rst_mem), .en(1'b1), .d(level_in), .q(level_mem),
                                .mismatch());
  hmd_sync2_tmr #(.W(4)) u_level_sync (.clk(clk_warp), .d(level_mem), .q(level_warp));

  // DUAL-CLOCK MEMORY
  logic [8:0] write_address;
  always_ff @(posedge clk_mem) write_address <= rst_mem ? '0 : write_address + 9'd1;
  hmd_dpram #(.AW(9), .DW(18)) u_memory (
    .wclk(clk_mem), .we(1'b1), .waddr(write_address), .wdata({write_address, write_address}),
    .rclk(clk_warp), .re(read_enable), .raddr(read_address), .rdata(memory_data)
  );

  // HELD WORD BEHIND A TOGGLE
  logic [7:0] held_mem;
  logic       toggle_mem, toggle_warp, toggle_seen;
  always_ff @(posedge clk_mem)
    if (write_address == '0) begin
      held_mem   <= write_address[8:1];
      toggle_mem <= !toggle_mem;
    end
  hmd_sync2_tmr u_toggle_sync (.clk(clk_warp), .d(toggle_mem), .q(toggle_warp));
  always_ff @(posedge clk_warp) begin
    toggle_seen <= toggle_warp;
    if (toggle_warp != toggle_seen) held_warp <= held_mem;
  end

endmodule
