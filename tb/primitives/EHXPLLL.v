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

  // REFERENCE WINDOWS
  // Outputs are re-phased to CLKI once every CLKI_DIV reference periods, so they stay locked to
  // a drifting reference instead of accumulating the rounding of the delay values.
  real    window_start;
  real    window;
  real    window_prev;
  integer ref_count;
  integer windows;
  integer stable_count;
  reg     running;

  initial begin
    CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
    LOCK = 1'b0; running = 1'b0;
    window_start = -1.0; window = 0.0; window_prev = 0.0;
    ref_count = 0; windows = 0; stable_count = 0;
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

  // Output half periods in one window; every output must fit a whole number of them.
  localparam integer VCO_PER_WINDOW = CLKFB_DIV * (FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV  :
                                                   FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                                                   FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV);
  localparam integer HALVES_OP  = 2 * VCO_PER_WINDOW / CLKOP_DIV;
  localparam integer HALVES_OS  = 2 * VCO_PER_WINDOW / CLKOS_DIV;
  localparam integer HALVES_OS2 = 2 * VCO_PER_WINDOW / CLKOS2_DIV;
  localparam integer HALVES_OS3 = 2 * VCO_PER_WINDOW / CLKOS3_DIV;

  initial begin
    if (HALVES_OP * CLKOP_DIV != 2 * VCO_PER_WINDOW ||
        (CLKOS_ENABLE == "ENABLED" && HALVES_OS * CLKOS_DIV != 2 * VCO_PER_WINDOW) ||
        (CLKOS2_ENABLE == "ENABLED" && HALVES_OS2 * CLKOS2_DIV != 2 * VCO_PER_WINDOW) ||
        (CLKOS3_ENABLE == "ENABLED" && HALVES_OS3 * CLKOS3_DIV != 2 * VCO_PER_WINDOW))
      $display("EHXPLLL %m: output divider does not fit the reference window, model invalid");
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      LOCK <= 1'b0;
      running <= 1'b0;
      stable_count = 0;
      ref_count = 0;
      window_start = -1.0;
    end else begin
      ref_count = ref_count + 1;
      if (window_start < 0.0 || ref_count == CLKI_DIV) begin
        ref_count = 0;
        if (window_start >= 0.0) begin
          window_prev = window;
          window = $realtime - window_start;
          if (window_prev > 0.0 && window > 0.98 * window_prev && window < 1.02 * window_prev) begin
            if (stable_count < LOCK_CYCLES) stable_count = stable_count + 1;
          end else begin
            stable_count = 0;
          end
          running <= (stable_count >= 2);
          LOCK <= (stable_count >= LOCK_CYCLES);
        end
        window_start = $realtime;
        windows = windows + 1;
      end
    end
  end

  // A reference that stops drops LOCK and the outputs.
  always begin
    if (running && window > 0.0) begin
      #(window * 1.5);
      if ($realtime - window_start > window * 1.4) begin
        LOCK <= 1'b0;
        running <= 1'b0;
        stable_count = 0;
        window_start = -1.0;
        ref_count = 0;
      end
    end else begin
      #1;
    end
  end

  // OUTPUTS
  // Each output rises at the window start plus its static phase and toggles HALVES - 1 more times.
  // The half period is rounded down to the time precision, so the last low phase absorbs the rest.
  integer clkop_seen = 0, clkos_seen = 0, clkos2_seen = 0, clkos3_seen = 0;
  integer clkop_edge, clkos_edge, clkos2_edge, clkos3_edge;
  real    clkop_start, clkos_start, clkos2_start, clkos3_start;
  real    clkop_shift, clkos_shift, clkos2_shift, clkos3_shift;

  always begin
    wait (windows != clkop_seen);
    clkop_seen = windows;
    clkop_start = window_start;
    if (running) begin
      clkop_shift = (((CLKOP_CPHASE) - ((CLKOP_DIV) - 1)) + (CLKOP_FPHASE) / 8.0) * window / VCO_PER_WINDOW;
      if (clkop_start + clkop_shift > $realtime) #(clkop_start + clkop_shift - $realtime);
      CLKOP = 1'b1;
      for (clkop_edge = 1; clkop_edge < HALVES_OP; clkop_edge = clkop_edge + 1) begin
        #(window / HALVES_OP - 0.001);
        CLKOP = ~CLKOP;
      end
    end else begin
      CLKOP = 1'b0;
    end
  end

  always begin
    wait (windows != clkos_seen);
    clkos_seen = windows;
    clkos_start = window_start;
    if (running && CLKOS_ENABLE == "ENABLED") begin
      clkos_shift = (((CLKOS_CPHASE) - ((CLKOS_DIV) - 1)) + (CLKOS_FPHASE) / 8.0) * window / VCO_PER_WINDOW;
      if (clkos_start + clkos_shift > $realtime) #(clkos_start + clkos_shift - $realtime);
      CLKOS = 1'b1;
      for (clkos_edge = 1; clkos_edge < HALVES_OS; clkos_edge = clkos_edge + 1) begin
        #(window / HALVES_OS - 0.001);
        CLKOS = ~CLKOS;
      end
    end else begin
      CLKOS = 1'b0;
    end
  end

  always begin
    wait (windows != clkos2_seen);
    clkos2_seen = windows;
    clkos2_start = window_start;
    if (running && CLKOS2_ENABLE == "ENABLED") begin
      clkos2_shift = (((CLKOS2_CPHASE) - ((CLKOS2_DIV) - 1)) + (CLKOS2_FPHASE) / 8.0) * window / VCO_PER_WINDOW;
      if (clkos2_start + clkos2_shift > $realtime) #(clkos2_start + clkos2_shift - $realtime);
      CLKOS2 = 1'b1;
      for (clkos2_edge = 1; clkos2_edge < HALVES_OS2; clkos2_edge = clkos2_edge + 1) begin
        #(window / HALVES_OS2 - 0.001);
        CLKOS2 = ~CLKOS2;
      end
    end else begin
      CLKOS2 = 1'b0;
    end
  end

  always begin
    wait (windows != clkos3_seen);
    clkos3_seen = windows;
    clkos3_start = window_start;
    if (running && CLKOS3_ENABLE == "ENABLED") begin
      clkos3_shift = (((CLKOS3_CPHASE) - ((CLKOS3_DIV) - 1)) + (CLKOS3_FPHASE) / 8.0) * window / VCO_PER_WINDOW;
      if (clkos3_start + clkos3_shift > $realtime) #(clkos3_start + clkos3_shift - $realtime);
      CLKOS3 = 1'b1;
      for (clkos3_edge = 1; clkos3_edge < HALVES_OS3; clkos3_edge = clkos3_edge + 1) begin
        #(window / HALVES_OS3 - 0.001);
        CLKOS3 = ~CLKOS3;
      end
    end else begin
      CLKOS3 = 1'b0;
    end
  end

endmodule
