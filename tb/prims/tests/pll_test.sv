`timescale 1ps/1ps
module pll_test;

  integer errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  reg clk_ref = 1'b0;
  reg ref_running = 1'b1;
  reg pll_reset = 1'b0;

  always begin
    #50000;
    if (ref_running) clk_ref = ~clk_ref;
  end

  // 10 MHz to 100 MHz, VCO 600 MHz
  wire clk_proc, proc_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(10), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .FEEDBK_PATH("CLKOP")
  ) proc_pll (
    .CLKI(clk_ref), .CLKFB(clk_proc), .RST(pll_reset), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_proc), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(proc_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // 10 MHz to 240 and 120 MHz, VCO 480 MHz, plus a 240 MHz copy shifted by half a VCO period
  wire eclk, sclk, eclk_shifted, out_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(24), .CLKOP_DIV(2), .CLKOP_CPHASE(1),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(2), .CLKOS2_CPHASE(1), .CLKOS2_FPHASE(4),
    .FEEDBK_PATH("CLKOP")
  ) out_pll (
    .CLKI(clk_ref), .CLKFB(eclk), .RST(1'b0), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk), .CLKOS(sclk), .CLKOS2(eclk_shifted), .CLKOS3(), .LOCK(out_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // edge bookkeeping
  longint ref_rise = -1, proc_rise = -1, eclk_rise = -1, sclk_rise = -1;
  longint proc_first = -1, sclk_first = -1;
  integer proc_count = 0, sclk_count = 0, proc_off_ref = 0, sclk_off_eclk = 0;
  reg measuring = 1'b0;

  always @(posedge clk_ref) ref_rise = $time;
  always @(posedge eclk) eclk_rise = $time;

  always @(posedge clk_proc) begin
    proc_rise = $time;
    if (measuring) begin
      if (proc_first < 0) proc_first = $time;
      proc_count++;
      if (($time - proc_first) % 100000 == 0 && $time != ref_rise) proc_off_ref++;
    end
  end

  always @(posedge sclk) begin
    #1;
    sclk_rise = $time - 1;
    if (measuring) begin
      if (sclk_first < 0) sclk_first = sclk_rise;
      sclk_count++;
      if (eclk_rise != sclk_rise) sclk_off_eclk++;
    end
  end

  longint shifted_delay = -1;
  always @(posedge eclk_shifted) if (measuring) shifted_delay = $time - eclk_rise;

  longint t_start;

  initial begin
    wait (proc_lock && out_lock);
    check($time < 5_000_000, "lock took longer than 5 us");

    // frequency and phase over 1 ms
    @(posedge clk_ref);
    measuring = 1'b1;
    t_start = $time;
    #1_000_000_000;
    measuring = 1'b0;
    check(proc_count == 100000, $sformatf("clk_proc counted %0d edges in 1 ms, expected 100000", proc_count));
    check(sclk_count == 120000, $sformatf("120 MHz counted %0d edges in 1 ms, expected 120000", sclk_count));
    check(proc_first == t_start, "clk_proc rising edge not on the clk_ref rising edge");
    check(proc_off_ref == 0, $sformatf("%0d clk_proc edges off the reference grid", proc_off_ref));
    check(sclk_off_eclk == 0, $sformatf("%0d 120 MHz edges not on a 240 MHz rising edge", sclk_off_eclk));
    check(shifted_delay >= 1041 && shifted_delay <= 1042,
          $sformatf("CLKOS2 FPHASE 4 gave %0d ps, expected 1041.7 ps", shifted_delay));

    // reference lost and back
    ref_running = 1'b0;
    #400000;
    check(!proc_lock && !out_lock, "LOCK still high 400 ns after the reference stopped");
    proc_count = 0;
    measuring = 1'b1;
    #100000;
    measuring = 1'b0;
    check(proc_count == 0, "clk_proc still running without reference");
    ref_running = 1'b1;
    wait (proc_lock);
    @(posedge clk_ref);
    #1;
    check(proc_rise == ref_rise, "clk_proc not aligned to clk_ref after relock");

    // reset
    pll_reset = 1'b1;
    #1000;
    check(!proc_lock, "LOCK high during RST");
    pll_reset = 1'b0;
    wait (proc_lock);

    if (errors == 0) $display("pll_test: passed");
    else $fatal(1, "pll_test: %0d failures", errors);
    $finish;
  end

  initial begin
    #1_200_000_000;
    $fatal(1, "pll_test: time-out");
  end

endmodule
