// SDRAM controller of the design on a tile write and read-back pattern, for the SDRAM model's cross-check.
`timescale 1ns / 1ps
module sdram_crosscheck #(
  parameter int TILES = 512,
  parameter int ROUNDS = 3
) (
  input  logic        clk,
  input  logic        rst,
  output logic        sd_clk,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [11:0] sd_a,
  output logic        sd_dqm,
  output logic [31:0] sd_dq_o,
  output logic        sd_dq_oe,
  input  logic [31:0] sd_dq_i,
  output logic        done,
  output logic [15:0] errors,
  output logic [15:0] reads
);

  // The part's clock is clk inverted through the output register, as on the board.
  ODDRX1F u_clock (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sd_clk));

  logic        init_done, req_valid, req_ready, req_write;
  logic [18:0] req_addr;
  logic [7:0]  req_tag;
  logic        wr_valid, rd_valid;
  logic [2:0]  wr_word, rd_word;
  logic [7:0]  wr_tag, rd_tag;
  logic [31:0] wr_data, rd_data;
  logic [31:0] dq_oe;

  hmd_sdram_ctrl u_ctrl (
    .clk, .rst, .init_done,
    .req_valid, .req_ready, .req_write, .req_addr, .req_tag,
    .wr_valid, .wr_word, .wr_tag, .wr_data,
    .rd_valid, .rd_word, .rd_tag, .rd_data,
    .mismatch(),
    .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dqm,
    .sd_dq_o, .sd_dq_oe(dq_oe), .sd_dq_i
  );
  assign sd_dq_oe = |dq_oe;

  // PATTERN
  function automatic logic [18:0] tile(input logic [15:0] n);
    return 19'((32'(n) * 32'h2D1B5) & 32'h7FFFF);
  endfunction

  function automatic logic [31:0] word(input logic [18:0] address, input logic [2:0] index);
    return {address, index, address[9:0]} ^ 32'h5A5A_0F0F;
  endfunction

  logic [15:0] count;
  logic [3:0]  round;
  logic        writing;
  logic [18:0] tag_address [256];

  assign req_valid = init_done && !done;
  assign req_write = writing;
  assign req_addr  = tile(count);
  assign req_tag   = count[7:0];
  assign wr_data   = word(tag_address[wr_tag], wr_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      round <= '0;
      writing <= 1'b1;
      done <= 1'b0;
      errors <= '0;
      reads <= '0;
    end else begin
      if (req_valid && req_ready) begin
        tag_address[req_tag] <= req_addr;
        if (count == 16'(TILES - 1)) begin
          count <= '0;
          writing <= !writing;
          if (!writing) begin
            round <= round + 1'b1;
            if (round == 4'(ROUNDS - 1)) done <= 1'b1;
          end
        end else begin
          count <= count + 1'b1;
        end
      end
      if (rd_valid) begin
        reads <= reads + 1'b1;
        if (rd_data != word(tag_address[rd_tag], rd_word)) errors <= errors + 1'b1;
      end
    end
  end

endmodule
