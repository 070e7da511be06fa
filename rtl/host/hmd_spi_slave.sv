// SPI mode 0 slave, oversampled in clk_warp, byte interface with a parity bit.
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
  output logic [7:0] byte_data,         // held until the next rising spi_sck
  output logic       byte_parity,       // even parity of byte_data, counted bit by bit
  input  logic [7:0] tx_byte,           // next byte to send, taken two clocks after byte_valid
  output logic       tmr_mismatch
);

  // SAMPLING
  logic sck, cs_n, mosi, pin_mismatch, port_mismatch;

  hmd_sync2_tmr #(.W(3)) pin_sync (
    .clk, .d({spi_sck, spi_cs_n, spi_mosi}), .q({sck, cs_n, mosi}), .mismatch(pin_mismatch)
  );

  // PORT CONTROL
  // The sequencing is triplicated. The received bits are not: a parity bit counted from the
  // same samples travels with them, so a flipped bit refuses its word instead of writing it.
  typedef struct packed {
    logic       armed;          // spi_cs_n seen high since the reset
    logic       sck_last;
    logic [2:0] bit_count;
    logic       miso_oe;
    logic       byte_valid;
    logic [1:0] load_pending;
    logic       frame_active;
  } port_t;

  port_t port, next;

  // A transfer under way across a reset is ignored until spi_cs_n rises.
  logic selected, rise;
  assign selected = !cs_n && port.armed;
  assign rise     = sck && !port.sck_last && selected;

  always_comb begin
    next              = port;
    next.armed        = port.armed || cs_n;
    next.sck_last     = sck;
    next.byte_valid   = 1'b0;
    next.frame_active = selected;
    next.miso_oe      = selected;
    next.load_pending = {port.load_pending[0], 1'b0};
    if (!selected) begin
      next.bit_count    = '0;
      next.load_pending = '0;
    end else if (rise) begin
      next.bit_count = port.bit_count + 3'd1;
      if (port.bit_count == 3'd7) begin
        next.byte_valid   = 1'b1;
        next.load_pending = 2'b01;
      end
    end
  end

  hmd_tmr_reg #(.W($bits(port_t))) port_reg (
    .clk, .rst, .en(1'b1), .d(next), .q(port), .mismatch(port_mismatch)
  );

  assign tmr_mismatch = port_mismatch || pin_mismatch;

  // RECEIVE SHIFT
  // The byte stays in the shift register for a whole spi_sck period after it completes.
  logic [7:0] rx_shift;
  logic       rx_parity;

  always_ff @(posedge clk) begin
    if (rise) begin
      rx_shift  <= {rx_shift[6:0], mosi};
      rx_parity <= (port.bit_count == 3'd0 ? 1'b0 : rx_parity) ^ mosi;
    end
    if (rst) begin
      rx_shift  <= '0;
      rx_parity <= 1'b0;
    end
  end

  assign byte_data   = rx_shift;
  assign byte_parity = rx_parity;

  // TRANSMIT SHIFT
  // MISO moves to the next bit just after the rising edge that sampled the current one. That
  // leaves a whole SCK period for the synchronizer delay, where the falling edge would leave half.
  // Read data in flight to the host is not protected.
  logic [7:0] tx_shift;
  logic       miso;

  always_ff @(posedge clk) begin
    if (!selected) begin
      tx_shift <= '0;
      miso     <= 1'b0;
    end else if (rise) begin
      if (port.bit_count != 3'd7) begin
        tx_shift <= {tx_shift[6:0], 1'b0};
        miso     <= tx_shift[6];
      end
    end else if (port.load_pending[1]) begin
      tx_shift <= tx_byte;
      miso     <= tx_byte[7];
    end
    if (rst) begin
      tx_shift <= '0;
      miso     <= 1'b0;
    end
  end

  assign spi_miso     = miso;
  assign spi_miso_oe  = port.miso_oe;
  assign byte_valid   = port.byte_valid;
  assign frame_active = port.frame_active;

endmodule
