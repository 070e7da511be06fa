// Register map of doc/interface.rst over SPI: host registers, warp registers, meshes and alerts.
`timescale 1ns / 1ps
module tb_register_map;

  localparam real WARP_HALF = 5.556;     // 90 MHz
  localparam real SCK_HALF  = 50.0;      // 10 MHz

  integer errors = 0;
  integer checks = 0;
  longint cycle = 0;

  logic clk = 1'b0;
  always #(WARP_HALF) clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

  // UNITS ON THE BUS
  logic        rst;
  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic        spi_miso, spi_miso_oe;
  logic        bus_wr, bus_rd;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, unit_rdata, regs_rdata, mesh_rdata, alert_rdata;
  logic        run, panel_enable, backlight_enable, host_irq, heartbeat, host_mismatch;
  logic [9:0]  test_vlines;

  logic        scene_locked = 1'b0, fault = 1'b0;
  logic [2:0]  layer_live = '0;
  logic [15:0] underrun_left = 16'h0102, underrun_right = 16'h0304;
  logic [31:0] split_count = 32'h0506_0708;
  logic [15:0] corrected_count = 16'h0a0b, uncorrectable_count = 16'h0c0d;

  hmd_host host (
    .clk, .rst, .rst_port(rst), .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .unit_rdata,
    .scene_locked, .layer_live, .fault, .underrun_left, .underrun_right, .split_count,
    .corrected_count, .uncorrectable_count,
    .run, .panel_enable, .backlight_enable, .test_vlines, .host_irq, .heartbeat,
    .tmr_mismatch(host_mismatch)
  );

  logic [3:0][2:0]      layer_ctrl;
  logic [3:0][8:0]      alpha;
  logic [3:0][2:0][8:0] tint;
  logic [15:0]          proj_f;
  logic signed [17:0]   proj_cx, proj_cy;
  logic [8:0][17:0]     pose;
  logic [7:0]           pose_serial;
  logic [hmd_warp_pkg::AGE_W-1:0] pose_age;
  logic                 regs_mismatch;

  hmd_warp_regs regs (
    .clk, .rst, .rst_regs(rst), .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .rdata(regs_rdata),
    .layer_ctrl, .alpha, .tint, .proj_f, .proj_cx, .proj_cy, .pose, .pose_serial, .pose_age,
    .mismatch(regs_mismatch)
  );

  logic mesh_read_double, mesh_mismatch;

  hmd_warp_mesh mesh (
    .clk, .rst, .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .rdata(mesh_rdata),
    .pose_req(2'b00), .pose_color('0), .pose_node('0), .pose_lost(), .pose_rvalid(),
    .pose_rdata(), .pose_double_err(2'b00),
    .scrub_corrected(), .scrub_uncorrectable(), .read_uncorrectable(mesh_read_double),
    .corrected_count(), .uncorrectable_count(), .fault(), .scrub_wrap(),
    .mismatch(mesh_mismatch)
  );

  logic alert_read_double, alert_mismatch;

  hmd_alert_store alerts (
    .clk, .rst, .bus_wr, .bus_rd, .bus_addr, .bus_wdata, .rdata(alert_rdata),
    .rd_req(4'b0), .rd_addr('0), .rd_grant(), .rd_valid(), .rd_data(),
    .uncorrectable(alert_read_double), .scrub_corrected(), .scrub_uncorrectable(),
    .mismatch(alert_mismatch)
  );

  assign unit_rdata = regs_rdata | mesh_rdata | alert_rdata;

  // UPSETS
  // A word is planted with flipped bits by overwriting the encoded word in the register ahead
  // of its store, in the clock between encoding and writing.
  logic [15:0] plant_addr;
  logic [71:0] plant_flips;
  logic        plant_armed = 1'b0, plant_alert = 1'b0;

  always @(posedge clk)
    if (plant_armed && bus_wr && bus_addr == plant_addr) begin
      @(negedge clk);
      @(negedge clk);
      if (plant_alert) alerts.write_code = alerts.write_code ^ plant_flips;
      else             mesh.host_write_code = mesh.host_write_code ^ plant_flips;
      plant_armed = 1'b0;
    end

  // DISAGREEMENT RUNS
  // Longest run of each unit's mismatch output, in clocks, since the last clear. A run of 16
  // clocks or more is counted as uncorrectable by the fault monitor, a shorter one as corrected.
  integer run_host = 0, run_regs = 0, run_mesh = 0, run_alert = 0;
  integer longest_host = 0, longest_regs = 0, longest_mesh = 0, longest_alert = 0;

  always @(posedge clk) begin
    run_host  <= host_mismatch  ? run_host + 1  : 0;
    run_regs  <= regs_mismatch  ? run_regs + 1  : 0;
    run_mesh  <= mesh_mismatch  ? run_mesh + 1  : 0;
    run_alert <= alert_mismatch ? run_alert + 1 : 0;
    if (host_mismatch  && run_host + 1  > longest_host)  longest_host  <= run_host + 1;
    if (regs_mismatch  && run_regs + 1  > longest_regs)  longest_regs  <= run_regs + 1;
    if (mesh_mismatch  && run_mesh + 1  > longest_mesh)  longest_mesh  <= run_mesh + 1;
    if (alert_mismatch && run_alert + 1 > longest_alert) longest_alert <= run_alert + 1;
  end

  task automatic clear_runs();
    @(negedge clk);
    longest_host  = 0;
    longest_regs  = 0;
    longest_mesh  = 0;
    longest_alert = 0;
  endtask

  // Bus words are upset in the clock of their strobe, after the master's registers.
  logic        plant_bus_armed = 1'b0;
  logic [15:0] plant_bus_addr, plant_bus_addr_flips;
  logic [31:0] plant_bus_data_flips;

  always @(negedge clk)
    if (plant_bus_armed && host.master.strobe.wr && host.master.addr_q == plant_bus_addr) begin
      host.master.addr_q  = host.master.addr_q ^ plant_bus_addr_flips;
      host.master.wdata_q = host.master.wdata_q ^ plant_bus_data_flips;
      plant_bus_armed     = 1'b0;
    end

  // A received byte is upset in the clock that hands it to the master.
  logic       plant_byte_armed = 1'b0;
  logic [2:0] plant_byte_index;

  always @(negedge clk)
    if (plant_byte_armed && host.spi.port.byte_valid
        && host.master.frame.index == plant_byte_index) begin
      host.spi.rx_shift = host.spi.rx_shift ^ 8'h10;
      plant_byte_armed  = 1'b0;
    end

  // An alert word's address is upset in the clock after its high half.
  logic plant_alert_addr_armed = 1'b0;

  always @(negedge clk)
    if (plant_alert_addr_armed && alerts.host.encode) begin
      alerts.write_addr      = alerts.write_addr ^ 11'h1;
      plant_alert_addr_armed = 1'b0;
    end

  // A staged element is upset in the clock of a POSE_COMMIT write.
  logic plant_commit_armed = 1'b0, commit_waited = 1'b0;

  always @(negedge clk) begin
    if (plant_commit_armed && bus_wr && bus_addr == 16'h0129) begin
      regs.staged[3][5]  = !regs.staged[3][5];
      plant_commit_armed = 1'b0;
    end
    if (regs.commit_pending) commit_waited = 1'b1;
  end

  integer read_doubles = 0;
  always @(posedge clk) if (mesh_read_double || alert_read_double) read_doubles <= read_doubles + 1;

  // SPI MASTER
  logic [7:0] rx_bytes [64];

  task automatic spi_transfer(input logic [7:0] tx_bytes [64], input integer count);
    spi_cs_n = 1'b0;
    #(60);
    for (int byte_index = 0; byte_index < count; byte_index++)
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        spi_mosi = tx_bytes[byte_index][bit_index];
        #(SCK_HALF);
        rx_bytes[byte_index][bit_index] = spi_miso;
        spi_sck = 1'b1;
        #(SCK_HALF);
        spi_sck = 1'b0;
      end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    #(300);
  endtask

  task automatic write_words(input logic [15:0] addr, input logic [31:0] words [12],
                             input integer count);
    logic [7:0] frame [64];
    frame[0] = 8'h01;
    frame[1] = addr[15:8];
    frame[2] = addr[7:0];
    for (int word = 0; word < count; word++)
      for (int part = 0; part < 4; part++)
        frame[3 + 4 * word + part] = words[word][31 - 8 * part -: 8];
    spi_transfer(frame, 3 + 4 * count);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] words [12];
    words[0] = value;
    write_words(addr, words, 1);
  endtask

  task automatic read_words(input logic [15:0] addr, input integer count,
                            output logic [31:0] words [12]);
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

  task automatic check(input string what, input logic ok);
    checks = checks + 1;
    if (!ok) begin
      errors = errors + 1;
      $display("FAIL: %s", what);
    end
  endtask

  task automatic expect_read(input string what, input logic [15:0] addr, input logic [31:0] wanted);
    logic [31:0] words [12];
    read_words(addr, 1, words);
    checks = checks + 1;
    if (words[0] !== wanted) begin
      errors = errors + 1;
      $display("FAIL: %s: %h read %h, expected %h", what, addr, words[0], wanted);
    end
  endtask

  // Write a value and read it back.
  task automatic expect_access(input logic [15:0] addr, input logic [31:0] value,
                               input logic [31:0] wanted);
    write_reg(addr, value);
    expect_read($sformatf("write %h", value), addr, wanted);
  endtask

  initial begin
    logic [31:0] words [12];
    logic [31:0] tint_max, neighbour;
    logic [17:0] cx_before;
    logic [3:0][8:0] alpha_before;
    longint      toggle_a, toggle_b;

    rst = 1'b1;
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);

    // RESET VALUES
    expect_read("ID", 16'h0000, 32'h484D_4401);
    expect_read("CONTROL reset", 16'h0001, 32'h0);
    expect_read("TEST_VLINES reset", 16'h0007, 32'd768);
    expect_read("LAYER_CTRL[0] reset", 16'h0100, 32'h3);
    for (int l = 1; l < 4; l++) expect_read("LAYER_CTRL reset", 16'h0100 + 16'(l), 32'h0);
    for (int l = 0; l < 4; l++) expect_read("ALPHA reset", 16'h0104 + 16'(l), 32'd256);
    for (int l = 0; l < 4; l++)
      expect_read("TINT reset", 16'h0108 + 16'(l), {5'd0, 9'd256, 9'd256, 9'd256});
    expect_read("PROJ_F reset", 16'h0110, 32'h4000);
    expect_read("PROJ_CX reset 512.0", 16'h0111, 32'(512 * 64));
    expect_read("PROJ_CY reset 384.0", 16'h0112, 32'(384 * 64));
    for (int k = 0; k < 9; k++)
      expect_read("POSE reset identity", 16'h0120 + 16'(k), k % 4 == 0 ? 32'h1_0000 : 32'h0);
    expect_read("POSE_SERIAL reset", 16'h0129, 32'h0);
    check("CONTROL outputs after reset", !run && !panel_enable && !backlight_enable);
    check("pose outputs after reset are the identity",
          pose[0] == 18'h1_0000 && pose[4] == 18'h1_0000 && pose[8] == 18'h1_0000
          && pose[1] == 0 && pose[5] == 0);

    // GLOBAL REGISTERS
    expect_access(16'h0001, 32'hffff_ffff, 32'h7);
    check("CONTROL drives run, panel and backlight", run && panel_enable && backlight_enable);
    expect_access(16'h0001, 32'h0000_0002, 32'h2);
    check("CONTROL bit 1 alone", !run && panel_enable && !backlight_enable);
    expect_access(16'h0007, 32'hffff_ffff, 32'h3ff);
    expect_access(16'h0007, 32'd12, 32'd12);
    check("TEST_VLINES output", test_vlines == 10'd12);
    write_reg(16'h0000, 32'h0);
    expect_read("ID ignores writes", 16'h0000, 32'h484D_4401);

    scene_locked = 1'b1;
    layer_live   = 3'b110;
    #(100);
    expect_read("STATUS", 16'h0002, 32'h0000_0061);
    write_reg(16'h0002, 32'hffff_ffff);
    expect_read("STATUS ignores writes", 16'h0002, 32'h0000_0061);
    expect_read("UNDERRUN_LEFT", 16'h0003, 32'h0000_0102);
    expect_read("UNDERRUN_RIGHT", 16'h0004, 32'h0000_0304);
    expect_read("SPLIT_COUNT", 16'h0005, 32'h0506_0708);
    expect_read("FAULT_COUNT", 16'h0006, 32'h0c0d_0a0b);
    write_reg(16'h0006, 32'h0);
    expect_read("FAULT_COUNT ignores writes", 16'h0006, 32'h0c0d_0a0b);

    // WARP REGISTERS
    for (int l = 0; l < 4; l++) begin
      expect_access(16'h0100 + 16'(l), 32'hffff_ffff, l == 3 ? 32'h5 : 32'h7);
      expect_access(16'h0100 + 16'(l), 32'h2, l == 3 ? 32'h0 : 32'h2);
      expect_access(16'h0104 + 16'(l), 32'd100, 32'd100);
      expect_access(16'h0104 + 16'(l), 32'd257, 32'd256);
      expect_access(16'h0104 + 16'(l), 32'h1ff, 32'd256);
      expect_access(16'h0104 + 16'(l), 32'hffff_fe00 | 32'd7, 32'd7);
      expect_access(16'h0108 + 16'(l), {5'd0, 9'd3, 9'd200, 9'd256}, {5'd0, 9'd3, 9'd200, 9'd256});
      expect_access(16'h0108 + 16'(l), 32'hffff_ffff, {5'd0, 9'd256, 9'd256, 9'd256});
      expect_access(16'h0108 + 16'(l), {5'd0, 9'd300, 9'd0, 9'd511}, {5'd0, 9'd256, 9'd0, 9'd256});
    end
    check("ALPHA output holds the stored value", alpha[2] == 9'd7);
    check("LAYER_CTRL[3] world bit stays 0 on the output", layer_ctrl[3][1] == 1'b0);
    expect_access(16'h0110, 32'h1234_5678, 32'h5678);
    expect_access(16'h0111, 32'hffff_ffff, 32'h3_ffff);
    check("PROJ_CX is signed", proj_cx == -18'sd1);
    expect_access(16'h0112, 32'h0002_0000, 32'h2_0000);
    for (int k = 0; k < 9; k++) expect_access(16'h0120 + 16'(k), 32'hfffc_0000 | 32'(k + 1), 32'(k + 1));

    // pose frame: nine elements and the commit in one transfer
    for (int k = 0; k < 9; k++) words[k] = 32'h100 * (k + 1);
    words[9] = 32'hdead_beef;
    write_words(16'h0120, words, 10);
    expect_read("POSE_SERIAL after a commit", 16'h0129, 32'h1);
    check("commit copies the staged elements", pose[0] == 18'h100 && pose[8] == 18'h900);
    expect_read("POSE[3] reads the staged element", 16'h0123, 32'h400);
    write_reg(16'h0123, 32'h1);
    check("a staged write alone does not change the pose", pose[3] == 18'h400);
    for (int k = 0; k < 256; k++) write_reg(16'h0129, 32'h0);
    expect_read("POSE_SERIAL wraps modulo 256", 16'h0129, 32'h1);

    // MESHES
    // mesh 0 node 0 and mesh 5 node 824, the last word of each mesh
    words[0] = 32'h0001_1111;
    words[1] = 32'h0002_2222;
    words[2] = 32'h0003_3333;
    write_words(16'h1000, words, 3);
    read_words(16'h1000, 4, words);
    check("mesh 0 node 0 reads back", words[0] == 32'h1_1111 && words[1] == 32'h2_2222
                                      && words[2] == 32'h3_3333);
    check("word +3 of a node reads 0", words[3] == 32'h0);
    words[0] = 32'hfffc_0001;
    words[1] = 32'h0000_0002;
    words[2] = 32'hffff_ffff;
    write_words(16'h6000 + 16'(4 * 824), words, 3);
    read_words(16'h6000 + 16'(4 * 824), 3, words);
    check("mesh 5 node 824 reads back 18 bits a word",
          words[0] == 32'h1 && words[1] == 32'h2 && words[2] == 32'h3_ffff);
    write_reg(16'h6000 + 16'(4 * 825) + 16'd2, 32'h5);
    expect_read("node 825 reads 0", 16'h6000 + 16'(4 * 825) + 16'd2, 32'h0);
    expect_read("0x7000 reads 0", 16'h7000, 32'h0);
    write_reg(16'h1000 + 16'(4 * 7), 32'h0000_0777);
    expect_read("dx alone is staged, the node keeps its word", 16'h1000 + 16'(4 * 7), 32'h0);
    write_reg(16'h1000 + 16'(4 * 900), 32'h0000_0999);
    write_reg(16'h1000 + 16'(4 * 7) + 16'd2, 32'h0000_0007);
    expect_read("dz stores the last dx written to a node of the mesh", 16'h1000 + 16'(4 * 7),
                32'h777);

    // single and double errors in a mesh word read back corrected, or as stored
    plant_addr  = 16'h2000 + 16'(4 * 10) + 16'd2;
    plant_flips = 72'h1 << 20;
    plant_alert = 1'b0;
    plant_armed = 1'b1;
    words[0] = 32'h0000_aaaa;
    words[1] = 32'h0000_bbbb;
    words[2] = 32'h0000_cccc;
    write_words(16'h2000 + 16'(4 * 10), words, 3);
    read_words(16'h2000 + 16'(4 * 10), 3, words);
    check($sformatf("mesh readback of a single error is corrected (%h %h %h)", words[0], words[1], words[2]),
          words[0] == 32'haaaa && words[1] == 32'hbbbb && words[2] == 32'hcccc && !plant_armed);
    plant_flips = (72'h1 << 3) | (72'h1 << 30);
    plant_armed = 1'b1;
    words[0] = 32'h0000_aaaa;
    words[1] = 32'h0000_bbbb;
    words[2] = 32'h0000_cccc;
    write_words(16'h2000 + 16'(4 * 10), words, 3);
    begin
      integer doubles_before;
      doubles_before = read_doubles;
      read_words(16'h2000 + 16'(4 * 10), 2, words);
      check("mesh readback of a double error returns the stored bits",
            words[0] == (32'haaaa ^ 32'h8) && words[1] == (32'hbbbb ^ (32'h1 << 12)));
      check("mesh read double error reported", read_doubles > doubles_before);
    end

    // ALERTS
    words[0] = 32'h0123_4567;
    words[1] = 32'h89ab_cdef;
    words[2] = 32'h1111_2222;
    words[3] = 32'h3333_4444;
    write_words(16'h8000 + 16'(2 * 1534), words, 4);
    read_words(16'h8000 + 16'(2 * 1534), 4, words);
    check("alert words 1534 and 1535 read back", words[0] == 32'h0123_4567
          && words[1] == 32'h89ab_cdef && words[2] == 32'h1111_2222 && words[3] == 32'h3333_4444);
    expect_read("0x8C00 reads 0", 16'h8C00, 32'h0);
    plant_addr  = 16'h8000 + 16'(2 * 77) + 16'd1;
    plant_flips = 72'h1 << 40;
    plant_alert = 1'b1;
    plant_armed = 1'b1;
    words[0] = 32'h5555_5555;
    words[1] = 32'h6666_6666;
    write_words(16'h8000 + 16'(2 * 77), words, 2);
    read_words(16'h8000 + 16'(2 * 77), 2, words);
    check("alert readback of a single error is corrected",
          words[0] == 32'h5555_5555 && words[1] == 32'h6666_6666 && !plant_armed);

    // UPSETS ON THE WAY TO THE REGISTERS
    // A bus word with a flipped data bit, or flipped data and address bits, is refused and
    // reported as uncorrectable (a run of 16 clocks or more).
    write_reg(16'h0108, 32'h0000_0055);
    read_words(16'h0109, 1, words);
    neighbour = words[0];
    clear_runs();
    plant_bus_addr       = 16'h0108;
    plant_bus_addr_flips = '0;
    plant_bus_data_flips = 32'h0000_0040;
    plant_bus_armed      = 1'b1;
    write_reg(16'h0108, 32'h0000_00ff);
    check("bus word with a single data upset is planted", !plant_bus_armed);
    expect_read("bus word with a single data upset is refused", 16'h0108, 32'h0000_0055);
    check($sformatf("refused bus word reported as uncorrectable (%0d clocks)", longest_host),
          longest_host >= 16 && longest_regs == 0);
    clear_runs();
    plant_bus_addr_flips = 16'h0001;
    plant_bus_data_flips = 32'h0000_0001;
    plant_bus_armed      = 1'b1;
    write_reg(16'h0108, 32'h0000_00fe);
    check("bus word with data and address upsets is planted", !plant_bus_armed);
    expect_read("bus word with data and address upsets is refused", 16'h0108, 32'h0000_0055);
    expect_read("its address neighbour is unchanged", 16'h0109, neighbour);
    check("data and address upsets reported as uncorrectable", longest_host >= 16);

    // A refused element word ends its pose frame, so the frame's commit is not taken.
    begin
      logic [31:0] frame_words [12];
      logic [7:0]  serial_before;
      logic [8:0][17:0] pose_before;
      for (int k = 0; k < 9; k++) frame_words[k] = 32'h0_0200 + 32'(k);
      frame_words[9]       = 32'h0;
      serial_before        = pose_serial;
      pose_before          = pose;
      plant_bus_addr       = 16'h0123;
      plant_bus_addr_flips = '0;
      plant_bus_data_flips = 32'h0000_0004;
      plant_bus_armed      = 1'b1;
      write_words(16'h0120, frame_words, 10);
      check("pose element word upset is planted", !plant_bus_armed);
      check("pose frame with a refused element keeps the pose and its serial",
            pose == pose_before && pose_serial == serial_before);
      write_words(16'h0120, frame_words, 10);
      check("the pose frame sent again commits",
            pose_serial == serial_before + 8'd1 && pose[3] == 18'h0_0203);
    end

    // An address byte with a flipped bit turns the transfer into an ignored one.
    clear_runs();
    plant_byte_index = 3'd2;
    plant_byte_armed = 1'b1;
    write_reg(16'h0108, 32'h0000_0033);
    check("address byte upset is planted", !plant_byte_armed);
    expect_read("transfer with an address byte upset is ignored", 16'h0108, 32'h0000_0055);
    check("address byte upset reported as uncorrectable", longest_host >= 16);

    // SETTINGS HELD TWICE
    // An upset of the first copy leaves the output as written, is reported as corrected (a
    // short run) and is repaired from the shadow. The second copy follows the first in the
    // next clock. A shadow word failing in one copy is rewritten from the other by the walk.
    // A first copy whose shadow word fails in both copies is reported as uncorrectable.
    write_reg(16'h0109, 32'h0040_1080);
    cx_before = proj_cx;
    clear_runs();
    regs.g_setting[9].first[3] = !regs.g_setting[9].first[3];
    #1;
    check("upset of the first copy leaves TINT[1] as written", tint[1] == {9'd16, 9'd8, 9'd128});
    repeat (8) @(posedge clk);
    check($sformatf("first copy upset reported as corrected (%0d clocks)", longest_regs),
          longest_regs > 0 && longest_regs <= 3);
    check("first copy repaired", regs.g_setting[9].first[26:0] == regs.g_setting[9].second
                                 && ^regs.g_setting[9].first == 1'b0);
    clear_runs();
    regs.g_setting[13].second[17] = !regs.g_setting[13].second[17];
    #1;
    check("upset of the second copy leaves PROJ_CX as written", proj_cx == cx_before);
    @(posedge clk);
    #1;
    check("second copy follows the first again", regs.g_setting[13].second == regs.g_setting[13].first[17:0]);
    expect_read("TINT[1] reads as written after the repair", 16'h0109, 32'h0040_1080);

    clear_runs();
    regs.shadow_a[9][4] = !regs.shadow_a[9][4];
    expect_read("TINT[1] reads as written with one shadow copy upset", 16'h0109, 32'h0040_1080);
    repeat (40) @(posedge clk);
    check("shadow copy rewritten by the walk", regs.shadow_a[9] == ~regs.shadow_b[9]);
    check($sformatf("shadow upset reported as corrected (%0d clocks)", longest_regs),
          longest_regs > 0 && longest_regs < 16);

    alpha_before = alpha;
    clear_runs();
    regs.shadow_a[5][2]        = !regs.shadow_a[5][2];
    regs.shadow_b[5][3]        = !regs.shadow_b[5][3];
    regs.g_setting[5].first[0] = !regs.g_setting[5].first[0];
    repeat (30) @(posedge clk);
    check("ALPHA[1] output kept by the second copy", alpha[1] == alpha_before[1]);
    check($sformatf("first copy and both shadow copies upset reported as uncorrectable (%0d clocks)",
                    longest_regs), longest_regs >= 16);
    write_reg(16'h0105, 32'd256);
    expect_read("ALPHA[1] rewritten after a triple upset", 16'h0105, 32'd256);
    check("ALPHA[1] first copy rewritten", ^regs.g_setting[5].first == 1'b0);

    clear_runs();
    regs.g_setting[4].first[2]  = !regs.g_setting[4].first[2];
    regs.g_setting[4].second[2] = !regs.g_setting[4].second[2];
    repeat (8) @(posedge clk);
    check("upsets of both flop copies repaired from the shadow",
          alpha[0] == alpha_before[0] && regs.g_setting[4].second == alpha_before[0]);

    // POSE STAGING
    // A staged element is held once with a parity bit, and its shadow word is the second copy.
    // An element upset before the commit is repaired, one upset in the clock of the commit makes
    // the commit wait for the repair, and a commit whose element and both shadow copies fail is
    // refused: the pose, its serial and its age stay.
    begin
      logic [31:0] frame_words [12];
      logic [7:0]  serial_before;
      logic [8:0][17:0] pose_before;
      for (int k = 0; k < 9; k++) frame_words[k] = k % 4 == 0 ? 32'h0_ff00 : 32'h0_0100;
      write_words(16'h0120, frame_words, 9);
      serial_before = pose_serial;
      regs.staged[3][5]    = !regs.staged[3][5];
      regs.shadow_a[22][7] = !regs.shadow_a[22][7];
      write_reg(16'h0129, 32'h0);
      check("commit after upsets of an element and of a shadow copy takes the written pose",
            pose_serial == serial_before + 8'd1 && pose[3] == 18'h0_0100 && pose[6] == 18'h0_0100
            && pose[4] == 18'h0_ff00);
      expect_read("POSE[6] reads as written", 16'h0126, 32'h0_0100);

      write_words(16'h0120, frame_words, 9);
      serial_before  = pose_serial;
      commit_waited  = 1'b0;
      plant_commit_armed = 1'b1;
      write_reg(16'h0129, 32'h0);
      check("upset in the clock of the commit is planted", !plant_commit_armed);
      check("commit waited for the repair", commit_waited);
      check("commit after the wait takes the written pose",
            pose_serial == serial_before + 8'd1 && pose[3] == 18'h0_0100);

      write_words(16'h0120, frame_words, 9);
      serial_before = pose_serial;
      pose_before   = pose;
      clear_runs();
      regs.staged[3][5]    = !regs.staged[3][5];
      regs.shadow_a[19][0] = !regs.shadow_a[19][0];
      regs.shadow_b[19][1] = !regs.shadow_b[19][1];
      write_reg(16'h0129, 32'h0);
      check("commit with an element and both its shadow copies upset keeps the pose and its serial",
            pose == pose_before && pose_serial == serial_before);
      check($sformatf("refused commit reported as uncorrectable (%0d clocks)", longest_regs),
            longest_regs >= 16);
      frame_words[9] = 32'h0;
      write_words(16'h0120, frame_words, 10);
      check("a whole pose frame after the refusal commits",
            pose_serial == serial_before + 8'd1 && pose[0] == 18'h0_ff00 && pose[1] == 18'h0_0100);
    end

    // MESH STAGING
    // The staged dx and dy carry their part of the node's check bits, so an upset there is
    // stored as a correctable error, and two as a reported double error.
    write_reg(16'h3000 + 16'(4 * 40), 32'h0001_2345);
    write_reg(16'h3000 + 16'(4 * 40) + 16'd1, 32'h0002_3456);
    mesh.staged_dx.data[4] = !mesh.staged_dx.data[4];
    write_reg(16'h3000 + 16'(4 * 40) + 16'd2, 32'h0003_4567);
    read_words(16'h3000 + 16'(4 * 40), 3, words);
    check($sformatf("node with a staged dx upset reads back corrected (%h %h %h)", words[0], words[1], words[2]),
          words[0] == 32'h1_2345 && words[1] == 32'h2_3456 && words[2] == 32'h3_4567);
    write_reg(16'h3000 + 16'(4 * 41), 32'h0001_1111);
    write_reg(16'h3000 + 16'(4 * 41) + 16'd1, 32'h0002_2222);
    mesh.staged_dy.data[0]  = !mesh.staged_dy.data[0];
    mesh.staged_dy.check[2] = !mesh.staged_dy.check[2];
    write_reg(16'h3000 + 16'(4 * 41) + 16'd2, 32'h0003_3333);
    begin
      integer doubles_before;
      doubles_before = read_doubles;
      read_words(16'h3000 + 16'(4 * 41), 2, words);
      check("node with two staged dy upsets returns the stored bits",
            words[0] == 32'h1_1111 && words[1] == (32'h2_2222 ^ 32'h1));
      check("node with two staged dy upsets reported", read_doubles > doubles_before);
    end

    // ALERT STAGING AND ADDRESS
    write_reg(16'h8000 + 16'(2 * 90), 32'h1234_5678);
    alerts.staged_low.data[7] = !alerts.staged_low.data[7];
    write_reg(16'h8000 + 16'(2 * 90) + 16'd1, 32'h9abc_def0);
    read_words(16'h8000 + 16'(2 * 90), 2, words);
    check("alert word with a staged low half upset reads back corrected",
          words[0] == 32'h1234_5678 && words[1] == 32'h9abc_def0);
    write_reg(16'h8000 + 16'(2 * 91), 32'h1234_5678);
    alerts.staged_low.data[7]  = !alerts.staged_low.data[7];
    alerts.staged_low.check[1] = !alerts.staged_low.check[1];
    write_reg(16'h8000 + 16'(2 * 91) + 16'd1, 32'h9abc_def0);
    begin
      integer doubles_before;
      doubles_before = read_doubles;
      read_words(16'h8000 + 16'(2 * 91), 1, words);
      check("alert word with two staged upsets returns the stored bits",
            words[0] == (32'h1234_5678 ^ 32'h80));
      check("alert word with two staged upsets reported", read_doubles > doubles_before);
    end
    words[0] = 32'h0f0f_0f0f;
    words[1] = 32'hf0f0_f0f0;
    words[2] = 32'h0f0f_0f0f;
    words[3] = 32'hf0f0_f0f0;
    write_words(16'h8000 + 16'(2 * 94), words, 4);
    clear_runs();
    plant_alert_addr_armed = 1'b1;
    words[0] = 32'h7777_7777;
    words[1] = 32'h8888_8888;
    write_words(16'h8000 + 16'(2 * 94), words, 2);
    check("alert address upset is planted", !plant_alert_addr_armed);
    read_words(16'h8000 + 16'(2 * 94), 4, words);
    check("alert word with an address upset is refused, its neighbour unchanged",
          words[0] == 32'h0f0f_0f0f && words[1] == 32'hf0f0_f0f0
          && words[2] == 32'h0f0f_0f0f && words[3] == 32'hf0f0_f0f0);
    check($sformatf("refused alert word reported as uncorrectable (%0d clocks)", longest_alert),
          longest_alert >= 16);
    repeat (40) @(posedge clk);

    // OUTSIDE THE MAP
    begin
      logic [15:0] outside [13] = '{16'h0008, 16'h00ff, 16'h010c, 16'h010f, 16'h0113, 16'h011f,
                                    16'h012a, 16'h01ff, 16'h0200, 16'h0fff, 16'h7fff, 16'h8c01,
                                    16'hffff};
      foreach (outside[i]) begin
        write_reg(outside[i], 32'hffff_ffff);
        expect_read("outside the map", outside[i], 32'h0);
      end
      expect_read("CONTROL unchanged by writes outside the map", 16'h0001, 32'h2);
    end

    // INTERRUPT
    fault = 1'b0;
    scene_locked = 1'b1;
    layer_live = 3'b110;
    expect_read("STATUS", 16'h0002, 32'h61);
    #(200);
    check("host_irq low once STATUS has been read", !host_irq);
    layer_live = 3'b100;
    #(200);
    check("host_irq high when a layer bit changes", host_irq);
    expect_read("STATUS", 16'h0002, 32'h41);
    #(200);
    check("host_irq low after the read", !host_irq);
    fault = 1'b1;
    #(200);
    check("host_irq high with the fault", host_irq);
    expect_read("STATUS with fault", 16'h0002, 32'h141);
    #(200);
    check("host_irq stays high while the fault is set", host_irq);

    // HEARTBEAT
    @(posedge heartbeat or negedge heartbeat);
    toggle_a = cycle;
    @(posedge heartbeat or negedge heartbeat);
    toggle_b = cycle;
    check($sformatf("heartbeat toggles every 2^23 clocks (%0d)", toggle_b - toggle_a),
          toggle_b - toggle_a == 64'd8388608);

    check("no TMR disagreement", !host_mismatch && !regs_mismatch && !mesh_mismatch && !alert_mismatch);
    $display("tb_register_map: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
