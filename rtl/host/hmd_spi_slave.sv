// SPI mode 0 slave, oversampled in clk_warp, byte interface.
module hmd_spi_slave (
  input  logic       clk,               // clk_warp
  input  logic       rst,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_oe,
  output logic       frame_active,
  output logic       byte_valid,        // pulse, byte_data holds the received byte
  output logic [7:0] byte_data,
  input  logic [7:0] tx_byte,           // next byte to send, taken two clocks after byte_valid
  output logic       tmr_mismatch
);

  // SAMPLING
  logic sck, cs_n, mosi, sck_last;

  hmd_sync2 #(.W(3)) pin_sync (
    .clk, .d({spi_sck, spi_cs_n, spi_mosi}), .q({sck, cs_n, mosi})
  );

  always_ff @(posedge clk) sck_last <= sck;

  logic rise;
  assign rise = sck && !sck_last && !cs_n;

  // BIT COUNT
  logic [2:0] bit_count, bit_count_next;

  always_comb begin
    bit_count_next = bit_count;
    if (cs_n)      bit_count_next = '0;
    else if (rise) bit_count_next = bit_count + 3'd1;
  end

  hmd_tmr_reg #(.W(3)) bit_count_reg (
    .clk, .rst, .en(1'b1), .d(bit_count_next), .q(bit_count), .mismatch(tmr_mismatch)
  );

  // SHIFT
  // MISO moves to the next bit just after the rising edge that sampled the current one. That
  // leaves a whole SCK period for the synchronizer delay, where the falling edge would leave half.
  logic [7:0] rx_shift, tx_shift;
  logic [1:0] load_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_shift     <= '0;
      tx_shift     <= '0;
      spi_miso     <= 1'b0;
      byte_valid   <= 1'b0;
      byte_data    <= '0;
      load_pending <= '0;
      frame_active <= 1'b0;
      spi_miso_oe  <= 1'b0;
    end else begin
      byte_valid   <= 1'b0;
      frame_active <= !cs_n;
      spi_miso_oe  <= !cs_n;
      load_pending <= {load_pending[0], 1'b0};
      if (cs_n) begin
        load_pending <= '0;
        spi_miso     <= 1'b0;
        tx_shift     <= '0;
      end else if (rise) begin
        rx_shift <= {rx_shift[6:0], mosi};
        if (bit_count == 3'd7) begin
          byte_valid   <= 1'b1;
          byte_data    <= {rx_shift[6:0], mosi};
          load_pending <= 2'b01;
        end else begin
          tx_shift <= {tx_shift[6:0], 1'b0};
          spi_miso <= tx_shift[6];
        end
      end else if (load_pending[1]) begin
        tx_shift     <= tx_byte;
        spi_miso     <= tx_byte[7];
      end
    end
  end

endmodule
