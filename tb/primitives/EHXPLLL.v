// Behavioral model of the ECP5 PLL: measures CLKI and regenerates the outputs.
`timescale 1ns / 1ps
module EHXPLLL #(
  parameter integer CLKI_DIV      = 1,
  parameter integer CLKFB_DIV     = 1,
  parameter integer CLKOP_DIV     = 8,
  parameter integer CLKOS_DIV     = 8,
  parameter integer CLKOS2_DIV    = 8,
  parameter integer CLKOS3_DIV    = 8,
  parameter         CLKOP_ENABLE  = "ENABLED",
  parameter         CLKOS_ENABLE  = "DISABLED",
  parameter         CLKOS2_ENABLE = "DISABLED",
  parameter         CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE  = 0,
  parameter integer CLKOS_CPHASE  = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE  = 0,
  parameter integer CLKOS_FPHASE  = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter         FEEDBK_PATH   = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA = "DIVA",
  parameter         OUTDIVIDER_MUXB = "DIVB",
  parameter         OUTDIVIDER_MUXC = "DIVC",
  parameter         OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE   = 0,
  parameter integer PLL_LOCK_DELAY  = 200,
  parameter         STDBY_ENABLE    = "DISABLED",
  parameter         REFIN_RESET     = "DISABLED",
  parameter         SYNC_ENABLE     = "DISABLED",
  parameter         INT_LOCK_STICKY = "ENABLED",
  parameter         DPHASE_SOURCE   = "DISABLED",
  parameter         PLLRST_ENA      = "DISABLED",
  parameter         INTFB_WAKE      = "DISABLED",
  // simulation only: reference cycles from a stable input period to LOCK
  parameter integer LOCK_CYCLES     = 64
) (
  input  CLKI, CLKFB,
  input  PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST,
  input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg CLKOP, CLKOS, CLKOS2, CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // INPUT PERIOD
  real    last_edge;
  real    period_in;
  real    period_prev;
  integer stable_count;
  real    vco_period;
  reg     running;

  initial begin
    CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
    LOCK = 1'b0; running = 1'b0;
    last_edge = -1.0; period_in = 0.0; period_prev = 0.0;
    stable_count = 0; vco_period = 0.0;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  function integer feedback_div;
    input dummy;
    begin
      if (FEEDBK_PATH == "CLKOS")       feedback_div = CLKOS_DIV;
      else if (FEEDBK_PATH == "CLKOS2") feedback_div = CLKOS2_DIV;
      else if (FEEDBK_PATH == "CLKOS3") feedback_div = CLKOS3_DIV;
      else                              feedback_div = CLKOP_DIV;
    end
  endfunction

  // The input period is tracked edge to edge, so a drifting reference moves every output with it.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      LOCK <= 1'b0;
      running <= 1'b0;
      stable_count = 0;
      last_edge = -1.0;
    end else begin
      if (last_edge >= 0.0) begin
        period_prev = period_in;
        period_in = $realtime - last_edge;
        if (period_prev > 0.0 && period_in > 0.98 * period_prev && period_in < 1.02 * period_prev) begin
          if (stable_count < LOCK_CYCLES) stable_count = stable_count + 1;
        end else begin
          stable_count = 0;
        end
        vco_period = period_in * CLKI_DIV / (CLKFB_DIV * feedback_div(0));
        running <= (stable_count >= 2);
        LOCK <= (stable_count >= LOCK_CYCLES);
      end
      last_edge = $realtime;
    end
  end

  // A stopped reference drops LOCK after two expected periods.
  always begin
    if (running && period_in > 0.0) begin
      #(period_in * 2.5);
      if ($realtime - last_edge > period_in * 2.0) begin
        LOCK <= 1'b0;
        running <= 1'b0;
        stable_count = 0;
      end
    end else begin
      #1;
    end
  end

  // OUTPUTS
  always begin
    if (running && vco_period > 0.0) begin
      #(vco_period * CLKOP_DIV / 2.0) CLKOP = ~CLKOP;
    end else begin
      CLKOP = 1'b0;
      #0.5;
    end
  end

  always begin
    if (running && vco_period > 0.0 && CLKOS_ENABLE == "ENABLED") begin
      #(vco_period * CLKOS_DIV / 2.0) CLKOS = ~CLKOS;
    end else begin
      CLKOS = 1'b0;
      #0.5;
    end
  end

  always begin
    if (running && vco_period > 0.0 && CLKOS2_ENABLE == "ENABLED") begin
      #(vco_period * CLKOS2_DIV / 2.0) CLKOS2 = ~CLKOS2;
    end else begin
      CLKOS2 = 1'b0;
      #0.5;
    end
  end

  always begin
    if (running && vco_period > 0.0 && CLKOS3_ENABLE == "ENABLED") begin
      #(vco_period * CLKOS3_DIV / 2.0) CLKOS3 = ~CLKOS3;
    end else begin
      CLKOS3 = 1'b0;
      #0.5;
    end
  end

endmodule
