// SPI frames against the host registers and a stand-in unit on the register bus.
`timescale 1ns / 1ps
module tb_host;

  localparam real WARP_HALF = 5.556;     // 90 MHz
  localparam real SCK_HALF  = 50.0;      // 10 MHz

  integer errors = 0;
  integer checks = 0;

  logic clk = 1'b0;
  always #(WARP_HALF) clk = !clk;

  logic        rst;
  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic        spi_miso, spi_miso_oe;
  logic        bus_wr, bus_rd;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, unit_rdata;
  logic        run, panel_enable, backlight_enable, tmr_mismatch;
  logic [9:0]  test_vlines;

  logic        scene_locked = 1'b0;
  logic [2:0]  layer_live = '0;
  logic        fault = 1'b0;

  hmd_host dut (
    .clk, .rst, .rst_port(rst), .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .unit_rdata,
    .scene_locked, .layer_live, .fault, .underrun_left(16'h0102), .underrun_right(16'h0304),
    .split_count(32'h0506_0708), .corrected_count(16'h0a0b), .uncorrectable_count(16'h0c0d),
    .run, .panel_enable, .backlight_enable, .test_vlines, .tmr_mismatch
  );

  // STAND-IN UNIT AT 0x0100-0x01FF
  logic [31:0] unit_mem [256];
  logic [2:0][31:0] unit_stage;
  integer           unit_writes = 0;

  // answers four clocks after bus_rd, like every unit on the bus
  always_ff @(posedge clk) begin
    unit_stage <= {unit_stage[1:0],
                   (bus_rd && bus_addr[15:8] == 8'h01) ? unit_mem[bus_addr[7:0]] : 32'h0};
    unit_rdata <= unit_stage[2];
    if (bus_wr && bus_addr[15:8] == 8'h01) begin
      unit_mem[bus_addr[7:0]] <= bus_wdata;
      unit_writes <= unit_writes + 1;
    end
  end

  // SPI MASTER
  logic [7:0] rx_bytes [64];

  task automatic spi_transfer(input logic [7:0] tx_bytes [64], input integer count,
                              input integer stop_after_bits = -1);
    spi_cs_n = 1'b0;
    #(60);
    for (int byte_index = 0; byte_index < count; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (stop_after_bits == 8 * byte_index + 7 - bit_index) begin
          #(SCK_HALF);
          spi_cs_n = 1'b1;
          #(300);
          return;
        end
        spi_mosi = tx_bytes[byte_index][bit_index];
        #(SCK_HALF);
        rx_bytes[byte_index][bit_index] = spi_miso;
        spi_sck = 1'b1;
        #(SCK_HALF);
        spi_sck = 1'b0;
      end
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    #(300);
  endtask

  task automatic write_words(input logic [15:0] addr, input logic [31:0] words [8],
                             input integer count, input integer stop_after_bits = -1);
    logic [7:0] frame [64];
    frame[0] = 8'h01;
    frame[1] = addr[15:8];
    frame[2] = addr[7:0];
    for (int word = 0; word < count; word++)
      for (int part = 0; part < 4; part++)
        frame[3 + 4 * word + part] = words[word][31 - 8 * part -: 8];
    spi_transfer(frame, 3 + 4 * count, stop_after_bits);
  endtask

  task automatic read_words(input logic [15:0] addr, input integer count,
                            output logic [31:0] words [8]);
    logic [7:0] frame [64];
    frame = '{default: 8'h00};
    frame[0] = 8'h02;
    frame[1] = addr[15:8];
    frame[2] = addr[7:0];
    spi_transfer(frame, 4 + 4 * count);
    for (int word = 0; word < count; word++)
      words[word] = {rx_bytes[4 + 4 * word], rx_bytes[5 + 4 * word],
                     rx_bytes[6 + 4 * word], rx_bytes[7 + 4 * word]};
  endtask

  task automatic expect_word(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks = checks + 1;
    if (seen !== wanted) begin
      errors = errors + 1;
      $display("FAIL: %s read %h, expected %h", what, seen, wanted);
    end
  endtask

  task automatic expect_read(input string what, input logic [15:0] addr, input logic [31:0] wanted);
    logic [31:0] words [8];
    read_words(addr, 1, words);
    expect_word(what, words[0], wanted);
  endtask

  initial begin
    logic [31:0] words [8];
    logic [31:0] data [8];
    logic [7:0]  frame [64];

    for (int index = 0; index < 256; index++) unit_mem[index] = 32'hdead_0000 | index;
    rst = 1'b1;
    repeat (5) @(posedge clk);
    rst = 1'b0;

    // reset values
    expect_read("ID", 16'h0000, 32'h484D_4401);
    expect_read("CONTROL after reset", 16'h0001, 32'h0);
    expect_read("TEST_VLINES after reset", 16'h0007, 32'd768);

    // status and counters
    scene_locked = 1'b1;
    layer_live   = 3'b101;
    fault        = 1'b1;
    #(100);
    expect_read("STATUS", 16'h0002, 32'h0000_0151);
    expect_read("UNDERRUN_LEFT", 16'h0003, 32'h0000_0102);
    expect_read("UNDERRUN_RIGHT", 16'h0004, 32'h0000_0304);
    expect_read("SPLIT_COUNT", 16'h0005, 32'h0506_0708);
    expect_read("FAULT_COUNT", 16'h0006, 32'h0c0d_0a0b);
    expect_read("reserved 0x0008", 16'h0008, 32'h0);

    // control writes
    data[0] = 32'h0000_0005;
    write_words(16'h0001, data, 1);
    expect_read("CONTROL", 16'h0001, 32'h5);
    checks = checks + 1;
    if (!(run && !panel_enable && backlight_enable)) begin
      errors = errors + 1;
      $display("FAIL: CONTROL outputs %b%b%b", backlight_enable, panel_enable, run);
    end
    data[0] = 32'd12;
    write_words(16'h0007, data, 1);
    expect_read("TEST_VLINES", 16'h0007, 32'd12);
    checks = checks + 1;
    if (test_vlines != 10'd12) begin
      errors = errors + 1;
      $display("FAIL: test_vlines output %0d", test_vlines);
    end

    // burst write and read on the stand-in unit
    for (int word = 0; word < 5; word++) data[word] = 32'h1234_5600 + 32'h1111 * word;
    write_words(16'h0110, data, 5);
    read_words(16'h0110, 5, words);
    for (int word = 0; word < 5; word++) expect_word("burst read", words[word], data[word]);
    read_words(16'h010f, 3, words);
    expect_word("burst read before the written block", words[0], 32'hdead_000f);
    expect_word("burst read into the written block", words[1], data[0]);

    // a transfer that stops inside its second word writes only the first
    unit_writes = 0;
    data[0] = 32'hcafe_0001;
    data[1] = 32'hcafe_0002;
    write_words(16'h0120, data, 2, 8 * (3 + 4 + 2) + 3);
    checks = checks + 1;
    if (unit_writes != 1) begin
      errors = errors + 1;
      $display("FAIL: %0d writes from a transfer cut inside its second word", unit_writes);
    end
    expect_read("word before the cut", 16'h0120, 32'hcafe_0001);
    expect_read("word at the cut", 16'h0121, 32'hdead_0021);

    // an unknown command is ignored to the end of the transfer
    unit_writes = 0;
    frame = '{default: 8'h01};
    frame[0] = 8'h55;
    spi_transfer(frame, 16);
    checks = checks + 1;
    if (unit_writes != 0) begin
      errors = errors + 1;
      $display("FAIL: unknown command wrote %0d words", unit_writes);
    end

    // reset in mid-transfer, then an access straight after it
    fork
      begin
        data[0] = 32'h0000_0007;
        write_words(16'h0001, data, 1);
      end
      begin
        #(1200);
        @(posedge clk) rst = 1'b1;
        @(posedge clk) rst = 1'b0;
      end
    join
    expect_read("CONTROL after a reset in mid-transfer", 16'h0001, 32'h0);
    expect_read("ID after a reset", 16'h0000, 32'h484D_4401);

    // A reset that ends on a byte boundary of a transfer: the bytes after it form a whole write
    // of CONTROL, which must be ignored because spi_cs_n has not risen since the reset.
    frame = '{default: 8'h00};
    frame[0] = 8'hff;
    frame[1] = 8'h01;
    frame[2] = 8'h00;
    frame[3] = 8'h01;
    frame[7] = 8'h05;
    fork
      spi_transfer(frame, 8);
      begin
        #(830);
        @(posedge clk) rst = 1'b1;
        @(posedge clk) rst = 1'b0;
      end
    join
    expect_read("a transfer under way across a reset is ignored", 16'h0001, 32'h0);
    data[0] = 32'h0000_0005;
    write_words(16'h0001, data, 1);
    expect_read("the next transfer is taken", 16'h0001, 32'h5);

    checks = checks + 1;
    if (tmr_mismatch) begin
      errors = errors + 1;
      $display("FAIL: TMR mismatch");
    end
    $display("tb_host: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
