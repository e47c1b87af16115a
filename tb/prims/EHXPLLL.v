`timescale 1ps/1ps
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // feedback output
  localparam integer FB_SEL =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;
  localparam integer FB_DIV = FB_SEL == 1 ? CLKOS_DIV : FB_SEL == 2 ? CLKOS2_DIV :
                              FB_SEL == 3 ? CLKOS3_DIV : CLKOP_DIV;
  localparam real FB_PHASE = FB_SEL == 1 ? CLKOS_CPHASE + CLKOS_FPHASE / 8.0 :
                             FB_SEL == 2 ? CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0 :
                             FB_SEL == 3 ? CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0 :
                             CLKOP_CPHASE + CLKOP_FPHASE / 8.0;

  // output offsets from the feedback output, in VCO periods
  localparam real OFFSET_OP  = CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0 - FB_PHASE;
  localparam real OFFSET_OS  = CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0 - FB_PHASE;
  localparam real OFFSET_OS2 = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0 - FB_PHASE;
  localparam real OFFSET_OS3 = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0 - FB_PHASE;

  localparam integer LOCK_EDGES = 16;
  localparam integer STABLE_EDGES = 4;

  wire powered_down = RST || (STDBY_ENABLE == "ENABLED" && STDBY);

  real     period_in = 0.0;
  real     last_edge = -1.0;
  integer  stable = 0;
  integer  edges_running = 0;
  reg      run = 1'b0;
  reg      locked = 1'b0;
  integer  epoch = 0;
  real     anchor = 0.0;
  real     vco_period = 0.0;

  // input period, start and lock
  always @(posedge CLKI or posedge powered_down) begin
    if (powered_down) begin
      run = 1'b0;
      locked = 1'b0;
      stable = 0;
      last_edge = -1.0;
    end else begin
      if (last_edge >= 0.0) begin
        if (period_in > 0.0 && ($realtime - last_edge - period_in) < 0.01 * period_in &&
            (period_in - ($realtime - last_edge)) < 0.01 * period_in)
          stable = stable + 1;
        else
          stable = 0;
        period_in = $realtime - last_edge;
      end
      last_edge = $realtime;

      if (!run && stable >= STABLE_EDGES) begin
        vco_period = period_in * CLKI_DIV / (CLKFB_DIV * FB_DIV);
        if (vco_period < 1250.0 || vco_period > 2500.0)
          $error("EHXPLLL %m: VCO at %0.1f MHz is outside 400 to 800 MHz", 1.0e6 / vco_period);
        anchor = $realtime;
        epoch = epoch + 1;
        edges_running = 0;
        run = 1'b1;
      end else if (run) begin
        edges_running = edges_running + 1;
        if (edges_running >= LOCK_EDGES) locked = 1'b1;
      end
    end
  end

  // missing reference: outputs stop and LOCK falls
  always begin
    if (period_in > 0.0) #(period_in);
    else #(100000);
    if (run && $realtime - last_edge > 2.5 * period_in) begin
      run = 1'b0;
      locked = 1'b0;
      stable = 0;
      last_edge = -1.0;
    end
  end

  function automatic longint first_half(input real offset, input real divider);
    real position;
    position = ($realtime - anchor) / vco_period - offset;
    first_half = longint'($ceil(position / (divider / 2.0)));
  endfunction

  function automatic real half_time(input real offset, input real divider, input longint index);
    half_time = anchor + (offset + index * (divider / 2.0)) * vco_period;
  endfunction

  reg     op = 1'b0, os = 1'b0, os2 = 1'b0, os3 = 1'b0;
  longint index_op, index_os, index_os2, index_os3;
  integer epoch_op, epoch_os, epoch_os2, epoch_os3;

  // output generators, every edge placed from the anchor so no error accumulates; an edge due within half a
  // picosecond is taken at once, as the rounded delay would be, because the bench forbids a #0 at run time
  if (CLKOP_ENABLE == "ENABLED") begin : gen_op
    always begin
      wait (run);
      epoch_op = epoch;
      index_op = first_half(OFFSET_OP, CLKOP_DIV);
      while (run && epoch == epoch_op) begin
        if (half_time(OFFSET_OP, CLKOP_DIV, index_op) - $realtime >= 0.5) #(half_time(OFFSET_OP, CLKOP_DIV, index_op) - $realtime);
        if (run && epoch == epoch_op) op = (index_op % 2 == 0);
        index_op = index_op + 1;
      end
      op = 1'b0;
    end
  end

  if (CLKOS_ENABLE == "ENABLED") begin : gen_os
    always begin
      wait (run);
      epoch_os = epoch;
      index_os = first_half(OFFSET_OS, CLKOS_DIV);
      while (run && epoch == epoch_os) begin
        if (half_time(OFFSET_OS, CLKOS_DIV, index_os) - $realtime >= 0.5) #(half_time(OFFSET_OS, CLKOS_DIV, index_os) - $realtime);
        if (run && epoch == epoch_os) os = (index_os % 2 == 0);
        index_os = index_os + 1;
      end
      os = 1'b0;
    end
  end

  if (CLKOS2_ENABLE == "ENABLED") begin : gen_os2
    always begin
      wait (run);
      epoch_os2 = epoch;
      index_os2 = first_half(OFFSET_OS2, CLKOS2_DIV);
      while (run && epoch == epoch_os2) begin
        if (half_time(OFFSET_OS2, CLKOS2_DIV, index_os2) - $realtime >= 0.5) #(half_time(OFFSET_OS2, CLKOS2_DIV, index_os2) - $realtime);
        if (run && epoch == epoch_os2) os2 = (index_os2 % 2 == 0);
        index_os2 = index_os2 + 1;
      end
      os2 = 1'b0;
    end
  end

  if (CLKOS3_ENABLE == "ENABLED") begin : gen_os3
    always begin
      wait (run);
      epoch_os3 = epoch;
      index_os3 = first_half(OFFSET_OS3, CLKOS3_DIV);
      while (run && epoch == epoch_os3) begin
        if (half_time(OFFSET_OS3, CLKOS3_DIV, index_os3) - $realtime >= 0.5) #(half_time(OFFSET_OS3, CLKOS3_DIV, index_os3) - $realtime);
        if (run && epoch == epoch_os3) os3 = (index_os3 % 2 == 0);
        index_os3 = index_os3 + 1;
      end
      os3 = 1'b0;
    end
  end

  assign CLKOP = op;
  assign CLKOS = os;
  assign CLKOS2 = os2;
  assign CLKOS3 = os3;
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB = FB_SEL == 1 ? os : FB_SEL == 2 ? os2 : FB_SEL == 3 ? os3 : op;

endmodule
