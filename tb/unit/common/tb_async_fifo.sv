module tb_async_fifo;
  logic wclk = 0, rclk = 0, rst = 1, wv = 0, rr = 0, wrdy, rv;
  logic [7:0] wd = 0, rd, expect_v = 0;
  int n = 0, errors = 0, full_writes = 0, phase = 0;
  always #5 wclk = ~wclk;
  always #7 rclk = ~rclk;
  hmd_async_fifo #(.W(8), .DEPTH_LOG2(3)) f(.wclk, .wrst(rst), .w_valid(wv), .w_ready(wrdy), .w_data(wd),
    .rclk, .rrst(rst), .r_valid(rv), .r_ready(rr), .r_data(rd));

  // Phases of a slow writer and of a slow reader, so the FIFO runs both empty and full.
  always #20000 phase = phase + 1;

  always @(posedge wclk) if (!rst) begin
    if (wv && wrdy) wd <= wd + 1;
    if (wv && !wrdy) full_writes++;
    wv <= phase % 2 ? ($urandom % 8) == 0 : ($urandom % 3) != 0;
  end
  always @(posedge rclk) if (!rst) begin
    rr <= phase % 2 ? ($urandom % 4) != 0 : ($urandom % 8) == 0;
    if (rv && rr) begin
      if (rd !== expect_v) errors++;
      expect_v <= expect_v + 1; n++;
    end
  end
  initial begin
    #100 rst = 0; #200000;
    $display("popped=%0d errors=%0d full_writes=%0d", n, errors, full_writes);
    if (errors != 0 || n < 1000 || full_writes == 0) $fatal(1);
    $finish;
  end
endmodule
