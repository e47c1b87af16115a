module dbf_clocks (
  input  logic clk_ref,
  input  logic clk_osc,

  // one-cycle clk_host pulses, bit map of DOMAIN_RESET
  input  logic [15:0] soft_reset,

  output logic clk_proc,
  output logic rst_proc,
  output logic clk_host,
  output logic rst_host,
  output logic clk_sdram,
  output logic rst_sdram,
  output logic sdram_pin_clk,
  output logic eth_txc,
  output logic rst_osc,
  output logic out_h_eclk,
  output logic out_h_sclk,
  output logic out_v_eclk,
  output logic out_v_sclk,
  output logic rst_out_h,
  output logic rst_out_v,

  output logic [3:0]  pll_locked,
  output logic [15:0] soft_hold
);

  logic proc_lock, host_lock, out_h_lock, out_v_lock;

  // processing, 10 MHz to 100 MHz, vco 600 MHz, at the corner of the clk_ref pll input pin
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  (* FREQUENCY_PIN_CLKI = "10", FREQUENCY_PIN_CLKOP = "100", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(10), .CLKOP_DIV(6),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .FEEDBK_PATH("CLKOP")
  ) pll_proc (
    .CLKI(clk_ref), .CLKFB(clk_proc),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_proc), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(proc_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // host and sdram, 25 MHz to 125 MHz, vco 625 MHz
  // sdram pin clock lags by 180 degrees and eth_txc by 90 degrees (one vco period is 72 degrees, one fine step 9)
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "125", FREQUENCY_PIN_CLKOS3 = "125", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5),
    .CLKOP_DIV(5), .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_DIV(5), .CLKOS_ENABLE("ENABLED"), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
    .CLKOS2_DIV(5), .CLKOS2_ENABLE("ENABLED"), .CLKOS2_CPHASE(6), .CLKOS2_FPHASE(4),
    .CLKOS3_DIV(5), .CLKOS3_ENABLE("ENABLED"), .CLKOS3_CPHASE(5), .CLKOS3_FPHASE(2),
    .FEEDBK_PATH("CLKOP")
  ) pll_host (
    .CLKI(clk_osc), .CLKFB(clk_host),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(clk_host), .CLKOS(clk_sdram), .CLKOS2(sdram_pin_clk), .CLKOS3(eth_txc),
    .LOCK(host_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // each output pll sits at the lower corner next to its bank, so that it reaches the bank edge clock
  // output links, 10 MHz to 240 MHz edge clock and 120 MHz system clock on one vco of 480 MHz
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  (* FREQUENCY_PIN_CLKI = "10", FREQUENCY_PIN_CLKOP = "240", FREQUENCY_PIN_CLKOS = "120", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(24),
    .CLKOP_DIV(2), .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_DIV(4), .CLKOS_ENABLE("ENABLED"), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
    .FEEDBK_PATH("CLKOP")
  ) pll_out_h (
    .CLKI(clk_ref), .CLKFB(out_h_eclk),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(out_h_eclk), .CLKOS(out_h_sclk), .CLKOS2(), .CLKOS3(),
    .LOCK(out_h_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  (* BEL = "X124/Y94/EHXPLL_LR" *)
  (* FREQUENCY_PIN_CLKI = "10", FREQUENCY_PIN_CLKOP = "240", FREQUENCY_PIN_CLKOS = "120", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(24),
    .CLKOP_DIV(2), .CLKOP_ENABLE("ENABLED"), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_DIV(4), .CLKOS_ENABLE("ENABLED"), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
    .FEEDBK_PATH("CLKOP")
  ) pll_out_v (
    .CLKI(clk_ref), .CLKFB(out_v_eclk),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(out_v_eclk), .CLKOS(out_v_sclk), .CLKOS2(), .CLKOS3(),
    .LOCK(out_v_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign pll_locked = {out_v_lock, out_h_lock, host_lock, proc_lock};

  // soft resets held for 16 host cycles, which covers at least 12 cycles of every target clock.
  // Each counter takes the host reset through its own register, because the counters sit
  // beside their domains all over the die. The out-of-range term keeps synthesis from merging
  // the sixteen registers into one
  logic [15:0][4:0] soft_count;
  logic [15:0]      soft_clear;

  always_ff @(posedge clk_host)
    for (int d = 0; d < 16; d++) soft_clear[d] <= rst_host || soft_count[d] > 5'd16;

  always_ff @(posedge clk_host) begin
    for (int d = 0; d < 16; d++) begin
      if (soft_clear[d]) begin
        soft_count[d] <= '0;
        soft_hold[d]  <= 1'b0;
      end else begin
        if (soft_reset[d]) soft_count[d] <= 5'd16;
        else if (soft_count[d] != '0) soft_count[d] <= soft_count[d] - 5'd1;
        soft_hold[d] <= soft_reset[d] || soft_count[d] > 5'd1;
      end
    end
  end

  // domain resets
  dbf_reset_sync reset_proc  (.clk(clk_proc),   .rst_async(!proc_lock || soft_hold[0]),  .rst(rst_proc));
  dbf_reset_sync reset_host  (.clk(clk_host),   .rst_async(!host_lock),                  .rst(rst_host));
  dbf_reset_sync reset_sdram (.clk(clk_sdram),  .rst_async(!host_lock || soft_hold[3]),  .rst(rst_sdram));
  dbf_reset_sync reset_osc   (.clk(clk_osc),    .rst_async(1'b0),                        .rst(rst_osc));
  dbf_reset_sync reset_out_h (.clk(out_h_sclk), .rst_async(!out_h_lock || soft_hold[4]), .rst(rst_out_h));
  dbf_reset_sync reset_out_v (.clk(out_v_sclk), .rst_async(!out_v_lock || soft_hold[5]), .rst(rst_out_v));

endmodule
